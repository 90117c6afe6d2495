# Listed edits for the top's ECO (sourced by eco_hook.tcl)
#
# ECO_HOLD_LISTS names the lists, one edit a line: "hold PIN NEED" puts a
# delay cell in front of the pin, on a net of its own, at the pin's
# location, chosen as the ECO's own hold fix chooses (hold_fix.tcl): the
# smallest that gives NEED ps at FF within the pin's setup slack less
# ECO_SETUP_GUARD; "size INST CELL" gives an instance another master. A pin
# in several lists takes one cell, for its largest need. The ECO then
# legalizes and routes them with its own changes. A list that is missing, a
# name that matches nothing, an unknown cell or a line that does not parse
# stops the ECO. The edits are made once, in the first round.
if { ![info exists ::eco_hold_pins_done] } {
  set ::eco_hold_pins_done 1
  if { ![info exists ::env(ECO_HOLD_LISTS)] || [llength $::env(ECO_HOLD_LISTS)] == 0 } {
    utl::error FLW 920 "ECO: ECO_HOLD_LISTS names no list"
  }
  set needs [dict create]
  set sizes {}
  foreach list_file $::env(ECO_HOLD_LISTS) {
    if { ![file readable $list_file] } {
      utl::error FLW 919 "ECO: no list $list_file"
    }
    set stream [open $list_file]
    set lines [split [read $stream] "\n"]
    close $stream
    foreach line $lines {
      set line [string trim $line]
      if { $line eq "" || [string index $line 0] eq "#" } {
        continue
      }
      if { [llength $line] != 3 || [lindex $line 0] ni {hold size} } {
        utl::error FLW 921 "unparsed line in $list_file: $line"
      }
      lassign $line kind name value
      if { $kind eq "size" } {
        lappend sizes $name $value
        continue
      }
      if { ![string is double -strict $value] } {
        utl::error FLW 925 "unparsed need in $list_file: $line"
      }
      if { ![dict exists $needs $name] || [dict get $needs $name] < $value } {
        dict set needs $name $value
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach { name cell } $sizes {
    if { [get_lib_cells -quiet $cell] eq "" } {
      utl::error FLW 923 "ECO list: no cell $cell"
    }
    set insts [get_cells -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    if { [llength $insts] != 1 } {
      utl::error FLW 924 "ECO list: $name matches [llength $insts] instances"
    }
    set inst [sta::sta_to_db_inst [lindex $insts 0]]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr resized
  }
  # Setup slack is read for every pin before the first cell goes in
  set pins {}
  dict for {name need} $needs {
    set found [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    if { [llength $found] != 1 } {
      utl::error FLW 922 "ECO list: $name matches [llength $found] pins"
    }
    lappend pins [lindex $found 0] $need [get_property [lindex $found 0] slack_max]
  }
  set inserted 0
  set skipped {}
  foreach { pin need setup } $pins {
    set cell [hold_fix_cell $need [expr { $setup - $::env(ECO_SETUP_GUARD) }]]
    if { $cell eq "" } {
      lappend skipped [get_full_name $pin]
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
  if { [llength $skipped] } {
    utl::warn FLW 926 "ECO list: no setup slack for a delay cell at [join $skipped {, }]"
  }
  utl::report "ECO: from [llength $::env(ECO_HOLD_LISTS)] lists, $inserted hold cells inserted,\
    [llength $skipped] pins without setup slack for one, and $resized cells resized"
}
