# The top's ECO hook: the listed edits that the flow's constraints do not show
#
# eco_hold_pins.txt has one edit a line: "hold PIN NEED" puts a delay cell in
# front of the pin, on a net of its own, at the pin's location, chosen as the
# ECO's own hold fix chooses (hold_fix.tcl): the smallest that gives NEED ps
# at FF within the pin's setup slack less ECO_SETUP_GUARD; "size INST CELL"
# gives an instance another master. The ECO then legalizes and routes
# them with its own changes. A name that matches nothing, an unknown cell or
# a line that does not parse stops the ECO. The edits are made once, in the
# first round.
if { ![info exists ::eco_hold_pins_done] } {
  set ::eco_hold_pins_done 1
  set list_file $::env(TOP_FLOW_DIR)/eco_hold_pins.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set resized 0
  set stream [open $list_file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 3 || [lindex $line 0] ni {hold size} } {
      utl::error FLW 921 "unparsed line in $list_file: $line"
    }
    lassign $line kind name cell
    set escaped [string map {"\[" "\\\[" "\]" "\\\]"} $name]
    if { $kind eq "size" } {
      if { [get_lib_cells -quiet $cell] eq "" } {
        utl::error FLW 923 "$list_file: no cell $cell"
      }
      set insts [get_cells -quiet $escaped]
      if { [llength $insts] != 1 } {
        utl::error FLW 924 "$list_file: $name matches [llength $insts] instances"
      }
      set inst [sta::sta_to_db_inst [lindex $insts 0]]
      $inst swapMaster [[ord::get_db] findMaster $cell]
      incr resized
      continue
    }
    set pins [get_pins -quiet $escaped]
    if { [llength $pins] != 1 } {
      utl::error FLW 922 "$list_file: $name matches [llength $pins] pins"
    }
    set pin [lindex $pins 0]
    if { ![string is double -strict $cell] } {
      utl::error FLW 925 "unparsed need in $list_file: $line"
    }
    set budget [expr { [get_property $pin slack_max] - $::env(ECO_SETUP_GUARD) }]
    set cell [hold_fix_cell $cell $budget]
    if { $cell eq "" } {
      utl::warn FLW 926 "$list_file: no setup slack for a delay cell at $name"
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    unset_dont_use [get_lib_cells $cell]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list $x $y] -buffer_name hold_listed -net_name hold_listed_net
    incr inserted
  }
  close $stream
  utl::report "ECO: from $list_file, $inserted hold cells inserted and $resized cells resized"
}
