# xbar_tile physical flow targets, included by the root Makefile
#
# Each stage runs again only when the content of its inputs changes: a stage's
# input list is rewritten only when it differs, and ORFS's own stage steps are
# run unconditionally (do-*) so that file dates alone never trigger a run.

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
include $(TILE_FLOW_DIR)/sources.mk

FLOW_HOME ?= /opt/orfs/flow
TILE_WORK := build/xbar_tile
# A trial runs in a flow variant of its own (make TILE_VARIANT=name tile-...),
# with its own results and stamps, and leaves the base build alone
TILE_VARIANT ?= base
# Runs repeat exactly at a fixed thread count
TILE_THREADS ?= 8
TILE_RESULTS := $(TILE_WORK)/results/asap7/xbar_tile/$(TILE_VARIANT)
TILE_STAMPS := $(TILE_WORK)/stamps$(if $(filter base,$(TILE_VARIANT)),,/$(TILE_VARIANT))
TILE_SDC ?= constraints/xbar_tile.flow.sdc
# The signed-off tile: the routed base build after the ECO stage and the
# listed delay buffers (flow/common/eco.mk, variant NAME_eco_fix of the build
# NAME). The top, sign-off, the own checks and the hand-off read it.
TILE_FINAL_VARIANT ?= $(TILE_VARIANT)_eco_fix
TILE_FINAL := $(TILE_WORK)/results/asap7/xbar_tile/$(TILE_FINAL_VARIANT)

# The platform sets DONT_USE_CELLS unconditionally, so its list and DFFHQx4 go
# on the command line. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS_ARGS := DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(TILE_THREADS) SDC_FILE=$(TILE_SDC) 'DONT_USE_CELLS=$(TILE_DONT_USE)'
TILE_ORFS := cd $(TILE_ROOT) && env -u MAKEFLAGS -u MFLAGS $(MAKE) -j1 --no-print-directory \
  --file=$(FLOW_HOME)/Makefile $(TILE_ORFS_ARGS)

# Stage inputs, relative to the repository root
tile_relative = $(patsubst $(TILE_ROOT)/%,%,$(1))
TILE_SYNTH_INPUTS := $(call tile_relative,$(TILE_VERILOG_FILES)) $(TILE_SDC) \
  flow/tile/config.mk flow/tile/sources.mk
TILE_FLOORPLAN_INPUTS := flow/tile/floorplan.mk flow/tile/outline.tcl flow/tile/pins.tcl \
  flow/tile/scan.tcl flow/common/scan_swap.tcl flow/tile/pdn.tcl
TILE_PLACE_INPUTS := flow/tile/place.mk flow/tile/stitch.tcl flow/common/scan_stitch.tcl

# Write the hash list of a stage's inputs to $(1), touching it only on change.
# Extra lines ($(2)) carry what is not a file: settings and earlier stages.
define tile_inputs
	@mkdir -p $(dir $(1))
	@cd $(TILE_ROOT) && new=$(1).new.$$$$ && { sha256sum $(2) && printf '%s\n' $(3); } > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: tile-synth tile-floorplan tile-place FORCE
FORCE:

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb

$(TILE_STAMPS)/synth.inputs: FORCE
	$(call tile_inputs,$(abspath $@),$(TILE_SYNTH_INPUTS),"$(TILE_ORFS_ARGS)")

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.inputs
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The floorplan follows the synthesized netlist's content, not its date
$(TILE_STAMPS)/floorplan.inputs: $(TILE_RESULTS)/1_synth.odb FORCE
	$(call tile_inputs,$(abspath $@),$(TILE_FLOORPLAN_INPUTS) $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.sdc)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.inputs
	$(TILE_ORFS) do-floorplan

$(TILE_STAMPS)/place.inputs: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call tile_inputs,$(abspath $@),$(TILE_PLACE_INPUTS) $(TILE_STAMPS)/floorplan.inputs)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.inputs
	$(TILE_ORFS) do-place

# From the clock tree on, the flow reads config_late.mk, which adds the fast
# corner. Each timing view is written in a session of its own, since with
# several corners loaded every view gets the slow corner's clock-to-output.
TILE_LATE_ARGS := DESIGN_CONFIG=flow/tile/config_late.mk WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(TILE_THREADS) SDC_FILE=$(TILE_SDC) 'DONT_USE_CELLS=$(TILE_DONT_USE)'
TILE_LATE := cd $(TILE_ROOT) && env -u MAKEFLAGS -u MFLAGS $(MAKE) -j1 --no-print-directory \
  --file=$(FLOW_HOME)/Makefile $(TILE_LATE_ARGS)
TILE_CTS_INPUTS := flow/tile/config_late.mk flow/tile/cts.mk flow/tile/cts_pre.tcl flow/common/hold_fix.tcl \
  flow/tile/cts_post.tcl flow/tile/route.mk flow/tile/grt_post.tcl
TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_LIBS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_RESULTS)/xbar_tile_$(corner).lib)

.PHONY: tile-cts tile-route tile-final tile-views

tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_VIEW_LIBS) $(TILE_RESULTS)/xbar_tile.lef $(TILE_RESULTS)/xbar_tile_latency.txt

$(TILE_STAMPS)/cts.inputs: $(TILE_RESULTS)/3_place.odb FORCE
	$(call tile_inputs,$(abspath $@),$(TILE_CTS_INPUTS) $(TILE_STAMPS)/place.inputs,"$(TILE_LATE_ARGS)")

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.inputs
	$(TILE_LATE) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_LATE) do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	NET_NAMES_ODB=$(TILE_RESULTS)/5_route.odb openroad -exit -no_init flow/common/net_names.tcl
	$(TILE_LATE) do-finish do-gds

$(TILE_RESULTS)/xbar_tile_slow.lib: $(TILE_RESULTS)/6_final.gds
	$(TILE_LATE) CORNERS=slow do-generate_abstract

$(TILE_RESULTS)/xbar_tile_typical.lib: $(TILE_RESULTS)/xbar_tile_slow.lib
	$(TILE_LATE) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' do-generate_abstract

$(TILE_RESULTS)/xbar_tile_fast.lib: $(TILE_RESULTS)/xbar_tile_typical.lib
	$(TILE_LATE) CORNERS=fast do-generate_abstract

# Every session writes the same abstract LEF
$(TILE_RESULTS)/xbar_tile.lef: $(TILE_RESULTS)/xbar_tile_slow.lib ;

# Mean clock latency at the slow corner, which the top's tree is padded to
$(TILE_RESULTS)/xbar_tile_latency.txt: $(TILE_RESULTS)/6_final.gds
	cd $(TILE_ROOT) && FLOW_HOME=$(FLOW_HOME) LATENCY_ODB=$(TILE_RESULTS)/6_final.odb \
	  LATENCY_SPEF=$(TILE_RESULTS)/6_final.spef LATENCY_SDC=$(TILE_SDC) \
	  LATENCY_OUT=$@ openroad -exit -no_init -threads 4 flow/tile/latency.tcl

# Early views from the placed database, for the top's synthesis in CI
#
# They go to a flow variant of their own, so that they never stand in for
# the routed views.
TILE_EARLY := $(TILE_WORK)/results/asap7/xbar_tile/early
TILE_EARLY_LIBS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_EARLY)/xbar_tile_$(corner).lib)

.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY_LIBS)

$(TILE_EARLY)/xbar_tile_slow.lib: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TILE_EARLY)
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_EARLY)/
	$(TILE_ORFS) FLOW_VARIANT=early ABSTRACT_SOURCE=3_place CORNERS=slow \
	  'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES)' do-generate_abstract

$(TILE_EARLY)/xbar_tile_typical.lib: $(TILE_EARLY)/xbar_tile_slow.lib
	$(TILE_ORFS) FLOW_VARIANT=early ABSTRACT_SOURCE=3_place CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' do-generate_abstract

$(TILE_EARLY)/xbar_tile_fast.lib: $(TILE_EARLY)/xbar_tile_typical.lib
	$(TILE_ORFS) FLOW_VARIANT=early ABSTRACT_SOURCE=3_place CORNERS=fast \
	  'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES)' do-generate_abstract
