# xbar_top: clock tree settings

# The trunks run on M6 and M7 at three times the width and twice the spacing
# (cts_post.tcl),
# and the trees are built and timed against that rule's wire model
# (trunk.tcl). The buffer list serves the local trees below the taps.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export MIN_CLK_ROUTING_LAYER = M6

# As in the tile, the repair after the tree reads the constraints again, so
# that port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_CONSTRAINTS = $(abspath $(SDC_FILE))
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
