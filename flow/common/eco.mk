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

$(TILE_ECO_STAMPS)/eco.inputs: FORCE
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

# Top
TOP_ECO_FROM ?= $(TOP_VARIANT)
TOP_ECO_VARIANT ?= $(TOP_ECO_FROM)_eco
TOP_ECO_SOURCE := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO_FROM)
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO_VARIANT)
TOP_ECO_STAMPS := $(TOP_WORK)/stamps/$(TOP_ECO_VARIANT)
# The top's own settings, on the make command line of its ECO: sign-off read
# its setup at +19.2 ps on top-route-4 (func SS) with the clock driver that
# the ECO now times with, so a 10 ps margin leaves setup alone but for what
# the slew repair costs; one round, since a round of the top costs about
# as long as its first detailed routing pass.
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_ROUNDS ?= 1
TOP_ECO_SETTINGS := $(subst ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN),ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN),$(ECO_SETTINGS))
# The ECO's hook (flow/top/eco_hook.tcl) pads the hold misses that only the
# shift mode shows from a list (flow/top/eco_hold_pins.txt), and routes the
# clock trunk's nets again at an odd multiple of the minimum width
# (flow/top/eco_trunk_rule.tcl)
TOP_ECO_SCRIPTS := flow/top/eco_hook.tcl flow/top/eco_hold_pins.tcl flow/top/eco_hold_pins.txt \
  flow/top/eco_trunk_rule.tcl
TOP_ECO_ORFS = export ECO_PRE_REPAIR_TCL=$(TOP_ROOT)/flow/top/eco_hook.tcl; \
  $(TOP_LATE) FLOW_VARIANT=$(TOP_ECO_VARIANT) ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)

.PHONY: top-eco

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_STAMPS)/eco.inputs: FORCE
	$(if $(filter $(TOP_ECO_FROM),$(TOP_ECO_VARIANT)),$(error the ECO would overwrite its own source variant $(TOP_ECO_FROM)))
	$(call top_inputs,$(abspath $@),$(ECO_SCRIPTS) $(TOP_ECO_SCRIPTS) $(TOP_ECO_SOURCE)/6_final.odb \
	  $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB),"$(TOP_LATE_ARGS) $(TOP_ECO_SETTINGS)")

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_STAMPS)/eco.inputs
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_RESULTS)/eco_input.odb
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/eco_input.sdc
	cp $(TOP_ECO_SOURCE)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

# The tile's GDS is read by path, not made a prerequisite, so that the ECO
# never starts the tile's flow
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	PORT_NETS_ODB=$< openroad -exit -no_init flow/top/port_nets.tcl
	NET_NAMES_ODB=$< openroad -exit -no_init flow/common/net_names.tcl
	$(TOP_ECO_ORFS) do-finish do-gds

# The top's second round
#
# The first round (base_eco) widened the clock trunk after its own timing
# repair, so its hold repair and its slew repair worked on the old clock
# and on placement estimates for the nets it changed: its result read 0
# setup misses, 156 hold endpoints down to -11.5 ps at FF and 68 slew
# violations on its own extraction (runs/15-top-eco.rst). A second round
# starts from the first's result (variant base_eco2) with a hook of its own
# (flow/top/eco2/hook.tcl): the hold misses that the flow's constraints do
# not show, listed again on the first round's result
# (flow/top/eco2/eco_hold_pins.txt), and the slew repair to a margin.
# The stamps of the first round are left as they are, so that this round
# never starts the first one again.
TOP_ECO2_FROM ?= $(TOP_ECO_VARIANT)
TOP_ECO2_VARIANT ?= $(TOP_ECO2_FROM)2
TOP_ECO2_SOURCE := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO2_FROM)
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_ECO2_VARIANT)
TOP_ECO2_STAMPS := $(TOP_WORK)/stamps/$(TOP_ECO2_VARIANT)
TOP_ECO2_SLEW_MARGIN ?= 15
# Hold in this round pads the listed pins only. The ECO's session holds the
# slow and the fast corner together, and there the fast view reads 156 hold
# endpoints on the first round's result, down to -11.5 ps, where sign-off,
# one corner at a time, reads three (-6.3 ps at worst), all listed: with
# both corners loaded the stagger's generated clocks take the slow corner's
# latency up to their delay lines at the fast corner too. The first try of
# this round, with the 5 ps margin of the first, padded 266 of those
# endpoints. The stage's own hold pass now pads only an endpoint below
# -12 ps in that view, which the round's own edits would have made worse
# than any on its input.
TOP_ECO2_HOLD_MARGIN ?= -12
TOP_ECO2_SCRIPTS := flow/top/eco2/hook.tcl flow/top/eco_hold_pins.tcl flow/top/eco2/eco_hold_pins.txt
TOP_ECO2_ORFS = export ECO_PRE_REPAIR_TCL=$(TOP_ROOT)/flow/top/eco2/hook.tcl \
  ECO_SLEW_MARGIN=$(TOP_ECO2_SLEW_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN); \
  $(TOP_LATE) FLOW_VARIANT=$(TOP_ECO2_VARIANT) ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN)

.PHONY: top-eco2

top-eco2: $(TOP_ECO2_RESULTS)/6_final.gds

$(TOP_ECO2_STAMPS)/eco.inputs: $(TOP_ECO2_SOURCE)/6_final.gds FORCE
	$(if $(filter $(TOP_ECO2_FROM),$(TOP_ECO2_VARIANT)),$(error the ECO would overwrite its own source variant $(TOP_ECO2_FROM)))
	$(call top_inputs,$(abspath $@),$(ECO_SCRIPTS) $(TOP_ECO2_SCRIPTS) $(TOP_ECO2_SOURCE)/6_final.odb \
	  $(TOP_ECO2_SOURCE)/6_final.sdc $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB),"$(TOP_LATE_ARGS) $(TOP_ECO_SETTINGS) ECO_SLEW_MARGIN=$(TOP_ECO2_SLEW_MARGIN) ECO2_HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN)")

$(TOP_ECO2_RESULTS)/5_route.odb: $(TOP_ECO2_STAMPS)/eco.inputs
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
