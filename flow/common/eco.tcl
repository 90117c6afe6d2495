# Timing ECO on a routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set_propagated_clock [all_clocks]

# The clock ports' driver
#
# The flow's constraints leave the clock ports without a driving cell, since
# the level's timing views are written from them and a driver there would be
# counted into every arc. Sign-off's modes drive every input, clk too, with
# ECO_CLOCK_DRIVER. Its early and late delays then differ at the port (28.0
# against 35.3 ps on tile-route-3 at SS), and no reconvergence credit is
# given for it on a port path, so sign-off read setup about 11 ps worse than
# the flow and found a hold miss at scan_in that the flow did not see. The
# ECO times with the same driver, in this session only.
if { [info exists ::env(ECO_CLOCK_DRIVER)] && $::env(ECO_CLOCK_DRIVER) ne "" } {
  set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set clock_ports {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $data_inputs } {
      lappend clock_ports $port
    }
  }
  if { [llength $clock_ports] == 0 } {
    utl::error FLW 914 "ECO_CLOCK_DRIVER is set, but no input is a clock"
  }
  set_driving_cell -lib_cell $::env(ECO_CLOCK_DRIVER) -pin Y $clock_ports
  utl::report "ECO: clock ports driven by $::env(ECO_CLOCK_DRIVER):\
    [join [lmap port $clock_ports { get_full_name $port }]]"
}
source $::env(FLOW_COMMON_DIR)/hold_fix.tcl

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_guard $::env(ECO_SETUP_GUARD)

# Extracted parasitics
#
# Extraction runs in a session of its own, on a copy of the database:
# extract_parasitics rewrites every wire in memory, and the router then
# reads the kept wires as shorts and spacing violations everywhere (32,848
# in a 20 x 10 um window of tile v4, against one before extraction). The
# platform has one set of rules, so both corners read the same SPEF.
proc eco_extract { name } {
  set start [clock seconds]
  set odb $::env(RESULTS_DIR)/$name.odb
  set ::eco_spef $::env(RESULTS_DIR)/$name.spef
  write_db $odb
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$::eco_spef \
    $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(FLOW_COMMON_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $odb
  eco_parasitics
  utl::report "ECO extraction $name: [expr { [clock seconds] - $start }] s"
}

# Placement estimates first, then the last extraction over them. The
# estimate clears the nets that edits since then have marked invalid
# (removed fillers, legalization, routing), which otherwise stop the
# resizer with EST-0104 (inconsistent parasitics state), as in the second
# round on tile-route-2. Nets that the repair changes then get placement
# estimates rather than wire loads.
proc eco_parasitics { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

# Misses at every corner: setup and hold endpoints, and slew and
# capacitance violations. Fanout is left to sign-off, because
# sta::max_fanout_violation_count crashes in this build (CheckFanouts).
# Hold misses at ports count apart, since no cell in the block can mend them
proc eco_misses { when } {
  set counts { max 0 min 0 }
  foreach corner $::env(CORNERS) {
    foreach delay { max min } {
      set ends [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst 0.0
      set total 0.0
      set at_ports 0
      foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr { min($worst, $slack) }]
        set total [expr { $total + $slack }]
        if { [get_property [get_property $end endpoint] is_port] } {
          incr at_ports
        }
      }
      utl::report [format "ECO %s, %s %s: %d endpoints, worst %.1f ps, total %.1f ps, %d at ports" \
        $when $corner [dict get { max setup min hold } $delay] [llength $ends] $worst $total $at_ports]
      dict incr counts $delay [expr { $delay eq "max" ? [llength $ends] : [llength $ends] - $at_ports }]
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::report "ECO $when: $slew slew and $capacitance capacitance violations"
  return [list [dict get $counts max] [dict get $counts min] [expr { $slew + $capacitance }]]
}

eco_extract 5_4_eco_input
lassign [eco_misses "before"] setup_misses hold_misses electrical_misses
set hold_before Inf

# Rounds
#
# Each round repairs on the extracted parasitics, legalizes only the new and
# resized cells, routes again only the nets that the repair touched, and
# extracts again. However small the change, a round costs the router's pin
# access for every instance and at least one pass over the whole die: about
# an hour at 4 threads for the tile.
#
# Another round follows while setup, slew or capacitance misses remain, or
# while the last round took hold misses away from the ports down. Hold misses
# that no cell can mend (at ports, or with no setup slack to spare) are left
# to sign-off.
set round 0
while { $round < $::env(ECO_ROUNDS) && ($setup_misses + $electrical_misses > 0
        || ($hold_misses > 0 && $hold_misses < $hold_before)) } {
  incr round
  set hold_before $hold_misses
  set start [clock seconds]
  remove_fillers
  global_route -start_incremental
  eco_parasitics

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # A level's own edits, such as cells sized for their clock slew
  if { [info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne "" } {
    source $::env(ECO_PRE_REPAIR_TCL)
  }

  # Slew, capacitance and setup, in later rounds only where they miss. On
  # the tile a second round started for hold alone stopped in repair_design
  # with RSZ-0074 (a route tree that reached one of four sinks), with no slew
  # or capacitance miss to repair.
  if { $round == 1 || $electrical_misses > 0 } {
    repair_design -verbose
  }
  #
  # Buffer removal stays off. On a routed database the resizer builds each
  # net's tree from its routes, and removing a buffer joins two nets whose
  # routes it could not join: a second round on tile-route-3's ECO result
  # stopped at its first move with RSZ-0074 (a route that reached one of
  # two sinks, on a net driving a placement buffer), with or without the
  # routing guides kept in the database and after a full global route.
  # Without buffer removal the same repair went on.
  if { $round == 1 || $setup_misses > 0 } {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  }

  # Every cell that the repair left alone is locked, so that legalization
  # moves only the new and resized cells and their neighbours keep their wires
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }

  # Hold, one pass at the endpoint
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  set hold_cells [fix_hold_endpoints $hold_margin $setup_guard 1]

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_$round.rpt
  utl::report "ECO round $round: $changed cells new or resized, $hold_cells hold cells"

  set unrouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1 } {
      incr unrouted
    }
  }
  utl::report "ECO round $round: $unrouted nets to route, repair and global routing took\
    [expr { [clock seconds] - $start }] s"

  # A round that touched no net leaves the rest to sign-off
  if { $unrouted == 0 } {
    filler_placement $::env(FILL_CELLS)
    break
  }

  # Detailed routing
  #
  # Nets that keep their wires count as routed. detailed_route on its own
  # would spend its first three passes over the whole die in incremental mode,
  # about 50 minutes each at 4 threads for this tile, before it may rip up a
  # routed net around a violation. The router is run a pass at a time
  # instead: one incremental pass with the arguments of its first, which
  # routes the touched nets, then the repair passes of its own schedule
  # (ROUTESHAPECOST 8, MARKERCOST 32) until no violation is left.
  set start [clock seconds]
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  file delete $drc_report
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  utl::report "ECO round $round: [detailed_route_num_drvs] violations after the incremental pass,\
    [expr { [clock seconds] - $start }] s"
  foreach drc_cost { 8 16 } fixed_cost { 16 24 } {
    foreach offset { 0 -1 -2 -3 -4 -5 -6 } {
      if { [detailed_route_num_drvs] == 0 } {
        break
      }
      drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
      utl::report "ECO round $round: [detailed_route_num_drvs] violations after a repair pass"
    }
  }
  set violations [detailed_route_num_drvs]
  drt::step_end
  utl::report "ECO round $round: detailed routing took [expr { [clock seconds] - $start }] s"
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    utl::error FLW 911 "$violations routing violations left after the ECO, see $drc_report"
  }
  if { ![design_is_routed] } {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    utl::error FLW 912 "nets left unrouted after the ECO"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement

  eco_extract 5_4_eco_$round
  lassign [eco_misses "after round $round"] setup_misses hold_misses electrical_misses
}

utl::report "ECO: antenna violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]"
if { $setup_misses + $hold_misses + $electrical_misses > 0 } {
  utl::warn FLW 913 "timing misses left after $round rounds: $setup_misses setup,\
    $hold_misses hold, $electrical_misses slew and capacitance"
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_input.sdc $::env(RESULTS_DIR)/5_route.sdc
