# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Nearest track of a layer to a position, along the layer's crossing axis
proc nearest_track { layer_name axis position } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set first [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $first }]
  return [expr { $first + $step * round(double($position - $first) / $step) }]
}

# A pin of the layer's width and 192 nm long, on the given edge, centred on a
# track position (DBU). Every name is looked up first, so a renamed port stops
# the flow here.
proc place_port { name layer_name edge position } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 940 "Port $name not found for the $edge edge."
  }
  set width [expr { double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu }]
  set length 0.192
  set offset [expr { double($position) / $dbu }]
  switch $edge {
    bottom {
      set location [list $offset [expr { $length / 2 }]]
      set size [list $width $length]
    }
    top {
      set location [list $offset [expr { double([$die yMax]) / $dbu - $length / 2 }]]
      set size [list $width $length]
    }
    left {
      set location [list [expr { $length / 2 }] $offset]
      set size [list $length $width]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
}

# Video
#
# Each video port goes to its tile's pin (ports of input or output n belong
# to tile n/4), straight or through its reset gate (vin_tvalid, vin_tready,
# vout_tvalid, vout_tready), and its pin sits on the die edge that the tile's
# video edge faces, at the same x, so the port buffer and its wire stay in
# the strip. Row 0 tiles (R0) face the bottom edge, row 1 tiles (MX) the top.
proc video_tile_pins { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock]
         && [regexp {^v(in|out)_t} [[$iterm getMTerm] getName]] } {
      lappend found $iterm
    }
  }
  return $found
}

set video_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^v(in|out)_t(data|user|last|valid|ready)\[} $name] } {
    continue
  }
  set net [$bterm getNet]
  set tile_pins [video_tile_pins $net]
  if { [llength $tile_pins] == 0 } {
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if { $other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL" } {
          lappend tile_pins {*}[video_tile_pins $other_net]
        }
      }
    }
  }
  if { [llength $tile_pins] != 1 } {
    utl::error FLW 941 "Port $name reaches [llength $tile_pins] tile pins, expected one."
  }
  set iterm [lindex $tile_pins 0]
  set box [$iterm getBBox]
  set edge [expr { [[$iterm getInst] getOrient] == "MX" ? "top" : "bottom" }]
  place_port $name M5 $edge [expr { ([$box xMin] + [$box xMax]) / 2 }]
  incr video_count
}
if { $video_count != 2304 } {
  utl::error FLW 942 "Placed $video_count video ports, expected 2304."
}

# Clocks
#
# clk and scan_clk enter at the bottom of the channel between columns 1 and 2
# (tiles 2 and 4), 2 um apart, so that both trunks run up the channel to the
# stagger and clock muxes at the spine centre.
set left_tile [[$block findInst u_tile2] getBBox]
set right_tile [[$block findInst u_tile4] getBBox]
set centre [expr { ([$left_tile xMax] + [$right_tile xMin]) / 2 }]
place_port clk M5 bottom [nearest_track M5 x [expr { $centre - $dbu }]]
place_port scan_clk M5 bottom [nearest_track M5 x [expr { $centre + $dbu }]]

# Left edge
#
# Resets, aclk and scan first, then the AXI4-Lite channels, listed from the
# top down on every fourth M4 track and centred on the spine.
set lower_row [[$block findInst u_tile0] getBBox]
set upper_row [[$block findInst u_tile1] getBBox]
set spine_centre [expr { ([$lower_row yMax] + [$upper_row yMin]) / 2 }]
set names {aclk aresetn rst_n scan_en}
foreach pattern {scan_in* scan_out* axil_aw* axil_w* axil_b* axil_ar* axil_r*} {
  set group {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend group [$bterm getName]
    }
  }
  lappend names {*}[lsort -dictionary $group]
}

set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set step [expr { 4 * ([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) }]
set top [nearest_track M4 y [expr { $spine_centre + ([llength $names] - 1) * $step / 2 }]]
foreach name $names {
  place_port $name M4 left $top
  set top [expr { $top - $step }]
}

# Every port must have its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 943 "[llength $unplaced] ports have no pin place: [lrange $unplaced 0 9]"
}
