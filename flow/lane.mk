LANE_DIR ?= build/lane
LANE_SDC := flow/constraints/lane_func.sdc
LANE_MACROS := \
  MACRO_HALO=10 \
  BANK_MASTER=RM_IHPSG13_1P_512x64_c2_bm_bist \
  SLOT_MAP_MASTER=RM_IHPSG13_1P_256x16_c2_bm_bist

# synthesis
RTL_FILES_ALL := rtl/node_pkg.sv $(filter-out rtl/node_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the lane's own sources, so that an edit of the top's RTL leaves the lane's stages in place
LANE_RTL ?= rtl/node_pkg.sv \
  rtl/crc32_pkg.sv \
  rtl/clock_gate.sv \
  rtl/reset_sync.sv \
  rtl/sram_256x16.sv \
  rtl/sram_512x64.sv \
  rtl/frame_tracker.sv \
  rtl/slot_map.sv \
  rtl/insert_gain.sv \
  rtl/add_drop.sv \
  rtl/crc_insert.sv \
  rtl/delay_events.sv \
  rtl/delay_line.sv \
  rtl/lane_counter.sv \
  rtl/lane_regs.sv \
  rtl/lane.sv
LANE_SYNTH_SETTINGS := \
  DESIGN_TOP=lane \
  CLOCK_PERIOD_PS=8510 \
  ABC_SCRIPT=$(FLOW_DIR)/abc.script \
  ABC_DRIVER_CELL=sg13g2_buf_4 \
  ABC_LOAD_FF=6 \
  SYNTH_UNITS="frame_tracker slot_map insert_gain add_drop crc_insert delay_line lane_regs" \
  SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdf*"

# floorplan
LANE_FLOORPLAN_SETTINGS := \
  DESIGN_TOP=lane \
  UTILIZATION=0.52 \
  CORE_MARGIN_X=4.8 \
  CORE_MARGIN_ROWS=1 \
  CORRIDOR_NETS=250 \
  CORRIDOR_METAL4_USAGE=0.70 \
  $(LANE_MACROS) \
  UNIT_BANDS="north:lane north:u_frame_tracker shared:u_delay_line south:u_slot_map south:u_insert_gain south:u_add_drop south:u_crc_insert south:u_lane_regs" \
  BAND_WEIGHTS="shared:1.12" \
  NORTH_BAND_LEAST_UM=110 \
  PIN_ORDER=$(CURDIR)/flow/pins/lane.pins \
  PIN_TRACK_SCOPE=block \
  SCAN_SWAP="sg13g2_dfrbp_1:sg13g2_sdfrbp_1" \
  SCAN_CHAIN_LENGTH=550

# power grid
LANE_PDN_SETTINGS := \
  DESIGN_TOP=lane \
  MACRO_STRAP_WIDTH=2.2 \
  MACRO_STRAP_PITCH=30.0 \
  MACRO_STRAP_OFFSET=5.0 \
  CORE_STRAP_WIDTH=2.0 \
  CORE_STRAP_PITCH=48.0

# placement
LANE_PLACE_SETTINGS := \
  DESIGN_TOP=lane \
  SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  PLACE_DENSITY=0.74 \
  PLACE_ROUTABILITY=1 \
  PLACE_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1" \
  PAD_MIN_INPUTS=4 \
  DERATE=0.05 \
  SCAN_CLOCKS=clk_core \
  SCAN_STRIP_UM=30 \
  SCAN_CHAIN_MAX=600 \
  $(LANE_MACROS) \
  CORRIDOR_BUFFER=sg13g2_buf_4 \
  CORRIDOR_METAL2_ADJUSTMENT=0.45 \
  TOP_SIGNAL_LAYER=Metal5 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20 \
  SETUP_MARGIN=0 \
  GATE_CLONING=1 \
  DETAIL_RESET_TREE=0

# clock tree
LANE_CTS_SETTINGS := \
  $(LANE_MACROS) \
  DESIGN_TOP=lane \
  SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  PLACE_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1" \
  PAD_MIN_INPUTS=4 \
  DERATE=0.05 \
  SIGNAL_LAYERS=Metal2-Metal5 \
  CLOCK_LAYERS=Metal4-Metal5 \
  CTS_ROOT_BUFFER=sg13g2_buf_16 \
  CTS_BUFFERS="sg13g2_buf_8 sg13g2_buf_4" \
  CTS_CLUSTER_SIZE=8 \
  CTS_CLUSTER_DIAMETER=60 \
  CTS_BUFFER_DISTANCE=100 \
  DELAY_BUFFER=sg13g2_buf_4 \
  PORT_BAND=north \
  PORT_BAND_LEAD=0.0 \
  SETUP_MARGIN=0.05 \
  HOLD_MARGIN=0.05 \
  SLEW_MARGIN=20 \
  CAP_MARGIN=20

# routing
LANE_ROUTE_SETTINGS := \
  $(LANE_CTS_SETTINGS) \
  TOP_SIGNAL_LAYER=Metal5 \
  CORRIDOR_BUFFER=sg13g2_buf_4 \
  CORRIDOR_METAL2_ADJUSTMENT=0.45 \
  ROUTE_ITERATIONS=8 \
  ECO_ROUTE_ITERATIONS=8 \
  CLOCK_PIN=clk_core \
  TRUNK_PASSES=$(TRUNK_PASSES) \
  FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

# repair rounds on the routed database
LANE_ECO_SETTINGS := \
  ECO_BUFFER=sg13g2_buf_4

LANE_ENV := RESULT_DIR=$(CURDIR)/$(LANE_DIR) REPORT_DIR=$(CURDIR)/$(LANE_DIR) SCRATCH_DIR=$(CURDIR)/build/flow

LANE_SYNTH_STAMP := $(call stamp,$(LANE_DIR)/1_synth.stamp,flow/synth.tcl flow/abc.script $(LANE_RTL),$(LANE_SYNTH_SETTINGS))
LANE_FLOORPLAN_STAMP := $(call stamp,$(LANE_DIR)/2_floorplan.stamp,flow/common.tcl flow/rc.tcl flow/floorplan.tcl flow/tracks.tcl flow/macros.py flow/pins.py flow/scan.py flow/pins/lane.pins,$(LANE_FLOORPLAN_SETTINGS))
LANE_PDN_STAMP := $(call stamp,$(LANE_DIR)/3_pdn.stamp,flow/common.tcl flow/rc.tcl flow/pdn.tcl flow/pdn_clip.py flow/pdn_check.tcl,$(LANE_PDN_SETTINGS))
LANE_PLACE_STAMP := $(call stamp,$(LANE_DIR)/4_place.stamp,flow/common.tcl flow/rc.tcl flow/place_global.tcl flow/node_chains.py flow/stitch.py flow/corridor.py flow/place_repair.tcl flow/reset_tree.tcl flow/doors.tcl flow/place_detail.tcl flow/route_estimate.tcl flow/image.tcl $(wildcard flow/constraints/lane*.sdc),$(LANE_PLACE_SETTINGS))

LANE_CTS_STAMP := $(call stamp,$(LANE_DIR)/5_cts.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/cts.tcl $(wildcard flow/constraints/lane*.sdc),$(LANE_CTS_SETTINGS))
LANE_GLOBAL_ROUTE_STAMP := $(call stamp,$(LANE_DIR)/6_1_global_route.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/doors.tcl flow/antennas.tcl flow/global_route.tcl,$(LANE_ROUTE_SETTINGS))
LANE_DETAIL_ROUTE_STAMP := $(call stamp,$(LANE_DIR)/6_2_detail_route.stamp,flow/common.tcl flow/rc.tcl flow/route_trunks.tcl flow/route_trunks_again.tcl flow/clock_trunks.tcl flow/detail_route.tcl,$(LANE_ROUTE_SETTINGS))
LANE_ECO_STAMP := $(call stamp,$(LANE_DIR)/6_3_eco.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/doors.tcl flow/eco_extract.tcl flow/eco.tcl,$(LANE_ROUTE_SETTINGS) $(LANE_ECO_SETTINGS))
LANE_FINAL_STAMP := $(call stamp,$(LANE_DIR)/6_final.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/antennas.tcl flow/final.tcl flow/stream.py,$(LANE_ROUTE_SETTINGS))

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route lane-eco lane-final lane-clean
lane: lane-final
lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-pdn: $(LANE_DIR)/3_pdn.odb
lane-place: $(LANE_DIR)/4_place.odb
lane-cts: $(LANE_DIR)/5_cts.odb
lane-route: $(LANE_DIR)/6_2_detail_route.odb
lane-eco: $(LANE_DIR)/6_4_eco.odb
lane-final: $(LANE_DIR)/6_final.gds

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.stamp
	mkdir -p build/flow
	$(call run,env $(LANE_ENV) $(LANE_SYNTH_SETTINGS) RTL_FILES="$(LANE_RTL)" $(YOSYS) -c flow/synth.tcl,$(LANE_DIR)/1_synth.log)
	grep -E "cells$$|sg13g2_dfrbp|sg13g2_slgcp|RM_IHP|Chip area" $(LANE_DIR)/1_synth_stat.rpt

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_floorplan.stamp $(LANE_DIR)/1_synth.v
	$(call run,env $(LANE_ENV) $(LANE_FLOORPLAN_SETTINGS) $(OPENROAD) flow/floorplan.tcl,$(LANE_DIR)/2_1_floorplan.log)
	$(call run,env $(LANE_ENV) $(LANE_FLOORPLAN_SETTINGS) $(OPENROAD_PYTHON) flow/macros.py,$(LANE_DIR)/2_2_macros.log)
	$(call run,env $(LANE_ENV) $(LANE_FLOORPLAN_SETTINGS) $(OPENROAD_PYTHON) flow/pins.py,$(LANE_DIR)/2_3_pins.log)
	$(call run,env $(LANE_ENV) $(LANE_FLOORPLAN_SETTINGS) $(OPENROAD_PYTHON) flow/scan.py,$(LANE_DIR)/2_4_scan.log)
	cat $(LANE_DIR)/2_floorplan.rpt

$(LANE_DIR)/3_pdn.odb: $(LANE_DIR)/3_pdn.stamp $(LANE_DIR)/2_floorplan.odb
	$(call run,env $(LANE_ENV) $(LANE_PDN_SETTINGS) $(OPENROAD) flow/pdn.tcl,$(LANE_DIR)/3_1_pdn.log)
	$(call run,env $(LANE_ENV) $(LANE_PDN_SETTINGS) $(OPENROAD_PYTHON) flow/pdn_clip.py,$(LANE_DIR)/3_2_pdn_clip.log)
	$(call run,env $(LANE_ENV) $(LANE_PDN_SETTINGS) $(OPENROAD) flow/pdn_check.tcl,$(LANE_DIR)/3_3_pdn_check.log)
	cat $(LANE_DIR)/3_pdn.rpt

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/4_place.stamp $(LANE_DIR)/3_pdn.odb
	$(call run,env $(LANE_ENV) $(LANE_PLACE_SETTINGS) $(OPENROAD) flow/place_global.tcl,$(LANE_DIR)/4_1_global_place.log)
	$(call run,env $(LANE_ENV) $(LANE_PLACE_SETTINGS) $(OPENROAD_PYTHON) flow/stitch.py,$(LANE_DIR)/4_2_stitch.log)
	$(call run,env $(LANE_ENV) $(LANE_PLACE_SETTINGS) $(OPENROAD_PYTHON) flow/corridor.py,$(LANE_DIR)/4_3_corridor.log)
	$(call run,env $(LANE_ENV) $(LANE_PLACE_SETTINGS) $(OPENROAD) flow/place_repair.tcl,$(LANE_DIR)/4_4_repair.log)
	$(call run,env $(LANE_ENV) $(LANE_PLACE_SETTINGS) PLACED_STAGE=4_4_repair $(OPENROAD) flow/place_detail.tcl,$(LANE_DIR)/4_5_detail_place.log)
	$(call run,env $(LANE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,$(LANE_DIR)/4_6_image.log)
	$(call run,env $(LANE_ENV) $(LANE_PLACE_SETTINGS) $(OPENROAD) flow/route_estimate.tcl,$(LANE_DIR)/4_7_route_estimate.log)
	cat $(LANE_DIR)/4_place.rpt
	grep -A10 "Final congestion report" $(LANE_DIR)/4_place_route.rpt

$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/5_cts.stamp $(LANE_DIR)/4_place.odb
	$(call run,env $(LANE_ENV) $(LANE_CTS_SETTINGS) $(OPENROAD) flow/cts.tcl,$(LANE_DIR)/5_cts.log)
	cat $(LANE_DIR)/5_cts.rpt

$(LANE_DIR)/6_1_global_route.odb: $(LANE_DIR)/6_1_global_route.stamp $(LANE_DIR)/5_cts.odb
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(OPENROAD) flow/global_route.tcl,$(LANE_DIR)/6_1_global_route.log)
	cat $(LANE_DIR)/6_1_antennas.rpt $(LANE_DIR)/6_1_global_route.rpt

$(LANE_DIR)/6_2_detail_route.odb: $(LANE_DIR)/6_2_detail_route.stamp $(LANE_DIR)/6_1_global_route.odb
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(OPENROAD_ROUTE) flow/route_trunks.tcl,$(LANE_DIR)/6_2_trunks.log)
	$(call trunk_passes,$(LANE_ENV) $(LANE_ROUTE_SETTINGS),$(LANE_DIR))
	grep "trunk nets" $(LANE_DIR)/6_2_trunks.log $(LANE_DIR)/6_2_trunks_again_*.log
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(OPENROAD_ROUTE) flow/detail_route.tcl,$(LANE_DIR)/6_2_detail_route.log)
	grep -E "Total wire length|Number of violations" $(LANE_DIR)/6_2_detail_route.log | tail -3

# two repair rounds on extracted parasitics, the second on the first one's routes
LANE_ECO_1 := $(LANE_ECO_SETTINGS) ECO_INPUT=6_2_detail_route ECO_OUTPUT=6_3_eco ECO_INPUT_DRC=6_2_route_drc.rpt
LANE_ECO_2 := $(LANE_ECO_SETTINGS) ECO_INPUT=6_3_eco ECO_OUTPUT=6_4_eco ECO_INPUT_DRC=6_3_eco_drc.rpt

$(LANE_DIR)/6_3_eco.odb: $(LANE_DIR)/6_3_eco.stamp $(LANE_DIR)/6_2_detail_route.odb
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_1) $(OPENROAD) flow/eco_extract.tcl,$(LANE_DIR)/6_3_eco_extract.log)
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_1) $(OPENROAD_ROUTE) flow/eco.tcl,$(LANE_DIR)/6_3_eco.log)
	cat $(LANE_DIR)/6_3_eco.rpt

$(LANE_DIR)/6_4_eco.odb: $(LANE_DIR)/6_3_eco.stamp $(LANE_DIR)/6_3_eco.odb
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_2) $(OPENROAD) flow/eco_extract.tcl,$(LANE_DIR)/6_4_eco_extract.log)
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_2) $(OPENROAD_ROUTE) flow/eco.tcl,$(LANE_DIR)/6_4_eco.log)
	grep -v legalized_far $(LANE_DIR)/6_4_eco.rpt

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.stamp $(LANE_DIR)/6_4_eco.odb
	$(call run,env $(LANE_ENV) $(LANE_ROUTE_SETTINGS) ROUTED_STAGE=6_4_eco $(OPENROAD) flow/final.tcl,$(LANE_DIR)/6_5_final.log)
	$(call run,env $(LANE_ENV) DESIGN_TOP=lane $(PYTHON_KLAYOUT) flow/stream.py,$(LANE_DIR)/6_6_stream.log)
	cat $(LANE_DIR)/6_final.rpt

lane-clean:
	rm -rf $(LANE_DIR)
