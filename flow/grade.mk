# The 1 GHz grade: the base's flow, checks and hand-off in build folders of
# their own, with the grade's constraints and layout settings, and at the
# top the fix's patched RTL (included by the project Makefile after
# eco/fix.mk)

.PHONY: grade-slice grade-top grade-flat grade-equiv grade-handoff grade-own-checks grade-cell-figures grade-leaf-swap grade-bench check-leaf-swap grade-endpoints grade-place

GRADE_SLICE_DIR := build/lqm_slice_1ghz
GRADE_TOP_DIR := build/lqm_top_1ghz
GRADE_TOP_RTL := $(FIX_RTL)
GRADE_SETTINGS = SLICE_DIR=$(GRADE_SLICE_DIR) SLICE_SDC=constraints/lqm_slice_1ghz.sdc \
  TOP_DIR=$(GRADE_TOP_DIR) TOP_SDC=constraints/lqm_top_1ghz.sdc TOP_RTL="$(GRADE_TOP_RTL)" \
  FLOW_SETTINGS=$(FLOW_DIR)/settings_1ghz.tcl OWN_DIR=build/own/1ghz HANDOFF_OUT=build/handoff/1ghz
GRADE_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(GRADE_SETTINGS)

grade-slice:
	$(GRADE_MAKE) gds-slice views-slice

grade-top: fix-sources grade-slice
	$(GRADE_MAKE) gds-top views-top

# flat timing through both levels of the grade
grade-flat: grade-top
	$(GRADE_MAKE) flat-top

# the placed slice and the routed top, the top against the patched RTL
grade-equiv: grade-top
	$(GRADE_MAKE) equiv-slice equiv-top

grade-handoff: grade-top
	$(GRADE_MAKE) HANDOFF_BASE_TITLE='"lqm_top hand-off, 1 GHz grade"' build/handoff/1ghz/base/MANIFEST

# scan shift, four-state reset of the patched RTL and of the routed
# netlists, flat timing through the hierarchy, SLVT and the slice's
# utilization
grade-own-checks: grade-flat
	$(GRADE_MAKE) RESET_X_RTL=$(FIX_SRC)/rtl own-checks

grade-cell-figures: grade-top
	$(GRADE_MAKE) CELL_FIGURE_TOPS=$(GRADE_TOP_DIR) cell-figures

# The grade's leaves of ungated registers, clustered on its placement and
# again after two registers swap places, must come to the same count. The
# check runs once more on a copy that clusters the second time with a
# smaller leaf, where it must fail.
grade-leaf-swap: grade-top
	$(GRADE_MAKE) check-leaf-swap

LEAF_SWAP_DIR = $(OWN_DIR)/leaf_swap

check-leaf-swap:
	@mkdir -p $(LEAF_SWAP_DIR)
	@sed -f tests/cases/leaf_swap_other_size.sed tests/leaf_cluster_swap.tcl > $(LEAF_SWAP_DIR)/other_size.tcl
	@$(TOP_ENV) REPORTS_DIR=$(LEAF_SWAP_DIR) $(ROUTER) tests/leaf_cluster_swap.tcl > $(LEAF_SWAP_DIR)/swap.log 2>&1 \
	  || { grep -E '^FAULT|Error' $(LEAF_SWAP_DIR)/swap.log; exit 1; }
	@grep '^leaf_cluster_swap: [0-9]' $(LEAF_SWAP_DIR)/swap.log
	@if $(TOP_ENV) REPORTS_DIR=$(LEAF_SWAP_DIR) $(ROUTER) $(LEAF_SWAP_DIR)/other_size.tcl > $(LEAF_SWAP_DIR)/other_size.log 2>&1; then \
	  echo "FAIL leaf_swap_other_size: passed a bad input"; exit 1; \
	elif reason=$$(grep -m1 '^FAULT:' $(LEAF_SWAP_DIR)/other_size.log); then \
	  echo "PASS leaf_swap_other_size: $$reason"; \
	else \
	  echo "FAIL leaf_swap_other_size: failed without a finding, see $(LEAF_SWAP_DIR)/other_size.log"; exit 1; \
	fi

# The slice's worst endpoints at SS, placed and routed, for the 900 MHz base
# and the grade side by side, and the paths of the two risks that the plan
# names: the successor read (lock register file to the waiter file's read
# address) and the same-lock update (waiter file to the lock file's write
# data). Then the routed top's worst paths from the request pins and to the
# response pins, whose inside delays set a later ECO's channel budgets.
GRADE_ENDPOINTS = build/own/1ghz/endpoints.txt
ENDPOINT_PATHS = all:: successor_read:u_lock_sram*.u_macro/rclk:u_waiter_sram*.u_macro/raddr_in* \
  update:u_waiter_sram*.u_macro/rclk:u_lock_sram*.u_macro/wdata_in*

grade-endpoints: grade-top gds-top
	@mkdir -p $(dir $(GRADE_ENDPOINTS))
	@rm -f $(GRADE_ENDPOINTS)
	@for level in $(SLICE_DIR):$(SLICE_SDC) $(GRADE_SLICE_DIR):constraints/lqm_slice_1ghz.sdc; do \
	  dir=$${level%%:*}; sdc=$${level#*:}; \
	  for stage in 4_place 6_final; do \
	    spef=$$([ $$stage = 6_final ] && echo $$dir/6_final.spef); \
	    for paths in $(ENDPOINT_PATHS); do \
	      from=$$(echo $$paths | cut -d: -f2); to=$$(echo $$paths | cut -d: -f3); \
	      DESIGN_NAME=lqm_slice RESULTS_DIR=$$dir REPORTS_DIR=$(dir $(GRADE_ENDPOINTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	        SDC_FILE=$$sdc NUM_CORES=4 FLOW_DIR=$(FLOW_DIR) STAGE_DB=$$dir/$$stage.odb SPEF_FILE=$$spef \
	        ENDPOINT_COUNT=$$([ $${paths%%:*} = all ] && echo 20 || echo 3) FROM_PINS="$$from" TO_PINS="$$to" \
	        $(ROUTER) scripts/worst_endpoints.tcl > $(dir $(GRADE_ENDPOINTS))/endpoints.log 2>&1 \
	        || { tail -n 5 $(dir $(GRADE_ENDPOINTS))/endpoints.log; exit 1; }; \
	      sed -n '/^worst/,$$p' $(dir $(GRADE_ENDPOINTS))/endpoints.log >> $(GRADE_ENDPOINTS); \
	    done; \
	  done; \
	done
	@for level in $(TOP_DIR):$(TOP_SDC):$(SLICE_DIR) $(GRADE_TOP_DIR):constraints/lqm_top_1ghz.sdc:$(GRADE_SLICE_DIR); do \
	  dir=$$(echo $$level | cut -d: -f1); sdc=$$(echo $$level | cut -d: -f2); slice=$$(echo $$level | cut -d: -f3); \
	  for ports in "req*:" ":rsp*"; do \
	    DESIGN_NAME=lqm_top RESULTS_DIR=$$dir REPORTS_DIR=$(dir $(GRADE_ENDPOINTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	      SDC_FILE=$$sdc NUM_CORES=4 FLOW_DIR=$(FLOW_DIR) EXTRA_LEFS=$$slice/lqm_slice.lef \
	      EXTRA_LIBS_SLOW=$$slice/lqm_slice_ss.lib STAGE_DB=$$dir/6_final.odb SPEF_FILE=$$dir/6_final.spef \
	      ENDPOINT_COUNT=5 FROM_PINS="$${ports%%:*}" TO_PINS="$${ports#*:}" \
	      $(ROUTER) scripts/worst_endpoints.tcl > $(dir $(GRADE_ENDPOINTS))/endpoints.log 2>&1 \
	      || { tail -n 5 $(dir $(GRADE_ENDPOINTS))/endpoints.log; exit 1; }; \
	    sed -n '/^worst/,$$p' $(dir $(GRADE_ENDPOINTS))/endpoints.log >> $(GRADE_ENDPOINTS); \
	  done; \
	done
	@cat $(GRADE_ENDPOINTS)

# The grade's bench in the four-state simulator at 1.000 ns: every run on
# the RTL, and reset_sweep seed 4 on the routed netlists, beside sign-off's
# two-state runs. It runs once more on an RTL copy whose egress valid has no
# reset, where it must fail.
GRADE_BENCH_DIR := build/own/1ghz/bench
GRADE_BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lqm_top_1ghz.json'))['files']))")
GRADE_BENCH_TB = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lqm_top_1ghz.json'))['bench']['files']))")
GRADE_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('designs/lqm_top_1ghz.json'))['bench']['plusargs']))")
GRADE_BENCH_NETLIST_RUN = +test=reset_sweep,+seed=4,+period_ns=1.000

# $(call grade_bench_run,LOG,FILES,RUN) passes when the log ends in BENCH PASS
define grade_bench_run
	$(call SIM,lqm_tb) $(2) $(subst $(comma), ,$(3)) > $(1) 2>&1; \
	if tail -n 3 $(1) | grep -q '^BENCH PASS'; then echo "PASS $(3)"; else echo "FAIL $(3), see $(1)"; failed=1; fi
endef
comma := ,

grade-bench: fix-sources grade-top $(OWN_DIR)/models/cells.v
	@mkdir -p $(GRADE_BENCH_DIR)/bad
	@failed=0; \
	$(foreach run,$(GRADE_BENCH_RUNS),$(call grade_bench_run,$(GRADE_BENCH_DIR)/$(subst $(comma),_,$(subst +,,$(run))).log,$(GRADE_BENCH_RTL) $(GRADE_BENCH_TB),$(run));) \
	$(call grade_bench_run,$(GRADE_BENCH_DIR)/netlist.log,$(SCAN_MODELS) $(GRADE_SLICE_DIR)/6_final.v $(GRADE_TOP_DIR)/6_final.v \
	  $(filter-out %/models/fakeregfile_128x64.sv %/models/ICGx1_ASAP7_75t_L.sv,$(GRADE_BENCH_TB)),$(GRADE_BENCH_NETLIST_RUN)); \
	rm -rf $(GRADE_BENCH_DIR)/bad/rtl && cp -r $(FIX_SRC)/rtl $(GRADE_BENCH_DIR)/bad/rtl; \
	sed -i -f tests/cases/egress_valid_no_reset.sed $(GRADE_BENCH_DIR)/bad/rtl/lqm_egress.sv; \
	$(call SIM,lqm_tb) $(subst $(FIX_SRC)/rtl/,$(GRADE_BENCH_DIR)/bad/rtl/,$(GRADE_BENCH_RTL)) $(GRADE_BENCH_TB) \
	  +test=reset_core +period_ns=1.000 > $(GRADE_BENCH_DIR)/bad/reset_core.log 2>&1; \
	if tail -n 3 $(GRADE_BENCH_DIR)/bad/reset_core.log | grep -q '^BENCH PASS'; then \
	  echo "FAIL egress_valid_no_reset: passed a bad input"; failed=1; \
	else \
	  echo "PASS egress_valid_no_reset: $$(grep -m1 -E 'MISMATCH|FAIL|Error' $(GRADE_BENCH_DIR)/bad/reset_core.log)"; \
	fi; \
	exit $$failed

# both levels of the grade through placement, for CI's early sign-off
grade-place: fix-sources
	$(GRADE_MAKE) $(GRADE_SLICE_DIR)/4_place.odb $(GRADE_TOP_DIR)/4_place.odb
