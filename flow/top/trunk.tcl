# Clock trunk procedures, shared by the hooks before and after the tree

# The trunk's cells are named by role: clock_port_PORT at a clock port,
# clock_head_GROUP beside a mux, clock_node_core_* at the spine trunk's
# branches, clock_line_* along the lines, clock_tap_* at their ends, and
# clock_pad* for balance.

proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc centre_um { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Mean place of the cells of a list of pins
proc centroid_um { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre_um [[$iterm getInst] getBBox]] px py
    set x [expr { $x + $px / [llength $iterms] }]
    set y [expr { $y + $py / [llength $iterms] }]
  }
  return [list $x $y]
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred at a point (um), driven by a net; it drives a new net of
# its own name, which is returned
proc clock_buffer { name master net point } {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lassign $point x y
  $inst setLocation [expr { [um_to_dbu $x] - [$cell getWidth] / 2 }] \
    [expr { [um_to_dbu $y] - [$cell getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [clock_net ${name}_clk]
  [$inst findITerm Y] connect $output
  return $output
}

# Points at equal steps along a path that runs first along x, then along y.
# The last point is the end of the path.
proc path_points { from to steps } {
  lassign $from x0 y0
  lassign $to x1 y1
  set across [expr { abs($x1 - $x0) }]
  set length [expr { $across + abs($y1 - $y0) }]
  set points {}
  for { set step 1 } { $step <= $steps } { incr step } {
    set distance [expr { $length * $step / $steps }]
    if { $distance <= $across } {
      lappend points [list [expr { $x0 + ($x1 > $x0 ? 1 : -1) * $distance }] $y0]
    } else {
      lappend points [list $x1 [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across) }]]
    }
  }
  return $points
}

proc path_length { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# Repeaters at equal steps along a path, short of its end; returns the net
# that the last one drives
proc buffer_line { net from to steps master name } {
  set index 0
  foreach point [lrange [path_points $from $to $steps] 0 end-1] {
    set net [clock_buffer clock_line_${name}_$index $master $net $point]
    incr index
  }
  return $net
}

proc input_iterms { net } {
  lmap iterm [$net getITerms] { expr { [$iterm getIoType] == "INPUT" ? $iterm : [continue] } }
}

# Moves clock pins onto another net
proc move_pins { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock pins below a net, through buffers and inverters
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $iterm
    } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

# Nets of the clock network from a net on, through buffers, inverters and
# the muxes (AO22)
proc clock_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|AO22)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets {*}[clock_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# Clock wire model
# The placement estimate takes a net's wire model from its type, so every
# net of the two clocks' networks is marked a clock net. Clock wires are
# estimated at the trunk rule's width: a third of M6's resistance per um, at
# M6's capacitance. On the built trunk at twice the width, the global
# router's estimate put every tile pin within 5 ps of that rule's model,
# where M6's plain width read the long lines up to 35 ps late. The local
# trees' nets keep the plain width, so their registers came out about 14 ps
# later at global routing.
proc clock_wire_model { } {
  foreach port {clk aclk} {
    foreach net [clock_nets [[ord::get_db_block] findNet $port]] {
      $net setSigType CLOCK
    }
  }
  lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer M6]] resistance capacitance
  set_wire_rc -clock -resistance [expr { $resistance * 1e-9 / 3 }] \
    -capacitance [expr { $capacitance * 1e9 }]
}

# The six clock muxes of the scan stagger, each the root of one group
proc clock_muxes { } {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match u_scan_stagger.*u_select [$inst getName]] } {
      lappend muxes $inst
    }
  }
  if { [llength $muxes] != 6 } {
    utl::error FLW 950 "Found [llength $muxes] clock muxes, not six."
  }
  return $muxes
}

# A group's short name: tile_group0 to tile_group3, core or axi
proc group_name { mux } {
  if { [regexp {g_tile_group\\?\[(\d)\\?\]} [$mux getName] -> index] } {
    return tile_group$index
  }
  regexp {u_(core|axi)_mux} [$mux getName] -> name
  return $name
}

# Rising-edge arrival at a pin, midway between early and late, at the slow
# corner (the measure of the sign-off SDC helper, which the SDC sources)
proc arrival_ps { pin } {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  foreach clock {clk_core clk_axi} {
    if { ![dict exists $arrivals $clock] } {
      continue
    }
    set corners [dict get $arrivals $clock]
    if { [dict exists $corners slow] } {
      return [expr { [dict get $corners slow] * 1e12 }]
    }
    return [expr { [tcl::mathfunc::max {*}[dict values $corners]] * 1e12 }]
  }
  utl::error FLW 953 "No rising clk_core or clk_axi edge at [get_full_name $pin]."
}

proc iterm_arrival_ps { iterm } {
  return [arrival_ps [get_pins [$iterm getName]]]
}

# Pads go ahead of the given input pins, at the driver's place unless a
# point (um) is given. A pad drives a net of its own, which the trunk's
# rules then cover.
set ::pad_cell BUFx4f_ASAP7_75t_R
proc add_pad { iterms { point {} } } {
  if { $point == {} } {
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set point [centre_um [[$iterm getInst] getBBox]]
      }
    }
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::pad_cell \
    -load_pins [lmap iterm $iterms { get_pins [$iterm getName] }] \
    -location $point -buffer_name clock_pad -net_name clock_pad]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}
