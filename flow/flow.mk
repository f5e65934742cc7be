# Implementation flow, included by the project Makefile

ifndef ROUTER
include tools/tools.mk
endif

FLOW_DIR := flow
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad -exit -no_splash
KLAYOUT ?= klayout

.PHONY: synth-slice floorplan-slice pdn-slice place-slice cts-slice route-slice gds-slice views-slice \
  ci-flow equiv-slice flow-all flow-force
flow-force:

# every level to GDS with its views, and flat timing across them
flow-all: gds-slice views-slice gds-top views-top flat-top

# A stage's hash file is rewritten only when the content of its inputs or
# the tool versions change, so stages rerun on new content and never on a
# newer date alone.
define flow_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-force,$^); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a router script with the block's settings, showing the log's end on failure
define flow_router
	@mkdir -p $(2)/logs
	$(3) $(ROUTER) $(1) > $(2)/logs/$(4).log 2>&1 || { tail -n 30 $(2)/logs/$(4).log; exit 1; }
endef

# GDS of a routed level: its DEF with the kit's cell layouts (and those of
# the blocks below), the register file left empty since it has no layout.
# KLayout reads LEF paths from the DEF's folder, so they go in whole.
ASAP7_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ASAP7_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fakeregfile_128x64

# LEF abstract and the timing model of each corner, one session each
define flow_views
	$(call flow_router,$(FLOW_DIR)/common/views.tcl,$(1),$(2) VIEW_CORNER=fast,views_fast)
	$(call flow_router,$(FLOW_DIR)/common/views.tcl,$(1),$(2) VIEW_CORNER=typical,views_typical)
	$(call flow_router,$(FLOW_DIR)/common/views.tcl,$(1),$(2) VIEW_CORNER=slow,views_slow)
endef

define flow_stream
	@mkdir -p $(2)/logs
	$(KLAYOUT) -zz -rd design=$(1) -rd def_file=$(2)/6_final.def -rd lef_files="$(abspath $(ASAP7_LEFS) $(3))" \
	  -rd gds_files="$(abspath $(ASAP7_GDS) $(4))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out_file=$@ -r $(FLOW_DIR)/common/stream.py \
	  > $(2)/logs/6_gds.log 2>&1 || { tail -n 20 $(2)/logs/6_gds.log; rm -f $@; exit 1; }
endef

# slice
SLICE_DIR := build/lqm_slice

# The router's results move with its thread count, so each level's stages
# run on a fixed count whatever NUM_CORES the caller gives: the slice on 4
# threads and the top on 8, as for the signed-off layouts.
$(SLICE_DIR)/%: private override NUM_CORES = 4

SLICE_SDC := constraints/lqm_slice.sdc
SLICE_RTL ?= rtl/lqm_pkg.sv rtl/lqm_sram_128x64.sv rtl/lqm_clock_gate.sv rtl/lqm_sync.sv \
  rtl/lqm_reset_sync.sv $(sort $(wildcard rtl/lqm_slice*.sv))
SLICE_ENV = DESIGN_NAME=lqm_slice RESULTS_DIR=$(SLICE_DIR) REPORTS_DIR=$(SLICE_DIR)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SLICE_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) \
  HOOKS_DIR=$(ROUTER_HOOKS) FLOW_SETTINGS=$(FLOW_SETTINGS)
SLICE_COMMON = $(FLOW_DIR)/common/setup.tcl $(SLICE_SDC) tools/tools.mk $(wildcard $(ROUTER_HOOKS)/*.tcl) $(FLOW_SETTINGS)

synth-slice: $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice: $(SLICE_DIR)/3_pdn.odb
place-slice: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/place.png

$(SLICE_DIR)/hash/1_synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk flow-force
	$(flow_hash)

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/hash/1_synth
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	rm -rf $(SLICE_DIR)/synth_stages
	mkdir -p $(SLICE_DIR)/synth_stages
	$(SYNTH) lqm_slice $(SLICE_SDC) $@ $(SLICE_DIR)/synth_stages $(SLICE_DIR)/reports $(SLICE_RTL) \
	  > $(SLICE_DIR)/logs/1_synth.log 2>&1 || { tail -n 30 $(SLICE_DIR)/logs/1_synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAULTS)' $(SLICE_DIR)/logs/1_synth.log; then rm -f $@; exit 1; fi

$(SLICE_DIR)/hash/2_floorplan: $(SLICE_DIR)/1_synth.v $(FLOW_DIR)/lqm_slice/floorplan.tcl \
  $(FLOW_DIR)/common/scan.tcl $(SLICE_COMMON) flow-force
	$(flow_hash)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/hash/2_floorplan
	$(call flow_router,$(FLOW_DIR)/lqm_slice/floorplan.tcl,$(SLICE_DIR),$(SLICE_ENV),2_floorplan)

$(SLICE_DIR)/hash/3_pdn: $(SLICE_DIR)/2_floorplan.odb $(FLOW_DIR)/lqm_slice/pdn.tcl $(SLICE_COMMON) flow-force
	$(flow_hash)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/hash/3_pdn
	$(call flow_router,$(FLOW_DIR)/lqm_slice/pdn.tcl,$(SLICE_DIR),$(SLICE_ENV),3_pdn)

$(SLICE_DIR)/hash/4_place: $(SLICE_DIR)/3_pdn.odb $(FLOW_DIR)/lqm_slice/place.tcl $(FLOW_DIR)/common/scan.tcl \
  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(SLICE_COMMON) flow-force
	$(flow_hash)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/hash/4_place
	$(call flow_router,$(FLOW_DIR)/lqm_slice/place.tcl,$(SLICE_DIR),$(SLICE_ENV),4_place)

$(SLICE_DIR)/place.png: $(SLICE_DIR)/4_place.odb $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_DIR)/4_place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=0.05 $(OPENROAD) $(FLOW_DIR)/common/image.tcl > $(SLICE_DIR)/logs/place_png.log 2>&1

# CI gate on the placed slice: constraints in every mode, macros, supplies,
# floorplan and scan targets, SLVT share
ci-flow: $(SLICE_DIR)/4_place.odb
	@for mode in flow func shift; do \
	  echo "check 4_place in mode $$mode"; \
	  CHECK_STAGE=4_place SIGNOFF_MODE=$$mode $(SLICE_ENV) $(ROUTER) $(FLOW_DIR)/common/check_stage.tcl \
	    > $(SLICE_DIR)/logs/check_$$mode.log 2>&1 || { tail -n 25 $(SLICE_DIR)/logs/check_$$mode.log; exit 1; }; \
	done
	DEF_FILE=$(SLICE_DIR)/4_place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(SLICE_DIR)/logs/check_floorplan.log 2>&1 || { tail -n 35 $(SLICE_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -n 2 $(SLICE_DIR)/logs/check_floorplan.log
	tclsh scripts/slvt_share.tcl $(SLICE_DIR)/4_place.def
	@cat $(SLICE_DIR)/reports/4_place.rpt

# equivalence of the placed, scan-stitched netlist with the RTL, scan_en held
# at 0 and scan_out left out of both. The checker refuses paths through links
# and inputs in its own folder, so it runs in the real folder with in/ below.
SLICE_EQ := $(SLICE_DIR)/eq

$(SLICE_DIR)/hash/equivalence: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/1_synth.v $(SLICE_RTL) $(EQUIV_SLICE_JOB) \
  $(FLOW_DIR)/common/eq_netlist.tcl tools/tools.mk flow-force
	$(flow_hash)

$(SLICE_EQ)/verdict: $(SLICE_DIR)/hash/equivalence
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	$(call flow_router,$(FLOW_DIR)/common/eq_netlist.tcl,$(SLICE_DIR),$(SLICE_ENV) EQ_STAGE=4_place EQ_NETLIST=$(SLICE_EQ)/in/net.v,eq_netlist)
	$(EQUIV_REFERENCE) --top lqm_slice --remove-port scan_out --findings $(SLICE_EQ)/in/ref.found \
	  -o $(SLICE_EQ)/in/ref.v $(SLICE_RTL) > $(SLICE_DIR)/logs/eq_reference.log 2>&1
	cp -r $(SLICE_DIR)/synth_stages $(SLICE_EQ)/in/stages
	cd -P $(SLICE_EQ) && $(EQUIV) $(CURDIR)/$(EQUIV_SLICE_JOB) > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
	@tail -n 1 $(SLICE_EQ)/run.log | cut -c 1-160
	echo equivalent > $@

equiv-slice: $(SLICE_EQ)/verdict

# slice clock tree, routing, GDS and the views that the top is built on
cts-slice: $(SLICE_DIR)/5_cts.odb
route-slice: $(SLICE_DIR)/6_final.odb
gds-slice: $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/final.png
views-slice: $(SLICE_DIR)/lqm_slice.lef

$(SLICE_DIR)/hash/5_cts: $(SLICE_DIR)/4_place.odb $(FLOW_DIR)/lqm_slice/cts.tcl $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/scan.tcl \
  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(SLICE_COMMON) flow-force
	$(flow_hash)

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/hash/5_cts
	$(call flow_router,$(FLOW_DIR)/lqm_slice/cts.tcl,$(SLICE_DIR),$(SLICE_ENV),5_cts)

$(SLICE_DIR)/hash/6_route: $(SLICE_DIR)/5_cts.odb $(FLOW_DIR)/lqm_slice/route.tcl $(FLOW_DIR)/common/clock.tcl \
  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(SLICE_COMMON) flow-force
	$(flow_hash)

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/hash/6_route
	$(call flow_router,$(FLOW_DIR)/lqm_slice/route.tcl,$(SLICE_DIR),$(SLICE_ENV),6_route)

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef: $(SLICE_DIR)/6_final.odb

$(SLICE_DIR)/hash/gds: $(SLICE_DIR)/6_final.def $(FLOW_DIR)/common/stream.py $(FLOW_DIR)/flow.mk flow-force
	$(flow_hash)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/hash/gds
	$(call flow_stream,lqm_slice,$(SLICE_DIR))

$(SLICE_DIR)/final.png: $(SLICE_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_DIR)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  IMAGE_FILE=$@ IMAGE_RESOLUTION=0.05 $(OPENROAD) $(FLOW_DIR)/common/image.tcl > $(SLICE_DIR)/logs/final_png.log 2>&1

# The timing views are written one corner a session, since a session with
# several corners gives every view the slow clock-to-output. The slow
# session writes the LEF abstract too.
SLICE_VIEW_FILES = $(SLICE_DIR)/lqm_slice.lef $(SLICE_DIR)/lqm_slice_ss.lib $(SLICE_DIR)/lqm_slice_tt.lib \
  $(SLICE_DIR)/lqm_slice_ff.lib

$(SLICE_DIR)/hash/views: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(FLOW_DIR)/common/views.tcl \
  $(SLICE_COMMON) flow-force
	$(flow_hash)

$(SLICE_DIR)/lqm_slice.lef: $(SLICE_DIR)/hash/views
	$(call flow_views,$(SLICE_DIR),$(SLICE_ENV))

$(filter-out %.lef,$(SLICE_VIEW_FILES)): $(SLICE_DIR)/lqm_slice.lef

# top, with the routed slices as hardened blocks
.PHONY: synth-top floorplan-top pdn-top place-top check-top cts-top route-top gds-top views-top flat-top

TOP_DIR := build/lqm_top
$(TOP_DIR)/%: private override NUM_CORES = 8

TOP_SDC := constraints/lqm_top.sdc
TOP_RTL ?= rtl/lqm_pkg.sv $(filter-out rtl/lqm_pkg.sv rtl/lqm_sram_128x64.sv rtl/lqm_slice%,$(sort $(wildcard rtl/*.sv)))
SLICE_VIEWS = $(SLICE_DIR)/lqm_slice_ss.lib $(SLICE_DIR)/lqm_slice.lef
TOP_ENV = DESIGN_NAME=lqm_top RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(TOP_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) HOOKS_DIR=$(ROUTER_HOOKS) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) \
  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef EXTRA_LIBS_SLOW=$(SLICE_DIR)/lqm_slice_ss.lib \
  EXTRA_LIBS_TYPICAL=$(SLICE_DIR)/lqm_slice_tt.lib EXTRA_LIBS_FAST=$(SLICE_DIR)/lqm_slice_ff.lib
TOP_COMMON = $(FLOW_DIR)/common/setup.tcl $(TOP_SDC) $(SLICE_VIEW_FILES) tools/tools.mk $(wildcard $(ROUTER_HOOKS)/*.tcl) \
  $(FLOW_SETTINGS)

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb $(TOP_DIR)/place.png

$(TOP_DIR)/hash/1_synth: $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS) tools/synth.tcl tools/tools.mk flow-force
	$(flow_hash)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/hash/1_synth
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -rf $(TOP_DIR)/synth_stages
	mkdir -p $(TOP_DIR)/synth_stages
	SYNTH_BLOCK_VIEWS="$(SLICE_VIEWS)" $(SYNTH) lqm_top $(TOP_SDC) $@ $(TOP_DIR)/synth_stages $(TOP_DIR)/reports \
	  $(TOP_RTL) > $(TOP_DIR)/logs/1_synth.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAULTS)' $(TOP_DIR)/logs/1_synth.log; then rm -f $@; exit 1; fi

$(TOP_DIR)/hash/2_floorplan: $(TOP_DIR)/1_synth.v $(FLOW_DIR)/lqm_top/floorplan.tcl $(FLOW_DIR)/common/scan.tcl \
  $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/hash/2_floorplan
	$(call flow_router,$(FLOW_DIR)/lqm_top/floorplan.tcl,$(TOP_DIR),$(TOP_ENV),2_floorplan)

$(TOP_DIR)/hash/3_pdn: $(TOP_DIR)/2_floorplan.odb $(FLOW_DIR)/lqm_top/pdn.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/hash/3_pdn
	$(call flow_router,$(FLOW_DIR)/lqm_top/pdn.tcl,$(TOP_DIR),$(TOP_ENV),3_pdn)

$(TOP_DIR)/hash/4_place: $(TOP_DIR)/3_pdn.odb $(FLOW_DIR)/lqm_top/place.tcl $(FLOW_DIR)/common/scan.tcl \
  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/hash/4_place
	$(call flow_router,$(FLOW_DIR)/lqm_top/place.tcl,$(TOP_DIR),$(TOP_ENV),4_place)

$(TOP_DIR)/place.png: $(TOP_DIR)/4_place.odb $(FLOW_DIR)/common/image.tcl $(SLICE_DIR)/lqm_slice.lef
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_DIR)/4_place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) $(FLOW_DIR)/common/image.tcl > $(TOP_DIR)/logs/place_png.log 2>&1

# the same gate on the placed top
check-top: $(TOP_DIR)/4_place.odb
	@for mode in flow func shift; do \
	  echo "check top 4_place in mode $$mode"; \
	  CHECK_STAGE=4_place SIGNOFF_MODE=$$mode $(TOP_ENV) $(ROUTER) $(FLOW_DIR)/common/check_stage.tcl \
	    > $(TOP_DIR)/logs/check_$$mode.log 2>&1 || { tail -n 25 $(TOP_DIR)/logs/check_$$mode.log; exit 1; }; \
	done
	DEF_FILE=$(TOP_DIR)/4_place.def EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_DIR)/logs/check_floorplan.log 2>&1 \
	  || { tail -n 35 $(TOP_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -n 2 $(TOP_DIR)/logs/check_floorplan.log
	tclsh scripts/slvt_share.tcl $(TOP_DIR)/4_place.def
	@cat $(TOP_DIR)/reports/4_place.rpt

# top clock tree, routing and GDS, with the slices' own GDS merged in, and
# its views for the chip
cts-top: $(TOP_DIR)/5_cts.odb
route-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/final.png $(TOP_DIR)/corner.png
views-top: $(TOP_DIR)/lqm_top.lef

$(TOP_DIR)/hash/5_cts: $(TOP_DIR)/4_place.odb $(FLOW_DIR)/lqm_top/cts.tcl $(FLOW_DIR)/common/clock.tcl \
  $(FLOW_DIR)/common/block_clock.tcl $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/notch.tcl \
  $(FLOW_DIR)/common/leaf_clusters.tcl \
  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/hash/5_cts
	$(call flow_router,$(FLOW_DIR)/lqm_top/cts.tcl,$(TOP_DIR),$(TOP_ENV),5_cts)

$(TOP_DIR)/hash/6_route: $(TOP_DIR)/5_cts.odb $(FLOW_DIR)/lqm_top/route.tcl $(FLOW_DIR)/common/clock.tcl \
  $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/6_routed.odb: $(TOP_DIR)/hash/6_route
	$(call flow_router,$(FLOW_DIR)/lqm_top/route.tcl,$(TOP_DIR),$(TOP_ENV),6_route)

$(TOP_DIR)/6_routed.def: $(TOP_DIR)/6_routed.odb

# OpenROAD's extraction of the routed top, for its last hold repair
$(TOP_DIR)/hash/6_extract: $(TOP_DIR)/6_routed.def $(FLOW_DIR)/common/extract.tcl flow-force
	$(flow_hash)

$(TOP_DIR)/6_routed.spef: $(TOP_DIR)/hash/6_extract
	LEF_FILES="$(abspath $(ASAP7_LEFS) $(SLICE_DIR)/lqm_slice.lef)" DEF_FILE=$(TOP_DIR)/6_routed.def SPEF_FILE=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) $(FLOW_DIR)/common/extract.tcl > $(TOP_DIR)/logs/6_extract.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/6_extract.log; rm -f $@; exit 1; }

# register inputs under the routed hold margin at FF, by OpenSTA on that
# extraction
ROUTED_HOLD_MARGIN = 2
FAST_LIBS = $(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

$(TOP_DIR)/hash/6_hold_ends: $(TOP_DIR)/6_routed.spef $(FLOW_DIR)/common/hold_ends.tcl $(TOP_SDC) $(SLICE_DIR)/lqm_slice_ff.lib flow-force
	$(flow_hash)

$(TOP_DIR)/6_hold_ends.txt: $(TOP_DIR)/hash/6_hold_ends
	LEF_FILES="$(abspath $(ASAP7_LEFS) $(SLICE_DIR)/lqm_slice.lef)" LIB_FILES="$(FAST_LIBS) $(SLICE_DIR)/lqm_slice_ff.lib" \
	  DEF_FILE=$(TOP_DIR)/6_routed.def SPEF_FILE=$(TOP_DIR)/6_routed.spef SDC_FILE=$(TOP_SDC) \
	  MARGIN=$(ROUTED_HOLD_MARGIN) ENDS_FILE=$@ $(OPENROAD) $(FLOW_DIR)/common/hold_ends.tcl \
	  > $(TOP_DIR)/logs/6_hold_ends.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/6_hold_ends.log; rm -f $@; exit 1; }
	@tail -n 1 $(TOP_DIR)/logs/6_hold_ends.log

$(TOP_DIR)/hash/6_hold: $(TOP_DIR)/6_routed.odb $(TOP_DIR)/6_routed.spef $(TOP_DIR)/6_hold_ends.txt $(FLOW_DIR)/common/hold.tcl eco/clock_wires.tcl \
  $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/stages.tcl $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/hash/6_hold
	$(call flow_router,$(FLOW_DIR)/common/hold.tcl,$(TOP_DIR),$(TOP_ENV) TOP_LAYER=M7 HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) \
	  HOLD_ENDS=$(TOP_DIR)/6_hold_ends.txt,6_hold)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/hash/gds: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/lqm_slice.lef \
  $(FLOW_DIR)/common/stream.py $(FLOW_DIR)/flow.mk flow-force
	$(flow_hash)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/hash/gds
	$(call flow_stream,lqm_top,$(TOP_DIR),$(SLICE_DIR)/lqm_slice.lef,$(SLICE_DIR)/6_final.gds)

$(TOP_DIR)/hash/views: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(FLOW_DIR)/common/views.tcl \
  $(TOP_COMMON) flow-force
	$(flow_hash)

$(TOP_DIR)/lqm_top.lef: $(TOP_DIR)/hash/views
	$(call flow_views,$(TOP_DIR),$(TOP_ENV))

$(TOP_DIR)/final.png: $(TOP_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_DIR)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef IMAGE_FILE=$@ IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) $(FLOW_DIR)/common/image.tcl > $(TOP_DIR)/logs/final_png.log 2>&1

# the notch corner close up: clock nets and buffers, response pins and their
# port buffers
define flow_corner_image
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(1)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) \
	  EXTRA_LEFS=$(SLICE_DIR)/lqm_slice.lef IMAGE_FILE=$@ IMAGE_VIEW=corner IMAGE_RESOLUTION=0.2 \
	  $(OPENROAD) -gui $(FLOW_DIR)/common/image.tcl > $(1)/logs/corner_png.log 2>&1
endef

$(TOP_DIR)/corner.png: $(TOP_DIR)/6_final.gds $(FLOW_DIR)/common/image.tcl $(FLOW_DIR)/common/notch.tcl
	$(call flow_corner_image,$(TOP_DIR))

# Flat timing of the routed top with the routed slices' netlists and SPEF:
# clock insertion and skew through the hierarchy against the chip's budget,
# the elbow crossings and every register path at SS, TT and FF. It fails on
# any miss.
flat-top: $(TOP_DIR)/reports/flat.rpt

$(TOP_DIR)/hash/flat: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(SLICE_DIR)/6_final.odb \
  $(SLICE_DIR)/6_final.spef $(FLOW_DIR)/lqm_top/flat.tcl $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/common/setup.tcl \
  $(TOP_SDC) tools/tools.mk flow-force
	$(flow_hash)

$(TOP_DIR)/reports/flat.rpt: $(TOP_DIR)/hash/flat
	@mkdir -p $(TOP_DIR)/logs
	DESIGN_NAME=lqm_top RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(TOP_SDC) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) SLICE_DIR=$(SLICE_DIR) \
	  $(ROUTER) $(FLOW_DIR)/lqm_top/flat.tcl > $(TOP_DIR)/logs/flat.log 2>&1 \
	  || { grep -E 'FAULT|Error' $(TOP_DIR)/logs/flat.log | head -n 20; rm -f $@; exit 1; }
