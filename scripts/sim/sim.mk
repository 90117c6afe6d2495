# Gate-level checks: four-state reset, scan chain definitions and scan
# simulation, included by the root Makefile
#
# Netlists and databases are read from the flow's results; every target
# takes them from the variables below, so that another stage's database can
# be given on the command line (SIM_TILE_ODB=.../6_final.odb).

SIM_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ROOT := $(abspath $(SIM_DIR)/../..)

FLOW_HOME ?= /opt/orfs/flow
SIM_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CLOCK_TO_OUTPUT_NS ?= 0.010
SIM_TIMEOUT ?= 900
export SIM_TIMEOUT
SIM_WORK ?= build/sim

SIM_TILE_RESULTS ?= build/xbar_tile/results/asap7/xbar_tile/base
SIM_TILE_SYNTH ?= $(SIM_TILE_RESULTS)/1_2_yosys.v
SIM_TILE_SYNTH_ODB ?= $(SIM_TILE_RESULTS)/1_synth.odb
# The routed netlist is the signed-off tile's (the ECO's result)
SIM_TILE_ODB ?= $(TILE_FINAL)/6_final.odb
SIM_TILE_CHAINS ?= $(SIM_WORK)/xbar_tile/xbar_tile.chains

SIM_TOP_RESULTS ?= build/xbar_top/results/asap7/xbar_top/base
SIM_TOP_SYNTH ?= $(SIM_TOP_RESULTS)/1_2_yosys.v
SIM_TOP_SYNTH_ODB ?= $(SIM_TOP_RESULTS)/1_synth.odb
SIM_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
SIM_TOP_CHAINS ?= $(SIM_WORK)/xbar_top/xbar_top.chains

SIM_OPENROAD := openroad -exit -no_init -no_splash
SIM_KIT_LIBRARY := $(SIM_WORK)/cells/kit.v
SIM_SCAN_LIBRARY := $(SIM_WORK)/cells/scan.v

# The checks that must fail: the register nearest to one output loses its D
# input; two neighbouring flops of a chain trade places; one scan input is
# tied to scan_en; the register nearest to one output takes scan_in[0] as its
# scan enable and scan input, so a scan join is live in func.
SIM_TILE_FLOATING := vin_tready[0]
SIM_TOP_FLOATING := axil_awready
SIM_TILE_LIVE_JOIN := vin_tready[0]
SIM_TOP_LIVE_JOIN := axil_arready

.PHONY: four-state-tile four-state-top four-state-tile-broken four-state-top-broken \
  scan-chains-tile scan-chains-top scan-chains-tile-broken scan-chains-top-broken \
  scan-sim-tile scan-sim-top scan-sim-tile-broken scan-sim-top-broken sim-cells

# Cell libraries: the kit's models for the four-state check, and the same
# with the scan flop models for the scan simulation
sim-cells:
	@mkdir -p $(SIM_WORK)/cells
	tclsh $(SIM_DIR)/cell_library.tcl $(SIM_KIT_MODELS) $(SIM_KIT_LIBRARY) $(SIM_CLOCK_TO_OUTPUT_NS) \
	  $(SIM_ROOT)/tb/gate/scan_delay_cells.v
	tclsh $(SIM_DIR)/cell_library.tcl $(SIM_KIT_MODELS) $(SIM_SCAN_LIBRARY) $(SIM_CLOCK_TO_OUTPUT_NS) \
	  $(SIM_ROOT)/tb/gate/scan_delay_cells.v $(SIM_ROOT)/tb/gate/scan_flop_cells.v

# Netlist of a database: $(1) database, $(2) netlist, $(3) fault or nothing,
# $(4) cut for the top's shift netlist, with the tiles' functional inputs open
define sim_netlist
	@mkdir -p $(dir $(2))
	ODB=$(1) OUT=$(2) FAULT='$(3)' TILE_INPUTS=$(4) $(SIM_OPENROAD) $(SIM_DIR)/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 5 $(2).log; exit 1; }
	@grep -h "^Fault:" $(2).log || true
endef

# A check run on a broken input passes only by failing with its own FAIL
# line: $(1) command, $(2) log, $(3) that line's start
define sim_expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then \
	  tail -n 3 $(2); echo "BROKEN INPUT PASSED: the check did not fail, see $(2)"; exit 1; \
	elif grep -q "^$(3)" $(2); then \
	  grep "^$(3)" $(2); echo "failed as it should: $(2)"; \
	else \
	  tail -n 5 $(2); echo "BROKEN INPUT: the check did not run, see $(2)"; exit 1; \
	fi
endef

# Four-state reset check on the synthesized netlists
four-state-tile: sim-cells
	$(SIM_DIR)/four_state.sh xbar_tile $(SIM_WORK)/xbar_tile/four_state \
	  $(SIM_KIT_LIBRARY) $(SIM_TILE_SYNTH)

four-state-top: sim-cells
	$(SIM_DIR)/four_state.sh xbar_top $(SIM_WORK)/xbar_top/four_state \
	  $(SIM_KIT_LIBRARY) $(SIM_TOP_SYNTH) $(SIM_TILE_SYNTH)

four-state-tile-broken: sim-cells
	$(call sim_netlist,$(SIM_TILE_SYNTH_ODB),$(SIM_WORK)/broken/xbar_tile_floating.v,float_register:$(SIM_TILE_FLOATING))
	$(call sim_expect_failure,$(SIM_DIR)/four_state.sh xbar_tile $(SIM_WORK)/broken/four_state_tile \
	  $(SIM_KIT_LIBRARY) $(SIM_WORK)/broken/xbar_tile_floating.v,$(SIM_WORK)/broken/four_state_tile.log,FOUR-STATE FAIL)

four-state-top-broken: sim-cells
	$(call sim_netlist,$(SIM_TOP_SYNTH_ODB),$(SIM_WORK)/broken/xbar_top_floating.v,float_register:$(SIM_TOP_FLOATING))
	$(call sim_expect_failure,$(SIM_DIR)/four_state.sh xbar_top $(SIM_WORK)/broken/four_state_top \
	  $(SIM_KIT_LIBRARY) $(SIM_WORK)/broken/xbar_top_floating.v $(SIM_TILE_SYNTH),$(SIM_WORK)/broken/four_state_top.log,FOUR-STATE FAIL)

# Scan chain definitions, traced on the databases
scan-chains-tile:
	@mkdir -p $(dir $(SIM_TILE_CHAINS))
	ODB=$(SIM_TILE_ODB) OUT=$(SIM_TILE_CHAINS) $(SIM_OPENROAD) $(SIM_DIR)/scan_chains.tcl \
	  > $(SIM_TILE_CHAINS).log 2>&1; status=$$?; grep "^SCAN CHAINS" $(SIM_TILE_CHAINS).log \
	  || tail -n 5 $(SIM_TILE_CHAINS).log; exit $$status

scan-chains-top: scan-chains-tile
	@mkdir -p $(dir $(SIM_TOP_CHAINS))
	ODB=$(SIM_TOP_ODB) OUT=$(SIM_TOP_CHAINS) TILE_CHAINS=$(SIM_TILE_CHAINS) $(SIM_OPENROAD) \
	  $(SIM_DIR)/scan_chains.tcl > $(SIM_TOP_CHAINS).log 2>&1; status=$$?; \
	  grep "^SCAN CHAINS" $(SIM_TOP_CHAINS).log || tail -n 5 $(SIM_TOP_CHAINS).log; exit $$status

scan-chains-tile-broken:
	@mkdir -p $(SIM_WORK)/broken
	ODB=$(SIM_TILE_ODB) OUT=$(SIM_WORK)/broken/xbar_tile_tied.v OUT_ODB=$(SIM_WORK)/broken/xbar_tile_tied.odb \
	  FAULT=tie_scan_input $(SIM_OPENROAD) $(SIM_DIR)/write_netlist.tcl | grep "^Fault:"
	$(call sim_expect_failure,env ODB=$(SIM_WORK)/broken/xbar_tile_tied.odb OUT=$(SIM_WORK)/broken/xbar_tile_tied.chains \
	  $(SIM_OPENROAD) $(SIM_DIR)/scan_chains.tcl,$(SIM_WORK)/broken/scan_chains_tile.log,SCAN CHAINS FAIL)

scan-chains-top-broken: scan-chains-tile
	@mkdir -p $(SIM_WORK)/broken
	ODB=$(SIM_TOP_ODB) OUT=$(SIM_WORK)/broken/xbar_top_tied.v OUT_ODB=$(SIM_WORK)/broken/xbar_top_tied.odb \
	  FAULT=tie_scan_input $(SIM_OPENROAD) $(SIM_DIR)/write_netlist.tcl | grep "^Fault:"
	$(call sim_expect_failure,env ODB=$(SIM_WORK)/broken/xbar_top_tied.odb OUT=$(SIM_WORK)/broken/xbar_top_tied.chains \
	  TILE_CHAINS=$(SIM_TILE_CHAINS) $(SIM_OPENROAD) $(SIM_DIR)/scan_chains.tcl,$(SIM_WORK)/broken/scan_chains_top.log,SCAN CHAINS FAIL)

# Scan simulation on the final netlists
scan-sim-tile: sim-cells scan-chains-tile
	$(call sim_netlist,$(SIM_TILE_ODB),$(SIM_WORK)/xbar_tile/xbar_tile.v,)
	$(SIM_DIR)/scan_sim.sh xbar_tile $(SIM_WORK)/xbar_tile/scan $(SIM_SCAN_LIBRARY) \
	  $(SIM_WORK)/xbar_tile/xbar_tile.v $(SIM_TILE_CHAINS)

scan-sim-top: sim-cells scan-chains-top
	$(call sim_netlist,$(SIM_TILE_ODB),$(SIM_WORK)/xbar_tile/xbar_tile.v,)
	$(call sim_netlist,$(SIM_TOP_ODB),$(SIM_WORK)/xbar_top/xbar_top.v,)
	$(call sim_netlist,$(SIM_TOP_ODB),$(SIM_WORK)/xbar_top/xbar_top_shift.v,,cut)
	SHIFT_NETLIST=$(SIM_WORK)/xbar_top/xbar_top_shift.v $(SIM_DIR)/scan_sim.sh xbar_top $(SIM_WORK)/xbar_top/scan \
	  $(SIM_SCAN_LIBRARY) $(SIM_WORK)/xbar_top/xbar_top.v $(SIM_TOP_CHAINS) $(SIM_WORK)/xbar_tile/xbar_tile.v \
	  $(SIM_TILE_CHAINS)

scan-sim-tile-broken: sim-cells scan-chains-tile
	$(call sim_netlist,$(SIM_TILE_ODB),$(SIM_WORK)/broken/xbar_tile_swapped.v,swap_links)
	$(call sim_expect_failure,env PARTS=shift $(SIM_DIR)/scan_sim.sh xbar_tile $(SIM_WORK)/broken/scan_tile_swapped \
	  $(SIM_SCAN_LIBRARY) $(SIM_WORK)/broken/xbar_tile_swapped.v $(SIM_TILE_CHAINS),$(SIM_WORK)/broken/scan_tile_swapped.log,SCAN SHIFT FAIL)
	$(call sim_netlist,$(SIM_TILE_ODB),$(SIM_WORK)/broken/xbar_tile_tied.v,tie_scan_input)
	$(call sim_expect_failure,env PARTS=shift $(SIM_DIR)/scan_sim.sh xbar_tile $(SIM_WORK)/broken/scan_tile_tied \
	  $(SIM_SCAN_LIBRARY) $(SIM_WORK)/broken/xbar_tile_tied.v $(SIM_TILE_CHAINS),$(SIM_WORK)/broken/scan_tile_tied.log,SCAN SHIFT FAIL)
	$(call sim_netlist,$(SIM_TILE_ODB),$(SIM_WORK)/broken/xbar_tile_live.v,live_scan_join:$(SIM_TILE_LIVE_JOIN))
	$(call sim_expect_failure,env PARTS=func $(SIM_DIR)/scan_sim.sh xbar_tile $(SIM_WORK)/broken/scan_tile_live \
	  $(SIM_SCAN_LIBRARY) $(SIM_WORK)/broken/xbar_tile_live.v $(SIM_TILE_CHAINS),$(SIM_WORK)/broken/scan_tile_live.log,SCAN FUNC FAIL)

scan-sim-top-broken: sim-cells scan-chains-top
	$(call sim_netlist,$(SIM_TILE_ODB),$(SIM_WORK)/xbar_tile/xbar_tile.v,)
	$(call sim_netlist,$(SIM_TOP_ODB),$(SIM_WORK)/broken/xbar_top_swapped.v,swap_links,cut)
	$(call sim_expect_failure,env PARTS=shift SHIFT_NETLIST=$(SIM_WORK)/broken/xbar_top_swapped.v \
	  $(SIM_DIR)/scan_sim.sh xbar_top $(SIM_WORK)/broken/scan_top_swapped \
	  $(SIM_SCAN_LIBRARY) $(SIM_WORK)/broken/xbar_top_swapped.v $(SIM_TOP_CHAINS) $(SIM_WORK)/xbar_tile/xbar_tile.v \
	  $(SIM_TILE_CHAINS),$(SIM_WORK)/broken/scan_top_swapped.log,SCAN SHIFT FAIL)
	$(call sim_netlist,$(SIM_TOP_ODB),$(SIM_WORK)/broken/xbar_top_live.v,live_scan_join:$(SIM_TOP_LIVE_JOIN))
	$(call sim_expect_failure,env PARTS=func $(SIM_DIR)/scan_sim.sh xbar_top $(SIM_WORK)/broken/scan_top_live \
	  $(SIM_SCAN_LIBRARY) $(SIM_WORK)/broken/xbar_top_live.v $(SIM_TOP_CHAINS) $(SIM_WORK)/xbar_tile/xbar_tile.v \
	  $(SIM_TILE_CHAINS),$(SIM_WORK)/broken/scan_top_live.log,SCAN FUNC FAIL)
