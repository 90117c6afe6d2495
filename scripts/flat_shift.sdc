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
  foreach pin {ingress_out_credit middle_in_data middle_out_credit egress_in_data rst_n cfg_sel cfg_write cfg_addr cfg_wdata cfg_take cfg_force} {
    lappend late_inputs $tile/$pin*
  }
}
set_false_path -through [get_pins $late_inputs]
