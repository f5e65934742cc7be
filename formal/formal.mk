# Proofs that a changed copy of an RTL module drives the same outputs as the
# module itself (make formal), and each proof run once on a bad change from
# tests/cases, where it must end in a counterexample (make formal-cases)

FORMAL_DIR ?= build/formal
FORMAL_PROOFS = cdc_held_count_reset rsp_queue_second_write

# sources, the RTL file that the sed script changes, and the bad change
cdc_held_count_reset_SOURCES = rtl/lqm_pkg.sv rtl/lqm_sync.sv rtl/lqm_cdc.sv formal/cdc_miter.sv
cdc_held_count_reset_CHANGED = rtl/lqm_cdc.sv
cdc_held_count_reset_CASE = cdc_held_count_unguarded

rsp_queue_second_write_SOURCES = rtl/lqm_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/lqm_clock_gate.sv \
  rtl/lqm_slice_rsp_queue.sv formal/rsp_queue_miter.sv
rsp_queue_second_write_CHANGED = rtl/lqm_slice_rsp_queue.sv
rsp_queue_second_write_CASE = rsp_queue_first_write

.PHONY: formal formal-cases $(addprefix formal-proof-,$(FORMAL_PROOFS)) $(addprefix formal-case-,$(FORMAL_PROOFS))

# $(call formal_job,PROOF,SED,FOLDER) gathers the sources, the job and the
# changed copy in FOLDER and runs the job there, leaving sby.log
define formal_job
rm -rf $(3) && mkdir -p $(3) && \
cp $($(1)_SOURCES) formal/$(1).sby $(3)/ && \
sed -f $(2) $($(1)_CHANGED) > $(3)/$(basename $(notdir $($(1)_CHANGED)))_changed.sv && \
if cmp -s $($(1)_CHANGED) $(3)/$(basename $(notdir $($(1)_CHANGED)))_changed.sv; then \
  echo "$(2) changed nothing in $($(1)_CHANGED)" > $(3)/sby.log; false; \
else \
  cd $(3) && sby -f $(1).sby > sby.log 2>&1; \
fi
endef

formal: $(addprefix formal-proof-,$(FORMAL_PROOFS))

# Only an exit code of 0 with PASS in the log passes: a counterexample, a
# time-out or an undecided proof fails.
$(addprefix formal-proof-,$(FORMAL_PROOFS)): formal-proof-%:
	@for tool in sby yosys yosys-abc; do command -v $$tool > /dev/null || { echo "FAIL $*: no $$tool"; exit 1; }; done
	@if ($(call formal_job,$*,formal/$*.sed,$(FORMAL_DIR)/$*)) && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$*/sby.log; then \
	  echo "PASS $*: $$(grep -m1 -o 'Elapsed clock time.*' $(FORMAL_DIR)/$*/sby.log)"; \
	else \
	  echo "FAIL $*: $$(grep -m1 -o 'DONE (.*' $(FORMAL_DIR)/$*/sby.log || tail -n 1 $(FORMAL_DIR)/$*/sby.log), see $(FORMAL_DIR)/$*/sby.log"; \
	  exit 1; \
	fi

formal-cases: $(addprefix formal-case-,$(FORMAL_PROOFS))

# the bad change must give a counterexample, not a pass, an error or a time-out
$(addprefix formal-case-,$(FORMAL_PROOFS)): formal-case-%:
	@for tool in sby yosys yosys-abc; do command -v $$tool > /dev/null || { echo "FAIL $*: no $$tool"; exit 1; }; done
	@($(call formal_job,$*,tests/cases/$($*_CASE).sed,$(FORMAL_DIR)/cases/$*)); \
	if grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/cases/$*/sby.log && grep -q 'counterexample trace' $(FORMAL_DIR)/cases/$*/sby.log; then \
	  echo "PASS $* on $($*_CASE): $$(grep -m1 -o 'failed assertion.*' $(FORMAL_DIR)/cases/$*/sby.log)"; \
	else \
	  echo "FAIL $* on $($*_CASE): $$(grep -m1 -o 'DONE (.*' $(FORMAL_DIR)/cases/$*/sby.log || tail -n 1 $(FORMAL_DIR)/cases/$*/sby.log), see $(FORMAL_DIR)/cases/$*/sby.log"; \
	  exit 1; \
	fi
