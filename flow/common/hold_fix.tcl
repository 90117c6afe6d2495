# Hold fixing at the endpoint, for the misses that repair_timing leaves
#
# Each endpoint that misses hold by more than the margin at any loaded
# corner gets a delay cell right in front of its pin, on a net of its own,
# sized to the miss at the fast corner and to the setup slack left above
# setup_guard. An endpoint with no room for any cell is left for the
# report. Parasitics are estimated after each pass from the placement, or
# from the global routes when the caller has started incremental global
# routing and passes -global_routing.

# Cells for the fix, with their delay at FF and the most they took at SS
# on the top's ports (ps). The hold cells give the most delay for their
# area, but up to 3.4 times their FF delay at SS, where a port path may not
# have it to spare.
set ::hold_fix_cells {
  HB4xp67_ASAP7_75t_R 35 120
  HB3xp67_ASAP7_75t_R 27 90
  HB2xp67_ASAP7_75t_R 20 65
  BUFx2_ASAP7_75t_R 14 28
}

# The smallest cell that covers the need at FF within the setup budget at
# SS, else the largest within the budget (the next pass adds to it), else
# none
proc hold_fix_cell { need budget } {
  set fitting {}
  foreach { cell fast slow } $::hold_fix_cells {
    if { $slow <= $budget } {
      lappend fitting $cell $fast
    }
  }
  set chosen ""
  foreach { cell fast } $fitting {
    if { $chosen eq "" || $fast >= $need } {
      set chosen $cell
    }
  }
  return $chosen
}

proc fix_hold_endpoints { margin setup_guard max_passes { parasitics -placement } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  for { set pass 0 } { $pass < $max_passes } { incr pass } {
    # Path ends are gone once the timing is searched again: read them first
    set paths [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set misses [lmap end $ends { list {*}$end [get_property [lindex $end 0] slack_max] }]
    set found [llength $misses]
    set inserted 0
    set skipped 0
    foreach miss $misses {
      lassign $miss pin slack setup
      set need [expr { $margin - $slack }]
      set cell [hold_fix_cell $need [expr { $setup - $setup_guard }]]
      if { [get_property $pin is_port] || $cell eq "" } {
        incr skipped
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list $x $y] -buffer_name hold_fix -net_name hold_net
      incr inserted
    }
    utl::report "Hold fixing pass $pass: $found endpoints under $margin ps,\
      $inserted cells inserted, $skipped left (ports, or no setup slack for a cell)"
    incr total $inserted
    if { $inserted == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics $parasitics
  }
  return $total
}
