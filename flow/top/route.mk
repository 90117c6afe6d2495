# xbar_top: routing and final report settings

# M8 and M9 carry only power, and the platform gives them no resistance,
# which stops the final report's drop analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl

# The stock repairs after global routing stay off: their hold repair stalls
# on thousands of endpoints. grt_post.tcl repairs slew, capacitance and the
# worst setup on the global routes, and tops up the hold cells at the
# endpoints.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl
