# Metal-only fix of the ECO revision, lqm_top_fix: the patched RTL and
# bench as copies, and the fix itself on the routed ECO database (included
# by the project Makefile after eco/eco.mk)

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

# synthesis of the patched RTL, the reference for the fix's equivalence
FIX_RTL = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(TOP_RTL))

build/lqm_top_fix/%: private override NUM_CORES = 8

$(FIX_RTL) $(FIX_SRC)/rtl/lqm_slice.sv: $(FIX_SRC)/applied

$(FIX_DIR)/hash/1_synth: $(FIX_RTL) $(TOP_SDC) $(SLICE_VIEWS) tools/synth.tcl tools/tools.mk flow-force
	$(flow_hash)

$(FIX_DIR)/1_synth.v: $(FIX_DIR)/hash/1_synth
	@mkdir -p $(FIX_DIR)/logs $(FIX_DIR)/reports
	rm -rf $(FIX_DIR)/synth_stages
	mkdir -p $(FIX_DIR)/synth_stages
	SYNTH_BLOCK_VIEWS="$(SLICE_VIEWS)" $(SYNTH) lqm_top $(TOP_SDC) $@ $(FIX_DIR)/synth_stages $(FIX_DIR)/reports \
	  $(FIX_RTL) > $(FIX_DIR)/logs/1_synth.log 2>&1 || { tail -n 30 $(FIX_DIR)/logs/1_synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAULTS)' $(FIX_DIR)/logs/1_synth.log; then rm -f $@; exit 1; fi

# the fix on the routed ECO revision, its GDS, pictures and views
.PHONY: fix-top views-fix flat-fix fix-report

FIX_ENV = DESIGN_NAME=lqm_top RESULTS_DIR=$(FIX_DIR) REPORTS_DIR=$(FIX_DIR)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) \
  HOOKS_DIR=$(ROUTER_HOOKS) EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef EXTRA_LIBS_SLOW=$(SLICE_DIR)/lqm_slice_ss.lib \
  EXTRA_LIBS_TYPICAL=$(SLICE_DIR)/lqm_slice_tt.lib EXTRA_LIBS_FAST=$(SLICE_DIR)/lqm_slice_ff.lib \
  ECO_DB=$(ECO_DIR)/6_final.odb

fix-top: $(FIX_DIR)/6_final.gds $(FIX_DIR)/final.png $(FIX_DIR)/patch.png $(FIX_DIR)/1_synth.v
views-fix: $(FIX_DIR)/lqm_top.lef

$(FIX_DIR)/hash/fix: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef eco/lqm_top_fix.tcl eco/metal_patch.tcl \
  eco/clock_wires.tcl $(ECO_SDC) $(FLOW_DIR)/common/stages.tcl $(FLOW_DIR)/common/report.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

# Where the router leaves a violation at an island's patch, the script
# names that island and the next run takes the next nearest one; three runs
# at most, each with its own log.
$(FIX_DIR)/6_final.odb: $(FIX_DIR)/hash/fix
	@mkdir -p $(FIX_DIR)/logs
	@skip=""; for run in 1 2 3; do \
	  rm -f $(FIX_DIR)/fix_blocked_islands; \
	  echo "fix run $$run, islands passed over: $${skip:-none}"; \
	  if $(FIX_ENV) FIX_SKIP_ISLANDS="$$skip" $(ROUTER) eco/lqm_top_fix.tcl > $(FIX_DIR)/logs/fix_$$run.log 2>&1; then \
	    cp $(FIX_DIR)/logs/fix_$$run.log $(FIX_DIR)/logs/fix.log; cat $(FIX_DIR)/reports/fix_changes.rpt; exit 0; \
	  fi; \
	  blocked=$$(cat $(FIX_DIR)/fix_blocked_islands 2>/dev/null); \
	  if [ -z "$$blocked" ]; then tail -n 30 $(FIX_DIR)/logs/fix_$$run.log; exit 1; fi; \
	  skip="$$skip $$blocked"; \
	done; \
	tail -n 30 $(FIX_DIR)/logs/fix_3.log; exit 1

$(FIX_DIR)/6_final.def $(FIX_DIR)/6_final.spef $(FIX_DIR)/6_final.v: $(FIX_DIR)/6_final.odb

$(FIX_DIR)/hash/gds: $(FIX_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/lqm_slice.lef \
  $(FLOW_DIR)/common/stream.py eco/fix.mk flow-force
	$(flow_hash)

$(FIX_DIR)/6_final.gds: $(FIX_DIR)/hash/gds
	$(call flow_stream,lqm_top,$(FIX_DIR),$(SLICE_DIR)/lqm_slice.lef,$(SLICE_DIR)/6_final.gds)

$(FIX_DIR)/hash/views: $(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.spef $(FLOW_DIR)/common/views.tcl \
  $(TOP_COMMON) $(ECO_SDC) flow-force
	$(flow_hash)

$(FIX_DIR)/lqm_top.lef: $(FIX_DIR)/hash/views
	$(call flow_views,$(FIX_DIR),$(FIX_ENV))

$(FIX_DIR)/final.png: $(FIX_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FIX_DIR)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) $(FLOW_DIR)/common/image.tcl > $(FIX_DIR)/logs/final_png.log 2>&1

# the patch close up: the fix's nets and the spares it uses
$(FIX_DIR)/patch.png: $(FIX_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FIX_DIR)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) \
	  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef IMAGE_FILE=$@ IMAGE_VIEW=patch IMAGE_RESOLUTION=0.04 \
	  $(OPENROAD) -gui $(FLOW_DIR)/common/image.tcl > $(FIX_DIR)/logs/patch_png.log 2>&1

# flat timing of the fix with the routed slices, as for the other revisions
flat-fix: $(FIX_DIR)/reports/flat.rpt

$(FIX_DIR)/hash/flat: $(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.spef $(SLICE_DIR)/6_final.odb \
  $(SLICE_DIR)/6_final.spef $(FLOW_DIR)/lqm_top/flat.tcl $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/setup.tcl \
  $(ECO_SDC) $(TOP_SDC) tools/tools.mk flow-force
	$(flow_hash)

$(FIX_DIR)/reports/flat.rpt: $(FIX_DIR)/hash/flat
	@mkdir -p $(FIX_DIR)/logs
	DESIGN_NAME=lqm_top RESULTS_DIR=$(FIX_DIR) REPORTS_DIR=$(FIX_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(ECO_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) SLICE_DIR=$(SLICE_DIR) \
	  $(ROUTER) $(FLOW_DIR)/lqm_top/flat.tcl > $(FIX_DIR)/logs/flat.log 2>&1 \
	  || { grep -E 'FAULT|Error' $(FIX_DIR)/logs/flat.log | head -n 20; rm -f $@; exit 1; }

# The project's change report against the ECO revision, with no share of
# cells allowed to change: clock cells, clock nets' pins and wires, and
# every cell's place and size.
fix-report: $(ECO_DIR)/6_final.def $(FIX_DIR)/6_final.def
	$(MAKE) --no-print-directory eco-report ECO_REPORT_BASE_DEF=$(ECO_DIR)/6_final.def \
	  ECO_REPORT_ECO_DEF=$(FIX_DIR)/6_final.def ECO_REPORT_SHARE=0 ECO_REPORT_DIR=$(FIX_DIR)/reports
