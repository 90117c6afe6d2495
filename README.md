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

## Status: mends after release 1.0, new layout in progress

Release 1.0 (tag `v1.0`, commit `51e0137`, `doc/releases.rst`) was built
from an empty build folder with `make signoff SIGNOFF_FLAGS=--release`
and ended with `SIGNOFF PASS` at both levels, flat timing and every own
check met (run record "Release 1.0 build"). The table below gives its
figures.

Since then the RTL holds a shared ingress link for one input until its
release (`f35cbb6`), the ready and valid ports close with their reset pins
(`9d8859c`), and the constraints time `scan_en` against its scan-port
budget at both levels (`66b2eb3`); design review rows B1 and B2 name the
tests. The hold-buffer check counts every inserted hold cell (`d386804`).
These need a new layout, which is not yet signed off:

- **Closed at the present commit:** the RTL, benches, coverage and mutants
  of both levels (top 17 of 17 bench items, coverage 100%, mutants pass;
  tile 12 of 12), the early sign-off of both levels' constraints, and CI
  (`make ci`, `ci: 6 passed, 0 failed` on `c8fe426`).
- **Open:** the top's layout of the present RTL; the tile's is signed off.
  See "New layout" below for how far it got and with which figures.
- **Open:** the top's hold-buffer share of release 1.0 by the corrected
  rule. Its 2.92% left out the 226 cells of its ECO's hold lists
  (`hold_listed`); release 1.0's database is not on this machine and the
  check has not been run again on it. On the new top it reads 3.04% (see
  below).
- Known weaknesses, in the integration notes (Open items): the Liberty
  views are about 12 ps late for hold on the block's outputs, and linked
  tiles' skew has 3.0 ps to spare on release 1.0's layout.
- The lists of release 1.0's top ECO that name its netlist's instances
  (moves and most swaps) stay in `flow/top/release-1.0/` and run at `v1.0`;
  no target of the present flow reads them.

### New layout

The tile was built at `23f7091` (`base`, its ECO `base_eco`) and the top at
`4a53868`, all stages from synthesis, tile at 8 threads and top at 12 (run
record "New layout").

- **Tile, closed:** `base_eco` signed off with the release bars on the
  constraints of `6e5948e` and the figures that `runs/signoff.csv` now
  records ends `SIGNOFF PASS xbar_tile: 28 passed`; the run with
  `--record` before it read setup +7.2 ps (func SS), hold +4.7 ps (FF) and
  shift setup +115.0 ps at SS, 33,160 cells synthesized. Its floorplan
  rules, scan simulation and four-state check pass (on the same database,
  before the share changed). `scan_en` is signed off with a share of 3.5 ns
  after the tile's registers' clock edge (was 4.3 ns, under which setup
  read -18.7 ps into 28 clock gates).
- **Top, open:** the first ECO of the new top read setup -64.0 ps at SS on
  the reset gates' paths from the core reset register, which sat at the
  die's left edge, and the shift constraints had not cut those gates' paths
  into tiles on later scan phases (hold -3.70 ns in shift; cut now). The
  ECO now rebuilds two nets on its input (`flow/top/eco_trees.tcl`): the
  core reset register moves to the die's centre with a tree built afresh,
  and the tiles' `scan_en` pins get a branch of their own from the port.
  Its result (`base_eco_vt`, flow of `1db9860`) is not signed off. The
  sign-off run with `--record` on it read:
  - setup -27.0 ps at SS in func at `vin_tready[0]`, 6 of 1,191 port
    endpoints, all from the core reset register through its new tree
    (three repeated segments of about 120 ps each, then the gate); every
    other timing item passes, hold included;
  - slew 0.4122 and 0.3259 ns against 0.32 at two repeaters' inputs;
  - crossings: an error in mode shift, "no clock of the SDC reaches a
    register": the check takes `scan_en` as 0, and the shift constraints
    now hold `clk` and `aclk` at 0 instead of `scan_en` at 1;
  - port skew in shift: the eight `scan_out` registers 3.55 ns from the
    mean at SS, against 0.25 ns;
  - bench 17 of 17, gatesim 24 of 24, coverage, equivalence and LVS pass.
  `make check-scan-en-share` passes on it (2,805.6 ps at tile 7 against
  the 3.5 ns share), and its hold cells are 3.04% of the cell area by the
  corrected rule (1,879 cells, 233 of them listed). Flat timing, the
  capture case and the top's other own checks have not run on it.

### Release 1.0's figures

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | setup +8.7 ps, hold +3.0 ps over func and shift at SS, TT and FF; SIGNOFF PASS | tile `base_eco` sign-off; release build |
| clock, top | 1.0 GHz at SS | setup +54.9 ps, hold +6.6 ps over func and shift at SS, TT and FF; SIGNOFF PASS; flat timing met in both modes at SS and FF (func SS setup +15.8 ps, func FF hold +4.5 ps) | top `base_eco_vt` sign-off; `make flat-timing` |
| throughput | 12.0 Gb/s on the slowest output | 12.0 (tile workload); 12.019 (top bench) | sign-off at both levels |
| benches, coverage, mutants | every run passes; 90% of lines and branches | tile: 12 of 12 bench items, gatesim 18 of 18, coverage and mutants pass; top: 17 of 17 bench items, gatesim 24 of 24, coverage and mutants pass | sign-off at both levels |
| tile size | about 27,000 cells (restated to the synthesized 32,834 at depth 4) | 32,705 cells synthesized | tile `base_eco` sign-off; release build |
| tile outline | at most 10,240 um2 | 143.10 x 71.55 um (10,239 um2), 51.66% at start, 58.66% routed | `make check-targets-tile` on `base_eco` |
| die | at most 162,500 um2 | 620.84 x 261.63 um (162,430 um2) | top sign-off (goals) |
| insertion | 350 ps in a tile, 595 ps from the top root | tile 316.0 ps; top: tiles' registers up to 570.4 ps, top registers up to 505.1 ps | `make check-targets-tile` on `base_eco`, `make check-targets-top` on `base_eco_vt` |
| skew | 80 ps in a tile, 100 ps between linked tiles' port registers | tile 49.4 ps; linked tiles' port registers 97.0 ps | as above |
| stagger | phases 1.25, 2.5, 3.75 ns at SS | 1.240, 2.472, 3.713 ns; joins met at SS, TT and FF | `make check-stagger` on top `base_eco_vt` |
| IR drop | 2% per rail at sign-off; 3% at 1.25x the heavier load with the tile's share; tile 0.5% at 1.25x | tile 0.43% (VDD) and 0.41% (VSS) at 1.25x func; top sign-off 1.11% and 1.19%; 1.50% and 1.67% at 1.25x func fed at the bumps, 1.93% and 2.08% with the tile's share | `make check-targets-tile`; top `base_eco_vt` sign-off and `make check-targets-top` |
| hold buffers | under 8% of cell area | tile 4.78%; top 2.92% without the 226 listed hold cells (not counted then; see Open above) | as above |
| SLVT | at most 25% of cells | tile 7.32%; top 1.94% | as above |

Every target was met on release 1.0's layout; `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit `33936a0`: later RTL changes need a reason from
a report, a review or a failing test. Five have been made since. Two touch
only the assertions, for the top's gatesim (`runs/09-top-signoff.rst`): the
tiles' checks start after a reset of the three cycles that the interface
specification asks (`09ee294`), and stop during a scan shift (`fc41815`).
The third sets the stagger's lines to 80 stages from their routed stage
delay (`5fa91b3`). The fourth and fifth mend faults of release 1.0, each
with a test that failed before it (design review B1 and B2): a shared
ingress link is held for one input until its release (`f35cbb6`), and the
ready and valid ports close with their reset pins (`9d8859c`). The tile
outline (143.10 x 71.55 um) is fixed in the floorplan, and the die (620.84
x 261.63 um) follows from it; both stand in the limits as goals.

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
| `make own-checks` | floorplan rules, target scripts, four-state and scan simulations, the stagger check and scan_en's arrival at the tiles against their share, on the final databases |
| `make tile-final`, `make tile-views` | the tile to GDS, and its views for each corner; `TILE_VARIANT=name` builds a trial in a flow variant of its own |
| `make top-route`, `make top-final` | the top to routing and to GDS on the routed tile's views; `TOP_VARIANT` and `TOP_TILE_VARIANT` select variants |
| `make tile-eco`, `make top-eco`, `make top-eco2`, `make top-eco-swap` | the ECO stage on a routed database, into a variant of its own (`TILE_ECO_FROM`, `TILE_ECO_VARIANT`); the top's second round starts from the first's result; `top-eco-swap` gives the first round's result the listed threshold-voltage swaps (`flow/top/eco_swaps.txt`, variant `base_eco_vt`). Sign-off, the own checks, the reports and the hand-off read the tile's ECO result (`TILE_FINAL`: `base_eco`) and the top's swapped one (`TOP_FINAL`: `base_eco_vt`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, mode SDCs and scan-chain definitions of both levels, read back |
| `make reports`, `make ir-reports` | timing and clock reports of both levels in both modes at SS, TT and FF, and `scan_en`'s arrival at its loads; then the IR reports of both loads, split by layer, with a map (after `make check-targets-tile check-targets-top`) |
| `make activity-tile`, `make activity-top` | switching activity of the functional workload and of random scan fill on the final netlists, for the power and IR targets |
| `make check-targets-selftest`, `make *-broken` | each own check on a bad input, where it must fail |

`TILE_THREADS` (8 by default) and `TOP_THREADS` (12) set each level's
thread count; release 1.0 ran both at 8. The top's placement repeats exactly and came out the same at one
and at four threads (`runs/13-tile-tree.rst`); the later stages were not
repeated. The thread count is among every stage's inputs, so a make with
another count builds the level again from synthesis. `build/` may be a
link to a cache folder. Every stage is rebuilt from the committed files when its inputs'
content changes. A sign-off run of a trial takes its results folder on the
command line (`signoff run signoff/xbar_tile.toml -D
results=build/xbar_tile/results/asap7/xbar_tile/NAME --out
build/signoff/xbar_tile.NAME`). The top's scan simulation can hit its 900 s
limit on a loaded machine; raise it there (`SIM_TIMEOUT=3000`).

