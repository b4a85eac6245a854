SIM_DIR := build/sim

# the routed database once it exists, else the placed one
SCAN_LANE_DB = $(firstword $(wildcard build/lane/6_final.odb) build/lane/4_place.odb)
SCAN_NODE_DB = $(firstword $(wildcard build/node/6_final.odb) build/node/4_place.odb)

.PHONY: scan-shift-lane scan-shift-node four-state

scan-shift-lane:
	python3 scripts/scan_shift.py --db $(SCAN_LANE_DB) --out $(SIM_DIR)/scan_lane

scan-shift-node:
	python3 scripts/scan_shift.py --db $(SCAN_NODE_DB) --partition lane=$(SCAN_LANE_DB) --out $(SIM_DIR)/scan_node

four-state:
	python3 scripts/four_state.py --out $(SIM_DIR)/four_state

# The return timeout of the equalizer needs about two million core cycles, far too long for the bench runs that
# sign-off repeats for every mutant, so it runs here on its own.
SIM_JOBS ?= 4
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
KIT_MODELS = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAMS:%=$(KIT_VERILOG)/sg13g2_sram/verilog/%.v) $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sim-equalizer-timeout

sim-equalizer-timeout:
	rm -rf $(SIM_DIR)/equalizer_timeout
	mkdir -p $(SIM_DIR)/equalizer_timeout
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
	  -DUNIT_DELAY= --build-jobs $(SIM_JOBS) --top-module node_tb -Irtl -Itb --Mdir $(SIM_DIR)/equalizer_timeout/obj \
	  -o bench $(KIT_MODELS) $(BENCH_SOURCES) >$(SIM_DIR)/equalizer_timeout/build.log 2>&1 || \
	  { tail -n 20 $(SIM_DIR)/equalizer_timeout/build.log; exit 1; }
	$(SIM_DIR)/equalizer_timeout/obj/bench +test=timeout +period_ns=8.51 | tee $(SIM_DIR)/equalizer_timeout/run.log
	grep -qx "BENCH PASS" $(SIM_DIR)/equalizer_timeout/run.log
	! grep -q "BENCH FAIL" $(SIM_DIR)/equalizer_timeout/run.log
