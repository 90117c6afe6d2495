# xbar_top sign-off constraints, mode shift (times in ps, loads in fF)

# clk_scan
# scan_clk is asynchronous to clk and aclk, and only these constraints define it.
create_clock -name clk_scan -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# scan_en is high in shift, but it is a timed input here and no case analysis
# holds the port. clk and aclk are not clocks in this mode, and the clock
# muxes' selects are held (below), so every clock mux of the scan stagger
# passes its phase of scan_clk alone and no generated clock is needed: the
# phases are the propagated delays of the stagger's inverter lines, a
# quarter period apart at SS. clk and aclk reach no register.


# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan_in and scan_out meet phase-0 registers, which set the mean arrival.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Scan ports
# The specification gives the scan ports 2.0 ns of the shift cycle outside.
set_input_delay {*}$scan -max 2000 [get_ports scan_in]
set_input_delay {*}$scan -min 0 [get_ports scan_in]
set_output_delay {*}$scan -max 2000 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# Clock muxes
# With scan_en timed and not held, the timer would pass clk and aclk through
# the muxes as data. In shift every mux selects its phase of scan_clk, so the
# two pins reach no register whatever they carry, and they are held at 0.
set_case_analysis 0 [get_ports {clk aclk}]

# The six muxes' selects are held at 1, the value that scan_en has
# throughout shift, so that each mux passes only its phase of scan_clk.
# scan_en changes only while every clock is stopped (interface
# specification, Scan), so no clock edge passes a mux while its select
# moves, and the path from scan_en to the selects carries no timing check.
# scan_en stays a timed input to every scan flop and clock gate. The selects
# have a net of their own, apart from the scan flops' enables.
set_case_analysis 1 [get_pins {u_scan_stagger.*.u_select/B2 u_scan_stagger.*.u_select_inverter/A}]

# scan_en
# The test protocol changes scan_en only while every clock is stopped, at
# least one shift period after the last clock edge and one before the next
# (interface specification, Scan). With 2.0 ns outside, setup is checked
# against the next edge of each phase, which is the first scan_clk edge on
# entering shift. Hold is checked against the edge one period before the
# change, since no edge of the same period follows it: a phase-3 register
# would otherwise read the change against its own late edge of that period,
# which the protocol never gives. The scan benches assert the protocol.
set_input_delay {*}$scan -max 2000 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Resets
# rst_n and aresetn are asynchronous, and each enters a three-stage
# synchroniser. One functional period of its clock bounds the route to the
# first stage here too, and hold is cut because the synchroniser takes any
# arrival.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Video and AXI4-Lite ports
# Every flop loads its scan input while scan_en is high, so no functional input
# is captured and no functional output is sampled in shift. These ports have
# budgets in func only, and their paths are cut here. The delays of 0 are there
# only so that the cuts apply to real paths.
set functional_inputs [get_ports {vin_tdata vin_tuser vin_tlast vin_tvalid vout_tready axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready axil_arvalid axil_araddr axil_rready}]
set functional_outputs [get_ports {vin_tready vout_tdata vout_tuser vout_tlast vout_tvalid axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp}]
set_input_delay {*}$scan -max 0 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 0 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# Tiles on phases 1 to 3
# The spine, configuration and reset registers of the top run on phase 0, as
# do tiles 0 and 5. A functional path between them and a tile on a later phase,
# the reset gates' paths into vin_tvalid and vout_tready among them, is timed
# across the phase offset, with hold misses of up to 3.75 ns at SS that
# no buffering can fix. It carries nothing in shift, for the reason above, so
# it is cut at the tile's functional pins. The scan joins between the same
# tiles stay timed.
set late_inputs {}
set late_outputs {}
foreach tile {u_tile2 u_tile7 u_tile4 u_tile1 u_tile6 u_tile3} {
  foreach pin {ingress_out_credit middle_in_data middle_out_credit egress_in_data rst_n vin_tvalid vout_tready cfg_sel cfg_write cfg_addr cfg_wdata cfg_take cfg_force} {
    lappend late_inputs $tile/$pin*
  }
  foreach pin {ingress_out_data middle_in_credit middle_out_data egress_in_credit cfg_rdata} {
    lappend late_outputs $tile/$pin*
  }
}
set_false_path -to [get_pins $late_inputs]
set_false_path -through [get_pins $late_outputs]
