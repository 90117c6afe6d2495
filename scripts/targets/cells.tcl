# Utilization, hold-buffer area and SLVT share of one level

source [file join [file dirname [info script]] common.tcl]

set level [setting LEVEL]
set hold_limit [setting HOLD_LIMIT_PCT 8]
set slvt_limit [setting SLVT_LIMIT_PCT 25]

# Standard cells are the logic cells: no taps, fill, decaps or blocks
proc standard_cell { master } {
  return [expr { [string match CORE* [$master getType]] && [$master getType] != "CORE_SPACER"
    && [$master getType] != "CORE_WELLTAP" }]
}

proc area { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Standard-cell area over the core area that the blocks leave free, in %
proc utilization { block } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set free [expr { $free - [area $master $dbu] }]
    } elseif { [standard_cell $master] } {
      set cells [expr { $cells + [area $master $dbu] }]
    }
  }
  return [expr { 100 * $cells / $free }]
}

# Starting utilization, on the floorplan before any repair
set floorplan [setting FLOORPLAN_ODB ""]
if { $floorplan != "" } {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db [readable_file FLOORPLAN_ODB $floorplan]
  set start [utilization [[$floorplan_db getChip] getBlock]]
  if { $level == "xbar_tile" } {
    set planned [setting START_UTILIZATION_PCT 52]
    set tolerance [setting START_TOLERANCE_PCT 2]
    figure utilization_start_pct $start % "planned $planned%"
    judge utilization_start_off_plan_pct [expr { abs($start - $planned) }] <= $tolerance "%"
  } else {
    figure utilization_start_pct $start %
  }
}

read_db [readable_file ODB [setting ODB]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
figure utilization_final_pct [utilization $block] % \
  [expr { [llength [block_instances]] ? "standard cells over the core less the tiles" : "standard cells over the core" }]

# Hold buffers
#
# Every stage names the cells that it inserts for hold by one rule: the
# resizer's holdN, the flow's endpoint fix (flow/common/hold_fix.tcl)
# hold_fixN and the top's listed pins (flow/top/eco_hold_pins.tcl)
# hold_listedN. The names stay when a cell is resized later. Each must still
# be a buffer or delay cell (one input, one output), or the name tells
# nothing. Any other leaf name in the style of an inserted hold cell (hold_,
# a word and a number) fails the check, so that a new stage's cells can't go
# uncounted.
set hold_rule {^hold(_fix|_listed)?_?\d*$}
set hold_style {^hold_[A-Za-z_]*\d*$}
set total_area 0.0
set cells 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set hold_kinds [dict create]
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![standard_cell $master] } {
    continue
  }
  set total_area [expr { $total_area + [area $master $dbu] }]
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
  set leaf [lindex [split [$inst getName] "/."] end]
  if { ![regexp $hold_rule $leaf] && [regexp $hold_style $leaf] } {
    cannot_judge "hold_cell_uncounted: [$inst getName] is named like an inserted hold cell, but no counting rule takes it"
  }
  if { [regexp $hold_rule $leaf] } {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "SIGNAL" } {
        continue
      }
      if { [$mterm getIoType] == "INPUT" } {
        incr inputs
      } elseif { [$mterm getIoType] == "OUTPUT" } {
        incr outputs
      }
    }
    if { $inputs != 1 || $outputs != 1 } {
      cannot_judge "[$inst getName] is a [$master getName], not a buffer"
    }
    set hold_area [expr { $hold_area + [area $master $dbu] }]
    incr hold_count
    dict incr hold_masters [$master getName]
    regexp {^hold(_fix|_listed)?} $leaf kind
    dict incr hold_kinds $kind
  }
}
if { $cells == 0 } {
  cannot_judge "no standard cells in [setting ODB]"
}

puts "$cells standard cells, [format %.1f $total_area] um2"
puts "$hold_count hold buffers, [format %.1f $hold_area] um2: [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]"
puts "hold buffers by name: [lsort -stride 2 -index 0 $hold_kinds]"
judge hold_buffer_area_pct [expr { 100 * $hold_area / $total_area }] < $hold_limit %
puts "$slvt SLVT cells"
judge slvt_cells_pct [expr { 100.0 * $slvt / $cells }] <= $slvt_limit %

finish "Cell targets of $level"
