# xbar_top sign-off constraints, mode func (times in ps, loads in fF)

# clk_core and clk_axi
# aclk comes from the same source as clk, and its rising edges fall on every
# second clk edge. The two clocks are timed together, with their trees balanced
# to the same insertion.
create_clock -name clk_core -period 1000 [get_ports clk]
create_clock -name clk_axi -period 2000 [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -hold 10 [get_clocks clk_axi]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Functional mode holds scan_en low. Every clock mux of the scan stagger then
# passes clk or aclk alone, so no generated clock is needed at its output, and
# scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the top's registers, which are
# balanced with the tiles' registers. Minimum delays are 0 at every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Video
# The PCS neighbours at the die edge leave 400 ps of each cycle to the path
# between the port and the tile's port register.
set video_inputs [get_ports {vin_tdata vin_tuser vin_tlast vin_tvalid vout_tready}]
set video_outputs [get_ports {vin_tready vout_tdata vout_tuser vout_tlast vout_tvalid}]
set_input_delay {*}$core -max 400 $video_inputs
set_input_delay {*}$core -min 0 $video_inputs
set_output_delay {*}$core -max 400 $video_outputs
set_output_delay {*}$core -min 0 $video_outputs

# AXI4-Lite
# The host side takes 900 ps of each 2 ns cycle of clk_axi.
set axil_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready axil_arvalid axil_araddr axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp}]
set_input_delay {*}$axi -max 900 $axil_inputs
set_input_delay {*}$axi -min 0 $axil_inputs
set_output_delay {*}$axi -max 900 $axil_outputs
set_output_delay {*}$axi -min 0 $axil_outputs

# Configuration read-back
# The bridge loads read_tile when it accepts an access and takes the selected
# tile's read data three cycles later. It accepts no other access while a read
# is in flight (an assertion in config_bridge checks this in every bench run),
# so read_tile is steady for three cycles before read_data samples it. The
# select fans out to 256 gates near the tiles' pins across the die. read_data
# drives the bridge's response_data output, whose name its flops take.
set_multicycle_path -setup 3 -from [get_cells u_config_bridge.read_tile*] -to [get_cells u_config_bridge.response_data*]
set_multicycle_path -hold 2 -from [get_cells u_config_bridge.read_tile*] -to [get_cells u_config_bridge.response_data*]

# Resets
# rst_n and aresetn are asynchronous, and each enters a three-stage
# synchroniser on its own clock. Each also closes its ports at once through
# gates: rst_n the video ports and the tiles' vin_tvalid and vout_tready pins,
# aresetn the AXI4-Lite handshakes. One period of the pin's clock bounds the
# route to the first stage and, less the port's output budget, the path
# through the gates. Hold is cut because the synchroniser takes any arrival
# and a port that closes early refuses nothing that it would have taken.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Scan
# Scan data moves only in mode shift. With scan_en low every flop loads D, so
# the scan joins carry nothing here and are cut: the scan ports, and every path
# out of a tile's scan_out. That pin leaves the tile's lockup latch, and a join
# to the next tile across the die would be timed as a half-cycle path. The
# port delays of 0 are there only so that the cuts apply to real paths.
set_input_delay {*}$core -max 0 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 0 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
set_false_path -from [get_ports scan_in]
set_false_path -through [get_pins u_tile*/scan_out*]
set_false_path -to [get_ports scan_out]
