# cacomistle-xbar

cacomistle-xbar is the 32x32 multicast video switch fabric of a 12G matrix
router, in ASAP7 at 1.0 GHz. Eight identical hardened tiles form a folded
three-stage Clos network around a top-level spine: each tile holds the
ingress, middle and egress switches for four AXI4-Stream inputs and four
outputs, and every tile-to-tile link passes one spine register at the top.
Software routes streams through an AXI4-Lite route table, and a change of
route moves an output to its new source at that source's next frame start.

![Routed tile](runs/pictures/xbar_tile_route.png)

The routed tile (143.10 x 71.55 um, tile-route-3, the ECO's base), as drawn by the flow's
final report: the link pins along the spine edge at the top, the video pins
along the bottom edge, configuration, scan and reset on the left edge.

## Status

The tile is signed off (`SIGNOFF PASS xbar_tile`, both modes); the top
is not. Each figure
below names its run, and `runs/runs.rst` gives the commit of each run: the
tile's ECO result `base_eco` (tile-route-3 and two ECO rounds) at
`c88cfa9`, the top top-route-4 at `c88cfa9` on the views of the tile's
first ECO, signed off on `base_eco`'s.

- **Tile (`base_eco`).** The scripted ECO stage took the routed base build
  tile-route-3 from setup -28.8 ps on 131 endpoints to none in two rounds
  (271 and 73 cells changed, 55 hold cells), each routed incrementally to
  zero violations. Its timing now matches sign-off's: the ECO drives the
  clock port as sign-off's modes do, which was the 11 ps between the flow
  and sign-off, and it repairs without buffer removal, which had stopped a
  second round (RSZ-0074). Sign-off (`runs/14-eco-closure.rst`): setup
  +8.7 ps and hold +3.0 ps over both modes and three corners, no slew,
  capacitance or clock miss; the run failed only on the three pending rows
  that had nothing left under them, which are removed. Run again without
  them (`--out build/signoff/xbar_tile.pass --record`): `SIGNOFF PASS
  xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels, faults, record`. The own
  targets pass (`make check-targets-tile`): insertion 316.0 ps, skew
  49.4 ps, IR 0.43% (VDD) and 0.41% (VSS) at 1.25x, hold cells 4.78%, SLVT
  7.32%, utilization 51.66% at start and 58.66% routed. On its netlist
  the scan simulation passes (`make scan-sim-tile`: eight chains of 958 or
  959 flops, 128 functional cycles equal under two scan seeds), and `make
  handoff-tile` wrote and read back its views (14 checks pass).
- **Top (top-route-4).** Built from synthesis on the routed tile's views:
  tile clock pins at 190.6 to 195.0 ps and the top's registers at 394.1 to
  430.2 ps against the tiles' registers' mean of 412.9 ps (tree stage, SS);
  setup -1.2 ps on the global routes after a second repair pass; detailed
  routing in five passes, 2 h 06 min, to zero violations. Sign-off (on the
  tile's `base_eco` views and GDS): func setup +19.2 ps; LVS, routing, IR, gatesim, benches, coverage, equivalence, crossings and the
  clock, sdc and exception checks pass. It misses on hold (-1.1 ps at func
  FF on 2 endpoints; in shift down to -24.4 ps at FF on 15, scan joins
  from the aclk registers into the clk registers that the flow, timing
  func alone, does not see), slew (156 pins at SS up to 0.4725 ns against
  0.32) and clock slew (63.8 ps against 60 at TT on 4 pins). The run ended
  `SIGNOFF FAIL xbar_top (not signed off): 23 passed; failed: ir, drc,
  slack, clocks, levels; open: electrical` (ir only on its old pending
  row, now removed). DRC found 20 markers of the rule against M6 and M7
  widths at an even multiple of the minimum, in the middle of the spine
  (the long clock nets take twice the width there, the likely cause, not
  yet traced); levels failed because
  the top's run began before the tile's `base_eco` had a passing run of
  its own in the default folder.
  Routed, the tile clock pins spread over 58 ps (232.0 to 289.9 ps, late
  with derates, against 190.6 to 195.0 ps at the tree stage), so the
  tiles' registers reach 605.9 ps against 595 and linked tiles' port
  registers 100.06 ps of skew against 100 (`make check-targets-top`): the
  trunk's branches were matched on the placement estimate, and need
  matching again on the routes. The top's hold cells are 2.89% of its cell
  area (was 8.29%) and its own registers reach 534.4 ps.
  An ECO of the top with these edits listed (variant `base_eco`, `make
  top-eco`) repaired and placed them in 78 s; its incremental
  detailed-routing pass over the whole die had reached 30% after 26 min
  when the machine's memory limit killed it, and it has not run again.
- **Scan stagger** (`make check-stagger` on top-route-4): phases at 1.216,
  2.447 and 3.661 ns at SS (within 5% of 1.25, 2.5 and 3.75), 0.794, 1.596
  and 2.389 ns at TT, 0.562, 1.130 and 1.690 ns at FF; every phase join's
  setup and hold met at all three corners.
- **Flat timing** (`make flat-timing`, both netlists with sign-off's
  parasitics, top-route-4 and `base_eco`): func SS setup +13.7 ps and hold
  +20.4 ps; func FF hold -11.7 ps (`vout_tready[1]` into u_tile0, the
  tile whose clock pin is among the latest on the routed top); shift SS
  and FF hold -11.4 and -24.4 ps, the shift misses of the top's sign-off;
  setup met in every case.
- **CI.** `make ci` passed in a clean clone on `77ab4ee` (`ci: 6 passed,
  0 failed`); later commits change only the records and the docs.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | setup +8.7 ps, hold +3.0 ps over func and shift at SS, TT and FF; SIGNOFF PASS | `base_eco` sign-off |
| clock, top | 1.0 GHz at SS | func setup +19.2 ps; hold -1.1 ps at func FF, -24.4 ps in shift FF | top-route-4 sign-off |
| throughput | 12.0 Gb/s on the slowest output | 12.0 (tile workload); top bench passes | `base_eco` and top-route-4 sign-off |
| benches, coverage, mutants | every run passes; 90% of lines and branches | tile: 12 of 12 bench items, gatesim 18 of 18, coverage and mutants pass; top: 17 of 17 bench items, gatesim 24 of 24, coverage passes | `base_eco` and top-route-4 sign-off |
| tile size | about 27,000 cells (restated to the synthesized 32,834 at depth 4) | 32,705 cells synthesized | `base_eco` sign-off |
| tile outline | at most 10,240 um2 | 143.10 x 71.55 um (10,239 um2), 51.66% at start, 58.66% routed | `make check-targets-tile` on `base_eco` |
| die | at most 162,500 um2 | 620.84 x 261.63 um (162,430 um2) | top-route-4 |
| insertion | 350 ps in a tile, 595 ps from the top root | tile 316.0 ps (late arrival with derates); top: tiles' registers up to 605.9 ps (miss; tile clock pins at 232.0 to 289.9 ps routed, against 190.6 to 195.0 at the tree stage), top registers up to 534.4 ps | `make check-targets-tile` on `base_eco`; `make check-targets-top` on top-route-4 |
| skew | 80 ps in a tile, 100 ps between linked tiles' port registers | tile 49.4 ps; linked tiles' port registers 100.06 ps (miss by 0.06 ps) | as above |
| stagger | phases 1.25, 2.5, 3.75 ns at SS | 1.216, 2.447, 3.661 ns; joins met at SS, TT and FF | `make check-stagger` on top-route-4 |
| IR drop | 2% per rail at sign-off; 3% at 1.25x the heavier load with the tile's share; tile 0.5% at 1.25x | tile 0.43% (VDD) and 0.41% (VSS) at 1.25x func (18.2 mW); top: sign-off's IR passes; 1.54% (VDD) and 1.69% (VSS) at 1.25x func fed at the bumps, 1.97% and 2.09% with the tile's share | `make check-targets-tile` on `base_eco`; top-route-4 sign-off and `make check-targets-top` |
| hold buffers | under 8% of cell area | tile 4.78%; top 2.89% | as above |
| SLVT | at most 25% of cells | tile 7.32%; top 1.82% | as above |

Every miss stands in `signoff/pending` with its figure and run.

## RTL freeze

The RTL is frozen at commit `33936a0`: later RTL changes need a reason from
a report, a review or a failing test. Three have been made since. Two touch
only the assertions, for the top's gatesim (`runs/09-top-signoff.rst`): the
tiles' checks start after a reset of the three cycles that the interface
specification asks (`09ee294`), and stop during a scan shift (`fc41815`).
The third sets the stagger's lines to 80 stages from their routed stage
delay (`5fa91b3`). The tile outline (143.10 x 71.55 um) is fixed in the
floorplan, and the die (620.84 x 261.63 um) follows from it; both stand in
the limits as goals.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` (package and kit-cell wrappers), `tile/`, `top/` |
| `tb/` | testbenches `xbar_top_tb`, `xbar_top_stall_tb` and `xbar_tile_tb`, zero-delay models of the kit cells that the RTL instantiates, and `gate/` (the four-state and scan harnesses) |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (func, shift) and the flow's SDCs |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, by level |
| `signoff/` | sign-off configurations, the locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the project's own checks: floorplan rules, `targets/` (clock, cell and IR targets), `sim/` (simulations and chain tracer), flat timing |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
| `runs/` | table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts in `/opt/orfs/flow` with OpenROAD, OpenSTA and Yosys,
Verilator, Icarus Verilog and Python 3. `.ci/run` checks that they are
present.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: RTL, benches, coverage and mutants of both levels, the tile through placement with its early sign-off and the floorplan and scan rules, and the top's early sign-off on its synthesized netlist |
| `make signoff` | both levels to GDS, the tile's views, sign-off of each level, flat timing in both modes at SS and FF, and `make own-checks` |
| `make own-checks` | floorplan rules, target scripts, four-state and scan simulations and the stagger check, on the final databases |
| `make tile-final`, `make tile-views` | the tile to GDS, and its views for each corner; `TILE_VARIANT=name` builds a trial in a flow variant of its own |
| `make top-route`, `make top-final` | the top to routing and to GDS on the routed tile's views; `TOP_VARIANT` and `TOP_TILE_VARIANT` select variants |
| `make tile-eco`, `make top-eco` | the ECO stage on a routed database, into a variant of its own (`TILE_ECO_FROM`, `TILE_ECO_VARIANT`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, mode SDCs and scan-chain definitions of both levels, read back |
| `make reports` | timing and clock reports of both levels in both modes at SS, TT and FF |
| `make activity-tile`, `make activity-top` | switching activity of the functional workload and of random scan fill on the final netlists, for the power and IR targets |
| `make check-targets-selftest`, `make *-broken` | each own check on a bad input, where it must fail |

`TILE_THREADS` and `TOP_THREADS` (8 by default) set each level's thread
count. The top's placement repeats exactly and came out the same at one
and at four threads (`runs/13-tile-tree.rst`); the later stages were not
repeated. The thread count is among every stage's inputs, so a make with
another count builds the level again from synthesis. `build/` may be a
link to a cache folder. Every stage is rebuilt from the committed files when its inputs'
content changes. A sign-off run of a trial takes its results folder on the
command line (`signoff run signoff/xbar_tile.toml -D
results=build/xbar_tile/results/asap7/xbar_tile/NAME --out
build/signoff/xbar_tile.NAME`). The top's scan simulation can hit its 900 s
limit on a loaded machine; raise it there (`SIM_TIMEOUT=3000`).

