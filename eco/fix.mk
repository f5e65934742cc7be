# Revision lqm_top_fix: the patched RTL and bench as copies, the patched
# RTL laid out by the base's flow, and the ECO revision's script on that
# routed database (included by the project Makefile after eco/eco.mk)

.PHONY: fix-sources

FIX_DIR := build/lqm_top_fix
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := eco/lqm_top_fix_rtl.patch eco/lqm_top_fix_tb.patch

# The RTL and the bench stay as released; the fix's changes are patches
# applied to copies of both.
fix-sources: $(FIX_SRC)/applied

$(FIX_DIR)/hash/sources: $(FIX_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) eco/fix.mk flow-force
	$(flow_hash)

$(FIX_SRC)/applied: $(FIX_DIR)/hash/sources
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	for file in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SRC) < $$file || exit 1; done
	touch $@

FIX_RTL = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(TOP_RTL))

$(FIX_RTL) $(FIX_SRC)/rtl/lqm_slice.sv: $(FIX_SRC)/applied

# The fix's own base stands in build/lqm_top_fix_base and its ECO in
# build/lqm_top_fix, each made by the rules of the base and the ECO.
.PHONY: fix-top views-fix flat-fix fix-report

FIX_BASE_DIR := build/lqm_top_fix_base
FIX_SETTINGS = TOP_DIR=$(FIX_BASE_DIR) TOP_RTL="$(FIX_RTL)" ECO_DIR=$(FIX_DIR)
FIX_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(FIX_SETTINGS)

fix-top: fix-sources
	$(FIX_MAKE) gds-top views-top eco-top

views-fix: fix-top
	$(FIX_MAKE) views-eco

flat-fix: fix-top
	$(FIX_MAKE) flat-eco

# the change report against the fix's own base, with the ECO's 4% share
fix-report: fix-top
	$(FIX_MAKE) eco-report
