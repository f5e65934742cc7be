# Team tools: the command of each flow step (included by flow/flow.mk)

NUM_CORES ?= 4
ASAP7_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM

# synthesis: gatesyn script, words TOP SDC NETLIST STAGES_DIR REPORTS_DIR RTL...
SYNTH = gatesyn tools/synth.tcl

# the router: laypnr runs the flow's OpenROAD scripts, with the hooks in
# tools/hooks for the steps that take options of its own
ROUTER = laypnr -exit -no_splash -threads $(NUM_CORES)
ROUTER_HOOKS = tools/hooks

# equivalence check: reference from the RTL, then the job file
EQUIV_LIBS = $(foreach vt,LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_REFERENCE = gatesyn ref $(addprefix --lib ,$(EQUIV_LIBS))
EQUIV_SLICE_JOB = tools/eqcheck_slice.yaml
EQUIV = eqcheck --config

# The top's reference, $(call EQUIV_TOP_REFERENCE,FOLDER) RTL..., keeps each
# slice as a box at its pins (ports from the slice's RTL) and leaves out
# scan_out. It writes ref.v, ref.v.boxes and ref.found into FOLDER.
EQUIV_TOP_REFERENCE = $(EQUIV_REFERENCE) --top lqm_top --blackbox lqm_slice --remove-port scan_out \
  --findings $(1)/ref.found -o $(1)/ref.v
EQUIV_TOP_JOB = tools/eqcheck_top.yaml
# exit code of a proven difference; any other code but 0 is no answer
EQUIV_DIFFERENT = 1

# warnings in the synthesis log that the flow treats as faults: constraint
# lines that failed or matched nothing
SYNTH_LOG_FAULTS = Warning: \[SDC-

# versions, hashed with each stage's inputs; asked once per make run
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version))$(TOOL_VERSIONS)
