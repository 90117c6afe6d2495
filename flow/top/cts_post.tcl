# Constraints again, with the port budgets now counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/trunk.tcl

set block [ord::get_db_block]
foreach mux [clock_muxes] {
  $mux setDoNotTouch 1
}
clock_wire_model
estimate_parasitics -placement

# Group balance
#
# Registers of the tiles and of the top must meet at one time. A tile's
# registers count at its clock pin's arrival plus the tile's own mean
# latency, TILE_LATENCY (ps, at the slow corner, from the tile's run). The
# tile lines are matched already (cts_pre.tcl), so the tiles set the target:
# their registers' mean. Every tap of the top's registers is then brought to
# that target, by pads between the mux and the group's head and pads ahead
# of each tap.
proc tap_mean_ps { tap } {
  set sum 0.0
  set sinks [clock_sinks [[$tap findITerm Y] getNet]]
  foreach iterm $sinks {
    set sum [expr { $sum + [iterm_arrival_ps $iterm] }]
  }
  return [expr { $sum / [llength $sinks] }]
}

proc tile_target_ps { } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set sum [expr { $sum + [iterm_arrival_ps [$inst findITerm clk]] }]
      incr count
    }
  }
  return [expr { $sum / $count + $::env(TILE_LATENCY) }]
}

# Taps by group: core and axi. The scan exit registers of tile group 3 are
# left at their tile pins' time: they serve only the scan path, whose hold
# the endpoint fix covers.
proc register_taps { } {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^clock_tap_(core|axi)_\d+$} [$inst getName] -> group] } {
      dict lappend taps $group $inst
    }
  }
  return $taps
}

# A pad takes 25 to 30 ps at SS. The pads that every tap of a group needs
# go in at the head first, a few at a time and measured again after each
# round, so that no tap carries a pad that all of them have. Only then does
# each tap get what it lacks on its own.
set pad_ps 25.0
for { set pass 0 } { $pass < 12 } { incr pass } {
  sta::worst_slack_cmd max
  set target [tile_target_ps]
  set padded 0
  dict for {group taps} [register_taps] {
    set gaps [lmap tap $taps { expr { $target - [tap_mean_ps $tap] } }]
    set least [tcl::mathfunc::min {*}$gaps]
    utl::report [format "Pass %d, %s: taps %.1f to %.1f ps short of %.1f ps" $pass $group \
      $least [tcl::mathfunc::max {*}$gaps] $target]
    if { $least > 0.7 * $pad_ps } {
      set head [$block findInst clock_head_$group]
      for { set pad 0 } { $pad < max(1, int($least / 30.0)) } { incr pad } {
        add_pad [list [$head findITerm A]] [centre_um [$head getBBox]]
        incr padded
      }
      continue
    }
    foreach tap $taps gap $gaps {
      for { set pad 0 } { $pad < int($gap / $pad_ps + 0.3) } { incr pad } {
        add_pad [list [$tap findITerm A]] [centre_um [$tap getBBox]]
        incr padded
      }
    }
  }
  if { $padded == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Arrivals at the slow corner, from the clk port
sta::worst_slack_cmd max
set muxes [clock_muxes]
utl::report [format "Clock mux inputs: %s ps" [join [lmap mux $muxes { \
  format "%s %.1f" [group_name $mux] [iterm_arrival_ps [$mux findITerm A1]] }] {, }]]
utl::report [format "Clock mux outputs: %s ps" [join [lmap mux $muxes { \
  format "%s %.1f" [group_name $mux] [iterm_arrival_ps [$mux findITerm Y]] }] {, }]]
foreach mux $muxes {
  set tiles {}
  set registers {}
  foreach iterm [clock_sinks [[$mux findITerm Y] getNet]] {
    set arrival [iterm_arrival_ps $iterm]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend tiles [format "%s %.1f" [[$iterm getInst] getName] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  set line "Clock group [group_name $mux]:"
  if { [llength $tiles] } {
    append line " tile pins [join $tiles {, }] ps"
  }
  if { [llength $registers] } {
    append line [format " %d registers at %.1f / %.1f / %.1f ps (min / mean / max)" \
      [llength $registers] [tcl::mathfunc::min {*}$registers] \
      [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }] \
      [tcl::mathfunc::max {*}$registers]]
  }
  utl::report $line
}
utl::report [format "Tile registers' mean: %.1f ps" [tile_target_ps]]

# Trunk rule
# Clock nets longer than 40 um, the port lines, the tile lines, the spine
# trunk and the upper levels of the local trees, take three times the
# minimum width and twice the spacing on M6 and M7, where they run (cts.mk).
# Twice the width broke the kit's M6.W.3 and M7.W.3, which bar a width at an
# even multiple of the minimum (sign-off's DRC on top-route-4: 18 and 2
# wires in the spine); the first ECO round of that build widened the rule to
# three times and routed the trunk again clean (runs/15-top-eco.rst). The
# rule is kept off the lower layers: double-width stubs down to the sinks
# broke the kit's rectangle-only rule on M4 and M5 (188 router violations
# left after 15 passes, all on these nets).
create_ndr -name clock_trunk -width {M6 *3 M7 *3} -spacing {M6 *2 M7 *2}
set dbu [$block getDbUnitsPerMicron]
set trunks 0
foreach port {clk aclk} {
  foreach net [clock_nets [$block findNet $port]] {
    if { [$net isDoNotTouch] } {
      continue
    }
    set box [$net getTermBBox]
    if { [$box dx] + [$box dy] > 40 * $dbu } {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
utl::report "Clock nets on the trunk rule: $trunks"

# Setup
estimate_parasitics -placement
# A repair that runs out of buffers (RSZ-0060) leaves its misses for
# sign-off to list, and the stage goes on
if { [catch { repair_timing_helper -setup -max_buffer_percent 8 } message] } {
  utl::warn FLW 952 "The setup repair stopped: $message"
}
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout}

# Hold
# Most misses are the die's video inputs into the tiles: their minimum delay
# counts from the early arrival of the spine register nearest the mean, and
# the tile captures at its late arrival, about 60 ps apart with 5% of OCV on
# each side of a 600 ps tree. The resizer capped out on them with BUFx2
# (RSZ-0060 at 2,258 buffers, top-cts-3). The kit's hold cells, which the
# platform's *xp* pattern bars, give two to three times the delay per area;
# each endpoint gets one in front of its pin.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
source $::env(FLOW_COMMON_DIR)/hold_fix.tcl
set fixed [fix_hold_endpoints $::env(HOLD_SLACK_MARGIN) 30 4]
utl::report "Hold cells inserted: $fixed"
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout}
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
