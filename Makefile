SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# detailed routing takes most of a run, so it gets more threads, pinned like the rest for repeatable results
ROUTE_THREADS := 8
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
# passes of the second trunk route at most, each in a session of its own, until one finds no net to route
# (flow/clock_trunks.tcl, route_low_trunks); at the top, four passes left 4 of 33 nets over in run N17, and twelve
# left 2 over for the full route there
TRUNK_PASSES := 20
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q

# kit views, read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR
export MACRO_LEFS := $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
export MACRO_SLOW_LIBS := $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_FAST_LIBS := $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
export STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
PYTHON_KLAYOUT := $(PYTHON_EXE)

# A stage depends on a stamp that holds the hash of its scripts, sources and settings. The stamp is rewritten only when
# that hash changes, because the checkout is laid out afresh while build/ persists, so file dates mean nothing.
define stamp
$(shell mkdir -p $(dir $1) && hash=$$( (sha256sum $2 && echo '$(strip $3)') | sha256sum | cut -d' ' -f1) && \
  if [ "$$(cat $1 2>/dev/null)" != "$$hash" ]; then echo "$$hash" >$1; fi)
endef

# run a stage quietly, showing the end of its log when it fails
define run
$1 >$2 2>&1 || { tail -n 40 $2; echo "failed, see $2"; exit 1; }
endef

# the passes of the second trunk route: $1 the environment of the stage, $2 its folder
define trunk_passes
rm -f $2/6_2_trunks_again_*.log
for pass in $$(seq 1 $(TRUNK_PASSES)); do \
  $(call run,env $1 TRUNK_PASS=$$pass $(OPENROAD_ROUTE) flow/route_trunks_again.tcl,$2/6_2_trunks_again_$$pass.log); \
  if grep -q "^trunk nets routed again: 0 (" $2/6_2_trunks_again_$$pass.log; then break; fi; \
done
endef

include flow/lane.mk
include flow/node.mk
include flow/sim.mk
include flow/checks.mk
include flow/verify.mk
include flow/signoff.mk
include flow/handoff.mk

.PHONY: help
help:
	@echo "targets: lane lane-synth lane-floorplan lane-pdn lane-place lane-clean"

-include flow/ci.mk
