# The top's ECO hook: delay cells in front of the listed endpoints
#
# eco_hold_pins.txt names hold misses that only the shift mode shows, one
# pin and one cell a line. Each cell goes in front of its pin, on a net of
# its own, at the pin's location; the ECO then legalizes and routes it with
# its own changes. A name that matches no pin, or a line that does not
# parse, stops the ECO. The cells go in once, in the first round.
if { ![info exists ::eco_hold_pins_done] } {
  set ::eco_hold_pins_done 1
  set list_file $::env(TOP_FLOW_DIR)/eco_hold_pins.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set stream [open $list_file]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 2 } {
      utl::error FLW 921 "unparsed line in $list_file: $line"
    }
    lassign $line name cell
    set pins [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    if { [llength $pins] != 1 } {
      utl::error FLW 922 "$list_file: $name matches [llength $pins] pins"
    }
    if { [get_lib_cells -quiet $cell] eq "" } {
      utl::error FLW 923 "$list_file: no cell $cell"
    }
    set pin [lindex $pins 0]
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
  utl::report "ECO: $inserted listed hold cells inserted from $list_file"
}
