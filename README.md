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

The tile is signed off (`SIGNOFF PASS xbar_tile`, both modes, run again
into its default folder at `b92c5df`); the top is not. Each figure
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
- **Top (`base_eco`: top-route-4 and one ECO round).** top-route-4 was
  built from synthesis on the routed tile's views and routed to zero
  violations (`runs/14-eco-closure.rst`). Its ECO round (`make top-eco`,
  `runs/15-top-eco.rst`) padded the shift-mode hold misses from a list,
  repaired slew, and routed the clock trunk's 63 nets again at three times
  the minimum width on M6 and M7 (twice broke the kit's M6.W.3/M7.W.3 and
  spread the tile clock pins over 58 ps): 2 h 42 min of incremental detailed
  routing to zero violations. Sign-off on `base_eco`: `SIGNOFF FAIL xbar_top
  (not signed off): 24 passed; failed: drc, levels; open: slack, clocks,
  electrical`, where drc and levels failed only on their old pending rows
  (the M6/M7 width markers are gone, and levels read the tile's passing
  run). Setup is met at every corner in both modes; open are hold -6.3 ps
  at FF on 3 scan inputs in each mode, slew on 68 pins at SS (up to
  0.4126 ns against 0.32), and clock slew 64.8 ps against 60 at TT on the 4
  flops of one spine leaf. The own targets pass (`make check-targets-top`):
  tile clock pins 226.5 to 273.3 ps, the tiles' registers up to 589.2 ps
  and the top's 525.4 ps against 595, linked tiles' port registers 78.1 ps
  of skew against 100, hold cells 2.89%, SLVT 1.81%, IR at 1.25x func 1.54%
  and 1.67% (1.97% and 2.08% with the tile's share). `make scan-sim-top`
  passes. A second ECO round (`make top-eco2`, variant `base_eco2`) that
  pads the three hold endpoints, splits the slow clock leaf and repairs
  slew to a margin stopped in detailed routing with DRT-1231 at a pin that
  no edit had touched. Its second try (commit a52c9c6) routes every signal
  net again on the kept global routes and pads hold only at the listed
  pins; it routed to 0 violations and has a GDS. Sign-off's timing
  checks alone on it: clock slew met, setup +41.9 ps, hold -8.2 ps at FF on
  44 endpoints (ports into `u_tile0`), slew on 21 pins at SS; the full
  sign-off has not run on it, and `base_eco` stays the result of record
  (`runs/15-top-eco.rst`).
- **The top's flow since those runs.** The tree stage now gives the
  clock trunk three times the minimum width on M6 and M7 from the start
  (the first ECO round's width), the repair on the global routes works to
  a slew margin of 20%, and the ECO stage (`make top-eco`, and `make
  top-eco2` for a second round) pads the hold misses of sign-off's func and
  shift constraints as a session with the fast corner alone lists them,
  repairs slew to a 15% margin and routes every signal net again on the
  kept global routes. No figure above comes from this flow yet; the top is
  being built again with it from synthesis.
- **Scan stagger** (`make check-stagger` on top-route-4): phases at 1.216,
  2.447 and 3.661 ns at SS (within 5% of 1.25, 2.5 and 3.75), 0.794, 1.596
  and 2.389 ns at TT, 0.562, 1.130 and 1.690 ns at FF; every phase join's
  setup and hold met at all three corners.
- **Flat timing** (`make flat-timing`, both levels' sign-off netlists and
  parasitics, `base_eco` at both): func SS setup +15.8 ps, hold +20.4 ps;
  shift SS setup +185.5 ps, hold +21.4 ps; func FF and shift FF hold
  -6.3 ps, the spine link register's scan input that sign-off names; setup
  met in every case.
- **CI.** `make ci` passed in a clean clone on `f2c9548` (`ci: 6 passed,
  0 failed`); later commits change only the records and the docs.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | setup +8.7 ps, hold +3.0 ps over func and shift at SS, TT and FF; SIGNOFF PASS | `base_eco` sign-off |
| clock, top | 1.0 GHz at SS | setup met in both modes at SS, TT and FF; hold -6.3 ps at FF in both modes (3 endpoints) | top `base_eco` sign-off |
| throughput | 12.0 Gb/s on the slowest output | 12.0 (tile workload); top bench passes | `base_eco` and top-route-4 sign-off |
| benches, coverage, mutants | every run passes; 90% of lines and branches | tile: 12 of 12 bench items, gatesim 18 of 18, coverage and mutants pass; top: 17 of 17 bench items, gatesim 24 of 24, coverage passes | `base_eco` and top-route-4 sign-off |
| tile size | about 27,000 cells (restated to the synthesized 32,834 at depth 4) | 32,705 cells synthesized | `base_eco` sign-off |
| tile outline | at most 10,240 um2 | 143.10 x 71.55 um (10,239 um2), 51.66% at start, 58.66% routed | `make check-targets-tile` on `base_eco` |
| die | at most 162,500 um2 | 620.84 x 261.63 um (162,430 um2) | top-route-4 and `base_eco` |
| insertion | 350 ps in a tile, 595 ps from the top root | tile 316.0 ps (late arrival with derates); top: tiles' registers up to 589.2 ps, top registers up to 525.4 ps | `make check-targets-tile` on `base_eco`; `make check-targets-top` on top `base_eco` |
| skew | 80 ps in a tile, 100 ps between linked tiles' port registers | tile 49.4 ps; linked tiles' port registers 78.1 ps | as above |
| stagger | phases 1.25, 2.5, 3.75 ns at SS | 1.216, 2.447, 3.661 ns; joins met at SS, TT and FF | `make check-stagger` on top-route-4 |
| IR drop | 2% per rail at sign-off; 3% at 1.25x the heavier load with the tile's share; tile 0.5% at 1.25x | tile 0.43% (VDD) and 0.41% (VSS) at 1.25x func (18.2 mW); top: sign-off's IR passes; 1.54% (VDD) and 1.67% (VSS) at 1.25x func fed at the bumps, 1.97% and 2.08% with the tile's share | `make check-targets-tile` on `base_eco`; top `base_eco` sign-off and `make check-targets-top` |
| hold buffers | under 8% of cell area | tile 4.78%; top 2.89% | as above |
| SLVT | at most 25% of cells | tile 7.32%; top 1.81% | as above |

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

