# ECO revision of the top, a script on the routed base database (included
# by the project Makefile)

.PHONY: eco-top views-eco flat-eco

ECO_DIR := build/lqm_top_eco
ECO_SDC := eco/lqm_top_eco.sdc
ECO_ENV = DESIGN_NAME=lqm_top RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(ECO_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) \
  HOOKS_DIR=$(ROUTER_HOOKS) EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef EXTRA_LIBS_SLOW=$(SLICE_DIR)/lqm_slice_ss.lib \
  EXTRA_LIBS_TYPICAL=$(SLICE_DIR)/lqm_slice_tt.lib EXTRA_LIBS_FAST=$(SLICE_DIR)/lqm_slice_ff.lib \
  BASE_DB=$(TOP_DIR)/6_final.odb

# the same thread count as the base top
$(ECO_DIR)/%: private override NUM_CORES = 8

eco-top: $(ECO_DIR)/6_final.gds $(ECO_DIR)/final.png $(ECO_DIR)/corner.png
views-eco: $(ECO_DIR)/lqm_top.lef

$(ECO_DIR)/hash/eco: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/reports/synth_results.txt eco/lqm_top_eco.tcl eco/clock_wires.tcl $(ECO_SDC) \
  $(FLOW_DIR)/common/stages.tcl $(FLOW_DIR)/common/report.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(ECO_DIR)/6_routed.odb: $(ECO_DIR)/hash/eco
	$(call flow_router,eco/lqm_top_eco.tcl,$(ECO_DIR),$(ECO_ENV),eco)
	@cat $(ECO_DIR)/reports/eco_changes.rpt

$(ECO_DIR)/6_routed.def: $(ECO_DIR)/6_routed.odb

# the last hold repair, as in the base
$(ECO_DIR)/hash/6_extract: $(ECO_DIR)/6_routed.def $(FLOW_DIR)/common/extract.tcl flow-force
	$(flow_hash)

$(ECO_DIR)/6_routed.spef: $(ECO_DIR)/hash/6_extract
	LEF_FILES="$(abspath $(ASAP7_LEFS) $(SLICE_DIR)/lqm_slice.lef)" DEF_FILE=$(ECO_DIR)/6_routed.def SPEF_FILE=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) $(FLOW_DIR)/common/extract.tcl > $(ECO_DIR)/logs/6_extract.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/6_extract.log; rm -f $@; exit 1; }

$(ECO_DIR)/hash/6_hold_ends: $(ECO_DIR)/6_routed.spef $(FLOW_DIR)/common/hold_ends.tcl $(ECO_SDC) $(SLICE_DIR)/lqm_slice_ff.lib flow-force
	$(flow_hash)

$(ECO_DIR)/6_hold_ends.txt: $(ECO_DIR)/hash/6_hold_ends
	LEF_FILES="$(abspath $(ASAP7_LEFS) $(SLICE_DIR)/lqm_slice.lef)" LIB_FILES="$(FAST_LIBS) $(SLICE_DIR)/lqm_slice_ff.lib" \
	  DEF_FILE=$(ECO_DIR)/6_routed.def SPEF_FILE=$(ECO_DIR)/6_routed.spef SDC_FILE=$(ECO_SDC) \
	  MARGIN=$(ROUTED_HOLD_MARGIN) ENDS_FILE=$@ $(OPENROAD) $(FLOW_DIR)/common/hold_ends.tcl \
	  > $(ECO_DIR)/logs/6_hold_ends.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/6_hold_ends.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/6_hold_ends.log

$(ECO_DIR)/hash/6_hold: $(ECO_DIR)/6_routed.odb $(ECO_DIR)/6_routed.spef $(ECO_DIR)/6_hold_ends.txt $(FLOW_DIR)/common/hold.tcl eco/clock_wires.tcl \
  $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/hash/6_hold
	$(call flow_router,$(FLOW_DIR)/common/hold.tcl,$(ECO_DIR),$(ECO_ENV) TOP_LAYER=M7 HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) \
	  HOLD_ENDS=$(ECO_DIR)/6_hold_ends.txt,6_hold)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/hash/gds: $(ECO_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/lqm_slice.lef \
  $(FLOW_DIR)/common/stream.py eco/eco.mk flow-force
	$(flow_hash)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/hash/gds
	$(call flow_stream,lqm_top,$(ECO_DIR),$(SLICE_DIR)/lqm_slice.lef,$(SLICE_DIR)/6_final.gds)

$(ECO_DIR)/hash/views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(FLOW_DIR)/common/views.tcl \
  $(TOP_COMMON) $(ECO_SDC) flow-force
	$(flow_hash)

$(ECO_DIR)/lqm_top.lef: $(ECO_DIR)/hash/views
	$(call flow_views,$(ECO_DIR),$(ECO_ENV))

$(ECO_DIR)/final.png: $(ECO_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_DIR)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) $(FLOW_DIR)/common/image.tcl > $(ECO_DIR)/logs/final_png.log 2>&1

$(ECO_DIR)/corner.png: $(ECO_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl $(FLOW_DIR)/common/notch.tcl
	$(call flow_corner_image,$(ECO_DIR))

# flat timing of the ECO top with the routed slices, as for the base
flat-eco: $(ECO_DIR)/reports/flat.rpt

$(ECO_DIR)/hash/flat: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(SLICE_DIR)/6_final.odb \
  $(SLICE_DIR)/6_final.spef $(FLOW_DIR)/lqm_top/flat.tcl $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/setup.tcl \
  $(ECO_SDC) $(TOP_SDC) tools/tools.mk flow-force
	$(flow_hash)

$(ECO_DIR)/reports/flat.rpt: $(ECO_DIR)/hash/flat
	@mkdir -p $(ECO_DIR)/logs
	DESIGN_NAME=lqm_top RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(ECO_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) SLICE_DIR=$(SLICE_DIR) \
	  $(ROUTER) $(FLOW_DIR)/lqm_top/flat.tcl > $(ECO_DIR)/logs/flat.log 2>&1 \
	  || { grep -E 'FAULT|Error' $(ECO_DIR)/logs/flat.log | head -n 20; rm -f $@; exit 1; }
