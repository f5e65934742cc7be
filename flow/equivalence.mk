# Equivalence of the routed top and of its ECO revisions with the top's RTL
# (included by the project Makefile after eco/eco.mk, whose ECO_DIR the
# targets take when they are read)

.PHONY: equiv-top equiv-eco equiv-fix equiv-cases

# folders of the routed netlists and of the results
EQUIV_TOP_LAYOUT ?= $(TOP_DIR)
EQUIV_ECO_LAYOUT ?= $(ECO_DIR)
EQUIV_TOP_OUT ?= $(TOP_DIR)
EQUIV_ECO_OUT ?= $(ECO_DIR)
EQUIV_SLICE_LEF ?= $(SLICE_DIR)/lqm_slice.lef
# The ECO keeps the base's synthesis, so the base's stages guide both searches.
EQUIV_HINTS ?= $(EQUIV_TOP_LAYOUT)/synth_stages

EQUIV_TOP_INPUTS = $(TOP_RTL) rtl/lqm_slice.sv $(EQUIV_SLICE_LEF) $(EQUIV_TOP_JOB) $(FLOW_DIR)/common/setup.tcl \
  $(FLOW_DIR)/common/eq_routed_netlist.tcl $(FLOW_DIR)/equivalence.mk tools/tools.mk
# $(call equiv_netlist_env,NETLIST,OUT)
equiv_netlist_env = DESIGN_NAME=lqm_top RESULTS_DIR=$(2) REPORTS_DIR=$(2)/logs PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(TOP_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) EXTRA_LEFS=$(EQUIV_SLICE_LEF) \
  EQ_SOURCE=$(1) EQ_NETLIST=$(2)/eq/in/net.v

# $(call equiv_top,NETLIST,OUT,RTL,HINTS) proves NETLIST against the RTL in
# OUT/eq, with the stages of a synthesis of that RTL as hints.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real path with in/ below. Only its exit 0 is a pass, and
# the verdict file keeps the outcome either way.
define equiv_top
	rm -rf $(2)/eq
	mkdir -p $(2)/eq/in $(2)/logs
	$(call flow_router,$(FLOW_DIR)/common/eq_routed_netlist.tcl,$(2),$(call equiv_netlist_env,$(1),$(2)),eq_netlist)
	$(call EQUIV_TOP_REFERENCE,$(2)/eq/in) $(3) > $(2)/logs/eq_reference.log 2>&1 \
	  || { tail -n 20 $(2)/logs/eq_reference.log; exit 1; }
	cp -r $(4) $(2)/eq/in/stages
	@start=$$SECONDS; status=0; \
	cd -P $(2)/eq || exit 1; \
	$(EQUIV) $(CURDIR)/$(EQUIV_TOP_JOB) > run.log 2>&1 || status=$$?; \
	case $$status in \
	  0) verdict="equivalent" ;; \
	  $(EQUIV_DIFFERENT)) verdict="not equivalent" ;; \
	  *) verdict="no verdict (exit $$status)" ;; \
	esac; \
	echo "$$verdict" > verdict; \
	if [ $$status -eq 0 ]; then \
	  tail -n 1 run.log | cut -c 1-160; \
	  echo "$(1): $$verdict, $$((SECONDS - start)) s"; \
	else \
	  tail -n 8 run.log | cut -c 1-160; \
	  echo "ERROR: $(1): $$verdict"; exit 1; \
	fi
endef

# base top
$(EQUIV_TOP_OUT)/hash/equivalence: $(EQUIV_TOP_LAYOUT)/6_final.v $(EQUIV_TOP_INPUTS) flow-force
	$(flow_hash)

$(EQUIV_TOP_OUT)/eq/verdict: $(EQUIV_TOP_OUT)/hash/equivalence
	$(call equiv_top,$(EQUIV_TOP_LAYOUT)/6_final.v,$(EQUIV_TOP_OUT),$(TOP_RTL) rtl/lqm_slice.sv,$(EQUIV_HINTS))

equiv-top: $(EQUIV_TOP_OUT)/eq/verdict
	@grep -qx equivalent $< || { echo "ERROR: $(EQUIV_TOP_LAYOUT)/6_final.v: $$(cat $<)"; exit 1; }

# ECO revision
$(EQUIV_ECO_OUT)/hash/equivalence: $(EQUIV_ECO_LAYOUT)/6_final.v $(EQUIV_TOP_INPUTS) flow-force
	$(flow_hash)

$(EQUIV_ECO_OUT)/eq/verdict: $(EQUIV_ECO_OUT)/hash/equivalence
	$(call equiv_top,$(EQUIV_ECO_LAYOUT)/6_final.v,$(EQUIV_ECO_OUT),$(TOP_RTL) rtl/lqm_slice.sv,$(EQUIV_HINTS))

equiv-eco: $(EQUIV_ECO_OUT)/eq/verdict
	@grep -qx equivalent $< || { echo "ERROR: $(EQUIV_ECO_LAYOUT)/6_final.v: $$(cat $<)"; exit 1; }

# Revision lqm_top_fix is the ECO made on the patched RTL's own base, so the
# ECO's proof runs on it, against the patched RTL, with that base's
# synthesis as hints.
EQUIV_FIX_LAYOUT ?= $(FIX_DIR)
EQUIV_FIX_OUT ?= $(FIX_DIR)

equiv-fix: fix-top
	@$(FIX_MAKE) equiv-eco EQUIV_ECO_LAYOUT=$(EQUIV_FIX_LAYOUT) EQUIV_ECO_OUT=$(EQUIV_FIX_OUT) \
	  EQUIV_HINTS=$(FIX_BASE_DIR)/synth_stages

# Each proof run once on a copy of its netlist with two inputs of one gate
# exchanged, where it must end in a difference and not in any other failure.
EQUIV_CASES_DIR ?= $(OWN_DIR)/equiv_cases

equiv-cases:
	@for pair in top=$(EQUIV_TOP_LAYOUT) eco=$(EQUIV_ECO_LAYOUT) fix=$(EQUIV_FIX_LAYOUT); do \
	  level=$${pair%%=*}; layout=$${pair#*=}; \
	  mkdir -p $(EQUIV_CASES_DIR)/$${level}_layout; \
	  sed -f tests/cases/top_gate_swapped.sed $$layout/6_final.v > $(EQUIV_CASES_DIR)/$${level}_layout/6_final.v || exit 1; \
	  if cmp -s $$layout/6_final.v $(EQUIV_CASES_DIR)/$${level}_layout/6_final.v; then \
	    echo "FAIL equiv-$$level: the case's sed script changed nothing in $$layout/6_final.v"; exit 1; \
	  fi; \
	done
	@failed=0; \
	for level in top eco fix; do \
	  settings="EQUIV_$${level^^}_LAYOUT=$(EQUIV_CASES_DIR)/$${level}_layout EQUIV_$${level^^}_OUT=$(EQUIV_CASES_DIR)/$$level"; \
	  log=$(EQUIV_CASES_DIR)/equiv-$$level.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-$$level $$settings EQUIV_HINTS=$(EQUIV_HINTS) \
	    > $$log 2>&1; then \
	    echo "FAIL equiv-$$level: passed a bad input"; failed=1; \
	  elif reason=$$(grep -m1 '^ERROR: .*: not equivalent$$' $$log); then \
	    echo "PASS equiv-$$level: $$reason"; \
	  else \
	    echo "FAIL equiv-$$level: failed without a difference, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
