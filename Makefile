# Itapua-LQM build: bench, sign-off, models and the layout flow
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
LEVELS := lqm_slice lqm_top

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include flow/handoff.mk
include flow/equivalence.mk
-include model/model.mk
-include formal/formal.mk

.PHONY: help ci check-function check-early check-floorplan model signoff

help:
	@echo "make ci            what CI runs: function checks, slice flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make check-function  signoff lock, design, bench and mutants on both levels"
	@echo "make model         Murphi models of the protocol and the slice pipeline (not in CI)"
	@echo "make eco-top       the ECO revision of the top, on the routed base"
	@echo "make handoff       views of both revisions for chip integration, in build/handoff"
	@echo "make eco-report    the ECO's clock cells, clock nets and changed cells against the base"
	@echo "make equiv-top     the routed base top against the RTL (equiv-eco: the ECO top)"
	@echo "make own-checks    scan shift, four-state reset, flat timing, SLVT and utilization (own-checks-eco: the ECO)"
	@echo "make formal        RTL proofs: the CDC's held count reset and the response queue's second write"
	@echo "make cell-figures  hold buffers, buffers, clock cells, lock-up latches and congestion of both routed tops"
	@echo "make signoff       every level from a clean checkout to GDS, the ECO too, then the whole sign-off"

# lock, design, bench and mutants of each level
check-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

ci:
	bash scripts/ci.sh

# Every level from synthesis to GDS and the ECO revision, the whole sign-off
# of each, then equivalence, the ECO's change report, the hand-off, our
# own checks on both revisions and the RTL proofs. A failing step does not
# stop the later ones, so one run shows every miss. SIGNOFF_FLAGS takes
# --release or --record.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = lqm_slice lqm_top lqm_top_eco
SIGNOFF_AFTER = flat-top flat-eco equiv-top equiv-eco eco-report handoff own-checks own-checks-eco formal cell-figures

signoff:
	@for target in gds-slice views-slice gds-top views-top eco-top views-eco; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; exit 1; }; \
	done
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || { echo "FAIL signoff $$level"; failed=1; }; \
	done; \
	for target in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; failed=1; }; \
	done; \
	exit $$failed
