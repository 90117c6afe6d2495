# The top's ECO hook (ECO_PRE_REPAIR_TCL of flow/common/eco.tcl)
#
# Hold at the listed pins: the lists of hold misses at the fast corner that
# sign-off's constraints show on the ECO's input, one mode a session, on the
# tiles' timing views (eco_hold_list.tcl) and across the hierarchy
# (eco_flat_hold_list.tcl), and the committed list of edits
# (eco_hold_pins.txt).
# The stage's own hold pass is left off for the top (eco.mk), since its
# two-corner view is false at the fast corner.
# Two long nets rebuilt on the ECO's input before it is read (eco_trees.tcl,
# from eco.mk): scan_en's branch to the tiles and the core reset's tree.
# Here it only checks that the edits are there.
source $::env(TOP_FLOW_DIR)/eco_trees.tcl

source $::env(TOP_FLOW_DIR)/eco_hold_pins.tcl

# Listed moves (eco_moves.tcl, eco_moves.txt), ahead of the slew repair, so
# that both repairs see the moved cells' nets
source $::env(TOP_FLOW_DIR)/eco_moves.tcl

# Slew to a margin
#
# The flow repairs slew on global routes, and the detailed routes of the
# spine's long nets carry more capacitance: top-route-4's extraction found
# 156 pins over the limit at SS (up to 0.4725 ns against 0.32), and the
# first ECO round on it, which repaired on placement estimates for the nets
# it changed, left 68 (runs/14-eco-closure.rst, runs/15-top-eco.rst). This
# repairs to ECO_SLEW_MARGIN percent under the limit before the stage's own
# repair, which then repairs to the limit itself.
if { ![info exists ::env(ECO_SLEW_MARGIN)] || ![string is double -strict $::env(ECO_SLEW_MARGIN)] } {
  utl::error FLW 931 "ECO: ECO_SLEW_MARGIN is not a number"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# Every signal net routed again, on the kept global routes
#
# An incremental detailed route of the top stopped at 60% of its first pass
# with DRT-1231 (a pin without access point) at a flop that no edit had
# touched (the second round's first try on base_eco); the same round
# routed to no violation once every signal net had lost its wires and kept
# its guides: 9,472 s at 8 threads, against 2 h 42 min for the first
# round's incremental route (runs/15-top-eco.rst). Once the global routes
# are updated (global_route -end_incremental in eco.tcl), the wires of every
# signal net are removed and the guides kept, so that the detailed router
# finds every pin's access afresh and routes the whole die along the global
# routes. Power nets keep their wires. A net with wires and no guide stops
# the round, since the router would have nothing to follow. The line "ECO:
# wires of N signal nets removed" shows that this ran; eco.mk fails the
# stage without it.
proc ::eco_reroute_all { command code result op } {
  if { [string first "-end_incremental" $command] < 0 || [info exists ::eco_reroute_done] } {
    return
  }
  set ::eco_reroute_done 1
  set removed 0
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    if { [llength [$net getGuides]] == 0 } {
      utl::error FLW 936 "ECO: [$net getName] has wires and no routing guides"
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  if { $removed == 0 } {
    utl::error FLW 937 "ECO: no signal net had wires to remove"
  }
  utl::report "ECO: wires of $removed signal nets removed, guides kept"
}
if { ![info exists ::eco_reroute_done] } {
  trace add execution global_route leave ::eco_reroute_all
}
