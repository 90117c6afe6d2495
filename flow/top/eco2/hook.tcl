# The hook of the top's second ECO round (ECO_PRE_REPAIR_TCL, eco.mk)
#
# Listed edits: the first round's reader (eco_hold_pins.tcl), which reads
# eco_hold_pins.txt in the folder TOP_FLOW_DIR names, on this folder's list.
set top_flow_dir $::env(TOP_FLOW_DIR)
set ::env(TOP_FLOW_DIR) [file join $top_flow_dir eco2]
source [file join $top_flow_dir eco_hold_pins.tcl]
set ::env(TOP_FLOW_DIR) $top_flow_dir

# Slew to a margin
#
# The first round repaired slew on placement estimates for the nets that it
# changed, and 68 pins read 320.5 to 412.7 ps against 320 ps at SS once they
# were routed. This round repairs to ECO_SLEW_MARGIN percent under the limit
# before the stage's own repair, which then repairs to the limit itself.
if { ![info exists ::env(ECO_SLEW_MARGIN)] || ![string is double -strict $::env(ECO_SLEW_MARGIN)] } {
  utl::error FLW 931 "ECO: ECO_SLEW_MARGIN is not a number"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
