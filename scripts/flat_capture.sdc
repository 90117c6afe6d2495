# Flat timing of the edge out of shift: scan_en against the capture edge of clk
#
# Read after constraints/xbar_top.func.sdc. scan_en falls while every clock
# is stopped, and the capture edge of clk (and of aclk at the top's AXI4-Lite
# registers) comes at least one shift period after it, of which the driver
# outside takes 2.0 ns (interface specification, Scan). The func constraints
# hold scan_en low, which is undone here, and the input counts from the same
# top register as the func budgets. One shift period is five periods of
# clk_core from the launch. The protocol's last clock edge before the change
# is at least one shift period earlier, so hold is checked against the edge
# five periods before the launch, as the shift constraints check it against
# the edge one shift period before. Only paths from scan_en are judged in
# this case.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup -start 5 -from [get_ports scan_en]
set_multicycle_path -hold -start 9 -from [get_ports scan_en]
