# cacomistle-xbar

cacomistle-xbar is the 32x32 multicast video switch fabric of a 12G matrix
router, in ASAP7 at 1.0 GHz. Eight identical hardened tiles form a folded
three-stage Clos network around a top-level spine: each tile holds the
ingress, middle and egress switches for four AXI4-Stream inputs and four
outputs, and every tile-to-tile link passes one spine register at the top.
Software routes streams through an AXI4-Lite route table, and a change of
route moves an output to its new source at that source's next frame start.

![Routed tile](runs/pictures/xbar_tile_route.png)

The routed tile (143.10 x 71.55 um), as drawn by the flow's final report:
the link pins in seven peer groups along the spine edge at the top, the
video pins along the bottom edge, configuration, scan and reset on the left
edge.

![Routed top](runs/pictures/xbar_top_route.png)

The routed top (620.84 x 261.63 um, top-route-2), as drawn by the flow's
final report: four tiles in each row, the spine's registers and repeaters
between the rows, the die's video pins on the top and bottom edges, the
resets, aclk, scan and AXI4-Lite pins on the left edge (clk and scan_clk
enter at the bottom of a channel), and the M8 and M9 supply straps over
all.

## Status

The design is not signed off. Both levels are routed to GDS and have a
whole sign-off run in both modes; neither passes. The RTL is frozen at
commit `33936a0` (see below); the two later RTL changes, from failing
sign-off checks, touch only the assertions.

The tile's figures are those of tile-route-1 (`runs/06-tile-signoff.rst`,
commit `26a2677`), the tile that the top is built on; signed off again on
the present RTL, 25 checks pass and slack is open (SIGNOFF OPEN). The
committed tile flow (commit `a634c98`, trial v4: a hold margin on the video
inputs for the top, and setup repair and hold cells on the global routes)
meets hold at every corner in both modes in sign-off and misses setup by
15.6 ps on 37 endpoints (`runs/10-tile-route-repair.rst`). The next build
takes it as the tile and builds the top on its views.

The top (top-route-2, on tile-route-1's views) routed clean in six passes
once the trunk rule was on M6 and M7 only. Its first whole sign-off run
(`runs/09-top-signoff.rst`) failed slack, electrical, IR, gatesim,
structure, crossings and levels; after configuration fixes and two changes
to the tiles' RTL assertions, a second whole run on the same databases
(commit `4e91d61`) gives SIGNOFF OPEN: 26 checks pass, and IR, slack,
electrical (slew) and levels (the tile's open slack) are open. A
repair on the global routes, now in the top's flow, took the trial's
global-route setup from -196.6 to -24.0 ps and its slew violations from 139
to 32. The top's clock insertion, IR drop and hold-cell share miss their
targets.

`make ci` passed in clean clones on commits `fc41815` and `d46d7fc` (`ci:
6 passed, 0 failed`); later commits change only the records, the README,
the pending list and the flat-timing script, which CI does not run.
Each figure below names its run, and runs/runs.rst gives each run's
commit: tile-route-1 (flow of `26a2677`), top-route-2 (flow of `b27d8df`,
net names and final at `f595fe3`) and trial v4 (`a634c98`).

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | tile-route-1: setup -55.9 ps (256 endpoints), hold -75.6 ps at SS and -44.6 ps at FF, both modes. Committed flow (trial v4): setup -15.6 ps (37 endpoints), hold met (+3.5 ps) | tile sign-off (`runs/06-tile-signoff.rst`); v4 sign-off (`runs/10-tile-route-repair.rst`) |
| clock, top | 1.0 GHz at SS | sign-off: setup -55.8 ps in func (2 endpoints) and -603.7 ps in shift (8); hold -16.3 ps in func at FF (19) and -60.5 ps in shift at SS (40). Flat timing: func setup -87.2 ps (SS), hold -27.7 ps (SS) and -23.5 ps (FF); shift setup -603.7 ps, hold -1,173.2 ps at the scan_out ports against a mean arrival that the flat netlist takes over every phase | top-route-2, `runs/09-top-signoff.rst`; `make flat-timing` |
| throughput | 12.0 Gb/s on the slowest output | 12.019 Gb/s (top workload), 12.0 (tile workload) | `make ci`, tile sign-off |
| benches, coverage, mutants | every run passes; 90% of lines and branches; mutants 26 of 30 and 14 of 20 | top 12 runs and an extra bench, tile 9 runs; 100% of lines and branches at both levels; 30 of 30 and 20 of 20 at both levels | `make ci`, tile sign-off |
| tile size | about 27,000 cells | 32,834 cells at depth 4 (synthesis) | tile sign-off |
| tile outline | 2:1 at 52% starting utilization | 143.10 x 71.55 um (10,239 um2), 52.17%; 55.1% routed | `make check-targets-tile` |
| die | tiles in two rows around the spine | 620.84 x 261.63 um (162,430 um2) | `runs/03-top-placement.rst` |
| scan | eight balanced chains a tile; eight top chains in phase order | tile chains of 958 and 959 flops, shifted through on the routed netlist (own simulation and the bench in gatesim); top chains of 8,206 to 8,215 flops through the tiles in order 0, 5, 2, 7, 4, 1, 6, 3, the phase-3 register and a segment of 541 or 542 top flops, shifted through on the routed top (every flop compared), and 136 functional cycles equal under two scan seeds | `make scan-sim-tile`, tile sign-off; `make scan-sim-top` on top-route-2 |
| four-state | no control output unknown after reset | tile 2,596 checks and top 7,464 checks pass on the synthesized netlists | `make four-state-tile`, `make four-state-top` |
| insertion | 350 ps in a tile, 595 ps from the top root | tile 358.8 ps, v4 359.2 ps (miss); top 680.0 ps to its own registers and 725.9 ps to the tiles' (miss), tile clock pins at 332.6 to 367.1 ps | `make check-targets-tile`; `make check-targets-top` on top-route-2 |
| skew | 80 ps in a tile, 100 ps between linked tiles' port registers | tile 53.8 ps; linked tiles' port registers 61.6 ps | `make check-targets-tile`; `make check-targets-top` on top-route-2 |
| IR drop | 3% per rail at 1.25x the heavier load, tile share 0.4% at 1.0x | tile: within 0.4% at the workload's 10.95 mW in sign-off; the heavier load is the functional workload (10.99 mW from its activity on the routed netlist, against 7.19 mW for random fill in shift), and at 1.25x of it VDD drops 0.30% and VSS 0.20% (limit 0.5%). Top (miss): 3.01% and 3.03% in sign-off against its 2%; func 101.66 mW against shift 64.79 mW, and at 1.25x VDD 4.76% and VSS 5.01% (limit 2.5%), 5.06% and 5.21% with the tile's share (limit 3%) | tile sign-off, `make check-targets-tile`; top sign-off, `make check-targets-top` on top-route-2 |
| hold buffers | under 8% of cell area | tile 0% (not repaired in tile-route-1), v4 5.03%; top 8.29% (4,046 cells, miss) | `make check-targets-tile`; `make check-targets-top` on top-route-2 |
| SLVT | at most 25% of cells | tile 7.94%, v4 9.96%; top 1.22% | `make check-targets-tile`; `make check-targets-top` on top-route-2 |

## RTL freeze

The RTL is frozen at commit `33936a0`: later RTL changes need a reason from
a report, a review or a failing test. Two have been made since, both to the
assertions alone and both for the top's gatesim (`runs/09-top-signoff.rst`):
the tiles' checks start after a reset of the three cycles that the interface
specification asks (`09ee294`), and stop during a scan shift (`fc41815`). The tile outline is 143.10 x 71.55 um
and the die is 620.84 x 261.63 um, 162,430 um2, which can join the limits as
a goal.

## Open items

Every miss of both sign-off runs and of the own target scripts stands in
`signoff/pending` with its figure. The main ones:

- Top timing and slew. The top has no repair after global routing, so the
  placement's long-wire repeaters reach 0.70 ns of slew and the
  configuration write data misses setup across the die by 55.8 ps. In shift,
  the stagger's phase-3 chain delays scan_clk by 5.03 ns at sign-off SS
  against the plan's 3.75 ns, so the phase-3 top register launches after
  the next phase-0 edge (setup -603.7 ps into the phase-0 segment).
- Top IR drop: 3.0% against 2% in sign-off, fed at 12 pin shapes on M9 per
  rail. The grid needs more feed points or wider straps.
- Tile setup. The committed flow (trial v4) misses setup by 15.6 ps on 37
  endpoints in sign-off, on paths from registers behind the tree's delay
  buffers to registers behind a clock gate, whose branch reads 57 ps
  shorter on the global routes. The top is to be rebuilt on this tile.
- The stagger's phase-3 delay (5.03 ns at sign-off SS against the plan's
  3.75 ns), and the flat shift check's port budgets, which count from a
  mean clock arrival taken over the staggered tiles' registers too.
- An ECO step on the routed database: the first attempt made the detailed
  router route every net again over the kept wires
  (`runs/10-tile-route-repair.rst`); it is not in the flow.
- Insertion delay at both levels, and the top's hold-cell share (8.29%).
  The die's video inputs take most of the top's hold cells; the tile's
  flow now holds 60 ps of that margin, which takes effect when the top is
  built on the next tile.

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
| `make own-checks` | floorplan rules, target scripts, four-state and scan simulations, on the final databases |
| `make tile-final`, `make tile-views` | the tile to GDS, and its views for each corner; `TILE_VARIANT=name` builds a trial in a flow variant of its own |
| `make top-route`, `make top-final` | the top to routing and to GDS on the routed tile's views |
| `make activity-tile`, `make activity-top` | switching activity of the functional workload and of random scan fill on the final netlists, for the power and IR targets |
| `make check-targets-selftest`, `make *-broken` | each own check on a bad input, where it must fail |
| `python3 model/make_cases.py` | writes the top bench's cases into `tests/cases/` |

`build/` may be a link to a cache folder. Every stage is rebuilt from the
committed files when its inputs' content changes. A sign-off run of a
trial takes its results folder on the command line (`signoff run
signoff/xbar_tile.toml -D results=build/xbar_tile/results/asap7/xbar_tile/NAME
--out build/signoff/xbar_tile.NAME`). The top's scan simulation on its routed
netlist took 13 minutes beside two sign-off runs, and hit its 900 s limit
beside more; on a loaded machine raise the limit (`SIM_TIMEOUT=3000`).
