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

# Slew on the global routes is repaired to 20% under the limit
# (grt_post.tcl, through the flow's repair_design_helper): on top-route-4 the
# repair left 21 pins over on the global routes, and the extraction of the
# detailed routes found 156 over at SS, up to 0.4725 ns against 0.32
# (runs/14-eco-closure.rst), the spine's long nets carrying more
# capacitance once routed
export SLEW_MARGIN = 20
