NODE_DIR := build/node
ABSTRACT_DIR := build/lane_abstract
NODE_SDC := flow/constraints/node_func.sdc
NODE_SDC_FILES := $(NODE_SDC) $(wildcard flow/constraints/node.sdc)
LANE_VIEW_SDC := flow/constraints/lane_views.sdc
LANE_SDC_FILES := $(LANE_VIEW_SDC) $(wildcard flow/constraints/lane.sdc)

# lane abstract, one timing view per corner
LANE_VIEWS := $(LANE_DIR)/lane.lef $(LANE_DIR)/lane_slow.lib $(LANE_DIR)/lane_typ.lib $(LANE_DIR)/lane_fast.lib
STDCELL_LIB_slow := $(STDCELL_SLOW_LIB)
STDCELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_slow := $(MACRO_SLOW_LIBS)
MACRO_LIBS_typ := $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
MACRO_LIBS_fast := $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)

# The abstract is written from the routed lane with its extracted parasitics. LANE_SOURCE=5_cts or 4_place on make's
# command line writes it from the lane with its clock tree or from the placed lane instead, for a top started early;
# only the first two carry the lane's own insertion delay. The choice used to follow the furthest lane stage on disk
# when make started, so that one make signoff from an empty build folder built the top on the placed lane's views
# (Release rebuild, first attempt).
LANE_SPEFS := $(LANE_DIR)/6_final_slow.spef $(LANE_DIR)/6_final_typ.spef $(LANE_DIR)/6_final_fast.spef
LANE_SOURCE ?= 6_final
LANE_ROUTED := $(filter 6_final,$(LANE_SOURCE))
# the lane's final stage writes its database and parasitics beside the GDS that it is named by
LANE_SOURCE_FILE := $(LANE_DIR)/$(if $(LANE_ROUTED),6_final.gds,$(LANE_SOURCE).odb)
LANE_SPEF_slow := $(if $(LANE_ROUTED),$(CURDIR)/$(LANE_DIR)/6_final_slow.spef)
LANE_SPEF_typ := $(if $(LANE_ROUTED),$(CURDIR)/$(LANE_DIR)/6_final_typ.spef)
LANE_SPEF_fast := $(if $(LANE_ROUTED),$(CURDIR)/$(LANE_DIR)/6_final_fast.spef)
ABSTRACT_ENV := RESULT_DIR=$(CURDIR)/$(LANE_DIR) REPORT_DIR=$(CURDIR)/$(ABSTRACT_DIR) \
  LANE_DB=$(CURDIR)/$(LANE_DIR)/$(LANE_SOURCE).odb LANE_SDC=$(CURDIR)/$(LANE_VIEW_SDC) \
  LANE_CLOCK_TREE=$(if $(filter 4_place,$(LANE_SOURCE)),0,1)

# top macros and views
NODE_MACRO_LEFS := $(MACRO_LEFS) $(CURDIR)/$(LANE_DIR)/lane.lef
NODE_MACRO_LIBS := $(MACRO_SLOW_LIBS) $(CURDIR)/$(LANE_DIR)/lane_slow.lib
NODE_MACRO_FAST_LIBS := $(MACRO_FAST_LIBS) $(CURDIR)/$(LANE_DIR)/lane_fast.lib
LANE_MASTER := lane
# the keep-out around each macro, which the diodes at the SRAMs' pins stand outside of (flow/antennas.tcl)
NODE_MACRO_HALO := 10
ALIGN_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist

# synthesis
NODE_RTL := $(filter-out rtl/lane.sv,$(RTL_FILES_ALL))
NODE_SYNTH_SETTINGS := \
  DESIGN_TOP=node \
  CLOCK_PERIOD_PS=8510 \
  ABC_SCRIPT=$(FLOW_DIR)/abc.script \
  ABC_DRIVER_CELL=sg13g2_buf_4 \
  ABC_LOAD_FF=6 \
  SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdf*" \
  SCAN_CHAIN_LENGTH=550 \
  SCAN_CLOCKS="clk_core clk_reg"

# floorplan
NODE_FLOORPLAN_SETTINGS := \
  DESIGN_TOP=node \
  DIE_ASPECT=3 \
  LANE_EDGE_MARGIN=82.8 \
  CORE_MARGIN_X=4.8 \
  CORE_MARGIN_ROWS=1 \
  MACRO_HALO=$(NODE_MACRO_HALO) \
  LANE_MASTER=$(LANE_MASTER) \
  LANE_CHANNEL=38.4 \
  PORT_ROWS=3 \
  ALIGN_MASTER=$(ALIGN_MASTER) \
  TRUNK_GAP=72 \
  PIN_ORDER=$(CURDIR)/flow/pins/node.pins \
  PIN_TRACK_SCOPE=edge \
  SCAN_SWAP="sg13g2_dfrbp_1:sg13g2_sdfrbp_1" \
  SCAN_CHAIN_LENGTH=550

# power grid
NODE_PDN_SETTINGS := \
  DESIGN_TOP=node \
  LANE_MASTER=$(LANE_MASTER) \
  ALIGN_MASTER=$(ALIGN_MASTER) \
  CORE_STRAP_WIDTH=2.0 \
  CORE_STRAP_PITCH=48.0 \
  TOP_STRAP_WIDTH=10.0 \
  TOP_STRAP_PITCH=60.0 \
  TOP_STRAP_OFFSET=14.0 \
  LANE_VIA=TopVia2EWNS \
  SPACING_DB=3_2_pdn_clip.odb

# placement
NODE_PLACE_SETTINGS := \
  DESIGN_TOP=node \
  SDC_FILE=$(CURDIR)/$(NODE_SDC) \
  PLACE_DENSITY=0.65 \
  PLACE_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1" \
  PAD_MIN_INPUTS=4 \
  DERATE=0.05 \
  SLEW_MARGIN=0 \
  CAP_MARGIN=0 \
  SETUP_MARGIN=0.05 \
  GATE_CLONING=0 \
  SCAN_CLOCKS="clk_core clk_reg" \
  SCAN_CHAIN_LENGTH=550 \
  SCAN_CHAIN_MAX=600 \
  SCAN_STRIP_UM=30 \
  CONGESTION_ROUNDS=20 \
  LANE_MASTER=$(LANE_MASTER) \
  LANE_OUTPUT_BUFFER=sg13g2_buf_4 \
  SCAN_PORT_BUFFER=sg13g2_buf_2 \
  DETAIL_RESET_TREE=1

# clock tree
NODE_CTS_SETTINGS := \
  DESIGN_TOP=node \
  SDC_FILE=$(CURDIR)/$(NODE_SDC) \
  PLACE_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1" \
  PAD_MIN_INPUTS=4 \
  DERATE=0.05 \
  LANE_MASTER=$(LANE_MASTER) \
  SIGNAL_LAYERS=Metal2-TopMetal1 \
  CLOCK_LAYERS=Metal4-TopMetal1 \
  TRUNK_BUFFER=sg13g2_buf_16 \
  CTS_ROOT_BUFFER=sg13g2_buf_16 \
  CTS_BUFFERS="sg13g2_buf_8 sg13g2_buf_4" \
  CTS_CLUSTER_SIZE=8 \
  CTS_CLUSTER_DIAMETER=60 \
  CTS_BUFFER_DISTANCE=150 \
  DELAY_BUFFER=sg13g2_buf_4 \
  SRAM_CLOCK_LEAD=0.7 \
  CLOCK_LATEST_TARGET=4.85 \
  LANE_BRANCH_SPACING=400 \
  PORT_GROUP_SPAN=400 \
  DELAY_TRIM_BUFFERS="sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_2" \
  CLOCK_SLEW_TARGET=0.17 \
  SETUP_MARGIN=0.05 \
  HOLD_MARGIN=0.05

# routing and the final views
NODE_ROUTE_SETTINGS := \
  $(NODE_CTS_SETTINGS) \
  TOP_SIGNAL_LAYER=TopMetal1 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  ROUTE_ITERATIONS=4 \
  ECO_ROUTE_ITERATIONS=6 \
  CLOCK_PIN=clk_core \
  TRUNK_PASSES=$(TRUNK_PASSES) \
  PARTITION_MASTER=$(LANE_MASTER) \
  MACRO_HALO=$(NODE_MACRO_HALO) \
  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

# repair rounds on the routed database
NODE_ECO_SETTINGS := \
  ECO_BUFFER=sg13g2_buf_4

# trunk nets that the route sent far beyond the span of their pins, routed again on the routed database
NODE_DETOUR_SETTINGS := \
  DETOUR_INPUT=6_4_eco \
  DETOUR_OUTPUT=6_4_detours \
  DETOUR_RATIO=2 \
  DETOUR_SLACK_UM=100 \
  DETOUR_CORRIDOR_UM=30

# leaf drivers sized on the routed database, with the tree stage's slew target (CLOCK_SLEW_TARGET), and a register
# clock pin over it behind the strongest driver given a buffer of its own
NODE_SIZING_SETTINGS := \
  SIZING_INPUT=6_4_detours \
  SIZING_OUTPUT=6_5_sizing \
  SIZING_CORRIDOR_UM=30 \
  CLOCK_SPLIT_BUFFER=sg13g2_buf_4

# diodes for the gates across a block edge that the stages after the route stage added or left without one
# (flow/node_diodes.tcl), with the final stage's reach
NODE_DIODES_SETTINGS := \
  DIODES_INPUT=6_5_sizing \
  DIODES_OUTPUT=6_6_diodes \
  DIODE_REACH_UM=40 \
  DIODE_FREE_UM=10

# trunk nets left below the clock layers, routed again in passes of a session each (flow/node_low_trunks.tcl)
NODE_LOW_TRUNK_PASSES := 3
NODE_LOW_TRUNK_SETTINGS := \
  LOW_TRUNK_DB=6_7_trunks \
  LOW_TRUNK_CLOSED=6_7_trunks_closed.txt \
  LOW_TRUNK_CORRIDOR_UM=30 \
  LOW_TRUNK_CLOSE_UM=1.5

NODE_ENV := RESULT_DIR=$(CURDIR)/$(NODE_DIR) REPORT_DIR=$(CURDIR)/$(NODE_DIR) SCRATCH_DIR=$(CURDIR)/build/nodeflow \
  MACRO_LEFS="$(NODE_MACRO_LEFS)" MACRO_SLOW_LIBS="$(NODE_MACRO_LIBS)" MACRO_FAST_LIBS="$(NODE_MACRO_FAST_LIBS)" \
  LANE_CLOCK_REPORT=$(CURDIR)/$(ABSTRACT_DIR)/lane_slow_clock.rpt

ABSTRACT_STAMP := $(call stamp,$(ABSTRACT_DIR)/abstract.stamp,flow/common.tcl flow/rc.tcl flow/abstract.tcl $(LANE_SDC_FILES),$(LANE_SOURCE) $(STDCELL_LIB_typ) $(STDCELL_LIB_fast) $(MACRO_LIBS_typ) $(MACRO_LIBS_fast))
NODE_SYNTH_STAMP := $(call stamp,$(NODE_DIR)/1_synth.stamp,flow/synth.tcl flow/abc.script flow/node_chains.py $(NODE_RTL),$(NODE_SYNTH_SETTINGS))
NODE_FLOORPLAN_STAMP := $(call stamp,$(NODE_DIR)/2_floorplan.stamp,flow/common.tcl flow/rc.tcl flow/node_floorplan.tcl flow/tracks.tcl flow/macros.py flow/pins.py flow/scan.py flow/pins/node.pins,$(NODE_FLOORPLAN_SETTINGS))
NODE_PDN_STAMP := $(call stamp,$(NODE_DIR)/3_pdn.stamp,flow/common.tcl flow/rc.tcl flow/node_pdn.tcl flow/node_pdn_lanes.py flow/pdn_clip.py flow/node_tm2_spacing.py flow/pdn_check.tcl,$(NODE_PDN_SETTINGS))
NODE_PLACE_STAMP := $(call stamp,$(NODE_DIR)/4_place.stamp,flow/common.tcl flow/rc.tcl flow/node_place_global.tcl flow/node_chains.py flow/stitch.py flow/place_detail.tcl flow/reset_tree.tcl flow/node_route_estimate.tcl flow/node_image.tcl $(NODE_SDC_FILES),$(NODE_PLACE_SETTINGS))
NODE_CTS_STAMP := $(call stamp,$(NODE_DIR)/5_cts.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/node_cts.tcl $(NODE_SDC_FILES),$(NODE_CTS_SETTINGS))
NODE_ROUTE_STAMP := $(call stamp,$(NODE_DIR)/6_route.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/antennas.tcl flow/node_route.tcl flow/route_trunks.tcl flow/route_trunks_again.tcl flow/clock_trunks.tcl flow/detail_route.tcl,$(NODE_ROUTE_SETTINGS))
NODE_ECO_STAMP := $(call stamp,$(NODE_DIR)/6_3_eco.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/doors.tcl flow/eco_extract.tcl flow/eco.tcl,$(NODE_ROUTE_SETTINGS) $(NODE_ECO_SETTINGS))
NODE_DETOUR_STAMP := $(call stamp,$(NODE_DIR)/6_4_detours.stamp,flow/common.tcl flow/rc.tcl flow/clock_trunks.tcl flow/trunk_detours.tcl,$(NODE_ROUTE_SETTINGS) $(NODE_DETOUR_SETTINGS))
NODE_SIZING_STAMP := $(call stamp,$(NODE_DIR)/6_5_sizing.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/clock_trunks.tcl flow/eco_extract.tcl flow/clock_sizing.tcl $(NODE_SDC_FILES),$(NODE_ROUTE_SETTINGS) $(NODE_SIZING_SETTINGS))
NODE_DIODES_STAMP := $(call stamp,$(NODE_DIR)/6_6_diodes.stamp,flow/common.tcl flow/rc.tcl flow/clock_trunks.tcl flow/antennas.tcl flow/node_diodes.tcl,$(NODE_ROUTE_SETTINGS) $(NODE_DIODES_SETTINGS))
NODE_LOW_TRUNK_STAMP := $(call stamp,$(NODE_DIR)/6_7_trunks.stamp,flow/common.tcl flow/rc.tcl flow/clock_trunks.tcl flow/node_low_trunks.tcl,$(NODE_ROUTE_SETTINGS) $(NODE_LOW_TRUNK_SETTINGS) $(NODE_LOW_TRUNK_PASSES))
NODE_FINAL_STAMP := $(call stamp,$(NODE_DIR)/6_final.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/antennas.tcl flow/final.tcl flow/stream.py,$(NODE_ROUTE_SETTINGS) ROUTED_STAGE=6_7_trunks)

.PHONY: lane-abstract node node-synth node-floorplan node-pdn node-place node-cts node-route node-eco node-final node-clean
lane-abstract: $(LANE_VIEWS)
node: node-final
node-synth: $(NODE_DIR)/1_synth.v
node-floorplan: $(NODE_DIR)/2_floorplan.odb
node-pdn: $(NODE_DIR)/3_pdn.odb
node-place: $(NODE_DIR)/4_place.odb
node-cts: $(NODE_DIR)/5_cts.odb
node-route: $(NODE_DIR)/6_2_detail_route.odb
node-eco: $(NODE_DIR)/6_5_sizing.odb
node-final: $(NODE_DIR)/6_final.gds

# Files that the flow writes are hashed by these rules once they are up to date, because a clean build has none when
# make starts. The rules run on every make, make -n included, and rewrite a stamp only when its hash changes, so the
# stages after a stamp follow the content and not the date. A dry run can find the file missing and then leaves the
# stamp alone.
define output_stamp
if [ -e $< ]; then hash=$$( ($1) | sha256sum | cut -c1-16) && \
  if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" >$@; fi; fi
endef

.PHONY: FORCE

# lane database and parasitics
$(ABSTRACT_DIR)/lane_source.stamp: $(LANE_SOURCE_FILE) FORCE
	+@$(call output_stamp,cat $(LANE_DIR)/$(LANE_SOURCE).odb $(if $(LANE_ROUTED),$(LANE_SPEFS)))

$(LANE_DIR)/lane.lef: $(ABSTRACT_DIR)/abstract.stamp $(ABSTRACT_DIR)/lane_source.stamp $(LANE_SOURCE_FILE)
	$(call run,env $(ABSTRACT_ENV) ABSTRACT_VIEW=lef LANE_VIEW=$(CURDIR)/$@ $(OPENROAD) flow/abstract.tcl,$(ABSTRACT_DIR)/lef.log)
	cat $(ABSTRACT_DIR)/lane_lef.rpt

# each corner in a session of its own, so that no view takes another corner's delays
$(LANE_DIR)/lane_%.lib: $(ABSTRACT_DIR)/abstract.stamp $(ABSTRACT_DIR)/lane_source.stamp $(LANE_SOURCE_FILE)
	$(call run,env $(ABSTRACT_ENV) ABSTRACT_VIEW=$* LANE_VIEW=$(CURDIR)/$@ CORNER_STDCELL_LIB=$(STDCELL_LIB_$*) \
	  CORNER_MACRO_LIBS="$(MACRO_LIBS_$*)" LANE_SPEF=$(LANE_SPEF_$*) $(OPENROAD) flow/abstract.tcl,$(ABSTRACT_DIR)/lib_$*.log)
	cat $(ABSTRACT_DIR)/lane_$*_clock.rpt

# The lane views change with every lane stage. The top's netlist follows only the lane's outline and pins (the
# antenna figures of the pins follow the lane's netlist, so they are left out there). The floorplan reads the whole
# LEF into the database, obstructions and antenna figures included, and every later stage works on that copy, so
# the floorplan follows the whole LEF: N9, built from N8's floorplan on the L31 views, kept L28's Metal4
# obstructions. The clock tree and everything after it follow the timing views too.
LANE_FOOTPRINT := awk '/^  SIZE/ || /^  PIN/,/^  END/' $(LANE_DIR)/lane.lef | grep -v ANTENNA

$(NODE_DIR)/lane_footprint.stamp: $(LANE_DIR)/lane.lef FORCE
	+@$(call output_stamp,$(LANE_FOOTPRINT))

$(NODE_DIR)/lane_lef.stamp: $(LANE_DIR)/lane.lef FORCE
	+@$(call output_stamp,cat $<)

$(NODE_DIR)/lane_views.stamp: $(LANE_VIEWS) FORCE
	+@$(call output_stamp,cat $(LANE_VIEWS) $(ABSTRACT_DIR)/lane_slow_clock.rpt)

$(NODE_DIR)/1_synth.v: $(NODE_DIR)/1_synth.stamp $(NODE_DIR)/lane_footprint.stamp | $(LANE_DIR)/lane_slow.lib $(LANE_DIR)/lane.lef
	mkdir -p build/nodeflow
	$(call run,env $(NODE_ENV) $(NODE_SYNTH_SETTINGS) RTL_FILES="$(NODE_RTL)" $(YOSYS) -c flow/synth.tcl,$(NODE_DIR)/1_1_synth.log)
	$(call run,env $(NODE_ENV) $(NODE_SYNTH_SETTINGS) PACKAGE=$(filter %node_pkg.sv,$(NODE_RTL)) $(OPENROAD_PYTHON) flow/node_chains.py,$(NODE_DIR)/1_2_chains.log)
	cat $(NODE_DIR)/1_synth.rpt

$(NODE_DIR)/2_floorplan.odb: $(NODE_DIR)/2_floorplan.stamp $(NODE_DIR)/lane_lef.stamp $(NODE_DIR)/1_synth.v | $(LANE_DIR)/lane.lef
	$(call run,env $(NODE_ENV) $(NODE_FLOORPLAN_SETTINGS) $(OPENROAD) flow/node_floorplan.tcl,$(NODE_DIR)/2_1_floorplan.log)
	$(call run,env $(NODE_ENV) $(NODE_FLOORPLAN_SETTINGS) $(OPENROAD_PYTHON) flow/macros.py,$(NODE_DIR)/2_2_macros.log)
	$(call run,env $(NODE_ENV) $(NODE_FLOORPLAN_SETTINGS) $(OPENROAD_PYTHON) flow/pins.py,$(NODE_DIR)/2_3_pins.log)
	$(call run,env $(NODE_ENV) $(NODE_FLOORPLAN_SETTINGS) $(OPENROAD_PYTHON) flow/scan.py,$(NODE_DIR)/2_4_scan.log)
	cat $(NODE_DIR)/2_floorplan.rpt

$(NODE_DIR)/3_pdn.odb: $(NODE_DIR)/3_pdn.stamp $(NODE_DIR)/2_floorplan.odb
	$(call run,env $(NODE_ENV) $(NODE_PDN_SETTINGS) $(OPENROAD) flow/node_pdn.tcl,$(NODE_DIR)/3_1_pdn.log)
	$(call run,env $(NODE_ENV) $(NODE_PDN_SETTINGS) $(OPENROAD_PYTHON) flow/node_pdn_lanes.py,$(NODE_DIR)/3_2_lane_vias.log)
	$(call run,env $(NODE_ENV) $(NODE_PDN_SETTINGS) $(OPENROAD_PYTHON) flow/pdn_clip.py,$(NODE_DIR)/3_3_pdn_clip.log)
	$(call run,env $(NODE_ENV) $(NODE_PDN_SETTINGS) $(OPENROAD_PYTHON) flow/node_tm2_spacing.py,$(NODE_DIR)/3_4_tm2_spacing.log)
	$(call run,env $(NODE_ENV) $(NODE_PDN_SETTINGS) $(OPENROAD) flow/pdn_check.tcl,$(NODE_DIR)/3_5_pdn_check.log)
	cat $(NODE_DIR)/3_1_lane_vias.rpt $(NODE_DIR)/3_pdn.rpt $(NODE_DIR)/3_4_tm2_spacing.rpt

$(NODE_DIR)/4_place.odb: $(NODE_DIR)/4_place.stamp $(NODE_DIR)/3_pdn.odb
	$(call run,env $(NODE_ENV) $(NODE_PLACE_SETTINGS) $(OPENROAD) flow/node_place_global.tcl,$(NODE_DIR)/4_1_global_place.log)
	$(call run,env $(NODE_ENV) $(NODE_PLACE_SETTINGS) $(OPENROAD_PYTHON) flow/stitch.py,$(NODE_DIR)/4_2_stitch.log)
	$(call run,env $(NODE_ENV) $(NODE_PLACE_SETTINGS) PLACED_STAGE=4_2_stitch $(OPENROAD) flow/place_detail.tcl,$(NODE_DIR)/4_3_detail_place.log)
	$(call run,env $(NODE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/node_image.tcl,$(NODE_DIR)/4_4_image.log)
	$(call run,env $(NODE_ENV) $(NODE_PLACE_SETTINGS) $(OPENROAD) flow/node_route_estimate.tcl,$(NODE_DIR)/4_5_route_estimate.log)
	cat $(NODE_DIR)/4_2_stitch.rpt $(NODE_DIR)/4_place.rpt
	grep -A12 "Final congestion report" $(NODE_DIR)/4_5_route_estimate.log

$(NODE_DIR)/5_cts.odb: $(NODE_DIR)/5_cts.stamp $(NODE_DIR)/lane_views.stamp $(NODE_DIR)/4_place.odb | $(LANE_VIEWS)
	$(call run,env $(NODE_ENV) $(NODE_CTS_SETTINGS) $(OPENROAD) flow/node_cts.tcl,$(NODE_DIR)/5_1_cts.log)
	cat $(NODE_DIR)/5_cts.rpt

$(NODE_DIR)/6_2_detail_route.odb: $(NODE_DIR)/6_route.stamp $(NODE_DIR)/5_cts.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(OPENROAD) flow/node_route.tcl,$(NODE_DIR)/6_1_route.log)
	cat $(NODE_DIR)/6_1_antennas.rpt $(NODE_DIR)/6_1_global_route.rpt
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(OPENROAD_ROUTE) flow/route_trunks.tcl,$(NODE_DIR)/6_2_trunks.log)
	$(call trunk_passes,$(NODE_ENV) $(NODE_ROUTE_SETTINGS),$(NODE_DIR))
	grep "trunk nets" $(NODE_DIR)/6_2_trunks.log $(NODE_DIR)/6_2_trunks_again_*.log
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(OPENROAD_ROUTE) flow/detail_route.tcl,$(NODE_DIR)/6_2_route.log)
	grep -E "Total wire length|Total number of violations" $(NODE_DIR)/6_2_route.log | tail -2

# two repair rounds on extracted parasitics, the second on the first one's routes
NODE_ECO_1 := $(NODE_ECO_SETTINGS) ECO_INPUT=6_2_detail_route ECO_OUTPUT=6_3_eco ECO_INPUT_DRC=6_2_route_drc.rpt
NODE_ECO_2 := $(NODE_ECO_SETTINGS) ECO_INPUT=6_3_eco ECO_OUTPUT=6_4_eco ECO_INPUT_DRC=6_3_eco_drc.rpt

$(NODE_DIR)/6_3_eco.odb: $(NODE_DIR)/6_3_eco.stamp $(NODE_DIR)/6_2_detail_route.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_ECO_1) $(OPENROAD) flow/eco_extract.tcl,$(NODE_DIR)/6_3_eco_extract.log)
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_ECO_1) $(OPENROAD_ROUTE) flow/eco.tcl,$(NODE_DIR)/6_3_eco.log)
	cat $(NODE_DIR)/6_3_eco.rpt

$(NODE_DIR)/6_4_eco.odb: $(NODE_DIR)/6_3_eco.stamp $(NODE_DIR)/6_3_eco.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_ECO_2) $(OPENROAD) flow/eco_extract.tcl,$(NODE_DIR)/6_4_eco_extract.log)
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_ECO_2) $(OPENROAD_ROUTE) flow/eco.tcl,$(NODE_DIR)/6_4_eco.log)
	grep -v legalized_far $(NODE_DIR)/6_4_eco.rpt

$(NODE_DIR)/6_4_detours.odb: $(NODE_DIR)/6_4_detours.stamp $(NODE_DIR)/6_4_eco.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_DETOUR_SETTINGS) $(OPENROAD_ROUTE) flow/trunk_detours.tcl,$(NODE_DIR)/6_4_detours.log)
	cat $(NODE_DIR)/6_4_detours.rpt

$(NODE_DIR)/6_5_sizing.odb: $(NODE_DIR)/6_5_sizing.stamp $(NODE_DIR)/6_4_detours.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) ECO_INPUT=6_4_detours ECO_OUTPUT=6_5_sizing $(OPENROAD) flow/eco_extract.tcl,$(NODE_DIR)/6_5_sizing_extract.log)
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_SIZING_SETTINGS) $(OPENROAD_ROUTE) flow/clock_sizing.tcl,$(NODE_DIR)/6_5_sizing.log)
	grep -v '^changed' $(NODE_DIR)/6_5_sizing.rpt

$(NODE_DIR)/6_6_diodes.odb: $(NODE_DIR)/6_6_diodes.stamp $(NODE_DIR)/6_5_sizing.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_DIODES_SETTINGS) $(OPENROAD_ROUTE) flow/node_diodes.tcl,$(NODE_DIR)/6_6_diodes.log)
	grep -v '^added' $(NODE_DIR)/6_6_diodes.rpt

$(NODE_DIR)/6_7_trunks.odb: $(NODE_DIR)/6_7_trunks.stamp $(NODE_DIR)/6_6_diodes.odb
	rm -f $(NODE_DIR)/6_7_trunks.rpt $(NODE_DIR)/6_7_trunks_work.rpt $(NODE_DIR)/6_7_trunks_closed.txt \
	  $(NODE_DIR)/6_7_trunks_*.log $@
	cp $(NODE_DIR)/6_6_diodes.odb $(NODE_DIR)/6_7_trunks_work.odb
	for pass in $$(seq 1 $(NODE_LOW_TRUNK_PASSES)); do \
	  $(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_LOW_TRUNK_SETTINGS) LOW_TRUNK_DB=6_7_trunks_work \
	    LOW_TRUNK_PASS=$$pass $(OPENROAD_ROUTE) flow/node_low_trunks.tcl,$(NODE_DIR)/6_7_trunks_$$pass.log); done
	mv $(NODE_DIR)/6_7_trunks_work.rpt $(NODE_DIR)/6_7_trunks.rpt
	mv $(NODE_DIR)/6_7_trunks_work.odb $@
	cat $(NODE_DIR)/6_7_trunks.rpt

$(NODE_DIR)/6_final.odb: $(NODE_DIR)/6_final.stamp $(NODE_DIR)/6_7_trunks.odb
	$(call run,env $(NODE_ENV) $(NODE_ROUTE_SETTINGS) ROUTED_STAGE=6_7_trunks $(OPENROAD) flow/final.tcl,$(NODE_DIR)/6_6_final.log)
	cat $(NODE_DIR)/6_final.rpt

# the node's GDS holds the routed lane under its own cell name
$(NODE_DIR)/6_final.gds: $(NODE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds
	$(call run,env $(NODE_ENV) DESIGN_TOP=node PARTITION_MASTER=$(LANE_MASTER) MACRO_GDS="$(MACRO_GDS)" \
	  PARTITION_GDS=$(CURDIR)/$(LANE_DIR)/6_final.gds $(PYTHON_KLAYOUT) flow/stream.py,$(NODE_DIR)/6_6_stream.log)
	tail -n 1 $(NODE_DIR)/6_6_stream.log

node-clean:
	rm -rf $(NODE_DIR) $(ABSTRACT_DIR) $(LANE_VIEWS)
