# xbar_tile: routing settings

# The stock repair after global routing would stall in its hold repair, as
# it did after the tree (runs/04-tile-clock-tree.rst). grt_post.tcl repairs
# setup and tops up the hold cells on the global routes instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/grt_post.tcl
