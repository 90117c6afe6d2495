# Timing ECO on a routed database, for the tile and the top
#
# The ECO reads a finished variant's 6_final.odb and writes its result to a
# flow variant of its own, which then runs the flow's final steps and can be
# signed off like any other:
#
#   make tile-eco TILE_ECO_FROM=v4 TILE_ECO_VARIANT=v4_eco
#   signoff run signoff/xbar_tile.toml -D results=build/xbar_tile/results/asap7/xbar_tile/v4_eco
#
# As in the flow, a stage runs again only when the content of its inputs
# changes.

ECO_SCRIPTS := flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/hold_fix.tcl flow/tile/eco_clock_gates.tcl

# Repair settings (ps)
#
# The flow's constraints leave clk without a driving cell and sign-off's
# func constraints give it one, and the ECO's routing takes back part of
# its repair: on tile-route-3 sign-off read setup 10.9 ps worse than the
# flow's final report (-28.8 against -17.9 ps), and the ECO's repair to
# +15.0 ps on its own extraction came out at +3.6 ps in the final report
# and -7.3 ps at sign-off (run record "Tile: a tree balanced around its
# gates"). Setup is repaired to a margin of 25 ps, as in that run; one
# round did not close it at sign-off. Hold takes a
# margin of 5 ps only, because about 200 of tile v4's endpoints sat between
# 5 and 10 ps and each would cost a cell.
# Sign-off's modes drive every input with BUFx2, clk too, and the ECO times
# with the same driver on the clock ports (eco.tcl)
export ECO_CLOCK_DRIVER ?= BUFx2_ASAP7_75t_R
export ECO_ROUNDS ?= 2
export ECO_SETUP_MARGIN ?= 25
export ECO_HOLD_MARGIN ?= 5
export ECO_SETUP_GUARD ?= 30
ECO_SETTINGS := ECO_CLOCK_DRIVER=$(ECO_CLOCK_DRIVER) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD)

# Tile
TILE_ECO_FROM ?= $(TILE_VARIANT)
TILE_ECO_VARIANT ?= $(TILE_ECO_FROM)_eco
TILE_ECO_SOURCE := $(TILE_WORK)/results/asap7/xbar_tile/$(TILE_ECO_FROM)
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/$(TILE_ECO_VARIANT)
TILE_ECO_STAMPS := $(TILE_WORK)/stamps/$(TILE_ECO_VARIANT)
TILE_ECO_ORFS := export ECO_PRE_REPAIR_TCL=$(TILE_ROOT)/flow/tile/eco_clock_gates.tcl; $(TILE_LATE) FLOW_VARIANT=$(TILE_ECO_VARIANT)
TILE_ECO_LIBS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_ECO_RESULTS)/xbar_tile_$(corner).lib)
# The signed-off tile's views (tile.mk's TILE_FINAL), which the slow view's
# step writes with its abstract
TILE_FINAL_VIEWS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_FINAL)/xbar_tile_$(corner).lib) \
  $(TILE_FINAL)/xbar_tile_latency.txt

.PHONY: tile-eco tile-eco-views

tile-eco: $(TILE_ECO_RESULTS)/6_final.gds
tile-eco-views: $(TILE_ECO_LIBS) $(TILE_ECO_RESULTS)/xbar_tile_latency.txt

# The source's GDS is a prerequisite, so that make builds the routed tile
# first when it is the base build (a variant's is found or missing)
$(TILE_ECO_STAMPS)/eco.inputs: $(TILE_ECO_SOURCE)/6_final.gds FORCE
	$(if $(filter $(TILE_ECO_FROM),$(TILE_ECO_VARIANT)),$(error the ECO would overwrite its own source variant $(TILE_ECO_FROM)))
	$(call tile_inputs,$(abspath $@),$(ECO_SCRIPTS) $(TILE_ECO_SOURCE)/6_final.odb \
	  $(TILE_ECO_SOURCE)/6_final.sdc,"$(TILE_LATE_ARGS) $(ECO_SETTINGS)")

$(TILE_ECO_RESULTS)/5_route.odb: $(TILE_ECO_STAMPS)/eco.inputs
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_ECO_SOURCE)/6_final.odb $(TILE_ECO_RESULTS)/eco_input.odb
	cp $(TILE_ECO_SOURCE)/6_final.sdc $(TILE_ECO_RESULTS)/eco_input.sdc
	cp $(TILE_ECO_SOURCE)/1_2_yosys.v $(TILE_ECO_RESULTS)/1_2_yosys.v
	$(TILE_ECO_ORFS) RUN_SCRIPT=$(TILE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/5_route.odb
	NET_NAMES_ODB=$< openroad -exit -no_init flow/common/net_names.tcl
	$(TILE_ECO_ORFS) do-finish do-gds

$(TILE_ECO_RESULTS)/xbar_tile_slow.lib: $(TILE_ECO_RESULTS)/6_final.gds
	$(TILE_ECO_ORFS) CORNERS=slow do-generate_abstract

$(TILE_ECO_RESULTS)/xbar_tile_typical.lib: $(TILE_ECO_RESULTS)/xbar_tile_slow.lib
	$(TILE_ECO_ORFS) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' do-generate_abstract

$(TILE_ECO_RESULTS)/xbar_tile_fast.lib: $(TILE_ECO_RESULTS)/xbar_tile_typical.lib
	$(TILE_ECO_ORFS) CORNERS=fast do-generate_abstract

$(TILE_ECO_RESULTS)/xbar_tile_latency.txt: $(TILE_ECO_RESULTS)/6_final.gds
	cd $(TILE_ROOT) && FLOW_HOME=$(FLOW_HOME) LATENCY_ODB=$(TILE_ECO_RESULTS)/6_final.odb \
	  LATENCY_SPEF=$(TILE_ECO_RESULTS)/6_final.spef LATENCY_SDC=$(TILE_SDC) \
	  LATENCY_OUT=$@ openroad -exit -no_init -threads 4 flow/tile/latency.tcl

# Listed delay buffers on the tile's routed ECO result
#
# flow/top/eco_fix.tcl puts each cell of flow/tile/eco_fix_repeaters.txt
# where the list says, legalizes it with every other cell locked, and routes
# only the nets whose pins changed (variant NAME_eco_fix, which the top,
# sign-off and the own checks read). The list gives each cell's reason.
TILE_FIX_SCRIPTS := flow/top/eco_fix.tcl flow/tile/eco_fix_repeaters.txt
TILE_FIX_SOURCE := $(TILE_ECO_RESULTS)
TILE_FIX_VARIANT := $(TILE_ECO_VARIANT)_fix
TILE_FIX_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/$(TILE_FIX_VARIANT)
TILE_FIX_STAMPS := $(TILE_WORK)/stamps/$(TILE_FIX_VARIANT)
TILE_FIX_ORFS := $(TILE_LATE) FLOW_VARIANT=$(TILE_FIX_VARIANT)
TILE_FIX_LIBS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_FIX_RESULTS)/xbar_tile_$(corner).lib)

.PHONY: tile-eco-fix tile-eco-fix-views

tile-eco-fix: $(TILE_FIX_RESULTS)/6_final.gds
tile-eco-fix-views: $(TILE_FIX_LIBS) $(TILE_FIX_RESULTS)/xbar_tile_latency.txt

$(TILE_FIX_STAMPS)/fix.inputs: $(TILE_ECO_RESULTS)/6_final.gds FORCE
	$(call tile_inputs,$(abspath $@),$(TILE_FIX_SCRIPTS) $(TILE_FIX_SOURCE)/5_route.odb \
	  $(TILE_FIX_SOURCE)/5_route.sdc,"$(TILE_LATE_ARGS)")

$(TILE_FIX_RESULTS)/5_route.odb: $(TILE_FIX_STAMPS)/fix.inputs
	mkdir -p $(TILE_FIX_RESULTS)
	cp $(TILE_FIX_SOURCE)/5_route.odb $(TILE_FIX_RESULTS)/fix_input.odb
	cp $(TILE_FIX_SOURCE)/5_route.sdc $(TILE_FIX_RESULTS)/fix_input.sdc
	cp $(TILE_FIX_SOURCE)/1_2_yosys.v $(TILE_FIX_RESULTS)/1_2_yosys.v
	rm -f $@
	$(TILE_FIX_ORFS) FIX_LIST=$(TILE_ROOT)/flow/tile/eco_fix_repeaters.txt FIX_PREFIX=skew_listed \
	  RUN_SCRIPT=$(TILE_ROOT)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix run
	@test -f $@ || { echo "tile-eco-fix: no $@ (see 5_5_fix.log)"; exit 1; }

$(TILE_FIX_RESULTS)/6_final.gds: $(TILE_FIX_RESULTS)/5_route.odb
	NET_NAMES_ODB=$< openroad -exit -no_init flow/common/net_names.tcl
	$(TILE_FIX_ORFS) do-finish do-gds

# Each view in a session of its own
$(TILE_FIX_RESULTS)/xbar_tile_slow.lib: $(TILE_FIX_RESULTS)/6_final.gds
	$(TILE_FIX_ORFS) CORNERS=slow do-generate_abstract

$(TILE_FIX_RESULTS)/xbar_tile_typical.lib: $(TILE_FIX_RESULTS)/xbar_tile_slow.lib
	$(TILE_FIX_ORFS) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' do-generate_abstract

$(TILE_FIX_RESULTS)/xbar_tile_fast.lib: $(TILE_FIX_RESULTS)/xbar_tile_typical.lib
	$(TILE_FIX_ORFS) CORNERS=fast do-generate_abstract

$(TILE_FIX_RESULTS)/xbar_tile.lef: $(TILE_FIX_RESULTS)/xbar_tile_slow.lib ;

$(TILE_FIX_RESULTS)/xbar_tile_latency.txt: $(TILE_FIX_RESULTS)/6_final.gds
	cd $(TILE_ROOT) && FLOW_HOME=$(FLOW_HOME) LATENCY_ODB=$(TILE_FIX_RESULTS)/6_final.odb \
	  LATENCY_SPEF=$(TILE_FIX_RESULTS)/6_final.spef LATENCY_SDC=$(TILE_SDC) \
	  LATENCY_OUT=$@ openroad -exit -no_init -threads 4 flow/tile/latency.tcl

# Top
TOP_ECO_FROM ?= $(TOP_VARIANT)
TOP_ECO_VARIANT ?= $(TOP_ECO_FROM)_eco
TOP_ECO_SOURCE := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO_FROM)
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO_VARIANT)
TOP_ECO_STAMPS := $(TOP_WORK)/stamps/$(TOP_ECO_VARIANT)
# The top's own settings (ps, and percent for slew), on the make command
# line of its ECO.
# - Setup: sign-off read +19.2 ps on top-route-4 (func SS) with the clock
#   driver that the ECO times with, so a 10 ps margin leaves setup alone but
#   for what the slew repair costs.
# - One round, since a round of the top costs about as long as its first
#   detailed routing.
# - Hold: the stage's own pass sees the slow and the fast corner together,
#   a view that is false at the fast corner (eco_hold_list.tcl), so it pads
#   nothing above -100 ps. The misses of sign-off's modes are listed at the
#   fast corner alone, one mode a session, below an 8 ps margin: the full
#   reroute of the second round's try on base_eco moved port paths into the
#   tiles by up to about 8 ps (runs/15-top-eco.rst).
# - Slew: repaired to 25% under the limit first (eco_hook.tcl). At 15%, two
#   spine link inverters read 0.3388 and 0.3273 ns against 0.32 at sign-off
#   of base_eco_vt after the reroute (runs/19-new-layout.rst). Sizing them
#   from the committed list stopped the ECO with EST-0104 at its first hold
#   cell: a size swap made outside the resizer leaves its nets' parasitics
#   invalid.
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_ROUNDS ?= 1
TOP_ECO_HOLD_MARGIN ?= -100
TOP_ECO_SLEW_MARGIN ?= 25
TOP_HOLD_LIST_MARGIN ?= 8
TOP_HOLD_LIST_MODES := func shift
TOP_ECO_SETTINGS := ECO_CLOCK_DRIVER=$(ECO_CLOCK_DRIVER) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  HOLD_LIST_MARGIN=$(TOP_HOLD_LIST_MARGIN)
# The hook (flow/top/eco_hook.tcl) pads the listed hold pins, repairs slew
# to the margin and routes every signal net again on the kept global routes
TOP_ECO_SCRIPTS := flow/top/eco_hook.tcl flow/top/eco_trees.tcl flow/top/eco_trees_moves.txt flow/top/eco_hold_pins.tcl flow/top/eco_hold_pins.txt \
  flow/top/eco_hold_list.tcl flow/top/eco_flat_hold_list.tcl scripts/flat_shift.sdc \
  flow/top/eco_moves.tcl flow/top/eco_moves.txt \
  $(foreach mode,$(TOP_HOLD_LIST_MODES),constraints/xbar_top.$(mode).sdc)
TOP_ECO_LATE = $(TOP_LATE) ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
TOP_ECO_LISTS := $(foreach mode,$(TOP_HOLD_LIST_MODES),$(TOP_ECO_RESULTS)/hold_list_$(mode).txt \
  $(TOP_ECO_RESULTS)/flat_hold_list_$(mode).txt)
TOP_ECO_ORFS = export ECO_PRE_REPAIR_TCL=$(TOP_ROOT)/flow/top/eco_hook.tcl ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_HOLD_LISTS="$(TOP_ROOT)/flow/top/eco_hold_pins.txt $(abspath $(TOP_ECO_LISTS))"; \
  $(TOP_ECO_LATE) FLOW_VARIANT=$(TOP_ECO_VARIANT)

.PHONY: top-eco top-eco2

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

# The source's GDS is a prerequisite, so that make builds the routed top
# first when it is the base build (a variant's is found or missing)
$(TOP_ECO_STAMPS)/eco.inputs: $(TOP_ECO_SOURCE)/6_final.gds FORCE
	$(if $(filter $(TOP_ECO_FROM),$(TOP_ECO_VARIANT)),$(error the ECO would overwrite its own source variant $(TOP_ECO_FROM)))
	$(call top_inputs,$(abspath $@),$(ECO_SCRIPTS) $(TOP_ECO_SCRIPTS) $(TOP_ECO_SOURCE)/6_final.odb \
	  $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_SOURCE)/6_final.spef $(TOP_ECO_SOURCE)/6_final.v $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) \
	  $(TOP_TILE_DIR)/6_final.v $(TOP_TILE_DIR)/6_final.spef,"$(TOP_LATE_ARGS) $(TOP_ECO_SETTINGS)")

# Hold misses of one mode at the fast corner alone (eco_hold_list.tcl)
$(TOP_ECO_RESULTS)/hold_list_%.txt: $(TOP_ECO_STAMPS)/eco.inputs
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_RESULTS)/eco_input.odb
	cp $(TOP_ECO_SOURCE)/6_final.spef $(TOP_ECO_RESULTS)/eco_input.spef
	cp constraints/xbar_top.$*.sdc $(TOP_ECO_RESULTS)/hold_list_$*.sdc
	$(TOP_LATE) FLOW_VARIANT=$(TOP_ECO_VARIANT) CORNERS=fast HOLD_LIST_MODE=$* \
	  HOLD_LIST_MARGIN=$(TOP_HOLD_LIST_MARGIN) HOLD_LIST_OUT=$(abspath $@) \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_hold_list.tcl RUN_LOG_NAME_STEM=5_3_hold_list_$* run

# Hold misses of one mode at the fast corner across the hierarchy
# (eco_flat_hold_list.tcl): the top's and the tiles' own netlists and
# parasitics, since the tile's timing view reads its outputs late
$(TOP_ECO_RESULTS)/flat_hold_list_%.txt: $(TOP_ECO_STAMPS)/eco.inputs
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)
	HOLD_LIST_MODE=$* HOLD_LIST_MARGIN=$(TOP_HOLD_LIST_MARGIN) HOLD_LIST_OUT=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(TOP_ECO_SOURCE)/6_final.v TOP_SPEF=$(TOP_ECO_SOURCE)/6_final.spef \
	  TILE_NETLIST=$(TOP_TILE_DIR)/6_final.v TILE_SPEF=$(TOP_TILE_DIR)/6_final.spef \
	  FLAT_SHIFT_SDC=scripts/flat_shift.sdc sta -no_init -exit -threads 4 flow/top/eco_flat_hold_list.tcl \
	  > $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_3_flat_hold_list_$*.log 2>&1 || \
	  { tail -5 $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_3_flat_hold_list_$*.log; rm -f $@; exit 1; }
	@grep '^Flat hold list' $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_3_flat_hold_list_$*.log

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_STAMPS)/eco.inputs $(TOP_ECO_LISTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_RESULTS)/eco_input.odb
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/eco_input.sdc
	cp $(TOP_ECO_SOURCE)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	mkdir -p $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)
	TOP_FLOW_DIR=$(TOP_ROOT)/flow/top ECO_TREES_ODB=$(abspath $(TOP_ECO_RESULTS))/eco_input.odb \
	  openroad -exit -no_init flow/top/eco_trees.tcl > $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_4_eco_trees.log 2>&1 || \
	  { tail -5 $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_4_eco_trees.log; exit 1; }
	@grep '^ECO' $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_4_eco_trees.log
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	@grep -q '^ECO: wires of [0-9]* signal nets removed' $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO_VARIANT)/5_4_eco.log || \
	  { echo "top-eco: the hook's full reroute did not run (no 'ECO: wires of N signal nets removed' in 5_4_eco.log)"; \
	    rm -f $@; exit 1; }

# The tile's GDS is read by path, not made a prerequisite, so that the ECO
# never starts the tile's flow
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	PORT_NETS_ODB=$< openroad -exit -no_init flow/top/port_nets.tcl
	NET_NAMES_ODB=$< openroad -exit -no_init flow/common/net_names.tcl
	$(TOP_ECO_ORFS) do-finish do-gds

# A second round, from the first's result, with the same settings, the
# hold lists of its own input, and the first round's hook followed by the
# listed repeaters (flow/top/eco2_hook.tcl, eco2_repeaters.txt)
TOP_ECO2_SCRIPTS := flow/top/eco2_hook.tcl flow/top/eco2_repeaters.txt
TOP_ECO2_FROM := $(TOP_ECO_VARIANT)
TOP_ECO2_VARIANT := $(TOP_ECO_VARIANT)2
TOP_ECO2_SOURCE := $(TOP_ECO_RESULTS)
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO2_VARIANT)
TOP_ECO2_STAMPS := $(TOP_WORK)/stamps/$(TOP_ECO2_VARIANT)
TOP_ECO2_LISTS := $(foreach mode,$(TOP_HOLD_LIST_MODES),$(TOP_ECO2_RESULTS)/hold_list_$(mode).txt)
TOP_ECO2_ORFS = export ECO_PRE_REPAIR_TCL=$(TOP_ROOT)/flow/top/eco2_hook.tcl ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_HOLD_LISTS="$(TOP_ROOT)/flow/top/eco_hold_pins.txt $(abspath $(TOP_ECO2_LISTS))"; \
  $(TOP_ECO_LATE) FLOW_VARIANT=$(TOP_ECO2_VARIANT)

top-eco2: $(TOP_ECO2_RESULTS)/6_final.gds

$(TOP_ECO2_STAMPS)/eco.inputs: $(TOP_ECO2_SOURCE)/6_final.gds FORCE
	$(call top_inputs,$(abspath $@),$(ECO_SCRIPTS) $(TOP_ECO_SCRIPTS) $(TOP_ECO2_SCRIPTS) $(TOP_ECO2_SOURCE)/6_final.odb \
	  $(TOP_ECO2_SOURCE)/6_final.sdc $(TOP_ECO2_SOURCE)/6_final.spef $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB),"$(TOP_LATE_ARGS) $(TOP_ECO_SETTINGS)")

$(TOP_ECO2_RESULTS)/hold_list_%.txt: $(TOP_ECO2_STAMPS)/eco.inputs
	mkdir -p $(TOP_ECO2_RESULTS)
	cp $(TOP_ECO2_SOURCE)/6_final.odb $(TOP_ECO2_RESULTS)/eco_input.odb
	cp $(TOP_ECO2_SOURCE)/6_final.spef $(TOP_ECO2_RESULTS)/eco_input.spef
	cp constraints/xbar_top.$*.sdc $(TOP_ECO2_RESULTS)/hold_list_$*.sdc
	$(TOP_LATE) FLOW_VARIANT=$(TOP_ECO2_VARIANT) CORNERS=fast HOLD_LIST_MODE=$* \
	  HOLD_LIST_MARGIN=$(TOP_HOLD_LIST_MARGIN) HOLD_LIST_OUT=$(abspath $@) \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_hold_list.tcl RUN_LOG_NAME_STEM=5_3_hold_list_$* run

$(TOP_ECO2_RESULTS)/5_route.odb: $(TOP_ECO2_STAMPS)/eco.inputs $(TOP_ECO2_LISTS)
	mkdir -p $(TOP_ECO2_RESULTS)
	cp $(TOP_ECO2_SOURCE)/6_final.odb $(TOP_ECO2_RESULTS)/eco_input.odb
	cp $(TOP_ECO2_SOURCE)/6_final.sdc $(TOP_ECO2_RESULTS)/eco_input.sdc
	cp $(TOP_ECO2_SOURCE)/1_2_yosys.v $(TOP_ECO2_RESULTS)/1_2_yosys.v
	$(TOP_ECO2_ORFS) RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	@grep -q '^ECO: wires of [0-9]* signal nets removed' $(TOP_WORK)/logs/asap7/xbar_top/$(TOP_ECO2_VARIANT)/5_4_eco.log || \
	  { echo "top-eco2: the hook's full reroute did not run (no 'ECO: wires of N signal nets removed' in 5_4_eco.log)"; \
	    rm -f $@; exit 1; }

$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO2_RESULTS)/5_route.odb
	PORT_NETS_ODB=$< openroad -exit -no_init flow/top/port_nets.tcl
	NET_NAMES_ODB=$< openroad -exit -no_init flow/common/net_names.tcl
	$(TOP_ECO2_ORFS) do-finish do-gds

# Listed repeaters on the first round's routed result
#
# eco_fix.tcl puts each repeater of flow/top/eco_fix_repeaters.txt where the
# list says, legalizes it with every other cell locked, and routes only the
# nets whose pins changed (variant NAME_eco_fix). The list gives each
# repeater's reason.
TOP_FIX_SCRIPTS := flow/top/eco_fix.tcl flow/top/eco_fix_repeaters.txt
TOP_FIX_SOURCE := $(TOP_ECO_RESULTS)
TOP_FIX_VARIANT := $(TOP_ECO_VARIANT)_fix
TOP_FIX_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_FIX_VARIANT)
TOP_FIX_STAMPS := $(TOP_WORK)/stamps/$(TOP_FIX_VARIANT)

.PHONY: top-eco-fix

top-eco-fix: $(TOP_FIX_RESULTS)/5_route.odb

$(TOP_FIX_STAMPS)/fix.inputs: $(TOP_ECO_RESULTS)/6_final.gds FORCE
	$(call top_inputs,$(abspath $@),$(TOP_FIX_SCRIPTS) $(TOP_FIX_SOURCE)/5_route.odb \
	  $(TOP_FIX_SOURCE)/5_route.sdc,"$(TOP_LATE_ARGS)")

$(TOP_FIX_RESULTS)/5_route.odb: $(TOP_FIX_STAMPS)/fix.inputs
	mkdir -p $(TOP_FIX_RESULTS)
	cp $(TOP_FIX_SOURCE)/5_route.odb $(TOP_FIX_RESULTS)/fix_input.odb
	cp $(TOP_FIX_SOURCE)/5_route.sdc $(TOP_FIX_RESULTS)/fix_input.sdc
	cp $(TOP_FIX_SOURCE)/1_2_yosys.v $(TOP_FIX_RESULTS)/1_2_yosys.v
	rm -f $@
	$(TOP_LATE) FLOW_VARIANT=$(TOP_FIX_VARIANT) FIX_LIST=$(TOP_ROOT)/flow/top/eco_fix_repeaters.txt \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix run
	@test -f $@ || { echo "top-eco-fix: no $@ (see 5_5_fix.log)"; exit 1; }

# Threshold-voltage swaps on the repeaters' routed result
#
# A swap between the kit's flavors of one cell keeps its footprint and pins
# (eco_swap.tcl checks both), so the routes stay as they are and only the
# flow's final steps run again: extraction, reports and the GDS. The swaps
# are listed with their reasons in flow/top/eco_swaps.txt.
TOP_SWAP_SCRIPTS := flow/top/eco_swap.tcl flow/top/eco_swaps.txt
TOP_SWAP_SOURCE := $(TOP_FIX_RESULTS)
TOP_SWAP_VARIANT := $(TOP_ECO_VARIANT)_vt
TOP_SWAP_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_SWAP_VARIANT)
TOP_SWAP_STAMPS := $(TOP_WORK)/stamps/$(TOP_SWAP_VARIANT)

.PHONY: top-eco-swap

top-eco-swap: $(TOP_SWAP_RESULTS)/6_final.gds

$(TOP_SWAP_STAMPS)/swap.inputs: $(TOP_SWAP_SOURCE)/5_route.odb FORCE
	$(call top_inputs,$(abspath $@),$(TOP_SWAP_SCRIPTS) $(TOP_SWAP_SOURCE)/5_route.odb \
	  $(TOP_SWAP_SOURCE)/5_route.sdc,"$(TOP_LATE_ARGS)")

$(TOP_SWAP_RESULTS)/5_route.odb: $(TOP_SWAP_STAMPS)/swap.inputs
	mkdir -p $(TOP_SWAP_RESULTS)
	cp $(TOP_SWAP_SOURCE)/5_route.sdc $(TOP_SWAP_RESULTS)/5_route.sdc
	cp $(TOP_SWAP_SOURCE)/1_2_yosys.v $(TOP_SWAP_RESULTS)/1_2_yosys.v
	SWAP_IN=$(TOP_SWAP_SOURCE)/5_route.odb SWAP_LIST=flow/top/eco_swaps.txt SWAP_OUT=$@.new \
	  openroad -exit -no_init flow/top/eco_swap.tcl
	mv $@.new $@

$(TOP_SWAP_RESULTS)/6_final.gds: $(TOP_SWAP_RESULTS)/5_route.odb
	$(TOP_LATE) FLOW_VARIANT=$(TOP_SWAP_VARIANT) do-finish do-gds
