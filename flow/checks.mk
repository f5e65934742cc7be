# Checks of our own beside sign-off: scan shift through the routed
# netlists, both resets from an unknown start, and the flat timing limits

include tools/sim.mk

.PHONY: check-scan check-reset-x check-reset-x-netlist check-hierarchy own-checks own-checks-eco own-checks-fix own-checks-cases

OWN_DIR := build/own
# The ECO's runs of check-scan and check-hierarchy go to a folder of their own.
OWN_RESULTS_DIR ?= $(OWN_DIR)

# cell models for gate-level simulation, from the kit's slow Liberty
OWN_CELL_LIBS = $(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Liberty reading leaves out the clock gate, which comes from the bench's
# own model, and the tap and fill cells, which have no pins.
$(OWN_DIR)/models/cells.v: flow/checks.mk
	@mkdir -p $(@D)
	@echo "cell models from Liberty: $@"
	@yosys -q -p '$(foreach lib,$(OWN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	  > $(OWN_DIR)/models/cells.log 2>&1 || { tail -n 20 $(OWN_DIR)/models/cells.log; rm -f $@; exit 1; }

# scan shift through all ten chains of the routed top, chain lengths and
# polarity from the layout's chain reports
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
SCAN_REPORTS = $(SLICE_DIR)/reports/scan_scan_out.txt $(TOP_DIR)/reports/scan_scan_out_8.txt \
  $(TOP_DIR)/reports/scan_scan_out_9.txt
SCAN_MODELS = $(OWN_DIR)/models/cells.v tests/models/asap7_physical_cells.v tb/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/asap7_clock_gates.v \
  tb/models/fakeregfile_128x64.sv

check-scan: $(OWN_DIR)/models/cells.v
	@mkdir -p $(OWN_RESULTS_DIR)/scan
	@for netlist in $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || { echo "check-scan: no netlist $$netlist"; exit 1; }; \
	done
	plusargs=$$(tclsh scripts/scan_chains.tcl $(SCAN_REPORTS)) && \
	$(call SIM,scan_shift_tb) $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) tests/scan_shift_tb.sv \
	  $$plusargs > $(OWN_RESULTS_DIR)/scan/shift.log 2>&1 || { tail -n 20 $(OWN_RESULTS_DIR)/scan/shift.log; exit 1; }
	@grep -q '^scan: all 10 chains shift' $(OWN_RESULTS_DIR)/scan/shift.log || { echo "check-scan: no verdict in the log"; exit 1; }
	@grep '^scan' $(OWN_RESULTS_DIR)/scan/shift.log

# the top's RTL from all X, both resets at their minimum length
RESET_X_RTL ?= rtl

check-reset-x:
	@mkdir -p $(OWN_RESULTS_DIR)/reset_x
	$(call SIM,reset_x_tb) $(RESET_X_RTL)/lqm_pkg.sv $(filter-out %/lqm_pkg.sv,$(sort $(wildcard $(RESET_X_RTL)/*.sv))) \
	  tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tests/reset_x_tb.sv \
	  > $(OWN_RESULTS_DIR)/reset_x/reset_x.log 2>&1 || { tail -n 10 $(OWN_RESULTS_DIR)/reset_x/reset_x.log; exit 1; }
	@grep -q '^reset x: control outputs known' $(OWN_RESULTS_DIR)/reset_x/reset_x.log \
	  || { echo "check-reset-x: no verdict in the log"; exit 1; }
	@grep '^reset x' $(OWN_RESULTS_DIR)/reset_x/reset_x.log

# The same on the routed netlists of a revision, the slice's and the top's,
# with the cells' models
RESET_X_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

check-reset-x-netlist: $(OWN_DIR)/models/cells.v
	@mkdir -p $(OWN_RESULTS_DIR)/reset_x
	@for netlist in $(SCAN_SLICE_NETLIST) $(RESET_X_TOP_NETLIST); do \
	  test -f $$netlist || { echo "check-reset-x-netlist: no netlist $$netlist"; exit 1; }; \
	done
	$(call SIM,reset_x_tb) $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) $(RESET_X_TOP_NETLIST) tests/reset_x_tb.sv \
	  > $(OWN_RESULTS_DIR)/reset_x/netlist.log 2>&1 || { tail -n 10 $(OWN_RESULTS_DIR)/reset_x/netlist.log; exit 1; }
	@grep -q '^reset x: control outputs known' $(OWN_RESULTS_DIR)/reset_x/netlist.log \
	  || { echo "check-reset-x-netlist: no verdict in the log"; exit 1; }
	@grep '^reset x' $(OWN_RESULTS_DIR)/reset_x/netlist.log

# Flat timing of the whole hierarchy against the insertion, skew and slack
# limits. The flow's own report (scan_en free) is read as it is, and the
# func and shift modes are timed again here whenever it is newer. Each run
# may end in its own faults, which are read from its report.
HIERARCHY_MODES = func shift
HIERARCHY_LAYOUT ?= $(TOP_DIR)
HIERARCHY_SDC ?= $(TOP_SDC)
HIERARCHY_FLAT_REPORT ?= $(HIERARCHY_LAYOUT)/reports/flat.rpt
HIERARCHY_FLAT_TARGET ?= flat-top
HIERARCHY_REPORTS ?= flow=$(HIERARCHY_FLAT_REPORT) \
  $(foreach mode,$(HIERARCHY_MODES),$(mode)=$(OWN_RESULTS_DIR)/flat/$(mode)/flat.rpt)
FLOP_CELLS = '^ *(SDFH|SDFL|DFFH|DFFL|DFFASR)[A-Za-z0-9]*_ASAP7_75t_'

check-hierarchy:
	@test -f $(HIERARCHY_FLAT_REPORT) || { echo "check-hierarchy: no flat timing, run make $(HIERARCHY_FLAT_TARGET)"; exit 1; }
	@for mode in $(HIERARCHY_MODES); do \
	  report=$(OWN_RESULTS_DIR)/flat/$$mode/flat.rpt; \
	  if [ ! -f $$report ] || [ $$report -ot $(HIERARCHY_FLAT_REPORT) ]; then \
	    echo "flat timing in mode $$mode"; \
	    mkdir -p $(OWN_RESULTS_DIR)/flat/$$mode; \
	    rm -f $$report; \
	    SIGNOFF_MODE=$$mode DESIGN_NAME=lqm_top RESULTS_DIR=$(HIERARCHY_LAYOUT) REPORTS_DIR=$(OWN_RESULTS_DIR)/flat/$$mode \
	      PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(HIERARCHY_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) \
	      SLICE_DIR=$(SLICE_DIR) $(ROUTER) $(FLOW_DIR)/lqm_top/flat.tcl > $(OWN_RESULTS_DIR)/flat/$$mode.log 2>&1 || true; \
	  fi; \
	done
	@if grep -n 'set_max_transition.*-clock_path' constraints/*.sdc $(filter-out constraints/%,$(HIERARCHY_SDC)); then \
	  echo "check-hierarchy: the constraints bound clock slew, which nothing here measures"; exit 1; \
	fi
	@echo "hierarchy: no set_max_transition -clock_path in constraints/, so clock slew needs no check of its own"
	@flops=$$(( $$(grep -E $(FLOP_CELLS) $(HIERARCHY_LAYOUT)/6_final.v | grep -vc ' spare_') \
	  + 8 * $$(grep -E $(FLOP_CELLS) $(SLICE_DIR)/6_final.v | grep -vc ' spare_') )); \
	spares=$$(( $$(grep -E $(FLOP_CELLS) $(HIERARCHY_LAYOUT)/6_final.v | grep -c ' spare_') \
	  + 8 * $$(grep -E $(FLOP_CELLS) $(SLICE_DIR)/6_final.v | grep -c ' spare_') )); \
	echo "hierarchy: $$spares spare flops, clock pins tied, counted apart from the $$flops clocked ones"; \
	tclsh scripts/check_hierarchy.tcl $$flops $(HIERARCHY_REPORTS)

# every check above, the SLVT share of both layouts and the slice's
# utilization, one line each
SLICE_UTILIZATION_RANGE = 49 57

own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=0; \
	for target in check-scan check-reset-x check-reset-x-netlist check-hierarchy; do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target > $(OWN_DIR)/$$target.log 2>&1; then \
	    echo "PASS $$target: $$(tail -n 1 $(OWN_DIR)/$$target.log)"; \
	  else \
	    echo "FAIL $$target: see $(OWN_DIR)/$$target.log"; failed=1; \
	  fi; \
	done; \
	for pair in lqm_slice=$(SLICE_DIR) lqm_top=$(TOP_DIR); do \
	  level=$${pair%%=*}; \
	  if result=$$(tclsh scripts/slvt_share.tcl $${pair#*=}/6_final.def); then \
	    echo "PASS slvt share $$level: $$result"; \
	  else \
	    echo "FAIL slvt share $$level: $$result"; failed=1; \
	  fi; \
	done; \
	line=$$(grep -m1 '^utilization ' $(SLICE_DIR)/reports/6_final.rpt); \
	if echo "$$line" | awk -v low=$(word 1,$(SLICE_UTILIZATION_RANGE)) -v high=$(word 2,$(SLICE_UTILIZATION_RANGE)) \
	  '{ value = $$2 + 0; exit !($$2 ~ /%$$/ && value >= low && value <= high) }'; then \
	  echo "PASS slice utilization: $$line"; \
	else \
	  echo "FAIL slice utilization: '$$line' is not within $(word 1,$(SLICE_UTILIZATION_RANGE)) to $(word 2,$(SLICE_UTILIZATION_RANGE))%"; failed=1; \
	fi; \
	exit $$failed

# The same on the ECO layout. The ECO leaves the scan chains, the RTL and
# the slice as they were, so the chain lengths come from the base's scan
# reports, the reset simulation runs on the ECO's routed netlist alone, and
# utilization is not checked again.
ECO_FLAT_REPORT ?= $(ECO_DIR)/reports/flat.rpt
OWN_ECO_SETTINGS = OWN_RESULTS_DIR=$(OWN_DIR)/eco SCAN_TOP_NETLIST=$(ECO_DIR)/6_final.v HIERARCHY_LAYOUT=$(ECO_DIR) \
  RESET_X_TOP_NETLIST=$(ECO_DIR)/6_final.v HIERARCHY_SDC=$(ECO_SDC) HIERARCHY_FLAT_REPORT=$(ECO_FLAT_REPORT) \
  HIERARCHY_FLAT_TARGET=flat-eco

own-checks-eco:
	@mkdir -p $(OWN_DIR)/eco
	@failed=0; \
	for target in check-scan check-reset-x-netlist check-hierarchy; do \
	  log=$(OWN_DIR)/eco/$$target.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(OWN_ECO_SETTINGS) > $$log 2>&1; then \
	    echo "PASS $$target: $$(tail -n 1 $$log)"; \
	  else \
	    echo "FAIL $$target: see $$log"; failed=1; \
	    grep -E '^(FAULT|ERROR|check-[a-z]+):' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	if result=$$(tclsh scripts/slvt_share.tcl $(ECO_DIR)/6_final.def); then \
	  echo "PASS slvt share lqm_top_eco: $$result"; \
	else \
	  echo "FAIL slvt share lqm_top_eco: $$result"; failed=1; \
	fi; \
	exit $$failed

# The same on the fix, whose RTL is the patched copy: scan shift through its
# netlist, the four-state reset of the patched RTL, flat timing and the SLVT
# share.
FIX_FLAT_REPORT ?= $(FIX_DIR)/reports/flat.rpt
OWN_FIX_SETTINGS = TOP_DIR=$(FIX_BASE_DIR) OWN_RESULTS_DIR=$(OWN_DIR)/fix SCAN_TOP_NETLIST=$(FIX_DIR)/6_final.v HIERARCHY_LAYOUT=$(FIX_DIR) \
  HIERARCHY_SDC=$(ECO_SDC) HIERARCHY_FLAT_REPORT=$(FIX_FLAT_REPORT) HIERARCHY_FLAT_TARGET=flat-fix \
  RESET_X_RTL=$(FIX_SRC)/rtl RESET_X_TOP_NETLIST=$(FIX_DIR)/6_final.v

own-checks-fix:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory fix-sources > /dev/null
	@mkdir -p $(OWN_DIR)/fix
	@failed=0; \
	for target in check-scan check-reset-x check-reset-x-netlist check-hierarchy; do \
	  log=$(OWN_DIR)/fix/$$target.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target $(OWN_FIX_SETTINGS) > $$log 2>&1; then \
	    echo "PASS $$target: $$(tail -n 1 $$log)"; \
	  else \
	    echo "FAIL $$target: see $$log"; failed=1; \
	    grep -E '^(FAULT|ERROR|check-[a-z-]+):' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	if result=$$(tclsh scripts/slvt_share.tcl $(FIX_DIR)/6_final.def); then \
	  echo "PASS slvt share lqm_top_fix: $$result"; \
	else \
	  echo "FAIL slvt share lqm_top_fix: $$result"; failed=1; \
	fi; \
	exit $$failed

# Each check run once on a bad input from tests/cases, where it must fail:
# a cut scan chain, a missing reset, an undriven control output, a lowered
# insertion limit or cell-area limit, a negative slack, a report line of
# unknown form and a cell that legalization must carry further than its
# limit.
CASES_DIR := $(OWN_DIR)/cases
HIERARCHY_LOW_LIMIT = 500
CELL_AREA_LOW_LIMIT = 4000

own-checks-cases: $(OWN_DIR)/models/cells.v $(TOP_DIR)/4_place.odb
	@mkdir -p $(CASES_DIR)
	@sed -f tests/cases/top_scan_cut.sed $(TOP_DIR)/6_final.v > $(CASES_DIR)/top_scan_cut.v
	@sed -f tests/cases/rsp_valid_undriven.sed $(TOP_DIR)/6_final.v > $(CASES_DIR)/rsp_valid_undriven.v
	@rm -rf $(CASES_DIR)/rtl && cp -r rtl $(CASES_DIR)/rtl
	@sed -i -f tests/cases/egress_valid_no_reset.sed $(CASES_DIR)/rtl/lqm_egress.sv
	@sed -f tests/cases/flat_slack_negative.sed $(TOP_DIR)/reports/flat.rpt > $(CASES_DIR)/flat_slack_negative.rpt
	@sed -f tests/cases/flat_line_unknown.sed $(TOP_DIR)/reports/flat.rpt > $(CASES_DIR)/flat_line_unknown.rpt
	@failed=0; \
	for case in "check-scan SCAN_TOP_NETLIST=$(CASES_DIR)/top_scan_cut.v" \
	  "check-reset-x RESET_X_RTL=$(CASES_DIR)/rtl" \
	  "check-reset-x-netlist RESET_X_TOP_NETLIST=$(CASES_DIR)/rsp_valid_undriven.v" \
	  "cell-figures TOP_CELL_AREA_LIMIT=$(CELL_AREA_LOW_LIMIT)" \
	  "check-hierarchy HIERARCHY_INSERTION_LIMIT=$(HIERARCHY_LOW_LIMIT)" \
	  "check-hierarchy HIERARCHY_REPORTS=flow=$(CASES_DIR)/flat_slack_negative.rpt" \
	  "check-hierarchy HIERARCHY_REPORTS=flow=$(CASES_DIR)/flat_line_unknown.rpt"; do \
	  log=$(CASES_DIR)/$$(echo $$case | tr ' =/' '___').log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$case > $$log 2>&1; then \
	    echo "FAIL $$case: passed a bad input"; failed=1; \
	  elif reason=$$(grep -m1 -E '^(FAULT|ERROR):' $$log); then \
	    echo "PASS $$case: $$reason"; \
	  else \
	    echo "FAIL $$case: failed without a finding, see $$log"; failed=1; \
	  fi; \
	done; \
	if $(TOP_ENV) REPORTS_DIR=$(CASES_DIR) $(ROUTER) tests/cases/legalize_far.tcl > $(CASES_DIR)/legalize_far.log 2>&1; then \
	  echo "FAIL legalize_far: passed a bad input"; failed=1; \
	elif reason=$$(grep -m1 -o 'legalize legalize_case: a cell moved.*' $(CASES_DIR)/legalize_far.log); then \
	  echo "PASS legalize_far: $$reason"; \
	else \
	  echo "FAIL legalize_far: failed without a finding, see $(CASES_DIR)/legalize_far.log"; failed=1; \
	fi; \
	exit $$failed

# Hold buffers by what they drive and their chains, buffers, clock tree
# cells, lock-up latches, chain 8 hop by hop and the cell area of the slice
# and every top revision, and the global router's congestion at the tops
.PHONY: cell-figures
FIGURE_LEFS = $(abspath $(ASAP7_LEFS)) $(abspath $(SLICE_DIR)/lqm_slice.lef)

# Every top revision keeps 40 um2 of the locked cell-area goal (4,250 um2)
# in hand for the next late change.
TOP_CELL_AREA_LIMIT = 4210
CELL_FIGURE_TOPS ?= $(TOP_DIR) $(ECO_DIR) $(FIX_DIR)

cell-figures:
	@DEF_FILE=$(SLICE_DIR)/6_final.def LEF_FILES="$(FIGURE_LEFS)" $(OPENROAD) scripts/top_cell_figures.tcl \
	  > $(SLICE_DIR)/logs/cell_figures.log 2>&1 || { tail -n 5 $(SLICE_DIR)/logs/cell_figures.log; exit 1; }
	@grep -E '^(hold|buffers and|cell area)' $(SLICE_DIR)/logs/cell_figures.log > $(SLICE_DIR)/reports/cell_figures.txt
	@echo "== $(SLICE_DIR)"; cat $(SLICE_DIR)/reports/cell_figures.txt
	@for level in $(CELL_FIGURE_TOPS); do \
	  DEF_FILE=$$level/6_final.def LEF_FILES="$(FIGURE_LEFS)" AREA_LIMIT=$(TOP_CELL_AREA_LIMIT) $(OPENROAD) \
	    scripts/top_cell_figures.tcl > $$level/logs/cell_figures.log 2>&1 \
	    || { grep FAULT $$level/logs/cell_figures.log || tail -n 5 $$level/logs/cell_figures.log; exit 1; }; \
	  grep -E '^(hold|buffers and|chain 8|cell area)' $$level/logs/cell_figures.log > $$level/reports/cell_figures.txt; \
	  DB_FILE=$$level/6_final.odb $(ROUTER) scripts/corner_congestion.tcl > $$level/logs/corner_congestion.log 2>&1 \
	    || { tail -n 5 $$level/logs/corner_congestion.log; exit 1; }; \
	  echo "== $$level"; cat $$level/reports/cell_figures.txt; \
	done
