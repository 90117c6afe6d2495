# xbar_tile sign-off constraints, mode shift (times in ps, loads in fF)

# clk_scan
# In shift the top feeds the tile's clk pin with scan_clk, delayed to the
# tile's phase through its clock mux.
create_clock -name clk_scan -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# scan_en is high in shift, but it is a timed input here and no case
# analysis holds it.

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Scan
# scan_out leaves the lockup latch when it opens at the falling edge (2.5 ns).
# With 2.0 ns outside, the latch and its wire to the pin get 5.0 - 2.0 - 2.5 =
# 0.5 ns. scan_in comes from a die port with 2.0 ns at the top, or from another
# tile's latch. From a tile on the same phase that join arrives about 2.5 + 0.4
# ns after the edge, so scan_in gets 3.0 ns outside and the tile keeps 2.0 ns
# to the first flop of the chain.
set_input_delay {*}$scan -max 3000 [get_ports scan_in]
set_input_delay {*}$scan -min 0 [get_ports scan_in]
set_output_delay {*}$scan -max 2000 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# scan_en
# scan_en changes only while every clock is stopped, at least one shift
# period after the last edge and one before the next (interface
# specification, Scan). Its share here is what the top leaves of the shift
# period after its 2.0 ns outside the die and its route to the tile's pin,
# counted from the tile's registers' clock edge; the edge out of shift,
# before the capture edge of clk, gives the farthest tile the least, since
# the tiles on later scan phases gain a quarter period a step on the edge
# into shift. make check-scan-en-share reads the top's arrival at every
# tile's pin against this share. Setup is checked against the next edge,
# and hold against the edge one period before the change, since no edge of
# the same period follows it. The scan benches assert the protocol.
set scan_en_share 3500
set_input_delay {*}$scan -max $scan_en_share [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Functional pins
# These keep their func budgets against clk_scan. The flops behind them load
# scan data in this mode, so the checks repeat the func hold checks on the
# same tree and are easy for setup.
set link_inputs [get_ports {ingress_out_credit middle_in_data middle_out_credit egress_in_data}]
set link_outputs [get_ports {ingress_out_data middle_in_credit middle_out_data egress_in_credit}]
set_input_delay {*}$scan -max 650 $link_inputs
set_input_delay {*}$scan -min 0 $link_inputs
set_output_delay {*}$scan -max 650 $link_outputs
set_output_delay {*}$scan -min 0 $link_outputs

set video_inputs [get_ports {vin_tdata vin_tuser vin_tlast vin_tvalid vout_tready}]
set video_outputs [get_ports {vin_tready vout_tdata vout_tuser vout_tlast vout_tvalid}]
set_input_delay {*}$scan -max 480 $video_inputs
set_input_delay {*}$scan -min 0 $video_inputs
set_output_delay {*}$scan -max 480 $video_outputs
set_output_delay {*}$scan -min 0 $video_outputs

set config_inputs [get_ports {rst_n cfg_sel cfg_write cfg_addr cfg_wdata cfg_take cfg_force}]
set_input_delay {*}$scan -max 650 $config_inputs
set_input_delay {*}$scan -min 0 $config_inputs
set_output_delay {*}$scan -max 650 [get_ports cfg_rdata]
set_output_delay {*}$scan -min 0 [get_ports cfg_rdata]

# tile_id is tied to the tile's number at the top and never changes once power
# is up. One functional period bounds its cone here too, and its hold check is
# cut because the pin never toggles in operation.
set_max_delay 1000 -ignore_clock_latency -from [get_ports tile_id]
set_false_path -hold -from [get_ports tile_id]
