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

Both levels were built again from synthesis, from an empty build folder
and the committed files, at 8 threads (run record "Both levels built again
from synthesis"). The tile repeated its earlier build exactly and is signed
off; the top, with the clock trunk at three times the minimum width from
its tree stage and an ECO that pads the hold misses listed at the fast
corner alone, is open on two slew pins and on flat timing. The figures below
come from the flow at commit `3857fbc` (the tile's stages read the same
files as at `a207b69`); sign-off ran at `1d46282`, which changed only the
pending rows; `runs/runs.rst` gives each run's commit.

- **Tile (`base_eco`).** tile-route-3 and its two ECO rounds, rebuilt:
  the same router passes and the same 271 and 73 changed cells as before.
  Sign-off (`signoff run signoff/xbar_tile.toml --record`): `SIGNOFF PASS
  xbar_tile: 27 passed`, setup +8.7 ps and hold +3.0 ps over both modes and
  three corners. Own targets pass (`make check-targets-tile`): insertion
  316.0 ps, skew 49.4 ps, IR 0.43% (VDD) and 0.41% (VSS) at 1.25x; the scan
  simulation and the four-state check pass.
- **Top (`base_eco`: top-route-5 and one ECO round).** top-route-5
  routed to zero violations in 41 min 27 s with setup +57.8 ps at sign-off
  and no clock slew miss; its misses were hold at FF (-4.4 ps func, -5.2 ps
  shift, 1 and 3 endpoints) and slew on 58 pins. The ECO (`make top-eco`)
  listed the hold misses of sign-off's func and shift constraints at the
  fast corner alone, whose worst slacks equal sign-off's, padded 38 pins,
  repaired slew to a 15% margin and routed every signal net again (0
  violations, 3,218 s). Sign-off (`signoff run signoff/xbar_top.toml
  --record`): `SIGNOFF OPEN xbar_top (not signed off): 28 passed; open:
  electrical`. Setup +36.8 ps and hold +2.7 ps over both modes and three
  corners, clock checks pass, IR 1.11% (VDD) and 1.19% (VSS), DRC, LVS,
  routing, gatesim (24 of 24), bench (17 of 17) and the levels check pass.
  Open: slew at two repeater inputs of the configuration address, up to
  0.3746 ns against 0.32 at SS, TT and FF (`signoff/pending`).
- **Second ECO round (`make top-eco2`, variant `base_eco2`).** It put a
  repeater halfway along each of those two routes
  (`flow/top/eco2_repeaters.txt`), which the stage's own repair had counted
  repaired without changing, padded the 19 and 4 pins of its own hold
  lists, and routed to 0 violations (3,498 s). Sign-off's timing checks on
  it (`--only slack,electrical,clocks`): the same two pins still over, at
  0.3742 and 0.3701 ns at SS, a third pin over, and setup -5.6 ps on
  `cfg_addr[2]` into `u_tile0` from the added stage; hold +6.4 ps, clocks
  pass. It did not close the miss, and `base_eco` stays the result of
  record. The routing guides show why: the repeaters were legalized at the
  spine's edge, and both routes run down the 9.83 um channel between two
  tiles on M2 and M3 alone.
- **Own checks** (`make own-checks` on `base_eco` at both levels): every
  check passes. The top: tiles' registers up to 593.0 ps and the top's
  527.9 ps against 595, linked tiles' port registers 96.2 ps of skew
  against 100, hold cells 2.93%, SLVT 1.93%, IR at 1.25x func 1.50% and
  1.67% (1.93% and 2.08% with the tile's share); the scan simulation
  (eight chains of 8,206 to 8,215 flops), the four-state checks, the
  floorplan rules and the stagger check pass.
- **Scan stagger** (`make check-stagger` on the top's `base_eco`): phases at
  1.259, 2.490 and 3.732 ns at SS (within 5% of 1.25, 2.5 and 3.75), 0.820,
  1.623 and 2.432 ns at TT, 0.580, 1.147 and 1.719 ns at FF; every phase
  join's setup and hold met at all three corners.
- **Flat timing** (`make flat-timing`, both levels' sign-off netlists and
  parasitics, `base_eco` at both): fails in func. Func SS setup -9.1 ps,
  from `u_config_bridge.cfg_addr[2]` into `u_tile0`'s request address
  through the first of the two slow routes above; func FF hold -5.4 ps on
  spine middle registers fed from the tiles' crossbar outputs, where
  sign-off on the tile's fast view reads hold met. Shift passes (SS setup
  +208.1, hold +21.4; FF hold +2.4 ps) and func SS hold +20.4 ps. Both
  misses stand in `signoff/pending`.
- **CI.** `make ci` passed in a clean clone on `452969e` (`ci: 6 passed,
  0 failed`); later commits change only the records and the docs.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | setup +8.7 ps, hold +3.0 ps over func and shift at SS, TT and FF; SIGNOFF PASS | tile `base_eco` sign-off |
| clock, top | 1.0 GHz at SS | setup +36.8 ps, hold +2.7 ps over func and shift at SS, TT and FF; slew over on 2 pins; flat func SS setup -9.1 ps, flat func FF hold -5.4 ps | top `base_eco` sign-off; `make flat-timing` |
| throughput | 12.0 Gb/s on the slowest output | 12.0 (tile workload); 12.019 (top bench) | `base_eco` sign-off at both levels |
| benches, coverage, mutants | every run passes; 90% of lines and branches | tile: 12 of 12 bench items, gatesim 18 of 18, coverage and mutants pass; top: 17 of 17 bench items, gatesim 24 of 24, coverage and mutants pass | `base_eco` sign-off at both levels |
| tile size | about 27,000 cells (restated to the synthesized 32,834 at depth 4) | 32,705 cells synthesized | tile `base_eco` sign-off |
| tile outline | at most 10,240 um2 | 143.10 x 71.55 um (10,239 um2), 51.66% at start, 58.66% routed | `make check-targets-tile` on `base_eco` |
| die | at most 162,500 um2 | 620.84 x 261.63 um (162,430 um2) | top `base_eco` sign-off (goals) |
| insertion | 350 ps in a tile, 595 ps from the top root | tile 316.0 ps; top: tiles' registers up to 593.0 ps, top registers up to 527.9 ps | `make check-targets-tile`, `make check-targets-top` on `base_eco` |
| skew | 80 ps in a tile, 100 ps between linked tiles' port registers | tile 49.4 ps; linked tiles' port registers 96.2 ps | as above |
| stagger | phases 1.25, 2.5, 3.75 ns at SS | 1.259, 2.490, 3.732 ns; joins met at SS, TT and FF | `make check-stagger` on top `base_eco` |
| IR drop | 2% per rail at sign-off; 3% at 1.25x the heavier load with the tile's share; tile 0.5% at 1.25x | tile 0.43% (VDD) and 0.41% (VSS) at 1.25x func; top sign-off 1.11% and 1.19%; 1.50% and 1.67% at 1.25x func fed at the bumps, 1.93% and 2.08% with the tile's share | `make check-targets-tile`; top `base_eco` sign-off and `make check-targets-top` |
| hold buffers | under 8% of cell area | tile 4.78%; top 2.93% | as above |
| SLVT | at most 25% of cells | tile 7.32%; top 1.93% | as above |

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
| `make tile-eco`, `make top-eco`, `make top-eco2` | the ECO stage on a routed database, into a variant of its own (`TILE_ECO_FROM`, `TILE_ECO_VARIANT`); the top's second round starts from the first's result. Sign-off, the own checks, the reports and the hand-off read each level's ECO result (`TILE_FINAL`, `TOP_FINAL`: `base_eco`) |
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

