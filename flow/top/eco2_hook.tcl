# The hook of the top's second ECO round (ECO_PRE_REPAIR_TCL, eco.mk): the
# first round's hook, then the repeaters listed in eco2_repeaters.txt
#
# Sign-off read two slew misses on the first round's result, at SS, TT and
# FF alike (up to 0.3746 ns against 0.32): the inputs of two repeaters of
# the configuration address, each at the end of a 123 to 151 um route from
# its driver down to the die's bottom rows. Since the miss hardly changes
# with the corner, it is the route's resistance, not the driver. The
# stage's repair counts both nets as repaired and changes nothing on them
# (base_eco2's first try: "Found 2 slew violations", 0 resized, 0 buffers),
# since it rebuffers along its own Steiner estimate of the net, which
# meets the limit. Each line "repeater PIN CELL" puts CELL in front of the
# load pin PIN, halfway between the pin and its net's driver, on a net of
# its own. A line that does not parse, a pin that matches no single pin, a
# pin without a single driver or an unknown cell stops the round. The edits
# are made once.
source $::env(TOP_FLOW_DIR)/eco_hook.tcl
if { ![info exists ::eco2_repeaters_done] } {
  set ::eco2_repeaters_done 1
  set list_file $::env(TOP_FLOW_DIR)/eco2_repeaters.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $list_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set inserted 0
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 3 || [lindex $line 0] ne "repeater" } {
      utl::error FLW 943 "unparsed line in $list_file: $line"
    }
    lassign $line kind name cell
    if { [get_lib_cells -quiet $cell] eq "" } {
      utl::error FLW 944 "$list_file: no cell $cell"
    }
    set pins [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    if { [llength $pins] != 1 } {
      utl::error FLW 945 "$list_file: $name matches [llength $pins] pins"
    }
    set pin [lindex $pins 0]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set load [$inst findITerm [get_property $pin lib_pin_name]]
    set drivers {}
    foreach iterm [[$load getNet] getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        lappend drivers $iterm
      }
    }
    if { [llength $drivers] != 1 } {
      utl::error FLW 946 "$list_file: the net of $name has [llength $drivers] cell drivers"
    }
    set a [$load getBBox]
    set b [[lindex $drivers 0] getBBox]
    set x [expr { ([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4.0 / $dbu }]
    set y [expr { ([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4.0 / $dbu }]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name slew_listed -net_name slew_listed_net
    utl::report [format "ECO: %s in front of %s at (%.1f, %.1f) um" $cell $name $x $y]
    incr inserted
  }
  utl::report "ECO: from $list_file, $inserted repeaters inserted"
}
