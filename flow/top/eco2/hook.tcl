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

# Clock slew at TT
#
# Sign-off read 64.8 ps against 60 ps at TT on 4 clock pins after the first
# round, which had given the leaf's driver a BUFx12 (63.8 ps before it): the
# driver's own output slew is 14.5 ps, and the rest is the leaf's wire. The
# driver stands at the tile tap's tree, about 60 um in x and 27 um in y from
# the four flops of g_source[7].g_target[6]'s middle register that it clocks,
# beside a dummy load. A buffer at the four flops' centroid takes them on a
# short net of their own; it adds about 20 ps to their clock, and the long
# wire then ends on one buffer input. Done once, in the first round.
if { ![info exists ::eco_leaf_split_done] } {
  set ::eco_leaf_split_done 1
  set leaf_net clknet_4_2__leaf_clock_tap_core_31_clk
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $leaf_net]
  if { $net eq "NULL" } {
    utl::error FLW 932 "ECO: no clock net $leaf_net"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver $iterm
    } elseif { [[[$iterm getInst] getMaster] isSequential] } {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" || [llength $sinks] == 0 } {
    utl::error FLW 933 "ECO: $leaf_net has no driver or no flop among its sinks"
  }
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sx sy
    if { abs($sx - $dx) + abs($sy - $dy) > 40 * $dbu } {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] != 1 } {
        utl::error FLW 935 "ECO: no single pin for [[$iterm getInst] getName]"
      }
      lappend far $pin
      set x [expr { $x + $sx }]
      set y [expr { $y + $sy }]
    }
  }
  if { [llength $far] == 0 } {
    utl::error FLW 934 "ECO: no flop on $leaf_net lies more than 40 um from its driver"
  }
  set x [expr { $x / [llength $far] / $dbu }]
  set y [expr { $y / [llength $far] / $dbu }]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $far -location [list $x $y] \
    -buffer_name clock_split -net_name clock_split_net
  utl::report [format "ECO: %d flops of %s moved to a buffer at (%.1f, %.1f) um" \
    [llength $far] $leaf_net $x $y]
}

# Every signal net routed again, on the kept global routes
#
# The first try of this round routed only the nets that its edits touched,
# as the first round did, and its detailed router stopped at 60% of the
# incremental pass with DRT-1231: the scan-enable pin of
# g_source[3].g_target[7]'s ingress data_out[16] flop had no access point.
# That flop, its net and every cell within 2 um of it were the same as in
# the first round's result (read on the round's placed database before
# routing), so no rule could have listed that net ahead of the router. Once
# the global routes are updated (global_route -end_incremental in eco.tcl),
# this round removes the wires of every signal net and keeps the guides, so
# the detailed router finds every pin's access afresh and routes the whole
# die along the global routes; the first round's incremental pass over the
# whole die took longer than top-route-4's first pass from no wires at all
# (3,636 s against 2,866 s, both at 8 threads; runs/15-top-eco.rst and the
# route log of top-route-4). Power nets keep their
# wires. A net with wires and no guide stops the round, since the router
# would have nothing to follow. The line "ECO: wires of N signal nets
# removed" shows that this ran; eco.mk fails the stage without it.
proc ::eco2_reroute_all { command code result op } {
  if { [string first "-end_incremental" $command] < 0 || [info exists ::eco2_reroute_done] } {
    return
  }
  set ::eco2_reroute_done 1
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
if { ![info exists ::eco2_reroute_done] } {
  trace add execution global_route leave ::eco2_reroute_all
}
