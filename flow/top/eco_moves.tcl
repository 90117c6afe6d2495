# Listed moves for the top's ECO (sourced by eco_hook.tcl)
#
# Each line of eco_moves.txt, "move INST X Y" (um), puts the instance on the
# free legal site nearest to (X, Y): the rows are searched from the one
# nearest Y outward, within MOVE_WINDOW um of X, for a gap between placed
# instances as wide as the cell, on the row's site grid, clear of placement
# blockages and of every instance. The global router reroutes the moved
# cells' nets, since the ECO runs between global_route -start_incremental
# and -end_incremental. The moves are made once, in the first round. A line
# that does not parse, an instance that is missing or not placed, or no free
# site in the window stops the ECO.
if { ![info exists ::eco_moves_done] } {
  set ::eco_moves_done 1
  set move_window 20.0
  # ECO_MOVES_LIST names another list (eco_trees.tcl's session)
  set list_file $::env(TOP_FLOW_DIR)/eco_moves.txt
  if { [info exists ::env(ECO_MOVES_LIST)] && $::env(ECO_MOVES_LIST) ne "" } {
    set list_file $::env(ECO_MOVES_LIST)
  }
  if { ![file readable $list_file] } {
    utl::error FLW 960 "ECO: no list $list_file"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $list_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set moved 0
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 4 || [lindex $line 0] ne "move"
         || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]] } {
      utl::error FLW 961 "unparsed line in $list_file: $line"
    }
    lassign $line kind name x y
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 962 "$list_file: no instance $name"
    }
    if { [$inst getPlacementStatus] ni {PLACED LOCKED} } {
      utl::error FLW 963 "$list_file: $name is [$inst getPlacementStatus], not placed"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x_target [expr { round($x * $dbu) }]
    set y_target [expr { round($y * $dbu) }]
    set window [expr { round($move_window * $dbu) }]
    set from [$inst getLocation]

    # Occupied boxes near the target, once: every other placed instance and
    # every placement blockage
    set region_low [expr { $y_target - 2 * $window }]
    set region_high [expr { $y_target + 2 * $window }]
    set boxes {}
    foreach other [$block getInsts] {
      if { $other eq $inst || [$other getPlacementStatus] eq "NONE" } {
        continue
      }
      lassign [$other getLocation] other_x other_y
      if { $other_y > $region_high || $other_y < $region_low - $height
           || abs($other_x - $x_target) > 2 * $window } {
        continue
      }
      set other_box [$other getBBox]
      lappend boxes [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      lappend boxes [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
    }

    # Rows that hold the cell, nearest to Y first
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [[$row getSite] getHeight] != $height || abs([$box yMin] - $y_target) > $window } {
        continue
      }
      lappend rows [list [expr { abs([$box yMin] - $y_target) }] $row]
    }
    set best {}
    foreach entry [lsort -integer -index 0 $rows] {
      lassign $entry distance row
      if { $best ne "" && $distance > [lindex $best 0] } {
        break
      }
      set box [$row getBBox]
      set row_y [$box yMin]
      set site [[$row getSite] getWidth]
      set x_low [expr { max([$box xMin], $x_target - $window) }]
      set x_high [expr { min([$box xMax], $x_target + $window) }]
      set spans {}
      foreach other_box $boxes {
        lassign $other_box box_x_min box_y_min box_x_max box_y_max
        if { $box_y_max <= $row_y || $box_y_min >= $row_y + $height
             || $box_x_max <= $x_low || $box_x_min >= $x_high } {
          continue
        }
        lappend spans [list $box_x_min $box_x_max]
      }
      # Every site start in the window, nearest to X first, that no span covers
      set origin [$box xMin]
      set first [expr { $origin + (($x_low - $origin + $site - 1) / $site) * $site }]
      set candidates {}
      for { set site_x $first } { $site_x + $width <= $x_high } { incr site_x $site } {
        lappend candidates [list [expr { abs($site_x - $x_target) }] $site_x]
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate x_distance site_x
        set total [expr { $distance + $x_distance }]
        if { $best ne "" && $total >= [lindex $best 0] } {
          break
        }
        set free 1
        foreach span $spans {
          if { [lindex $span 0] < $site_x + $width && [lindex $span 1] > $site_x } {
            set free 0
            break
          }
        }
        if { $free } {
          set best [list $total $site_x $row_y [$row getOrient]]
          break
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 964 "$list_file: no free site for $name within $move_window um of ($x, $y)"
    }
    lassign $best total site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    utl::report [format "ECO: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
      [expr { [lindex $from 0] / double($dbu) }] [expr { [lindex $from 1] / double($dbu) }] \
      [expr { $site_x / double($dbu) }] [expr { $row_y / double($dbu) }]]
    incr moved
  }
  utl::report "ECO: $moved instances moved from $list_file"
}
