# Itapua-LQM build: bench, sign-off, models and the layout flow
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
LEVELS := lqm_slice lqm_top

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
include eco/fix.mk
include flow/handoff.mk
include flow/equivalence.mk
include flow/grade.mk
-include model/model.mk
-include formal/formal.mk

.PHONY: help ci check-function check-early check-floorplan model signoff

help:
	@echo "make ci            what CI runs: function checks, flows through placement, equivalence, early sign-off of every level, floorplan check"
	@echo "make check-function  signoff lock, design, bench and mutants on both levels"
	@echo "make model         Murphi models of the protocol and the slice pipeline (not in CI)"
	@echo "make eco-top       the ECO revision of the top, on the routed base"
	@echo "make fix-top       revision lqm_top_fix: the patched RTL laid out, then the ECO script on it (fix-sources: its patched RTL and bench)"
	@echo "make handoff       views of the three revisions for chip integration, in build/handoff"
	@echo "make eco-report    the ECO's clock cells, clock nets and changed cells against the base (fix-report: the fix against its own base)"
	@echo "make equiv-top     the routed base top against the RTL (equiv-eco: the ECO top, equiv-fix: the fix against the patched RTL)"
	@echo "make own-checks    scan shift, four-state reset, flat timing, SLVT and utilization (own-checks-eco, own-checks-fix)"
	@echo "make formal        RTL proofs: the CDC's held count reset and the response queue's second write"
	@echo "make cell-figures  hold buffers, buffers, clock cells, lock-up latches and congestion of both routed tops"
	@echo "make grade-slice   the 1 GHz grade's slice, and grade-top its top (grade-flat, grade-equiv, grade-own-checks)"
	@echo "make signoff       every level from a clean checkout to GDS, the ECO, the fix and the 1 GHz grade too, then the whole sign-off"

# lock, design, bench and mutants of each level
check-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

ci:
	bash scripts/ci.sh

# Every level from synthesis to GDS, the ECO revision, the fix (the patched
# RTL with the ECO on it), and both levels of the 1 GHz grade, the whole sign-off of
# each, then equivalence, the change reports, the hand-off, our own checks
# on every revision and grade and the RTL proofs. A failing step does not
# stop the later ones, so one run shows every miss. SIGNOFF_FLAGS takes
# --release or --record.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = lqm_slice lqm_top lqm_top_eco lqm_top_fix lqm_slice_1ghz lqm_top_1ghz
SIGNOFF_AFTER = flat-top flat-eco flat-fix equiv-top equiv-eco equiv-fix eco-report fix-report handoff own-checks \
  own-checks-eco own-checks-fix formal cell-figures grade-flat grade-equiv grade-handoff grade-own-checks grade-cell-figures grade-bench grade-leaf-swap \
  grade-endpoints

signoff:
	@for target in gds-slice views-slice gds-top views-top eco-top views-eco fix-sources fix-top views-fix grade-top; do \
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
