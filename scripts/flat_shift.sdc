# Flat timing in shift: the cut at the tiles' functional input pins
#
# constraints/xbar_top.shift.sdc cuts the functional paths between the top's
# phase-0 registers and the tiles on phases 1 to 3 at the tiles' functional
# pins: -to the input pins, -through the output pins. They carry nothing in
# shift, since scan_en deselects the functional input of every scan flop. In
# the flat netlist those pins are hierarchical and end no path, so the cut
# at the input pins is given again here as -through. The pin list is the
# shift constraints' own.
set late_inputs {}
foreach tile {u_tile2 u_tile7 u_tile4 u_tile1 u_tile6 u_tile3} {
  foreach pin {ingress_out_credit middle_in_data middle_out_credit egress_in_data rst_n vin_tvalid vout_tready cfg_sel cfg_write cfg_addr cfg_wdata cfg_take cfg_force} {
    lappend late_inputs $tile/$pin*
  }
}
set_false_path -through [get_pins $late_inputs]

# Scan port budgets from the top's own registers, scan_en's too
# In the top's sign-off the tiles are timing views, so the scan ports count
# from the mean arrival of the top's own registers, all but eight of them on
# phase 0. Here the tiles' registers count too, on all four phases, which put
# that mean 1.93 ns after phase 0 and read hold misses of over a nanosecond
# at scan_out. The budgets are set again from the top register nearest the
# mean of the top's own registers, as sign-off picks it.
set top_arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  if { $clock ne "clk_scan" } {
    continue
  }
  dict for {pin corners} $pins {
    if { [string match u_tile* [sta::get_full_name $pin]] } {
      continue
    }
    lappend top_arrivals [list $pin [tcl::mathfunc::max {*}[dict values $corners]]]
  }
}
if { [llength $top_arrivals] == 0 } {
  error "flat_shift.sdc: no top register on clk_scan"
}
set top_mean [expr { [::tcl::mathop::+ {*}[lmap entry $top_arrivals { lindex $entry 1 }]] / [llength $top_arrivals] }]
set reference [lindex [lsort -real -index 1 [lmap entry $top_arrivals {
  list [lindex $entry 0] [expr { abs([lindex $entry 1] - $top_mean) }]
}]] 0 0]
puts [format "Flat shift: scan ports count from %s (top mean %.1f ps over %d registers)" \
  [sta::get_full_name $reference] [expr { $top_mean * 1e12 }] [llength $top_arrivals]]
set_input_delay -clock clk_scan -reference_pin $reference -max 2000 [get_ports scan_in]
set_input_delay -clock clk_scan -reference_pin $reference -min 0 [get_ports scan_in]
set_output_delay -clock clk_scan -reference_pin $reference -max 2000 [get_ports scan_out]
set_output_delay -clock clk_scan -reference_pin $reference -min 0 [get_ports scan_out]
set_input_delay -clock clk_scan -reference_pin $reference -max 2000 [get_ports scan_en]
set_input_delay -clock clk_scan -reference_pin $reference -min 0 [get_ports scan_en]
