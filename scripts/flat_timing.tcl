# Flat timing of the top with every tile's own netlist and parasitics
#
# sta -no_init -exit scripts/flat_timing.tcl, with MODE (func, shift, or
# capture for scan_en's edge out of shift against clk, scripts/flat_capture.sdc),
# CORNER (SS or FF, as sign-off names its parasitics), TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF and
# REPORT. EXTRA_SDC, when set, is read after the mode's constraints.
# Prints one line per check and exits 1 on a miss or on anything it cannot
# read.
proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set mode [need MODE]
set corner [need CORNER]
set report [need REPORT]
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if { ![file readable [need $name]] } {
    puts "FLAT FAIL: $name ($::env($name)) cannot be read"
    exit 1
  }
}

# Kit cells at the corner
set corner_tag [dict get {slow SS fast FF typical TT SS SS FF FF TT TT} $corner]
set platform [need FLOW_HOME]/platforms/asap7/lib/NLDM
set libraries [glob -nocomplain $platform/*_${corner_tag}_nldm_*.lib*]
set libraries [lsearch -all -inline -regexp $libraries {_(R|L|SL)VT_}]
if { [llength $libraries] == 0 } {
  puts "FLAT FAIL: no Liberty for corner $corner"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}

# Netlists and parasitics, one SPEF for each tile instance
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xbar_top
read_spef $::env(TOP_SPEF)
for { set tile 0 } { $tile < 8 } { incr tile } {
  read_spef -path u_tile$tile $::env(TILE_SPEF)
}

set ::clock_tree_built 1
if { $mode ni {func shift capture} } {
  puts "FLAT FAIL: MODE $mode is not func, shift or capture"
  exit 1
}
read_sdc constraints/xbar_top.[expr { $mode eq "capture" ? "func" : $mode }].sdc
if { $mode eq "capture" } {
  read_sdc [file join [file dirname [info script]] flat_capture.sdc]
}
# The shift constraints cut paths at the tiles' pins, which are hierarchical
# here (scripts/flat_shift.sdc)
if { $mode eq "shift" } {
  read_sdc [file join [file dirname [info script]] flat_shift.sdc]
}
if { [info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne "" } {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Checks
# The capture case judges the paths from scan_en alone
set output [open $report w]
puts $output "Flat timing, mode $mode, corner $corner"
close $output
if { $mode eq "capture" } {
  set from [list -from [get_ports scan_en]]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "FLAT FAIL: capture $corner: no $side path from scan_en"
      exit 1
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  lassign $slacks setup hold
  set setup [expr { $setup * 1e-12 }]
  set hold [expr { $hold * 1e-12 }]
} else {
  set from {}
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
}
report_checks {*}$from -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report
report_checks {*}$from -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report
report_tns -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance >> $report

set failed 0
foreach {name slack} [list setup $setup hold $hold] {
  set picoseconds [expr { $slack * 1e12 }]
  set verdict [expr { $picoseconds >= 0 ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  puts [format "FLAT %s %s %s %s slack %.1f ps" $verdict $mode $corner $name $picoseconds]
}
exit $failed
