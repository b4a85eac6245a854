CHECKS_DIR := build/checks
CHECK_TIMEOUT := 2h
STA := sta -no_init -no_splash -exit -threads $(THREADS)

# routed views of both levels, as NAME.odb, NAME.v, NAME.gds and NAME_CORNER.spef
CHECK_LANE := build/lane/6_final
CHECK_NODE := build/node/6_final
CHECK_PARASITICS := extracted
CHECK_MODES := func shift
CHECK_CORNERS := slow fast
CHECK_LIBS_slow = $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
CHECK_LIBS_fast = $(STDCELL_LIB_fast) $(MACRO_LIBS_fast)
CHECK_FLAT := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),checks-flat-$(mode)-$(corner)))
CHECK_STEPS := checks-lane-macro-inputs checks-node-macro-inputs checks-lane-manufacturability checks-node-manufacturability checks-lane-tm2-spacing \
  checks-node-tm2-spacing checks-lane-antennas checks-node-antennas checks-lane-clock-insertion checks-node-clock-insertion \
  $(CHECK_FLAT)

# A check runs under a time limit and keeps its whole output as a report. Its exit status is the check's.
define check
@mkdir -p $(CHECKS_DIR)
@status=0; timeout $(CHECK_TIMEOUT) $1 >$(CHECKS_DIR)/$2.rpt 2>&1 || status=$$?; \
  grep -v "^\[WARNING ORD-0039\]" $(CHECKS_DIR)/$2.rpt || true; \
  if [ $$status -eq 124 ]; then echo "error: $2 timed out after $(CHECK_TIMEOUT)"; fi; \
  if [ $$status -ne 0 ]; then echo "$2 failed, see $(CHECKS_DIR)/$2.rpt"; fi; \
  exit $$status
endef

.PHONY: checks checks-manufacturability checks-tm2-spacing checks-antennas checks-clock-insertion checks-flat-timing
.PHONY: checks-lane-antennas checks-node-antennas
.PHONY: checks-lane-manufacturability checks-node-manufacturability checks-lane-tm2-spacing checks-node-tm2-spacing
.PHONY: checks-lane-clock-insertion checks-node-clock-insertion $(CHECK_FLAT)
checks: $(CHECK_STEPS)
checks-manufacturability: checks-lane-manufacturability checks-node-manufacturability
checks-tm2-spacing: checks-lane-tm2-spacing checks-node-tm2-spacing
checks-antennas: checks-lane-antennas checks-node-antennas
checks-clock-insertion: checks-lane-clock-insertion checks-node-clock-insertion
checks-flat-timing: $(CHECK_FLAT)

# registers at SRAM macro inputs, none with an asynchronous set or reset
.PHONY: checks-macro-inputs checks-lane-macro-inputs checks-node-macro-inputs
checks-macro-inputs: checks-lane-macro-inputs checks-node-macro-inputs

checks-lane-macro-inputs:
	$(call check,python3 scripts/macro_inputs.py --design designs/lane.json --out $(CHECKS_DIR)/lane_macro_inputs,lane_macro_inputs)

checks-node-macro-inputs:
	$(call check,python3 scripts/macro_inputs.py --design design.json --out $(CHECKS_DIR)/node_macro_inputs,node_macro_inputs)

# trunk layers and reserved tracks, the node read with its partitions
checks-lane-manufacturability:
	$(call check,openroad -python -no_splash -exit scripts/manufacturability.py $(CHECK_LANE).odb \
	  --trunk-layers "Metal4 Metal5",lane_manufacturability)

checks-node-manufacturability:
	$(call check,openroad -python -no_splash -exit scripts/manufacturability.py $(CHECK_NODE).odb \
	  --partition lane=$(CHECK_LANE).odb --trunk-layers "Metal4 Metal5 TopMetal1" \
	  --partition-trunk-layers "Metal4 Metal5",node_manufacturability)

# TM2.bR on the GDS, and the lane's lack of TopMetal2 stated
checks-lane-tm2-spacing:
	$(call check,$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_LANE).gds --top lane --absent,lane_tm2_spacing)

checks-node-tm2-spacing:
	$(call check,$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_NODE).gds --top node,node_tm2_spacing)

# antenna ratios on the GDS, with the metal and gates inside the SRAMs and the lanes, each diode counted from the
# layer that joins it (scripts/antenna_gds.py); the top takes over half an hour
checks-lane-antennas:
	$(call check,$(PYTHON_EXE) scripts/antenna_gds.py $(CHECK_LANE).gds --top lane --out $(CHECKS_DIR)/lane_antennas \
	  --threads $(ROUTE_THREADS),lane_antennas)

checks-node-antennas:
	$(call check,$(PYTHON_EXE) scripts/antenna_gds.py $(CHECK_NODE).gds --top node --out $(CHECKS_DIR)/node_antennas \
	  --threads $(ROUTE_THREADS),node_antennas)

# insertion delay at the slow corner, the node flat through its partitions
checks-lane-clock-insertion:
	$(call check,env CLOCK_TOP=lane CLOCK_PARASITICS=$(CHECK_PARASITICS) CLOCK_LIBS="$(CHECK_LIBS_slow)" \
	  CLOCK_NETLISTS=$(CHECK_LANE).v CLOCK_SPEF=$(CHECK_LANE)_slow.spef \
	  CLOCK_SDC=flow/constraints/lane_func.sdc CLOCK_SDC_DIR=flow/constraints \
	  $(STA) scripts/clock_insertion.tcl,lane_clock_insertion)

checks-node-clock-insertion:
	$(call check,env CLOCK_TOP=node CLOCK_PARASITICS=$(CHECK_PARASITICS) CLOCK_LIBS="$(CHECK_LIBS_slow)" \
	  CLOCK_NETLISTS="$(CHECK_NODE).v $(CHECK_LANE).v" CLOCK_SPEF=$(CHECK_NODE)_slow.spef \
	  CLOCK_PARTITION_SPEF=$(CHECK_LANE)_slow.spef \
	  CLOCK_SDC=flow/constraints/node_func.sdc CLOCK_SDC_DIR=flow/constraints \
	  $(STA) scripts/clock_insertion.tcl,node_clock_insertion)

# flat timing, one mode and corner to a session
$(CHECK_FLAT): checks-flat-%:
	$(call check,env FLAT_MODE=$(firstword $(subst -, ,$*)) FLAT_CORNER=$(lastword $(subst -, ,$*)) \
	  FLAT_PARASITICS=$(CHECK_PARASITICS) FLAT_LIBS="$(CHECK_LIBS_$(lastword $(subst -, ,$*)))" \
	  FLAT_NODE_NETLIST=$(CHECK_NODE).v FLAT_LANE_NETLIST=$(CHECK_LANE).v \
	  FLAT_NODE_SPEF=$(CHECK_NODE)_$(lastword $(subst -, ,$*)).spef \
	  FLAT_LANE_SPEF=$(CHECK_LANE)_$(lastword $(subst -, ,$*)).spef \
	  FLAT_SDC=flow/constraints/node_$(firstword $(subst -, ,$*)).sdc \
	  $(STA) scripts/flat_timing.tcl,flat_$*)

# Placed views with parasitics estimated from placement, to exercise the clock and flat timing scripts before the
# routed views exist. Their reports are marked as estimates and never pass.
CHECK_PLACED := $(CHECKS_DIR)/placed
CHECK_LANE_PLACED = $(LANE_DIR)/4_place.odb
CHECK_NODE_PLACED = $(NODE_DIR)/4_place.odb
PLACED_VIEWS = read_db $1; foreach lib {$(CHECK_LIBS_$2) $3} {read_liberty $$lib}; source $(PLATFORM_DIR)/setRC.tcl; \
  estimate_parasitics -placement -spef_file $4_$2.spef; write_verilog $4.v

.PHONY: checks-placed-views checks-placed
checks-placed-views:
	mkdir -p $(CHECK_PLACED)
	$(foreach corner,$(CHECK_CORNERS),$(call run,$(OPENROAD) /dev/stdin \
	  <<< '$(call PLACED_VIEWS,$(CHECK_LANE_PLACED),$(corner),,$(CHECK_PLACED)/lane)',$(CHECK_PLACED)/lane_$(corner).log);)
	$(foreach corner,$(CHECK_CORNERS),$(call run,$(OPENROAD) /dev/stdin \
	  <<< '$(call PLACED_VIEWS,$(CHECK_NODE_PLACED),$(corner),$(LANE_DIR)/lane_$(corner).lib,$(CHECK_PLACED)/node)', \
	  $(CHECK_PLACED)/node_$(corner).log);)

checks-placed: checks-placed-views
	$(MAKE) --no-print-directory -k checks-clock-insertion checks-flat-timing CHECK_PARASITICS=estimated \
	  CHECK_LANE=$(CHECK_PLACED)/lane CHECK_NODE=$(CHECK_PLACED)/node
