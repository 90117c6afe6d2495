# Sign-off of the hardened tile
include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

# The signed-off tile, the base build after the ECO stage; a trial in a
# flow variant is judged with -D results=build/xbar_tile/results/asap7/xbar_tile/NAME
[vars]
results = "build/xbar_tile/results/asap7/xbar_tile/base_eco_fix"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; functional mode holds scan_en low"

[[allow]]
what = "latch"
names = ["*u_lockup_latch*"]
reason = "each scan chain ends in a lockup latch, transparent while the tile clock is low"

# Tile port budgets, the specification's own (plan, Budgets); every delay
# counts from the mean clock arrival at the tile's registers
[[timing.port]]
name = "ingress_out_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "middle_in_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "middle_out_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "egress_in_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "vin_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "vout_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# scan_en's 2.0 ns outside the die and the top's route to the tile pin, from
# the tile registers' clock edge (constraints/xbar_tile.shift.sdc; make
# check-scan-en-share reads the top's arrival against it)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied to the tile's number at the top and never changes"
