# Arrival of scan_en at its loads, flat across the hierarchy
#
# sta -no_init -exit scripts/reports/scan_en.tcl, with CORNER (SS, TT or FF),
# FLOW_HOME, TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF and REPORT.
#
# scan_en is not timed by the mode constraints: func holds it at 0 and shift
# at 1. This report gives its delay from the pin, driven as the constraints
# drive every input (a BUFx2), to the last scan enable, test enable and
# clock-mux select that it reaches: the time that a tester must wait after
# changing it with the clocks stopped. Exits 1 on anything it cannot read
# or when scan_en reaches no load.
proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "SCAN_EN FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [need CORNER]
set report [need REPORT]
if { $corner ni {SS TT FF} } {
  puts "SCAN_EN FAIL: corner $corner is not SS, TT or FF"
  exit 1
}
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if { ![file readable [need $name]] } {
    puts "SCAN_EN FAIL: $name ($::env($name)) cannot be read"
    exit 1
  }
}
set libraries [glob -nocomplain [need FLOW_HOME]/platforms/asap7/lib/NLDM/*_${corner}_nldm_*.lib*]
set libraries [lsearch -all -inline -regexp $libraries {_(R|L|SL)VT_}]
if { [llength $libraries] == 0 } {
  puts "SCAN_EN FAIL: no Liberty for corner $corner"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xbar_top
read_spef $::env(TOP_SPEF)
for { set tile 0 } { $tile < 8 } { incr tile } {
  read_spef -path u_tile$tile $::env(TILE_SPEF)
}

# A virtual clock only gives the arrivals a reference; no register is clocked
create_clock -name scan_en_reference -period 100000
set port [get_ports scan_en]
set_input_delay 0 -clock scan_en_reference $port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port

# The latest arrival over the paths that a -through or -to list picks
proc latest { args } {
  set paths [find_timing_paths -from [get_ports scan_en] {*}$args -unconstrained \
    -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  set last [lindex [get_property $path points] end]
  return [list [get_property $last arrival] \
    [get_full_name [get_property $path endpoint]]]
}

# Each tile through its scan_en pin, the top's other cells by their input
# pins, and the stagger's six clock muxes (u_select) by theirs
set parts {}
for { set tile 0 } { $tile < 8 } { incr tile } {
  dict set parts u_tile$tile [list -through [get_pins u_tile$tile/scan_en]]
}
set top_inputs {}
set mux_inputs {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if { [regexp {^u_tile[0-7]$} $name] } {
    continue
  }
  if { [regexp {^u_scan_stagger\..*u_select$} $name] } {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [regexp {/(A2|B2)$} [get_full_name $pin]] } {
        lappend mux_inputs $pin
      }
    }
  } else {
    lappend top_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
dict set parts top [list -to $top_inputs]

# A combinational pin ends no path, so the muxes are read by pin arrival
# on their select pins (A2 behind the select inverter, B2), which only
# scan_en reaches.
proc latest_arrival { pins } {
  set best {}
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if { ![string is double -strict $value] || abs($value) > 1e6 } {
        continue
      }
      if { $best eq {} || $value > [lindex $best 0] } {
        set best [list $value [get_full_name $pin]]
      }
    }
  }
  return $best
}

set output [open $report w]
puts $output "scan_en to its loads at $corner, flat"
puts $output "Netlists $::env(TOP_NETLIST) and $::env(TILE_NETLIST)"
puts $output "Parasitics $::env(TOP_SPEF) and $::env(TILE_SPEF)"
puts $output ""
puts $output [format "%-12s %10s  %s" part "latest ps" "latest load"]
set failed 0
dict for {part selection} $parts {
  set found [latest {*}$selection]
  if { $found eq {} } {
    puts "SCAN_EN FAIL: no path from scan_en into $part"
    set failed 1
    continue
  }
  lassign $found arrival endpoint
  puts $output [format "%-12s %10.1f  %s" $part $arrival $endpoint]
}
set found [latest_arrival $mux_inputs]
if { $found eq {} || [llength $mux_inputs] != 6 * 2 } {
  puts "SCAN_EN FAIL: the six clock muxes' selects ([llength $mux_inputs] input pins) have no arrival"
  set failed 1
} else {
  lassign $found arrival pin
  puts $output [format "%-12s %10.1f  %s" clock_muxes $arrival $pin]
}
set found [latest]
if { $found eq {} } {
  puts "SCAN_EN FAIL: scan_en reaches no load"
  exit 1
}
lassign $found arrival endpoint
if { $failed } {
  close $output
  exit 1
}
puts $output ""
puts $output [format "Latest: %.1f ps at %s" $arrival $endpoint]
puts $output ""
close $output
report_checks -from $port -unconstrained -path_delay max -digits 1 -fields {slew cap fanout} >> $report
puts [format "SCAN_EN %s latest %.1f ps at %s" $corner $arrival $endpoint]
exit $failed
