# xbar_tile: clock tree settings

# The stock estimate of 51 ohm/um for clock wires is M2's. The tree is routed
# on M5 and M6, so it is built against M5's RC (cts_pre.tcl).
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 20

# Port budgets count from the mean arrival at the registers, which is known
# only once the tree stands. The stock repair after the tree is skipped, and
# cts_post.tcl reads the constraints again and repairs against them.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/cts_post.tcl
export TILE_CONSTRAINTS = $(abspath $(SDC_FILE))

# Hold inside a block reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# The worst fifth of the failing endpoints gets the full repair
export TNS_END_PERCENT = 20

