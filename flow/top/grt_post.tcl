# Repair on the global routes
#
# The top's long wires were buffered at placement, and the routes then
# grew their loads: the first routed top had slew up to 0.70 ns against
# 0.32 ns on 222 pins and missed setup across the die on the configuration
# write data (runs/09-top-signoff.rst). Here the wires are repaired on the
# global routes, then the worst setup, and the hold cells are topped up at
# the endpoints, inside incremental global routing so that every changed
# net is routed again.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::report "Slew violations before the repair: [sta::max_slew_violation_count]"

repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 0 -max_iterations 150
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
source $::env(FLOW_COMMON_DIR)/hold_fix.tcl
utl::report "Hold cells inserted on the global routes: [fix_hold_endpoints $::env(HOLD_SLACK_MARGIN) 30 4 -global_routing]"

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::report "Slew violations after the repair: [sta::max_slew_violation_count]"

# A second pass over the new routes
#
# The hold cells, their legalization and the routes that followed took
# back what the first pass gained: on the top trial over the tile's
# tree-stage views, setup went from +0.3 to -30.7 ps (two endpoints) and 25
# slew misses came back on the read-back multiplexers' drivers. Slew and
# setup are repaired once more on the routes that the hold cells left;
# the setup repair keeps the flow's hold margin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -setup -repair_tns 0 -max_iterations 150
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_2.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::report "Slew violations after the second pass: [sta::max_slew_violation_count]"
