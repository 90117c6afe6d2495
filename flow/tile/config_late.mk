# xbar_tile: configuration of the stages from the clock tree on
#
# These stages time the slow and the fast corner together, so hold is repaired
# at FF. Synthesis and placement stay at the slow corner alone (config.mk).

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

include $(TILE_FLOW_DIR)/cts.mk
include $(TILE_FLOW_DIR)/route.mk
