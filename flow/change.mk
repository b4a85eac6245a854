# Release 1.2: the counter change, as an ECO on release 1.1's routed databases. The RTL, benches, model and tests of
# release 1.1 stay as they are, so that make rebuilds its databases; the change is the patches in eco/, applied to a
# copy.
ECO_SRC ?= build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_SOURCES_STAMP := $(call stamp,build/eco/src.stamp,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | sort),)

# Release 1.1's results are prerequisites only until they exist. The checkout is laid out afresh while build/
# persists, so its constraint files are newer than any result, and a date rule would rebuild the whole released flow;
# the release-base check compares their content with the release rebuild's instead.
released = $(if $(wildcard $1),,$1)

LANE_ECO_DIR := build/lane_eco
NODE_ECO_DIR := build/node_eco
LANE_ECO_RTL := $(LANE_RTL:rtl/%=$(ECO_SRC)/rtl/%)
NODE_ECO_RTL := $(NODE_RTL:rtl/%=$(ECO_SRC)/rtl/%)

.PHONY: eco-sources lane-eco-synth node-eco-synth
eco-sources: $(ECO_SRC)/applied
lane-eco-synth: $(LANE_ECO_DIR)/1_synth.v
node-eco-synth: $(NODE_ECO_DIR)/1_synth.v

$(ECO_SRC)/applied: build/eco/src.stamp $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -F0 -d $(ECO_SRC) <$$patch || exit 1; \
	done
	touch $@

# resynthesis of the changed RTL, with the released settings
LANE_ECO_SYNTH_STAMP := $(call stamp,$(LANE_ECO_DIR)/1_synth.stamp,flow/synth.tcl flow/abc.script $(ECO_PATCHES) $(LANE_RTL),$(LANE_SYNTH_SETTINGS))
LANE_ECO_ENV := RESULT_DIR=$(CURDIR)/$(LANE_ECO_DIR) REPORT_DIR=$(CURDIR)/$(LANE_ECO_DIR) SCRATCH_DIR=$(CURDIR)/build/flow_eco

$(LANE_ECO_DIR)/1_synth.v: $(LANE_ECO_DIR)/1_synth.stamp $(ECO_SRC)/applied
	mkdir -p build/flow_eco
	$(call run,env $(LANE_ECO_ENV) $(LANE_SYNTH_SETTINGS) RTL_FILES="$(LANE_ECO_RTL)" $(YOSYS) -c flow/synth.tcl,$(LANE_ECO_DIR)/1_synth.log)
	grep -E "cells$$|sg13g2_dfrbp|sg13g2_slgcp|RM_IHP|Chip area" $(LANE_ECO_DIR)/1_synth_stat.rpt

NODE_ECO_SYNTH_STAMP := $(call stamp,$(NODE_ECO_DIR)/1_synth.stamp,flow/synth.tcl flow/abc.script flow/node_chains.py $(ECO_PATCHES) $(NODE_RTL),$(NODE_SYNTH_SETTINGS))
NODE_ECO_ENV := RESULT_DIR=$(CURDIR)/$(NODE_ECO_DIR) REPORT_DIR=$(CURDIR)/$(NODE_ECO_DIR) SCRATCH_DIR=$(CURDIR)/build/nodeflow_eco \
  MACRO_LEFS="$(NODE_MACRO_LEFS)" MACRO_SLOW_LIBS="$(NODE_MACRO_LIBS)" MACRO_FAST_LIBS="$(NODE_MACRO_FAST_LIBS)"

$(NODE_ECO_DIR)/1_synth.v: $(NODE_ECO_DIR)/1_synth.stamp $(ECO_SRC)/applied $(call released,$(LANE_DIR)/lane_slow.lib)
	mkdir -p build/nodeflow_eco
	$(call run,env $(NODE_ECO_ENV) $(NODE_SYNTH_SETTINGS) RTL_FILES="$(NODE_ECO_RTL)" $(YOSYS) -c flow/synth.tcl,$(NODE_ECO_DIR)/1_1_synth.log)
	$(call run,env $(NODE_ECO_ENV) $(NODE_SYNTH_SETTINGS) PACKAGE=$(filter %node_pkg.sv,$(NODE_ECO_RTL)) $(OPENROAD_PYTHON) flow/node_chains.py,$(NODE_ECO_DIR)/1_2_chains.log)
	cat $(NODE_ECO_DIR)/1_synth.rpt

# the change as cells and connections, derived from the released netlist and the resynthesized one
ECO_DERIVE = python3 flow/eco_derive.py --released $1/6_final.v --changed $2/1_synth.v --liberty $3 \
  --out $2/2_change.json --report $2/2_change.rpt --work $2/2_change
# spare cells, one group of this mix every pitch over the standard-cell rows
SPARE_SETTINGS := \
  SPARE_PREFIX=spare_ \
  SPARE_MIX="sg13g2_inv_1:2 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_a22oi_1:1 sg13g2_mux2_1:1 sg13g2_buf_2:1 sg13g2_buf_8:1 sg13g2_dlygate4sd3_1:1 sg13g2_sdfrbp_1:2 sg13g2_slgcp_1:1" \
  SPARE_TIE_LOW=sg13g2_tielo \
  SPARE_TIE_HIGH=sg13g2_tiehi \
  SPARE_HIGH_PINS=RESET_B \
  SPARE_TIE_FANOUT=8 \
  SPARE_TRUNK_CLEARANCE_UM=2.0

LANE_ECO_SETTINGS := \
  ECO_PREFIX=eco_ \
  ECO_FANOUT=8 \
  ECO_FANOUT_BUFFER=sg13g2_buf_2 \
  ECO_METAL3_ADJUSTMENT=0.35 \
  ECO_CHANGE_ROUTE_ITERATIONS=30 \
  $(SPARE_SETTINGS) \
  SPARE_PITCH_UM=110
LANE_ECO_CHANGE_STAMP := $(call stamp,$(LANE_ECO_DIR)/2_change.stamp,flow/eco_derive.py,$(LANE_ECO_SETTINGS))
LANE_ECO_ROUTE_STAMP := $(call stamp,$(LANE_ECO_DIR)/3_route.stamp,flow/common.tcl flow/doors.tcl flow/clock_trunks.tcl flow/eco_apply.py flow/spares.py flow/eco_route.tcl,$(LANE_ROUTE_SETTINGS) $(LANE_ECO_SETTINGS))
LANE_ECO_FINAL_STAMP := $(call stamp,$(LANE_ECO_DIR)/6_final.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/final.tcl flow/stream.py,$(LANE_ROUTE_SETTINGS))

LANE_ECO_VIEWS := $(LANE_ECO_DIR)/lane.lef $(LANE_ECO_DIR)/lane_slow.lib $(LANE_ECO_DIR)/lane_typ.lib $(LANE_ECO_DIR)/lane_fast.lib

.PHONY: lane-eco lane-eco-change lane-eco-route lane-eco-views
lane-eco: $(LANE_ECO_DIR)/6_final.gds
lane-eco-change: $(LANE_ECO_DIR)/2_change.json
lane-eco-route: $(LANE_ECO_DIR)/3_route.odb
lane-eco-views: $(LANE_ECO_VIEWS)

$(LANE_ECO_DIR)/2_change.json: $(LANE_ECO_DIR)/2_change.stamp $(LANE_ECO_DIR)/1_synth.v $(call released,$(LANE_DIR)/6_final.gds)
	grep " $(LANE_DIR)/6_final" flow/release-1.1.sha256 | sha256sum -c -
	$(call run,$(call ECO_DERIVE,$(LANE_DIR),$(LANE_ECO_DIR),$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)),$(LANE_ECO_DIR)/2_change.log)
	sed -n '/^cells removed/q;p' $(LANE_ECO_DIR)/2_change.rpt

# The change goes into the released database with every released cell held, the spares join it, and only the nets
# that they touch are routed again.
LANE_ECO_ROUTE_ENV := $(LANE_ECO_ENV) $(LANE_ROUTE_SETTINGS) $(LANE_ECO_SETTINGS) FLOW_DIR=$(FLOW_DIR) \
  ECO_START=$(CURDIR)/$(LANE_DIR)/6_final.odb ECO_CHANGE=$(CURDIR)/$(LANE_ECO_DIR)/2_change.json \
  ECO_TOUCHED=$(CURDIR)/$(LANE_ECO_DIR)/3_1_touched.txt ECO_REMOVED=$(CURDIR)/$(LANE_ECO_DIR)/3_1_removed.txt

$(LANE_ECO_DIR)/3_route.odb: $(LANE_ECO_DIR)/3_route.stamp $(LANE_ECO_DIR)/2_change.json
	$(call run,env $(LANE_ECO_ROUTE_ENV) ECO_REPORT=$(CURDIR)/$(LANE_ECO_DIR)/3_1_change.rpt \
	  ECO_OUTPUT=$(CURDIR)/$(LANE_ECO_DIR)/3_1_change.odb $(OPENROAD_PYTHON) flow/eco_apply.py,$(LANE_ECO_DIR)/3_1_change.log)
	$(call run,env $(LANE_ECO_ROUTE_ENV) SPARE_INPUT=$(CURDIR)/$(LANE_ECO_DIR)/3_1_change.odb \
	  SPARE_OUTPUT=$(CURDIR)/$(LANE_ECO_DIR)/3_2_spares.odb SPARE_REPORT=$(CURDIR)/$(LANE_ECO_DIR)/3_2_spares.rpt \
	  $(OPENROAD_PYTHON) flow/spares.py,$(LANE_ECO_DIR)/3_2_spares.log)
	$(call run,env $(LANE_ECO_ROUTE_ENV) ECO_INPUT=$(CURDIR)/$(LANE_ECO_DIR)/3_2_spares.odb \
	  ECO_REPORT=$(CURDIR)/$(LANE_ECO_DIR)/3_3_route.rpt ECO_DRC=$(CURDIR)/$(LANE_ECO_DIR)/3_3_route_drc.rpt \
	  ECO_OUTPUT=$(CURDIR)/$(LANE_ECO_DIR)/3_route.odb $(OPENROAD_ROUTE) flow/eco_route.tcl,$(LANE_ECO_DIR)/3_3_route.log)
	cat $(LANE_ECO_DIR)/3_1_change.rpt $(LANE_ECO_DIR)/3_3_route.rpt
	grep -E "Total wire length|Number of violations" $(LANE_ECO_DIR)/3_3_route.log | tail -2

$(LANE_ECO_DIR)/6_final.gds: $(LANE_ECO_DIR)/6_final.stamp $(LANE_ECO_DIR)/3_route.odb
	$(call run,env $(LANE_ECO_ENV) $(LANE_ROUTE_SETTINGS) ROUTED_STAGE=3_route $(OPENROAD) flow/final.tcl,$(LANE_ECO_DIR)/6_5_final.log)
	$(call run,env $(LANE_ECO_ENV) DESIGN_TOP=lane $(PYTHON_KLAYOUT) flow/stream.py,$(LANE_ECO_DIR)/6_6_stream.log)
	cat $(LANE_ECO_DIR)/6_final.rpt

# the changed lane's views for the top, each corner in a session of its own
LANE_ECO_ABSTRACT_DIR := build/lane_eco_abstract
LANE_ECO_ABSTRACT_ENV := RESULT_DIR=$(CURDIR)/$(LANE_ECO_DIR) REPORT_DIR=$(CURDIR)/$(LANE_ECO_ABSTRACT_DIR) \
  LANE_DB=$(CURDIR)/$(LANE_ECO_DIR)/6_final.odb LANE_SDC=$(CURDIR)/$(LANE_VIEW_SDC) LANE_CLOCK_TREE=1

$(LANE_ECO_DIR)/lane.lef: $(ABSTRACT_DIR)/abstract.stamp $(LANE_ECO_DIR)/6_final.gds
	mkdir -p $(LANE_ECO_ABSTRACT_DIR)
	$(call run,env $(LANE_ECO_ABSTRACT_ENV) ABSTRACT_VIEW=lef LANE_VIEW=$(CURDIR)/$@ $(OPENROAD) flow/abstract.tcl,$(LANE_ECO_ABSTRACT_DIR)/lef.log)
	cat $(LANE_ECO_ABSTRACT_DIR)/lane_lef.rpt

$(LANE_ECO_DIR)/lane_%.lib: $(ABSTRACT_DIR)/abstract.stamp $(LANE_ECO_DIR)/6_final.gds
	mkdir -p $(LANE_ECO_ABSTRACT_DIR)
	$(call run,env $(LANE_ECO_ABSTRACT_ENV) ABSTRACT_VIEW=$* LANE_VIEW=$(CURDIR)/$@ CORNER_STDCELL_LIB=$(STDCELL_LIB_$*) \
	  CORNER_MACRO_LIBS="$(MACRO_LIBS_$*)" LANE_SPEF=$(CURDIR)/$(LANE_ECO_DIR)/6_final_$*.spef $(OPENROAD) flow/abstract.tcl,$(LANE_ECO_ABSTRACT_DIR)/lib_$*.log)
	cat $(LANE_ECO_ABSTRACT_DIR)/lane_$*_clock.rpt

# The top's change goes in on the changed lane's views. The lane keeps its outline, pins and obstructions, so the
# released top database holds the same lane master.
NODE_ECO_MACRO_LEFS := $(MACRO_LEFS) $(CURDIR)/$(LANE_ECO_DIR)/lane.lef
NODE_ECO_MACRO_LIBS := $(MACRO_SLOW_LIBS) $(CURDIR)/$(LANE_ECO_DIR)/lane_slow.lib
NODE_ECO_MACRO_FAST_LIBS := $(MACRO_FAST_LIBS) $(CURDIR)/$(LANE_ECO_DIR)/lane_fast.lib
NODE_ECO_VIEWS_ENV := RESULT_DIR=$(CURDIR)/$(NODE_ECO_DIR) REPORT_DIR=$(CURDIR)/$(NODE_ECO_DIR) \
  SCRATCH_DIR=$(CURDIR)/build/nodeflow_eco MACRO_LEFS="$(NODE_ECO_MACRO_LEFS)" MACRO_SLOW_LIBS="$(NODE_ECO_MACRO_LIBS)" \
  MACRO_FAST_LIBS="$(NODE_ECO_MACRO_FAST_LIBS)"
NODE_ECO_SETTINGS := \
  ECO_PREFIX=eco_ \
  ECO_FANOUT=8 \
  ECO_FANOUT_BUFFER=sg13g2_buf_2 \
  ECO_CHANGE_ROUTE_ITERATIONS=30 \
  $(SPARE_SETTINGS) \
  SPARE_PITCH_UM=152
NODE_ECO_CHANGE_STAMP := $(call stamp,$(NODE_ECO_DIR)/2_change.stamp,flow/eco_derive.py,$(NODE_ECO_SETTINGS))
NODE_ECO_ROUTE_STAMP := $(call stamp,$(NODE_ECO_DIR)/3_route.stamp,flow/common.tcl flow/doors.tcl flow/clock_trunks.tcl flow/eco_apply.py flow/spares.py flow/eco_route.tcl,$(NODE_ROUTE_SETTINGS) $(NODE_ECO_SETTINGS))
# a buffer at the output of each new gate whose net spans more than this, and the nets that it changes routed again
NODE_ECO_REPAIR_SETTINGS := \
  ECO_BUFFER_SPAN_UM=100 \
  ECO_BUFFER=sg13g2_buf_4
NODE_ECO_REPAIR_STAMP := $(call stamp,$(NODE_ECO_DIR)/4_route.stamp,flow/common.tcl flow/doors.tcl flow/clock_trunks.tcl flow/eco_opens.tcl flow/eco_repair.tcl flow/eco_route.tcl,$(NODE_ROUTE_SETTINGS) $(NODE_ECO_SETTINGS) $(NODE_ECO_REPAIR_SETTINGS))
NODE_ECO_FINAL_STAMP := $(call stamp,$(NODE_ECO_DIR)/6_final.stamp,flow/common.tcl flow/rc.tcl flow/corners.tcl flow/final.tcl flow/stream.py,$(NODE_ROUTE_SETTINGS))

.PHONY: node-eco node-eco-change node-eco-route
node-eco: $(NODE_ECO_DIR)/6_final.gds
node-eco-change: $(NODE_ECO_DIR)/2_change.json
node-eco-route: $(NODE_ECO_DIR)/3_route.odb

$(NODE_ECO_DIR)/2_change.json: $(NODE_ECO_DIR)/2_change.stamp $(NODE_ECO_DIR)/1_synth.v $(call released,$(NODE_DIR)/6_final.gds)
	grep " $(NODE_DIR)/6_final" flow/release-1.1.sha256 | sha256sum -c -
	$(call run,$(call ECO_DERIVE,$(NODE_DIR),$(NODE_ECO_DIR),$(STDCELL_SLOW_LIB) $(NODE_MACRO_LIBS)),$(NODE_ECO_DIR)/2_change.log)
	sed -n '/^cells removed/q;p' $(NODE_ECO_DIR)/2_change.rpt

NODE_ECO_ROUTE_ENV := $(NODE_ECO_VIEWS_ENV) $(NODE_ROUTE_SETTINGS) $(NODE_ECO_SETTINGS) FLOW_DIR=$(FLOW_DIR) \
  ECO_START=$(CURDIR)/$(NODE_DIR)/6_final.odb ECO_CHANGE=$(CURDIR)/$(NODE_ECO_DIR)/2_change.json \
  ECO_TOUCHED=$(CURDIR)/$(NODE_ECO_DIR)/3_1_touched.txt ECO_REMOVED=$(CURDIR)/$(NODE_ECO_DIR)/3_1_removed.txt

$(NODE_ECO_DIR)/3_route.odb: $(NODE_ECO_DIR)/3_route.stamp $(NODE_ECO_DIR)/2_change.json $(LANE_ECO_VIEWS)
	$(call run,env $(NODE_ECO_ROUTE_ENV) ECO_REPORT=$(CURDIR)/$(NODE_ECO_DIR)/3_1_change.rpt \
	  ECO_OUTPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_1_change.odb $(OPENROAD_PYTHON) flow/eco_apply.py,$(NODE_ECO_DIR)/3_1_change.log)
	$(call run,env $(NODE_ECO_ROUTE_ENV) SPARE_INPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_1_change.odb \
	  SPARE_OUTPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_2_spares.odb SPARE_REPORT=$(CURDIR)/$(NODE_ECO_DIR)/3_2_spares.rpt \
	  $(OPENROAD_PYTHON) flow/spares.py,$(NODE_ECO_DIR)/3_2_spares.log)
	$(call run,env $(NODE_ECO_ROUTE_ENV) ECO_INPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_2_spares.odb \
	  ECO_REPORT=$(CURDIR)/$(NODE_ECO_DIR)/3_3_route.rpt ECO_DRC=$(CURDIR)/$(NODE_ECO_DIR)/3_3_route_drc.rpt \
	  ECO_OUTPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_route.odb $(OPENROAD_ROUTE) flow/eco_route.tcl,$(NODE_ECO_DIR)/3_3_route.log)
	cat $(NODE_ECO_DIR)/3_1_change.rpt $(NODE_ECO_DIR)/3_3_route.rpt
	grep -E "Total wire length|Total number of violations" $(NODE_ECO_DIR)/3_3_route.log | tail -2

# The top's change drives some nets across the register block from the resynthesized netlist's small cells (run
# E9). The repair buffers them on the routed database, and only the nets that it changes are routed again.
$(NODE_ECO_DIR)/4_route.odb: $(NODE_ECO_DIR)/4_route.stamp $(NODE_ECO_DIR)/3_route.odb
	$(call run,env $(NODE_ECO_ROUTE_ENV) ECO_INPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_route.odb \
	  ECO_OUTPUT=$(CURDIR)/$(NODE_ECO_DIR)/4_0_opens.odb ECO_OPEN_NETS=$(CURDIR)/$(NODE_ECO_DIR)/4_0_opens.txt \
	  $(OPENROAD) flow/eco_opens.tcl,$(NODE_ECO_DIR)/4_0_opens.log)
	$(call run,env $(NODE_ECO_ROUTE_ENV) $(NODE_ECO_REPAIR_SETTINGS) ECO_INPUT=$(CURDIR)/$(NODE_ECO_DIR)/3_route.odb \
	  ECO_OPEN_NETS=$(CURDIR)/$(NODE_ECO_DIR)/4_0_opens.txt ECO_REPAIR_TOUCHED=$(CURDIR)/$(NODE_ECO_DIR)/4_1_touched.txt ECO_REPORT=$(CURDIR)/$(NODE_ECO_DIR)/4_1_repair.rpt \
	  ECO_OUTPUT=$(CURDIR)/$(NODE_ECO_DIR)/4_1_repair.odb $(OPENROAD) flow/eco_repair.tcl,$(NODE_ECO_DIR)/4_1_repair.log)
	$(call run,env $(NODE_ECO_ROUTE_ENV) ECO_TOUCHED=$(CURDIR)/$(NODE_ECO_DIR)/4_1_touched.txt ECO_ROUTE_SPARES=0 \
	  ECO_INPUT=$(CURDIR)/$(NODE_ECO_DIR)/4_1_repair.odb \
	  ECO_REPORT=$(CURDIR)/$(NODE_ECO_DIR)/4_2_route.rpt ECO_DRC=$(CURDIR)/$(NODE_ECO_DIR)/4_2_route_drc.rpt \
	  ECO_OUTPUT=$(CURDIR)/$(NODE_ECO_DIR)/4_route.odb $(OPENROAD_ROUTE) flow/eco_route.tcl,$(NODE_ECO_DIR)/4_2_route.log)
	cat $(NODE_ECO_DIR)/4_1_repair.rpt $(NODE_ECO_DIR)/4_2_route.rpt

$(NODE_ECO_DIR)/6_final.odb: $(NODE_ECO_DIR)/6_final.stamp $(NODE_ECO_DIR)/4_route.odb
	$(call run,env $(NODE_ECO_VIEWS_ENV) $(NODE_ROUTE_SETTINGS) ROUTED_STAGE=4_route $(OPENROAD) flow/final.tcl,$(NODE_ECO_DIR)/6_5_final.log)
	cat $(NODE_ECO_DIR)/6_final.rpt

$(NODE_ECO_DIR)/6_final.gds: $(NODE_ECO_DIR)/6_final.odb $(LANE_ECO_DIR)/6_final.gds
	$(call run,env $(NODE_ECO_VIEWS_ENV) DESIGN_TOP=node PARTITION_MASTER=$(LANE_MASTER) MACRO_GDS="$(MACRO_GDS)" \
	  PARTITION_GDS=$(CURDIR)/$(LANE_ECO_DIR)/6_final.gds $(PYTHON_KLAYOUT) flow/stream.py,$(NODE_ECO_DIR)/6_6_stream.log)
	tail -n 1 $(NODE_ECO_DIR)/6_6_stream.log

# The cells that each change removes, for the [frozen] tables of the sign-off configurations. The tables are
# committed, and written again here whenever the change lists change.
.PHONY: eco-frozen-tables
eco-frozen-tables: $(LANE_ECO_DIR)/3_route.odb $(NODE_ECO_DIR)/3_route.odb
	python3 flow/eco_frozen.py --removed $(LANE_ECO_DIR)/3_1_removed.txt --level lane --out signoff/lane_eco_frozen.toml
	python3 flow/eco_frozen.py --removed $(NODE_ECO_DIR)/3_1_removed.txt --level node --out signoff/node_eco_frozen.toml

# The change is made on release 1.1 only if the flow ahead of it repeats that release's databases, netlists and
# lane views (release rebuild R3); the GDS files carry their writing date and are left out.
.PHONY: release-base
release-base:
	sha256sum -c flow/release-1.1.sha256

# hand-off views of the changed levels, from where the change left them
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_LANE_DIR=$(LANE_ECO_DIR) HANDOFF_NODE_DIR=$(NODE_ECO_DIR) \
	  HANDOFF_ABSTRACT_DIR=$(LANE_ECO_ABSTRACT_DIR) \
	  HANDOFF_CONFIGS="$(foreach level,lane node,signoff/$(level)_eco.toml signoff/$(level)_eco_frozen.toml signoff/$(level).limits.toml)"
