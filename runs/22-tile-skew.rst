The tile's skew mend, and the top on the new tile
=================================================

Why
---

On the tile of run record "New layout" (``base_eco``) the clock skew at SS
read 86.66 ps against the tile's 80 ps target (``make check-targets-tile``).
One register set it: ``g_egress[6].u_egress_buffer.u_link_buffer.write_slot[1]``
at (132.084, 35.37) um hangs on ``clknet_3_7__leaf_clk_regs``, a net of the
tree's third level with 7 loads, and its clock arrived at 225.5 ps against
269.3 to 312.1 ps for the other 7,698 registers; without it the skew read
42.8 ps. Four pins were also over the 0.32 ns slew limit in flat timing at
SS on the top of run record "The top's ECO on the present constraints,
scan_en's tile tree and flat timing". Both mends change a layout that the
top reads, so the top runs again from its synthesis on the new tile, with
its ECO chain, and both levels are signed off again.

The tile's fix stage
--------------------

``make tile-eco-fix`` (``flow/common/eco.mk``) runs ``flow/top/eco_fix.tcl``,
the top's stage of listed repeaters, on the tile's routed ECO result, with
``flow/tile/eco_fix_repeaters.txt``: one BUFx2 in RVT in front of that
register's clock pin, beside it (``skew_listed_1``, legalized at (131.112,
35.370) um). Detailed routing took 381 s on 8 threads (22 violations after
the incremental pass, 0 after two repair passes). The variant
``base_eco_fix`` then runs the flow's final steps, writes its three Liberty
views one corner a session and its mean clock latency, and is the tile of
record: the top, sign-off and the own checks read it. The abstract LEF is
the same as ``base_eco``'s byte for byte; the Liberty views differ in 4,226
to 4,227 lines, by fractions of a ps (the register's neighbours' wires were
routed again); the mean clock latency moved from 220.3 to 220.4 ps.

An STA session on a scratch variant of the same mend, on 4 threads, read
hold at FF into that register's ``D`` at +62.2 ps and from its output at
+22.8 ps, and setup at SS +612.4 ps and +845.5 ps, so the 30 ps of delay
costs no check (func constraints; a probe, not sign-off).

On ``base_eco_fix``:

- ``signoff run signoff/xbar_tile.toml --record``: ``SIGNOFF PASS
  xbar_tile: 27 passed``; setup +7.4 ps, hold +4.6 ps over func and shift
  at SS, TT and FF; cell area 5,857.47 um2; power 14.55 mW.
- ``--release`` (``--out build/probe/tile.release``): ``SIGNOFF PASS
  xbar_tile: 28 passed``, its record check within 2% of the ``--record``
  run's figures.
- ``make check-targets-tile``: skew 56.25 ps (target 80), insertion
  312.22 ps (350), the earliest register 255.97 ps; hold cells 4.60% of
  the cell area, SLVT 6.64% of the cells; drop at 1.25 times the func load
  0.47% (VDD) and 0.36% (VSS) against 0.5%.
- ``make check-floorplan-tile``, ``scan-sim-tile`` and ``four-state-tile``
  pass (eight chains of 961 and 962 flops; 2,596 four-state checks).

The top on the new tile
-----------------------

``make top-eco-swap`` ran the top from its synthesis, 12 threads. The
synthesis, floorplan and placement stamps changed with the tile's variant
(its views' path and content), and the placement is timing-driven on the
tile's views, so the top came out as a new layout, not a copy of the
previous one: the flow's hold repair at the clock tree inserted 1,118
cells (977 on the previous base), detailed routing ended with 0
violations, and the ECO's hold lists read 155 pins on the tile's views in
func (10 on the previous base), 43 in shift, and 165 and 46 across the
hierarchy. The ECO built ``scan_en``'s tile tree, moved the core reset
register, inserted 206 hold cells, removed the wires of 29,434 signal nets,
routed 31,225 nets in 2,699 s to 0 violations, and ended with 13 setup
endpoints at ports (worst -28.4 ps) and 7 slew pins on its own extraction.

Every repeater name of the previous lists changed, and one of them
(``wire27666``) names another cell on this result, so the stage of listed
repeaters was kept from running until its list was made again from this
result. ``scripts/probes/repeater_chains.tcl`` finds the repeaters between
a driver and its loads, and gave the previous lists' cells under their new
names; the lists were then made from this result's own timing.

Flat timing on the ECO's result (its own parasitics, the tile's netlist and
parasitics) and an STA session on it with the tile's views, at SS:

- ``rst_n``'s tree runs along the die's foot and head through BUFx16f in
  SLVT with hops of 99 to 136 um, each 76 to 135 ps: the pin's level reached
  the right-hand video ports up to 28.4 ps late (13 ports, 24 to 31 of both
  directions) and, in flat timing, ``u_tile6``'s ``g_output[3]`` registers
  110.5 ps late, through the hold cell that the ECO put at
  ``u_tile6/vout_tready[3]`` (HB3xp67 in RVT, 84.7 ps at SS).
- ``u_tile6``'s configuration read data (30) reached the bridge 6.0 ps late
  in flat timing (+0.2 ps on the views), across the die through RVT
  repeaters.
- Eleven pins over the 0.32 ns slew limit: four configuration write data
  repeaters under tile 2 (up to 0.3772 ns), the tile 0 pin of write data
  (25), the core reset's last stage's scan enable 303 um from its driver,
  and three tile pins each behind a spine inverter in INVx1 about 70 um
  away.
- Hold at FF: func +3.6 ps flat; shift +2.6 ps on the views.

``flow/top/eco_fix_repeaters.txt`` now holds 15 repeaters: six halfway
along ``rst_n``'s longest hops and nine for the slew pins, each with its
figures; ``flow/top/eco_swaps.txt`` holds the six clock muxes and 14 cells
of the two late paths, with reasons.

First round of the lists
------------------------

``make top-eco-fix`` with the 15 repeaters: every one legalized within
0.6 um of its listed place; detailed routing 2,881 s (644 violations
after the incremental pass, 0 after four repair passes). ``make
top-eco-swap``: 20 swaps. Flat timing on the result with the flow's
parasitics: func SS setup -0.2 ps (``rst_n`` to ``vout_tvalid[31]``; the
``u_tile6`` paths are no longer among the worst five), hold +21.3 ps;
func FF hold +4.8 ps; shift FF hold +4.3 ps; no pin over the slew limit
at SS.

``signoff run signoff/xbar_top.toml --record`` on that result: ``SIGNOFF
FAIL xbar_top (not signed off): 28 passed; failed: slack``. The one miss is
``output_setup/func/SS``, -0.19 ps from ``rst_n`` to ``vout_tvalid[31]`` (1
of 1,191 endpoints); setup +36.5 ps elsewhere at func SS, hold +6.7 ps at
func FF and +4.3 ps at shift FF (``u_axil_slave.request_data[26]`` into a
spine link register's scan input); cell area 4,696.5 um2; power 132.97 mW;
static drop 1.22% (VDD) and 1.22% (VSS); DRC (2,603 s), LVS, bench 17 of
17, gatesim 24 of 24, levels and goals pass. It wrote ``runs/signoff.csv``.
On the same result, ``make check-floorplan-top``, ``check-stagger`` (phases
1,248.7, 2,486.1 and 3,725.3 ps at SS) and ``check-scan-en-share``
(2,439.0 ps against 3.5 ns) pass, and a session of the clock and cell
target scripts alone (``clock_top.tcl``, ``cells.tcl``, outside ``make``)
read the latest tile register at 572.4 ps and the top's at 558.4 ps
against 595, the linked tiles' skew at 99.73 ps against 100 (tile clock
pins 194.5 to 260.2 ps), hold cells 3.22% of the top's cell area and SLVT
2.60% of its cells.

The path's last two long hops at the head are the ends of bus nets that
feed the port gates along the strip: ``wire35962`` to ``load_slew33210``
past ten gates (25.6 fF, 89.8 ps) and ``wire35961`` to ``wire33208`` past
eleven (24.6 fF, 75.3 ps). Two more listed repeaters, one at each bus's
start, take the far load onto a wire of its own.

``make flat-timing`` on that sign-off run's netlists and parasitics:
func SS setup -0.2 ps (the same path), hold +21.3 ps; func FF setup
+140.2 ps, hold +4.8 ps; no pin over the slew limit in either. Its shift
and capture cases were stopped before they ended, since the machine's
memory ran short beside the second round's detailed routing (an earlier
start of that routing had been killed by the out-of-memory killer beside
this sign-off run and flat timing), and were not run on this round; on
the flow's parasitics the shift FF case read setup +411.6 ps and hold
+4.3 ps.

Second round
------------

With those two repeaters (17 in all; detailed routing 2,410 s, 0
violations, after a first start was killed by the out-of-memory killer
beside the sign-off run and flat timing), flat timing at SS on the flow's
parasitics read ``rst_n`` to ``vout_tvalid[31]`` at -11.6 ps, worse than the
first round: the two hops became 43.8 + 50.1 ps (was 89.8) and 24.7 + 59.1
ps (was 75.3), since the far load's own wire, not the bus's gates, sets
the delay. The two lines were reverted, and the list is again the first
round's. The tree's other long hops, split halfway, each gained about 24
ps (128 um: 104.3 ps became 40.7 + 39.2), so the mend is a repeater halfway
along each of the two hops. Not signed off.
