# Listed repeaters on a routed ECO result (the top's or the tile's), routed
# incrementally
#
# Run by eco.mk through the flow's RUN_SCRIPT on fix_input.odb (the ECO's
# 5_route.odb) and fix_input.sdc, with FIX_LIST naming the list and
# FIX_PREFIX, if set, the new cells' and nets' names (PREFIX_N and
# PREFIX_net_N; slew_listed without it). Each line
# "repeater INST PIN CELL X Y" puts a new CELL at (X, Y) um in front of the
# load pin INST/PIN, on a net of its own; the pin's old net keeps its other
# pins and loses its wires, so that both nets are routed again. The list
# gives the place, since the channels between the tiles are placement
# blockages and a net's halfway point often lies inside a tile.
#
# Every other cell is locked while the new ones are legalized, only the
# nets whose pins changed are routed again (an incremental global route,
# then the detailed router's incremental pass and its repair passes, as in
# eco.tcl), and fillers are placed again. A line that does not parse, an
# unknown instance, pin or cell, a pin without exactly one cell driver, a
# routing violation or an unrouted net stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design fix_input.odb fix_input.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set list_file $::env(FIX_LIST)
set prefix slew_listed
if { [info exists ::env(FIX_PREFIX)] } {
  set prefix $::env(FIX_PREFIX)
}
if { ![file readable $list_file] } {
  utl::error FLW 950 "fix: no list $list_file"
}
set stream [open $list_file]
set lines [split [read $stream] "\n"]
close $stream

remove_fillers
global_route -start_incremental

set new_cells {}
foreach line $lines {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 6 || [lindex $line 0] ne "repeater" } {
    utl::error FLW 951 "unparsed line in $list_file: $line"
  }
  lassign $line kind inst_name pin_name cell x y
  if { ![string is double -strict $x] || ![string is double -strict $y] } {
    utl::error FLW 952 "unparsed place in $list_file: $line"
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 953 "fix: no instance $inst_name"
  }
  set load [$inst findITerm $pin_name]
  if { $load eq "NULL" || [$load getNet] eq "NULL" } {
    utl::error FLW 954 "fix: no connected pin $inst_name/$pin_name"
  }
  set master [$db findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 955 "fix: no cell $cell"
  }
  set net [$load getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 || [llength [$net getBTerms]] > 0 } {
    utl::error FLW 956 "fix: the net [$net getName] of $inst_name/$pin_name has [llength $drivers] cell drivers\
      and [llength [$net getBTerms]] ports"
  }
  set index [expr { [llength $new_cells] + 1 }]
  set repeater [odb::dbInst_create $block $master ${prefix}_$index]
  $repeater setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $repeater setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${prefix}_net_$index]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $branch
  $load disconnect
  $load connect $branch
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend new_cells $repeater
  utl::report "fix: $cell ${prefix}_$index at ($x, $y) um in front of $inst_name/$pin_name on [$net getName]"
}
if { [llength $new_cells] == 0 } {
  utl::error FLW 957 "fix: $list_file lists no repeater"
}

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set box [$inst getBBox]
  utl::report [format "fix: %s legalized at (%.3f, %.3f) um" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_fix_congestion.rpt

# Detailed routing: the incremental pass, then repair passes (eco.tcl)
set start [clock seconds]
set drc_report $::env(REPORTS_DIR)/5_5_fix_drc.rpt
file delete $drc_report
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 3 1
utl::report "fix: [detailed_route_num_drvs] violations after the incremental pass, [expr { [clock seconds] - $start }] s"
foreach drc_cost { 8 16 } fixed_cost { 16 24 } {
  foreach offset { 0 -1 -2 -3 -4 -5 -6 } {
    if { [detailed_route_num_drvs] == 0 } {
      break
    }
    drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
    utl::report "fix: [detailed_route_num_drvs] violations after a repair pass"
  }
}
set violations [detailed_route_num_drvs]
drt::step_end
utl::report "fix: detailed routing took [expr { [clock seconds] - $start }] s"
if { $violations > 0 } {
  write_db $::env(RESULTS_DIR)/5_5_fix-failed.odb
  utl::error FLW 958 "fix: $violations routing violations left, see $drc_report"
}
if { ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/5_5_fix-failed.odb
  utl::error FLW 959 "fix: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/fix_input.sdc $::env(RESULTS_DIR)/5_route.sdc
