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
# The capture case judges the paths from scan_en alone: the worst slack at
# the data pins that scan_en reaches through combinational cells, in the top
# and in every tile. A path search from the port itself
# (find_timing_paths -from) ran for more than an hour without a result on
# the top's layout. A pin that other logic reaches too (a clock gate's
# latch) counts with its worst path from anywhere, which can only make the
# figure worse.
set output [open $report w]
puts $output "Flat timing, mode $mode, corner $corner"
close $output
if { $mode eq "capture" } {
  set endpoints {}
  set visited [dict create]
  set nets [get_nets scan_en]
  if { [llength $nets] != 1 } {
    puts "FLAT FAIL: capture $corner: no net scan_en at the top"
    exit 1
  }
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net] {
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        set name [get_full_name $pin]
        if { [dict exists $visited $name] } {
          continue
        }
        dict set visited $name 1
        # A tile's pin: on to the net of that name inside it
        if { [get_property $pin is_hierarchical] } {
          set inner [get_nets -quiet $name]
          if { [llength $inner] != 1 } {
            puts "FLAT FAIL: capture $corner: no net inside $name"
            exit 1
          }
          lappend next $inner
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] } {
          # A register's, latch's or clock gate's data or enable pin. A clock
          # pin (CLK in the kit) is not a data endpoint: the stagger's clock
          # muxes, whose selects scan_en drives, pass clk on to them.
          if { [get_property $pin is_register_clock] || [get_property $pin lib_pin_name] eq "CLK" } {
            continue
          }
          lappend endpoints $pin
        } else {
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  if { [llength $endpoints] == 0 } {
    puts "FLAT FAIL: capture $corner: scan_en reaches no register"
    exit 1
  }
  set slacks {}
  foreach side {max min} {
    set worst ""
    set unconstrained 0
    foreach pin $endpoints {
      set slack [get_property $pin slack_$side]
      if { $slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20 } {
        incr unconstrained
        continue
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_pin $pin
      }
    }
    if { $worst eq "" } {
      puts "FLAT FAIL: capture $corner: no $side slack at the pins that scan_en reaches"
      exit 1
    }
    if { $unconstrained } {
      puts "FLAT FAIL: capture $corner: $unconstrained of the pins that scan_en reaches have no $side check"
      exit 1
    }
    lappend slacks $worst
    set worst_pins($side) $worst_pin
  }
  puts "FLAT capture $corner: [llength $endpoints] register pins reached from scan_en"
  lassign $slacks setup hold
  # slack_max and slack_min are in the time unit of the reports (ps)
  set setup [expr { $setup * 1e-12 }]
  set hold [expr { $hold * 1e-12 }]
} else {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
}
if { $mode eq "capture" } {
  report_checks -to $worst_pins(max) -path_delay max -digits 1 -fields {slew cap fanout} >> $report
  report_checks -to $worst_pins(min) -path_delay min -digits 1 -fields {slew cap fanout} >> $report
} else {
  report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $report
}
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
