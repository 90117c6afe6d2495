# xbar_top physical flow targets, included by the root Makefile

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
include $(TOP_FLOW_DIR)/sources.mk

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK := build/xbar_top
# A trial runs in a flow variant of its own (make TOP_VARIANT=name top-...),
# with its own results and stamps, and can read a tile variant's views
# (TOP_TILE_VARIANT=name)
TOP_VARIANT ?= base
# Runs repeat exactly at a fixed thread count. The top runs alone on most of
# the machine's 15 cores, beside at most the tile's sign-off.
TOP_THREADS ?= 12
TOP_RESULTS := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_VARIANT)
TOP_STAMPS := $(TOP_WORK)/stamps$(if $(filter base,$(TOP_VARIANT)),,/$(TOP_VARIANT))
TOP_SDC ?= constraints/xbar_top.flow.sdc
# The top to sign off: the routed base build after the ECO stage and its
# listed threshold-voltage swaps (flow/common/eco.mk, variant NAME_eco_vt of
# the build NAME). Sign-off, the own checks, the reports and the hand-off
# read it.
TOP_FINAL_VARIANT ?= $(TOP_VARIANT)_eco_vt
TOP_FINAL := $(TOP_WORK)/results/asap7/xbar_top/$(TOP_FINAL_VARIANT)

# Tile views
#
# The top reads the signed-off tile's views (the ECO's result, eco.mk), each
# written in a session of its own, and its mean clock latency.
TOP_TILE_VARIANT ?= $(TILE_FINAL_VARIANT)
TOP_TILE_DIR := build/xbar_tile/results/asap7/xbar_tile/$(TOP_TILE_VARIANT)
TOP_TILE_LEF := $(TOP_TILE_DIR)/xbar_tile.lef
TOP_TILE_LIB := $(TOP_TILE_DIR)/xbar_tile_slow.lib
TOP_TILE_FAST_LIB := $(TOP_TILE_DIR)/xbar_tile_fast.lib
TOP_TILE_GDS := $(TOP_TILE_DIR)/6_final.gds
TOP_TILE_LATENCY := $(TOP_TILE_DIR)/xbar_tile_latency.txt

# The platform sets DONT_USE_CELLS unconditionally, so its list and DFFHQx4 go
# on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS_ARGS := DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) SDC_FILE=$(TOP_SDC) 'DONT_USE_CELLS=$(TOP_DONT_USE)' \
  TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_LIB)
TOP_ORFS := cd $(TOP_ROOT) && env -u MAKEFLAGS -u MFLAGS $(MAKE) -j1 --no-print-directory \
  --file=$(FLOW_HOME)/Makefile $(TOP_ORFS_ARGS)

# Stage inputs, relative to the repository root. The flow SDC sources the
# func SDC, so both count.
top_relative = $(patsubst $(TOP_ROOT)/%,%,$(1))
TOP_SYNTH_INPUTS := $(call top_relative,$(TOP_VERILOG_FILES)) $(TOP_SDC) \
  constraints/xbar_top.func.sdc flow/top/config.mk flow/top/sources.mk $(TOP_TILE_LIB)
TOP_FLOORPLAN_INPUTS := flow/top/floorplan.mk flow/top/outline.tcl flow/top/footprint.tcl \
  flow/top/tiles.tcl flow/top/pins.tcl flow/top/scan.tcl flow/common/scan_swap.tcl \
  flow/top/pdn.tcl flow/top/supplies.tcl
TOP_PLACE_INPUTS := flow/top/place.mk flow/top/spine.tcl flow/top/stitch.tcl flow/top/resize.tcl flow/top/supplies.tcl

# As for the tile, a stage runs again only when the content of its inputs
# changes: its input list is rewritten only when it differs, and ORFS's own
# steps run unconditionally (do-*), so file dates alone never start a run.
# This writes the hash list of a stage's inputs to $(1). Extra lines ($(3))
# carry what is not a file: settings and earlier stages.
define top_inputs
	@mkdir -p $(dir $(1))
	@cd $(TOP_ROOT) && new=$(1).new.$$$$ && { sha256sum $(2) && printf '%s\n' $(3); } > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: top-tile-views top-synth top-floorplan top-place FORCE
FORCE:

top-tile-views: $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_LATENCY)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_STAMPS)/synth.inputs: $(TOP_TILE_LIB) FORCE
	$(call top_inputs,$(abspath $@),$(TOP_SYNTH_INPUTS),"$(TOP_ORFS_ARGS)")

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.inputs
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The floorplan follows the synthesized netlist and the tile outline by
# content, not by date
$(TOP_STAMPS)/floorplan.inputs: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call top_inputs,$(abspath $@),$(TOP_FLOORPLAN_INPUTS) $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_TILE_LEF))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.inputs
	$(TOP_ORFS) do-floorplan

$(TOP_STAMPS)/place.inputs: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_inputs,$(abspath $@),$(TOP_PLACE_INPUTS) $(TOP_STAMPS)/floorplan.inputs)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.inputs
	$(TOP_ORFS) do-place

# From the clock tree on, the flow reads config_late.mk, which adds the fast
# corner with the tile's fast view. The roots are padded to the tile's mean
# clock latency (cts_post.tcl).
TOP_LATE_ARGS := DESIGN_CONFIG=flow/top/config_late.mk WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) SDC_FILE=$(TOP_SDC) 'DONT_USE_CELLS=$(TOP_DONT_USE)' \
  TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
  TILE_GDS=$(TOP_TILE_GDS)
TOP_LATE = cd $(TOP_ROOT) && env -u MAKEFLAGS -u MFLAGS \
  TILE_LATENCY=$$(awk '$$1 == "mean" { print $$2 }' $(TOP_TILE_LATENCY)) \
  TILE_REGISTERS=$$(awk '$$1 == "registers" { print $$2 }' $(TOP_TILE_LATENCY)) \
  $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile $(TOP_LATE_ARGS)
TOP_CTS_INPUTS := flow/top/config_late.mk flow/top/cts.mk flow/top/route.mk \
  flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/top/trunk.tcl flow/common/hold_fix.tcl flow/top/final_pre.tcl \
  flow/top/grt_post.tcl \
  $(TOP_TILE_FAST_LIB) \
  $(TOP_TILE_LATENCY)

.PHONY: top-cts top-route top-final

top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_STAMPS)/cts.inputs: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_inputs,$(abspath $@),$(TOP_CTS_INPUTS) $(TOP_STAMPS)/place.inputs,"$(TOP_LATE_ARGS)")

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.inputs
	$(TOP_LATE) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_LATE) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_TILE_GDS)
	PORT_NETS_ODB=$(TOP_RESULTS)/5_route.odb openroad -exit -no_init flow/top/port_nets.tcl
	NET_NAMES_ODB=$(TOP_RESULTS)/5_route.odb openroad -exit -no_init flow/common/net_names.tcl
	$(TOP_LATE) do-finish do-gds
