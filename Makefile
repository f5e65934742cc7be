# Itapua-LQM build: bench, sign-off, models and the layout flow
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
LEVELS := lqm_slice lqm_top

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk
-include model/model.mk

.PHONY: help ci check-function check-early check-floorplan model signoff

help:
	@echo "make ci            what CI runs: function checks, slice flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make check-function  signoff lock, design, bench and mutants on both levels"
	@echo "make model         Murphi models of the protocol and the slice pipeline (not in CI)"
	@echo "make eco-top       the ECO revision of the top, on the routed base"
	@echo "make signoff       every level from a clean checkout to GDS, the ECO too, then the whole sign-off"

# lock, design, bench and mutants of each level
check-function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

ci:
	bash scripts/ci.sh

# every level from synthesis to GDS and the ECO revision, the whole sign-off
# of each, then our own checks
signoff: flow-all eco-top views-eco flat-eco
	$(SIGNOFF) run signoff/lqm_slice.toml -j $(NUM_CORES)
	$(SIGNOFF) run signoff/lqm_top.toml -j $(NUM_CORES)
	$(SIGNOFF) run signoff/lqm_top_eco.toml -j $(NUM_CORES)
	$(MAKE) --no-print-directory own-checks
