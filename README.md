# cacomistle-xbar

cacomistle-xbar is the 32x32 multicast video switch fabric of a 12G matrix
router, in ASAP7 at 1.0 GHz. Eight identical hardened tiles form a folded
three-stage Clos network around a top-level spine: each tile holds the
ingress, middle and egress switches for four AXI4-Stream inputs and four
outputs, and every tile-to-tile link passes one spine register at the top.
Software routes streams through an AXI4-Lite route table, and a change of
route moves an output to its new source at that source's next frame start.

![Routed top](runs/pictures/xbar_top_route.png)

The routed top (620.84 x 261.63 um, `base_eco_vt` of the present layout), as
drawn by the flow's final report: the eight tiles in two rows of four around
the spine of link registers, the video ports along the top and bottom edges,
configuration, scan, clocks and resets on the left edge.

## Status: the tile closed on its mend; the top laid out again on it, its sign-off open by 0.2 ps

Release 1.0 (tag `v1.0`, commit `51e0137`, `doc/releases.rst`) was built
from an empty build folder with `make signoff SIGNOFF_FLAGS=--release`
and ended with `SIGNOFF PASS` at both levels. Since then the RTL holds a
shared ingress link for one input until its release (`f35cbb6`), the
ready and valid ports close with their reset pins (`9d8859c`), the
constraints time `scan_en` against its scan-port budget at both levels
(`66b2eb3`, tile share `6e5948e`), and the hold-buffer check counts every
inserted hold cell (`d386804`). Both levels were laid out again for these
(run records "New layout" to "The top's ECO on the present constraints,
scan_en's tile tree and flat timing"), and the top of that layout was
signed off with the release bars on the tile `base_eco` (flow of
`0efb9f7`). The tile's clock skew then stood at 86.66 ps against 80; its
mend, a listed delay buffer on the tile's routed result (`3aed4ed`),
changed the tile's views, and the top was laid out again on them from its
synthesis (run record "The tile's skew mend, and the top on the new
tile"). The figures below come from that run: the tile `base_eco_fix`
(flow of `3aed4ed`) and the top `base_eco_vt` (the first round of its lists, flow of `209ed42`). CI ran in a clean
clone of `3874e01` (`ci: 6 passed, 0 failed`).

- **Closed:** the tile: `signoff run` with the release bars ends `SIGNOFF
  PASS xbar_tile: 28 passed` (setup +7.4 ps, hold +4.6 ps), and every tile
  target passes, skew 56.25 ps against 80. On the top, every sign-off check
  but slack passes on the first round of listed repeaters (DRC, LVS, IR,
  bench 17 of 17, gatesim 24 of 24, levels), hold +6.7 ps func FF and +4.3
  ps shift FF; flat timing's func cases have no pin over the
  slew limit.
- **Open** (`signoff/pending`): the top's sign-off, whose slack misses by
  0.19 ps at SS from `rst_n` to `vout_tvalid[31]` (1 of 1,191 endpoints),
  and flat timing with the same path at -0.2 ps. `rst_n`'s level gates the
  right-hand video ports within 600 ps of the pin, across the die. A
  second round with two repeaters at the starts of the tree's last two
  bus nets read -11.6 ps in flat timing and was reverted; the mend is a
  repeater halfway along each of those two hops, as on the tree's other
  long hops. `make check-targets-top` has not been run on this layout.
- Known weaknesses, in the integration notes (Open items): the Liberty
  views are about 12 ps late for hold on the block's outputs; the top's
  hold has little to spare at FF (+4.3 ps in shift at sign-off); `rst_n`'s
  level reaches the right-hand video ports with little to spare at SS.
  The reports, the hand-off views and the integration notes' detailed
  figures have not been made again on this layout, but for the tile's
  reports and views.
- The lists of release 1.0's top ECO that name its netlist's instances
  (moves and most swaps) stay in `flow/top/release-1.0/` and run at `v1.0`;
  no target of the present flow reads them. The lists of the previous
  layout's top (repeaters and swaps under that ECO's names) are in the
  history at `0efb9f7`.

### Figures of the present layout

The tile `base_eco_fix` (flow of `3aed4ed`) and the top's first round of
lists on it, `base_eco_vt` (flow of `209ed42`).

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, 0.63 V, 100 C | setup +7.4 ps, hold +4.6 ps over func and shift at SS, TT and FF; SIGNOFF PASS | tile sign-off (`--record`, then `--release`) |
| clock, top | 1.0 GHz at SS | **output setup -0.19 ps at SS (rst_n to vout_tvalid[31], pending)**; setup +36.5 ps elsewhere; hold +6.7 ps func FF, +4.3 ps shift FF; SIGNOFF FAIL on slack alone | top sign-off (`--record`) |
| flat timing | met in both modes | func SS setup **-0.2 ps** (the same path, pending), hold +21.3 ps; func FF hold +4.8 ps; no pin over the slew limit; shift and capture not run on this round (stopped, see the run record) | `make flat-timing` |
| throughput | 12.0 Gb/s on the slowest output | 12.0 (tile workload); 12.019 (top bench) | sign-off at both levels |
| benches, coverage, mutants | every run passes; 90% of lines and branches | tile: 12 of 12 bench items, coverage and mutants pass; top: 17 of 17 bench items, gatesim 24 of 24, coverage and mutants pass | sign-off at both levels |
| tile size | about 27,000 cells (restated to the synthesized count at depth 4) | 33,160 cells synthesized | tile sign-off |
| tile outline | at most 10,240 um2 | 143.10 x 71.55 um (10,239 um2), 52.02% at start, 58.98% routed | `make check-targets-tile` |
| die | at most 162,500 um2 | 620.84 x 261.63 um (162,430 um2) | top sign-off (goals) |
| insertion | 350 ps in a tile, 595 ps from the top root | tile 312.22 ps; top: tiles' registers up to 572.4 ps, top registers up to 558.4 ps | `make check-targets-tile`; the top's clock target script alone |
| skew | 80 ps in a tile, 100 ps between linked tiles' port registers | tile 56.25 ps; linked tiles' port registers 99.73 ps | as above |
| stagger | phases 1.25, 2.5, 3.75 ns at SS | 1.249, 2.486, 3.725 ns; joins met at SS, TT and FF | `make check-stagger` |
| scan ports | 2.0 ns outside; `scan_en` timed | met in sign-off at both levels; `scan_en` at the tiles' pins at most 2,439.0 ps after their edge, against the tile's 3.5 ns share | sign-off; `make check-scan-en-share` |
| IR drop | 2% per rail at sign-off; 3% at 1.25x the heavier load with the tile's share; tile 0.5% at 1.25x | tile 0.47% (VDD) and 0.36% (VSS) at 1.25x func; top sign-off 1.22% and 1.22%; **the top at 1.25x not run on this layout** | `make check-targets-tile`; top sign-off |
| hold buffers | under 8% of cell area | tile 4.60%; top 3.22% | `make check-targets-tile`; the top's cell target script alone |
| SLVT | at most 25% of cells | tile 6.64%; top 2.60% | as above |

Release 1.0's verdicts and main figures are in `doc/releases.rst`.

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
| `make tile-eco`, `make tile-eco-fix`, `make top-eco`, `make top-eco2`, `make top-eco-fix`, `make top-eco-swap` | the ECO stage on a routed database, into a variant of its own (`TILE_ECO_FROM`, `TILE_ECO_VARIANT`); the top's second round starts from the first's result; `tile-eco-fix` and `top-eco-fix` put the listed cells on the ECO's result and route only their nets (`flow/tile/eco_fix_repeaters.txt` and `flow/top/eco_fix_repeaters.txt`, variants `base_eco_fix`), and `top-eco-swap` gives the top's result the listed threshold-voltage swaps (`flow/top/eco_swaps.txt`, variant `base_eco_vt`). The top, sign-off, the own checks, the reports and the hand-off read the tile's fixed ECO result (`TILE_FINAL`: `base_eco_fix`, with its views one corner a session) and the top's swapped one (`TOP_FINAL`: `base_eco_vt`) |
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

