# Hand-off to chip integration and the ECO's change report, from finished
# layouts only (included by the project Makefile)

.PHONY: handoff eco-report eco-report-cases

HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_BASE_DIR ?= $(TOP_DIR)
HANDOFF_ECO_DIR ?= $(ECO_DIR)
HANDOFF_FIX_DIR ?= $(FIX_DIR)
HANDOFF_OUT ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_TAGS = ss tt ff

# the SDC sessions on four threads, whatever NUM_CORES the caller gives
$(HANDOFF_OUT)/%: private override NUM_CORES = 4

handoff: $(HANDOFF_OUT)/base/MANIFEST $(HANDOFF_OUT)/eco/MANIFEST $(HANDOFF_OUT)/fix/MANIFEST

# the finished files of each level
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE_DIR)/,6_final.odb 6_final.v 6_final.spef lqm_slice.lef \
  $(foreach tag,$(HANDOFF_TAGS),lqm_slice_$(tag).lib))
handoff_top_files = $(addprefix $(1)/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef lqm_top.lef \
  $(foreach tag,$(HANDOFF_TAGS),lqm_top_$(tag).lib))
HANDOFF_SCRIPTS = flow/handoff.mk $(FLOW_DIR)/common/mode_sdc.tcl $(FLOW_DIR)/common/setup.tcl \
  $(FLOW_DIR)/common/pin_map.py $(SLICE_SDC)

# The top's timing views are written in the same sessions as its abstract.
$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_BASE_DIR)/lqm_top_$(tag).lib): | $(HANDOFF_BASE_DIR)/lqm_top.lef
$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_ECO_DIR)/lqm_top_$(tag).lib): | $(HANDOFF_ECO_DIR)/lqm_top.lef
$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_FIX_DIR)/lqm_top_$(tag).lib): | $(HANDOFF_FIX_DIR)/lqm_top.lef

HANDOFF_SLICE_ENV = DESIGN_NAME=lqm_slice RESULTS_DIR=$(HANDOFF_SLICE_DIR) REPORTS_DIR=$(HANDOFF_OUT)/logs \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR)
handoff_top_env = DESIGN_NAME=lqm_top RESULTS_DIR=$(1) REPORTS_DIR=$(HANDOFF_OUT)/logs PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(2) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) EXTRA_LEFS=$(HANDOFF_SLICE_DIR)/lqm_slice.lef \
  EXTRA_LIBS_SLOW=$(HANDOFF_SLICE_DIR)/lqm_slice_ss.lib EXTRA_LIBS_TYPICAL=$(HANDOFF_SLICE_DIR)/lqm_slice_tt.lib \
  EXTRA_LIBS_FAST=$(HANDOFF_SLICE_DIR)/lqm_slice_ff.lib

# notes at the head of each list file
HANDOFF_NOTES = \
  "Corners: ss slow, tt typical, ff fast. The register file has a typical Liberty view only, which stands in at every corner." \
  "SPEF: the kit's extraction rules hold a single process corner, so each level is extracted once," \
  "and its _ss, _tt and _ff files are copies of that one extraction." \
  "SDC: each mode's constraints (func, shift) read on the routed level and written back. Port delays" \
  "refer to the register clock pin nearest the mean clock arrival at the slow, typical and fast corners." \
  "GDS: the top with the slices' GDS merged in. The register file has no layout." \
  "pins.rst: the top's pin map, from its routed DEF."

# A revision's folder is written beside its place and moved in once
# complete, so a failed run leaves no folder that looks finished. Words:
# folder, top's build folder, top's SDC, title, files for eco/ and the
# note on them.
define handoff_views
	@for file in $^; do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@rm -rf $(1).new
	@mkdir -p $(HANDOFF_OUT)/logs $(addprefix $(1).new/,gds lef lib netlist spef sdc $(if $(5),eco))
	cp $(2)/6_final.gds $(1).new/gds/lqm_top.gds
	cp $(HANDOFF_SLICE_DIR)/lqm_slice.lef $(2)/lqm_top.lef $(1).new/lef/
	cp $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_SLICE_DIR)/lqm_slice_$(tag).lib $(2)/lqm_top_$(tag).lib) $(1).new/lib/
	cp $(HANDOFF_SLICE_DIR)/6_final.v $(1).new/netlist/lqm_slice.v
	cp $(2)/6_final.v $(1).new/netlist/lqm_top.v
	for tag in $(HANDOFF_TAGS); do \
	  cp $(HANDOFF_SLICE_DIR)/6_final.spef $(1).new/spef/lqm_slice_$$tag.spef && \
	  cp $(2)/6_final.spef $(1).new/spef/lqm_top_$$tag.spef || exit 1; \
	done
	$(if $(5),cp $(5) $(1).new/eco/)
	@for mode in $(HANDOFF_MODES); do \
	  for level in lqm_slice lqm_top; do \
	    echo "SDC of $$level in mode $$mode"; \
	    if [ $$level = lqm_slice ]; then env='$(HANDOFF_SLICE_ENV)'; else env='$(call handoff_top_env,$(2),$(3))'; fi; \
	    log=$(HANDOFF_OUT)/logs/$(notdir $(1))_$${level}_$$mode.log; \
	    env $$env SIGNOFF_MODE=$$mode SDC_OUT=$(1).new/sdc/$${level}_$$mode.sdc $(ROUTER) $(FLOW_DIR)/common/mode_sdc.tcl \
	      > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  done; \
	done
	python3 $(FLOW_DIR)/common/pin_map.py $(2)/6_final.def > $(1).new/pins.rst
	{ printf '# %s\n' $(4) "built from $(HANDOFF_SLICE_DIR) and $(2)" $(HANDOFF_NOTES) \
	    $(if $(5),$(6)) \
	    "sha256 of each file:"; \
	  cd $(1).new && find . -type f | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; } > $(1).manifest
	mv $(1).manifest $(1).new/MANIFEST
	rm -rf $(1)
	mv $(1).new $(1)
	@cat $(1)/MANIFEST
endef

HANDOFF_BASE_TITLE = "lqm_top hand-off, base revision"
HANDOFF_ECO_TITLE = "lqm_top hand-off, ECO revision"
HANDOFF_ECO_SCRIPTS = eco/lqm_top_eco.tcl eco/clock_wires.tcl $(ECO_SDC)
HANDOFF_ECO_NOTE = "eco/: the script and constraints that make this revision from the base's routed database"
HANDOFF_FIX_TITLE = "lqm_top hand-off, revision lqm_top_fix"
HANDOFF_FIX_SCRIPTS = $(HANDOFF_ECO_SCRIPTS) $(FIX_PATCHES)
HANDOFF_FIX_NOTE = "eco/: the RTL and bench patches, and the ECO script and constraints that make this revision from the routed database of the patched RTL"

$(HANDOFF_OUT)/base/MANIFEST: $(HANDOFF_SLICE_FILES) $(call handoff_top_files,$(HANDOFF_BASE_DIR)) $(HANDOFF_SCRIPTS) \
  $(TOP_SDC)
	$(call handoff_views,$(HANDOFF_OUT)/base,$(HANDOFF_BASE_DIR),$(TOP_SDC),$(HANDOFF_BASE_TITLE))

$(HANDOFF_OUT)/eco/MANIFEST: $(HANDOFF_SLICE_FILES) $(call handoff_top_files,$(HANDOFF_ECO_DIR)) $(HANDOFF_SCRIPTS) \
  $(TOP_SDC) $(HANDOFF_ECO_SCRIPTS)
	$(call handoff_views,$(HANDOFF_OUT)/eco,$(HANDOFF_ECO_DIR),$(ECO_SDC),$(HANDOFF_ECO_TITLE),$(HANDOFF_ECO_SCRIPTS),$(HANDOFF_ECO_NOTE))

$(HANDOFF_OUT)/fix/MANIFEST: $(HANDOFF_SLICE_FILES) $(call handoff_top_files,$(HANDOFF_FIX_DIR)) $(HANDOFF_SCRIPTS) \
  $(TOP_SDC) $(HANDOFF_FIX_SCRIPTS)
	$(call handoff_views,$(HANDOFF_OUT)/fix,$(HANDOFF_FIX_DIR),$(ECO_SDC),$(HANDOFF_FIX_TITLE),$(HANDOFF_FIX_SCRIPTS),$(HANDOFF_FIX_NOTE))

# ECO's change report: every clock cell and clock net against the base, and
# the cells added, moved, resized and removed against the specification's
# share of the top's own cells
ECO_REPORT_DIR ?= $(HANDOFF_ECO_DIR)/reports
ECO_REPORT_BASE_DEF ?= $(HANDOFF_BASE_DIR)/6_final.def
ECO_REPORT_ECO_DEF ?= $(HANDOFF_ECO_DIR)/6_final.def
ECO_REPORT_SHARE ?= 4

# Synthesis writes its report with the netlist, long before the final DEF.
$(HANDOFF_BASE_DIR)/reports/synth_results.txt: | $(HANDOFF_BASE_DIR)/6_final.def

eco-report: $(ECO_REPORT_BASE_DEF) $(ECO_REPORT_ECO_DEF) $(HANDOFF_BASE_DIR)/reports/synth_results.txt \
  $(HANDOFF_SLICE_DIR)/lqm_slice.lef eco/eco_compare.py
	@mkdir -p $(ECO_REPORT_DIR)
	python3 eco/eco_compare.py --base $(ECO_REPORT_BASE_DEF) --eco $(ECO_REPORT_ECO_DEF) \
	  --synth $(HANDOFF_BASE_DIR)/reports/synth_results.txt --share $(ECO_REPORT_SHARE) \
	  --lef $(ASAP7_LEFS) $(HANDOFF_SLICE_DIR)/lqm_slice.lef --out $(ECO_REPORT_DIR)/eco_compare.rpt

# The report run once on each bad input, where it must fail: the ECO's DEF
# with its core_clk root buffer moved, with a core_clk wire moved, and the
# true DEF against half the share.
ECO_CASES_DIR = $(HANDOFF_OUT)/cases
ECO_CASE_SEDS = eco_clock_buffer_moved eco_clock_wire_moved
ECO_LOW_SHARE = 2

eco-report-cases: $(ECO_REPORT_BASE_DEF) $(ECO_REPORT_ECO_DEF)
	@mkdir -p $(ECO_CASES_DIR)
	@for name in $(ECO_CASE_SEDS); do \
	  sed -f tests/cases/$$name.sed $(ECO_REPORT_ECO_DEF) > $(ECO_CASES_DIR)/$$name.def || exit 1; \
	  if cmp -s $(ECO_REPORT_ECO_DEF) $(ECO_CASES_DIR)/$$name.def; then \
	    echo "FAIL $$name: tests/cases/$$name.sed left the DEF as it was"; exit 1; \
	  fi; \
	done
	@failed=0; \
	for case in $(foreach name,$(ECO_CASE_SEDS),$(name):ECO_REPORT_ECO_DEF=$(ECO_CASES_DIR)/$(name).def) \
	  eco_low_share:ECO_REPORT_SHARE=$(ECO_LOW_SHARE); do \
	  name=$${case%%:*}; \
	  log=$(ECO_CASES_DIR)/$$name.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-report $${case#*:} \
	    ECO_REPORT_DIR=$(ECO_CASES_DIR)/$$name > $$log 2>&1; then \
	    echo "FAIL $$name: passed a bad input"; failed=1; \
	  elif reason=$$(grep -m1 '^FAULT:' $$log); then \
	    echo "PASS $$name: $$reason"; \
	  else \
	    echo "FAIL $$name: failed without a finding, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
