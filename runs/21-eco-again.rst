The top's ECO on the present constraints, scan_en's tile tree and flat timing
=============================================================================

Why the top's ECO ran again
---------------------------

The top of run record "Latency of a word, and the new top's last misses"
(``base_eco_vt`` at ``9897433``) was signed off, but its ECO had run before
the shift constraints held the clock muxes' selects by case analysis, so
its hold lists no longer followed from the committed files, and three
checks of the project's own were open on it: ``scan_en``'s slew at the
tiles' input buffers in flat timing (0.37 to 2.12 ns against 0.32), flat
func SS setup -3.6 ps, and flat timing's capture case, which never gave a
result. This run makes the top's ECO chain again from the routed base build
(``base``, unchanged), 12 threads: the ECO with the flow of ``9dfecd0``,
then ``make top-eco-fix`` with the same inputs, and ``make top-eco-swap``
with the swap lists of ``08143ba`` and then ``0efb9f7``. No input of the
ECO or of the listed repeaters changed after ``9dfecd0``, so ``make`` from
the present commit finds every stage of the chain made. The tile is
unchanged (``base_eco``).

``scan_en``'s tree to the tiles
-------------------------------

``flow/top/eco_trees.tcl`` used to move the eight tiles' ``scan_en`` pins
onto one net from a BUFx16f at the port, and expected the ECO's slew repair
to buffer it. The repair left it alone, since the tile's views give their
inputs no transition limit, and flat timing read 0.37 to 2.12 ns at the
tiles' input buffers (``input553/A``). The script now builds the tree
itself, in the same session before the ECO: the BUFx16f at the port, one
BUFx12f in the spine's middle row 6 um left of each further column of
tiles (columns at x 165.0, 318.0 and 470.9 um), fed from the column
before, and one BUFx4f at the spine's edge 3 um left of each tile's pin,
about 20 um from it. The places are listed in
``flow/top/eco_trees_moves.txt`` and legalized by ``eco_moves.tcl``: the
three repeaters landed at (159.0, 129.1), (313.3, 131.2) and (465.0, 129.1)
um, the eight pin buffers at y 80.5 to 81.3 um and 176.0 to 177.1 um. A
session of the script alone on the base build's database took 21 s.

The ECO
-------

The hold lists of the ECO's input, fast corner, 8 ps margin: func 10 pins
on the tiles' views (worst +14.3 ps) and 195 across the hierarchy (194
endpoints inside one tile left to the tile); shift 44 pins (worst -18.7
ps) and 46 across the hierarchy (worst -19.3 ps). The ECO inserted 232
hold cells from the five lists (233 on the previous run), removed the
wires of 28,986 signal nets, routed 30,738 nets in 2,619 s to 0
violations, and ended with 3 setup endpoints at ports (worst -15.2 ps) and
2 slew pins on its own extraction.

The ECO names its repeaters by a running number. On this run, which
inserted one hold cell fewer, the core reset's repeaters carry numbers one
lower than on the previous run; every other name that the listed stages
use is the same. An STA session on the ECO's result with the flow's parasitics
at SS found the same two slew pins as before (``wire27666/A`` 0.4126 ns,
``wire27738/A`` 0.3222 ns) and the same misses at six of ``vin_tready[0]``
to ``[7]`` (worst -32.6 ps) through the same cells under the new numbers. The
five renamed repeaters were each checked by master, driver and loads
before ``flow/top/eco_swaps.txt`` was changed.

- ``make top-eco-fix``: the same two BUFx12f at the foot of the channel
  between tiles 2 and 4, legalized at (310.0, 2.4) and (312.0, 2.2) um;
  detailed routing 2,047 s, 0 violations.
- ``make top-eco-swap``: 41 swaps. The 26 of the previous run (five of them
  under the new numbers) and 15 from flat timing, below.

Flat timing's last setup miss
-----------------------------

On the sign-off layout of ``9897433`` flat func SS read -3.6 ps into
``u_tile0/u_tile_config.write_data[2]``. The configuration write data to
tile 0 leaves the spine by the channel between tiles 2 and 4 and runs
along the die's foot to tile 0's left edge (its pins at x 12.1 um, y 27.6
to 28.9 um), through RVT repeaters on RC-bound hops of up to 147 ps; the
tile's input buffer then takes 157 to 161 ps behind that wire. An STA
session on that layout's flat netlists and SS parasitics with the
inverter and six repeaters of that bit in SLVT read the endpoint at +137.3
ps; the next paths were ``write_data[24]`` (+5.6 ps, the same route) and
the core reset into ``u_tile7``'s ``g_output[3]`` ``vout_tvalid`` register
(+0.2 ps, two RVT BUFx24 of 119 ps each). With those eight cells in SLVT
as well, flat func SS read +16.9 ps (inside the tiles, at their middle
crossbars' link registers), hold through the swapped cells at FF at least
+178.0 ps, and flat func FF hold was unchanged at +2.4 ps. The 15 cells
are in ``flow/top/eco_swaps.txt``; their names are the same on this run's
ECO result (checked by master, driver and loads).

Flat timing's capture case
--------------------------

The case (func constraints with ``scripts/flat_capture.sdc``) judged the
paths from ``scan_en`` with a path search from the port
(``find_timing_paths -from``), which ran 78 minutes at SS without a result
on the previous layout. In the same session the worst slack over the
whole design took 131 s.
``scripts/flat_timing.tcl`` now walks ``scan_en``'s nets through
combinational cells and into the tiles to the register, latch and clock
gate pins it reaches, leaves out clock pins (``CLK``: the stagger's clock
muxes, whose selects ``scan_en`` drives, pass ``clk`` on to every
register), and takes the worst slack at those pins; a pin with no check
fails the case. On the sign-off layout of ``9897433`` at SS it found
74,577 pins (65,865 scan flops' ``SE`` and 8,712 clock gates' ``SE``),
and the walk and the slacks took 12 s once the timing was updated.

Its hold was checked against the launch edge itself, with a minimum input
delay of 0 at the top's mean clock arrival. That read -49.3 ps at SS into
``u_config_bridge.pending_data[7]``'s ``SE`` (an ``aclk`` register whose
clock arrives 102 ps after that mean). The interface specification (Scan)
has ``scan_en`` change at least one shift period after the last edge of any
clock, and the shift constraints check hold against the edge one shift
period before the change, so the capture case now does the same: hold
against the edge five periods of ``clk`` before the launch
(``set_multicycle_path -hold -start 9``). On that layout it read setup
+299.8 ps (at the scan enables of the spine's link registers) and hold
+4,950.7 ps. With 4.8 ns outside
in place of 2.0 the case failed, setup -2,500.2 ps, as it must.

Sign-off and flat timing of the first swap list
-----------------------------------------------

With the 41 swaps, ``signoff run --record`` on ``base_eco_vt`` ended
``SIGNOFF PASS xbar_top: 29 passed``: setup +19.5 ps (func SS), hold +6.6
ps (func FF) and +1.9 ps (shift FF). Its release run was stopped when the
list changed. Flat timing on that run's netlists and parasitics:

========  ==============  ==============
case      setup (ps)      hold (ps)
========  ==============  ==============
func SS   +16.9           +21.3
func FF   +155.7          **-4.1**
shift SS  +135.0          +21.3
shift FF  +426.2          +1.9
capture   +307.0 (SS)     +4,963.0 (SS)
========  ==============  ==============

The hold miss runs from ``vout_tready[3]`` through the port's input buffer
(BUFx2, LVT), the core reset's AND3 gate to tile 0's pin (SLVT on the
ECO's result) and a listed hold buffer into ``u_tile0``'s ``g_output[3]``
``vout_tvalid`` register. The ECO's flat hold lists are read on its input,
before its repairs. It was the only flat hold
endpoint under +3.0 ps. An STA session on these flat netlists and
parasitics with the buffer and the gate in RVT read it at +1.7 ps at FF
and setup through them at SS +40.2 ps (was +60.7); both are the last two
lines of ``flow/top/eco_swaps.txt`` (43 swaps), and ``make top-eco-swap``
ran again.

Sign-off
--------

With the 43 swaps (flow of ``0efb9f7``), ``signoff run --release`` on
``base_eco_vt``, in a folder of its own (``--out build/probe/top.release``),
ended ``SIGNOFF PASS xbar_top: 30 passed``: setup +19.5 ps (func SS, the
core reset register to ``vin_tready[4]``), hold +6.6 ps (func FF) and +1.9
ps (shift FF, ``u_axil_slave.axil_rdata[23]`` into
``u_config_bridge.cfg_take[0]``'s scan input), cell area 4,614.4 um2, power
132.60 mW, static drop 1.13% (VDD) and 1.19% (VSS), DRC clean (258 rules,
2,992 s). Its record check compared its figures with ``runs/signoff.csv`` of
the ``--record`` run on the 41 swaps, and every one lay within 2%. The
``--record`` run started beside it was killed by the machine's
out-of-memory killer (its driver at 12.6 GB, with the release run, flat
timing and the own checks beside it) before it wrote a verdict. A
``--record`` run afterwards, beside the clean-clone CI and a trial of the
tile on 4 threads, ended ``SIGNOFF PASS xbar_top: 29 passed`` with the
same figures (setup +19.5 ps, hold +1.9 ps, cell area 4,614.35 um2, power
132.597 mW) and wrote ``runs/signoff.csv``. The tile is the one of run record "New
layout" (``SIGNOFF PASS xbar_tile: 28 passed`` with the release bars).

Flat timing and the own checks
------------------------------

``make flat-timing`` on that run's netlists and parasitics and the tile's
sign-off netlist and parasitics:

========  ==============  ==============
case      setup (ps)      hold (ps)
========  ==============  ==============
func SS   +16.9           +21.3
func FF   +155.7          +1.7
shift SS  +135.0          +21.3
shift FF  +426.2          +1.9
capture   +307.0 (SS)     +4,963.0 (SS)
capture   +1,440.3 (FF)   +4,951.2 (FF)
========  ==============  ==============

The slew sections list four pins over 0.32 ns at SS and none at FF: the
``D`` pins of ``g_source[7].g_target[3].g_link.u_spine_ingress.data_out[1]``
(0.3291 ns) and ``g_source[2].g_target[6]...data_out[20]`` (0.3223 ns),
each driven straight from a tile's output (``u_tile7``'s
``ingress_out_data[106]`` and ``u_tile2``'s ``ingress_out_data[195]``)
across the spine, and the tiles' input buffers ``u_tile3/input234/A``
(0.3221 ns) and ``u_tile6/input374/A`` (0.3211 ns). ``scan_en`` is no longer
among them; on the flow's parasitics at SS it reaches the tiles' pins with
edges of 19 to 27 ps. The four stand in ``signoff/pending``.

``make own-checks``: every check passes but ``check-targets-tile``, whose
skew reads 86.66 ps against 80 (the tile is unchanged). Floorplan rules of
both levels; four-state (tile 2,596 checks, top 7,464); scan chains, shift
and functional simulation of both levels (top: eight chains of 8,230 to
8,239 flops, 1,079 shift bits); the stagger at SS 1,244.4, 2,489.7 and
3,724.4 ps, joins met at SS, TT and FF; ``scan_en`` at the tiles' pins at
most 2,498.9 ps after their registers' edge against the 3.5 ns share (was
2,806.0 ps on the single net); the top's targets: tile registers up to
572.5 ps and top registers up to 493.3 ps from the ``clk`` pin (595), linked
tiles' skew 94.3 ps (100), drop 1.60% and 1.61% at 1.25 times the func
load fed at the bumps and 2.07% and 1.98% with the tile's share, hold
cells 3.04% of the top's cell area (1,878 cells, 232 of them listed) and
SLVT 2.84% (692 cells). The ECO's reroute of the clock trunk moved the
tiles' clock pins: they span 192.2 to 260.4 ps from the root, and
``u_tile0``'s registers are the latest (572.5 ps, was 543.4 on the
previous run); linked skew was 66.2 ps there.

Not done
--------

- The tile's clock skew (86.66 ps against 80, one register on a high level
  of its tree) was not mended. The top reads the tile's slow view in
  synthesis, its fast view and latency list in the clock tree stage, and
  its netlist and parasitics in the ECO, so a tile ECO runs the top again
  from its clock tree at least: about 4 hours with the ECO chain, which
  did not fit beside this run. A trial in a scratch flow variant, not
  committed, ran ``flow/top/eco_fix.tcl`` on the tile's routed ECO result
  with one line, a BUFx2 in RVT at (131.0, 35.37) um in front of
  ``g_egress[6].u_egress_buffer.u_link_buffer.write_slot[1]``'s ``CLK``
  (4 threads; detailed routing 674 s, 0 violations). On its final database
  and the flow's parasitics the tile's clock script read skew 56.25 ps
  (the register at 255.97 ps, was 225.48; insertion 312.22 ps, was 312.14;
  the link registers' mean 296.23 ps, was 296.21). Its slow view differed
  from the tile's in 4,227 lines, each by fractions of a ps.
- The four flat slew pins were found on this run's flat timing and not
  mended: a listed repeater on each net means the listed-repeater stage,
  the swaps and both sign-offs again.
- ``make reports`` and ``make handoff`` were not run on this layout.
