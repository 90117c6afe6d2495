# Switching activity of the loads on the final netlists, which the power and
# IR targets read
#
#   make activity-tile   SAIF files of the tile's func and shift loads
#   make activity-top    the same for the top's own cells

ACTIVITY_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
ACTIVITY_OUT ?= build/activity
ACTIVITY_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ACTIVITY_CLOCK_TO_OUTPUT_NS ?= 0.010
ACTIVITY_TIMEOUT ?= 900
ACTIVITY_BUILD_TIMEOUT ?= 1800
ACTIVITY_JOBS ?= 4
export ACTIVITY_TIMEOUT ACTIVITY_BUILD_TIMEOUT ACTIVITY_JOBS

# Windows in cycles. A func window opens once every input streams and every
# output follows its source, and closes before the tile bench's takes or
# before the first of the top's streams ends. Shift records after every
# chain has been filled once.
ACTIVITY_TILE_SETTLE ?= 1000
ACTIVITY_TILE_WINDOW ?= 3000
ACTIVITY_TOP_SETTLE ?= 500
ACTIVITY_TOP_WINDOW ?= 4000
ACTIVITY_SHIFT_FILL ?= 1200
ACTIVITY_SHIFT_WINDOW ?= 2000

ACTIVITY_SCRIPTS := $(ACTIVITY_DIR)/activity.sh $(ACTIVITY_DIR)/activity_main.cpp $(ACTIVITY_DIR)/saif_scope.tcl
ACTIVITY_OPENROAD := openroad -exit -no_init -no_splash

# Period in ns of the first clock of a mode's constraints (clk_core in func)
activity_period_ns = $(shell awk '$$1 == "create_clock" { for (i = 2; i < NF; i++) \
  if ($$i == "-period") { print $$(i + 1) / 1000; exit } }' $(1))

# Source files of a level's design file: $(1) design file, $(2) "files" for
# the RTL or "bench" for the testbench
activity_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(1) $(2))

# Cell models: the kit's, with the scan flop and delay models of the scan
# simulation
ACTIVITY_OWN_MODELS := tb/gate/scan_delay_cells.v tb/gate/scan_flop_cells.v
ACTIVITY_CELLS := $(ACTIVITY_OUT)/cells/cells.v

$(ACTIVITY_CELLS): scripts/sim/cell_library.tcl $(ACTIVITY_OWN_MODELS)
	@mkdir -p $(dir $@)
	tclsh scripts/sim/cell_library.tcl $(ACTIVITY_KIT_MODELS) $@ $(ACTIVITY_CLOCK_TO_OUTPUT_NS) $(ACTIVITY_OWN_MODELS)

# Netlist of a final database: $(1) database, $(2) netlist
define activity_netlist
	@mkdir -p $(dir $(2))
	ODB=$(1) OUT=$(2).odb $(ACTIVITY_OPENROAD) $(ACTIVITY_DIR)/sim_names.tcl > $(2).log 2>&1 \
	  && ODB=$(2).odb OUT=$(2) $(ACTIVITY_OPENROAD) scripts/sim/write_netlist.tcl >> $(2).log 2>&1 \
	  || { tail -n 5 $(2).log; exit 1; }
	@rm -f $(2).odb
	@grep -h "^Nets renamed" $(2).log
endef

# Tile
ACTIVITY_TILE_ODB ?= $(TILE_FINAL)/6_final.odb
ACTIVITY_TILE_OUT := $(ACTIVITY_OUT)/xbar_tile
ACTIVITY_TILE_NETLIST := $(ACTIVITY_TILE_OUT)/netlist.v
ACTIVITY_TILE_RTL := $(call activity_files,designs/xbar_tile.json,files)
ACTIVITY_TILE_BENCH := $(filter %_pkg.sv,$(ACTIVITY_TILE_RTL)) $(call activity_files,designs/xbar_tile.json,bench)
ACTIVITY_TILE_MODELS := $(ACTIVITY_TILE_NETLIST) $(ACTIVITY_CELLS) $(ACTIVITY_OWN_MODELS)

.PHONY: activity-tile activity-top

activity-tile: $(ACTIVITY_TILE_OUT)/func.saif $(ACTIVITY_TILE_OUT)/shift.saif

$(ACTIVITY_TILE_NETLIST): $(ACTIVITY_TILE_ODB) scripts/sim/write_netlist.tcl $(ACTIVITY_DIR)/sim_names.tcl
	$(call activity_netlist,$<,$@)

$(ACTIVITY_TILE_OUT)/func.saif: $(ACTIVITY_TILE_MODELS) $(ACTIVITY_TILE_BENCH) tb/gate/xbar_tile_activity.sv \
  constraints/xbar_tile.func.sdc $(ACTIVITY_SCRIPTS)
	$(ACTIVITY_DIR)/activity.sh $(ACTIVITY_TILE_OUT)/func $@ xbar_tile_tb TOP/xbar_tile_tb/dut xbar_tile "BENCH PASS" \
	  "+test=workload +period_ns=$(call activity_period_ns,constraints/xbar_tile.func.sdc) \
	  +settle=$(ACTIVITY_TILE_SETTLE) +window=$(ACTIVITY_TILE_WINDOW)" \
	  $(ACTIVITY_TILE_BENCH) tb/gate/xbar_tile_activity.sv $(ACTIVITY_TILE_MODELS)

$(ACTIVITY_TILE_OUT)/shift.saif: $(ACTIVITY_TILE_MODELS) tb/gate/xbar_tile_shift_activity.sv \
  constraints/xbar_tile.shift.sdc $(ACTIVITY_SCRIPTS)
	$(ACTIVITY_DIR)/activity.sh $(ACTIVITY_TILE_OUT)/shift $@ xbar_tile_shift_activity \
	  TOP/xbar_tile_shift_activity/dut xbar_tile "ACTIVITY PASS: shift" \
	  "+period_ns=$(call activity_period_ns,constraints/xbar_tile.shift.sdc) \
	  +fill=$(ACTIVITY_SHIFT_FILL) +window=$(ACTIVITY_SHIFT_WINDOW)" \
	  tb/gate/xbar_tile_shift_activity.sv $(ACTIVITY_TILE_MODELS)

# Top
#
# The top's power takes each tile's power from the tile's own run, so the
# tiles are simulated only as far as the top's cells need them: as RTL in
# func, and in shift as a model whose outputs carry random fill. Each stream
# of the top's workload case lasts 1,280 cycles, so the func load runs the
# same case with streams five times as long, generated from the reference
# model.
ACTIVITY_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
ACTIVITY_TOP_OUT := $(ACTIVITY_OUT)/xbar_top
ACTIVITY_TOP_NETLIST := $(ACTIVITY_TOP_OUT)/netlist.v
ACTIVITY_TOP_BENCH := $(call activity_files,designs/xbar_top.json,bench)
ACTIVITY_TOP_MODELS := $(ACTIVITY_TOP_NETLIST) $(ACTIVITY_TILE_RTL) $(ACTIVITY_CELLS) $(ACTIVITY_OWN_MODELS)
ACTIVITY_TOP_CASE := $(ACTIVITY_TOP_OUT)/workload.hex
ACTIVITY_TOP_STREAM_FACTOR ?= 5

activity-top: $(ACTIVITY_TOP_OUT)/func.saif $(ACTIVITY_TOP_OUT)/shift.saif

$(ACTIVITY_TOP_NETLIST): $(ACTIVITY_TOP_ODB) scripts/sim/write_netlist.tcl $(ACTIVITY_DIR)/sim_names.tcl
	$(call activity_netlist,$<,$@)

$(ACTIVITY_TOP_CASE): $(ACTIVITY_DIR)/top_workload.py model/make_cases.py model/xbar_model.py
	@mkdir -p $(dir $@)
	python3 $(ACTIVITY_DIR)/top_workload.py $@ $(ACTIVITY_TOP_STREAM_FACTOR)

# The bench reads its case from tests/cases, so the case is named from there
$(ACTIVITY_TOP_OUT)/func.saif: $(ACTIVITY_TOP_MODELS) $(ACTIVITY_TOP_BENCH) $(ACTIVITY_TOP_CASE) \
  tb/gate/xbar_top_activity.sv constraints/xbar_top.func.sdc $(ACTIVITY_SCRIPTS)
	$(ACTIVITY_DIR)/activity.sh $(ACTIVITY_TOP_OUT)/func $@ xbar_top_tb TOP/xbar_top_tb/dut xbar_top "BENCH PASS" \
	  "+test=$(basename $(shell realpath -m -s --relative-to=tests/cases $(ACTIVITY_TOP_CASE))) +period_ns=$(call activity_period_ns,constraints/xbar_top.func.sdc) \
	  +settle=$(ACTIVITY_TOP_SETTLE) +window=$(ACTIVITY_TOP_WINDOW)" \
	  $(ACTIVITY_TOP_BENCH) tb/gate/xbar_top_activity.sv $(ACTIVITY_TOP_MODELS)

# In shift the tiles are a model of their outputs, which the top's cells see
$(ACTIVITY_TOP_OUT)/shift.saif: $(ACTIVITY_TOP_NETLIST) $(ACTIVITY_CELLS) $(ACTIVITY_OWN_MODELS) \
  tb/gate/xbar_top_shift_activity.sv tb/gate/xbar_tile_shift_outputs.sv constraints/xbar_top.shift.sdc $(ACTIVITY_SCRIPTS)
	$(ACTIVITY_DIR)/activity.sh $(ACTIVITY_TOP_OUT)/shift $@ xbar_top_shift_activity \
	  TOP/xbar_top_shift_activity/dut xbar_top "ACTIVITY PASS: shift" \
	  "+period_ns=$(call activity_period_ns,constraints/xbar_top.shift.sdc) \
	  +fill=$(ACTIVITY_SHIFT_FILL) +window=$(ACTIVITY_SHIFT_WINDOW)" \
	  tb/gate/xbar_top_shift_activity.sv tb/gate/xbar_tile_shift_outputs.sv $(ACTIVITY_TOP_NETLIST) \
	  $(ACTIVITY_CELLS) $(ACTIVITY_OWN_MODELS)
