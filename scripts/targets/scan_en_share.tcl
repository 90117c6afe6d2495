# scan_en's arrival at each tile's pin against the tile's share, at the edge out of shift
#
# The tile is signed off with scan_en arriving SHARE ps after its registers'
# mean clock edge (the scan_en_share of constraints/xbar_tile.shift.sdc). At
# the top, scan_en has 2.0 ns outside the die, counted from the top's own
# registers, and then its path to each tile's pin. This reads, for every
# tile, the time from that tile's registers' mean clock edge to scan_en's
# late arrival at its pin: the arrival, counted from the top registers' mean
# clock edge, less the clock's arrival at the tile's clk pin and the tile's
# own mean latency from that pin (LATENCY, xbar_tile_latency.txt). Each
# must be no more than the share.
#
# The case is the edge out of shift before the capture edge of clk: the
# top's func constraints (SDC), then scripts/flat_capture.sdc (CAPTURE_SDC).
# There every tile's registers are on the balanced tree of clk, so the
# figure is the farthest tile's. The edge into shift gives each tile on
# phase k a quarter period more per step, and the tiles on phase 0 are on
# the same tree as the top's registers, so its figures are not larger by
# more than the two trees' difference; this script does not compute them
# (the timer did not finish on the shift constraints in 30 minutes).
# Settings: LIBERTY, ODB, SPEF, SDC, CAPTURE_SDC, TILE_SDC (the tile's shift
# constraints, for the share) or SHARE_PS, and LATENCY.

source [file join [file dirname [info script]] common.tcl]

# The share
set share [setting SHARE_PS ""]
if { $share eq "" } {
  set handle [open [readable_file TILE_SDC [setting TILE_SDC]]]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^set scan_en_share (\d+(?:\.\d+)?)\s*$} $text -> share] } {
    cannot_judge "setup: no 'set scan_en_share N' in $::env(TILE_SDC)"
  }
}
if { ![string is double -strict $share] } {
  cannot_judge "setup: share $share is not a number"
}

# The tile's mean latency from its clk pin
set handle [open [readable_file LATENCY [setting LATENCY]]]
set text [read $handle]
close $handle
if { ![regexp -line {^mean (\d+(?:\.\d+)?)\s*$} $text -> latency] } {
  cannot_judge "setup: no 'mean N' in $::env(LATENCY)"
}

read_libraries
read_db [readable_file ODB [setting ODB]]
set parasitics [read_parasitics]

# Clock arrivals in mode func, where scan_en is held low and reaches no
# clock pin through the clock muxes: the mean of the top's own registers of
# clk_core, from which the ports' budgets count (at_mean_arrival in the
# constraints), and each tile's clk pin. Each is midway between early and
# late, as for the budgets.
read_sdc [readable_file SDC [setting SDC]]
set_propagated_clock [all_clocks]
set sum 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { [regexp {^u_tile\d+/} [get_full_name $pin]] } {
    continue
  }
  set sum [expr { $sum + ([rising_edge_arrival $pin max] + [rising_edge_arrival $pin min]) / 2.0 }]
  incr count
}
if { $count == 0 } {
  cannot_judge "no register of clk_core at the top"
}
set reference [expr { $sum / $count }]
figure "top registers' mean clock arrival" $reference ps "($count registers of clk_core)"
set edges [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set clock [get_pins [$inst getName]/clk]
    if { [llength $clock] != 1 } {
      cannot_judge "no pin clk on [$inst getName]"
    }
    dict set edges [$inst getName] [expr { ([rising_edge_arrival $clock max] + [rising_edge_arrival $clock min]) / 2.0 }]
  }
}

# The edge out of shift. The input delay of scan_en counts from the ideal
# clock edge here, and the top's mean arrival is added to it below: with the
# reference register that sign-off's constraints take, the timer did not
# finish the path reports on this design in 30 minutes.
read_sdc [readable_file CAPTURE_SDC [setting CAPTURE_SDC]]
puts "scan_en at the tiles' pins, edge out of shift, parasitics from $parasitics,\
  share $share ps, tile latency $latency ps"

set worst -Inf
set tiles 0
dict for {name edge} $edges {
  set data [get_pins $name/scan_en]
  if { [llength $data] != 1 } {
    cannot_judge "no pin scan_en on $name"
  }
  # The pin's late arrival, from the report of its worst path
  set report [file tempfile report_path]
  close $report
  report_checks -through $data -path_delay max -format end -digits 2 > $report_path
  set handle [open $report_path]
  set lines [split [read $handle] \n]
  close $handle
  file delete $report_path
  set arrival ""
  foreach line $lines {
    if { [regexp {^(\S+) \(xbar_tile\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin required actual slack]
         && $pin eq "$name/scan_en" } {
      set arrival $actual
    }
  }
  if { $arrival eq "" } {
    cannot_judge "no timed path from scan_en through $name/scan_en in the report"
  }
  set after [expr { $arrival + $reference - $edge - $latency }]
  figure "scan_en after $name edge" $after ps [format "(arrival %.2f from the ideal edge, clk pin %.2f)" $arrival $edge]
  set worst [expr { max($worst, $after) }]
  incr tiles
}
if { $tiles == 0 } {
  cannot_judge "no tile instance in $::env(ODB)"
}
judge "scan_en share" $worst <= $share ps
finish "scan_en share"
