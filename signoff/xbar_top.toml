# Sign-off of the top: spine, AXI4-Lite decode and scan stagger around eight tiles
include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"

# clk_axi's rising edges coincide with every second clk_core edge, and both
# trees are balanced to the same insertion (specification, Clocks, resets and modes)
related_clocks = [["clk_core", "clk_axi"]]

# The flow's results and the tile's; a trial in a flow variant is judged
# with -D results=... and -D tile_views=...
[vars]
results = "build/xbar_top/results/asap7/xbar_top/base_eco_vt"
tile_views = "build/xbar_tile/results/asap7/xbar_tile/base_eco_fix"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The tile's views, each corner's written in a session of its own. CI's
# early run takes the views of the placed tile (-D tile_views=...).
[[macro]]
name = "xbar_tile"
lef = "$tile_views/xbar_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/xbar_tile_slow.lib", typical = "$tile_views/xbar_tile_typical.lib", fast = "$tile_views/xbar_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/xbar_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en low"

# The eight scan exit registers stand on phase 3 of the scan stagger
# (specification, Scan: each top chain passes its tiles in phase order,
# then one top register on phase 3, then the phase-0 segment), so in
# shift their clock arrives about 3.5 ns after the mean. Their one port path
# is scan_en's, which the slack check times at their own clock arrival.
[[timing.offset]]
name = ["scan_out*$_DFF_P_"]
reason = "scan exit registers on phase 3 of the stagger (specification, Scan); their only port path is scan_en's, timed at their own clock arrival"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is 0 (interface specification, Registers)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile0.scan_in"]
reason = "scan_in moves only in shift; in func scan_en is held low, so every scan flop inside the tile takes its functional input and the chain's first flop ignores the pin"

# Shift holds scan_en high, so every scan flop loads its scan input, and the
# shift constraints time scan_en instead of holding it by case analysis
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "aresetn", "vin_tdata", "vin_tuser", "vin_tlast", "vin_tvalid", "vout_tready",
  "axil_awvalid", "axil_awaddr", "axil_wvalid", "axil_wdata", "axil_wstrb", "axil_bready", "axil_arvalid",
  "axil_araddr", "axil_rready"]
reason = "in shift scan_en is high, so every scan flop loads its scan input and none captures a functional input or a reset (interface specification, Scan)"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["u_axil_slave.*"]
reason = "the pin closes the AXI4-Lite handshakes at once (interface specification, Resets), so a slave register behind a handshake may take either value as the pin falls; the synchronised reset clears it three aclk edges later, and the handshakes stay closed until then"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile*.vin_tvalid", "u_tile*.vout_tready"]
reason = "the pin closes the video ports at once, and the tiles see vin_tvalid and vout_tready through the same gate (interface specification, Resets); a tile register behind them may take either value as the pin falls, and the core reset clears it before the gate opens again"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset passes its own three-stage synchroniser"

[[coverage.exclude]]
module = "tile_config"
text = ["default: begin"]
reason = "the reserved tile register (offset 0xC of an output block) is answered SLVERR by the AXI4-Lite slave and never reaches a tile"

# Held receivers on the built fabric: drop mode of a 32-way multicast, and
# single streams backed up through each credit loop to their inputs
[[extra_bench]]
top = "xbar_top_stall_tb"
files = ["tb/xbar_tb_pkg.sv", "tb/xbar_top_stall_tb.sv"]
plusargs = ["+test=stall", "+test=credits"]
timescale = "1ns/1ps"
