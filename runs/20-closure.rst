Latency of a word, and the new top's last misses
================================================

Latency from ``vin`` to ``vout``
--------------------------------

The interface specification gave 14 to 16 cycles for the first word of a
frame and up to 24 for a later word. Both were measured only on the first
frame that an idle output takes. They were measured again at ``86cdc57``
with the top bench (``tb/xbar_top_tb.sv``, RTL, Verilator 5.046 with
sign-off's bench flags and the bench's kit-cell models) in a temporary
copy of the repository, with two additions that were not committed: a
monitor bound to the bench that prints the clock edge of every handshake
at ``vin`` and ``vout``, and 29 cases written with the reference model
(ten unicast routes one after another, each after the last has drained:
inputs, middle switches and outputs in the same tile and in different
tiles; frames of two lines of 3, 5, 8, 16 or 20 words, six frames in a
row). The random sources ran on a copy of the bench whose sources offer a
word at random, still held by the bench's own three-in-eight check. All 78
runs ended ``BENCH PASS`` with no input held off. Cycles from a word's
handshake at ``vin`` to its handshake at ``vout``:

========================================  ===========  ===========  ==========================
source                                    every word   first word   from the cell end known
========================================  ===========  ===========  ==========================
bursts of three in eight (0, 1, 2)        14 to 19     14 to 19     13 to 19
three in eight, spread (0, 3, 5)          14 to 16     15 to 16     13 to 16
random gaps, at most three in eight       14 to 32     14 to 28     13 to 19
========================================  ===========  ===========  ==========================

The cell end is known when the word is taken if it ends its line or is the
eighth word of its cell (``cell_builder.sv``), and otherwise when the next
word of its stream is taken. A word whose end the next word shows left 13
or 14 cycles after that word; a word that ends its own cell left 14 to 19
cycles after it, the later ones behind words that left the cell builder
together and then met the output's pacing. With irregular gaps the wait
for the next word has no fixed bound, so the figure from ``vin`` has none
either. The interface specification (Video streams) now gives the bound
from the cell end and the figure for a steady source.

The new top's last misses
-------------------------

The top of run record "New layout" (``base_eco_vt``, flow of ``1db9860``)
had four open checks at sign-off. Each was read on that run's layout and
parasitics before anything was changed.

- Setup -27.0 ps at SS on ``vin_tready[0]`` to ``[5]``: from the core reset
  register through ``core_reset_root``, four repeaters whose input wires
  take 44 to 63 ps each, the port's AND3x1 and its output buffer. An STA
  session on that layout with the RVT and LVT cells of these paths (five
  repeaters, seven AND3 gates, seven output buffers, one repeater of the
  ``rst_n`` side) in SLVT read the ports at +30.1 ps at SS, the worst path
  through the swapped cells +20.3 ps (``u_tile7/vout_tready[3]``), and hold
  through them at FF +77.8 ps (was +81.8). They are 20 lines of
  ``flow/top/eco_swaps.txt``; the swaps keep every route.
- Slew 0.4122 ns at ``wire27666/A`` and 0.3259 ns at ``wire27738/A`` at SS
  (0.32 ns limit): two repeaters of the configuration write data to tile 0,
  in the strip under tile 2. Their drivers in the spine put out 15 ps
  edges, and the routes run 72 and 83 um down the channel between tiles 2
  and 4 on M3 and then 67 um west on M2, so the wire's resistance sets the
  slew. The channels are placement blockages. ``flow/top/eco_fix.tcl``, a
  stage of its own between the ECO and its swaps (``make top-eco-fix``,
  variant ``base_eco_fix``), puts a BUFx12f at the channel's foot in front
  of each (``flow/top/eco_fix_repeaters.txt``), locks every other cell and
  routes only the two nets again. Hold on both nets at FF had 330 ps or
  more to spare before.
- Crossings stopped in mode shift with "no clock of the SDC reaches a
  register". The check takes a free scan enable as 0, which sends every
  clock mux to ``clk``, and the shift constraints hold ``clk`` and ``aclk``
  at 0. The muxes' selects have a net of their own (``scan_en_stagger1``,
  six AND-OR gates and six inverters), so the shift constraints now hold
  those pins at 1 by case analysis; ``scan_en`` stays timed into every scan
  flop and clock gate. A crossings-only run on the old layout with that
  line passed 9 of 9 items, shift searched.
- Port skew in shift, 3.55 ns at SS at ``scan_out[6]$_DFF_P_``: once
  ``scan_en`` is timed, every scan flop is a port register, the eight scan
  exit registers on phase 3 among them. They stand on phase 3 by the
  specification (Scan), so the top's configuration lists them under
  ``[[timing.offset]]`` with that reason.

Runs, with 12 threads for the flow and the ``build/`` folder under
``/var/cache``:

- ``make top-eco-fix``: the two repeaters legalized at (310.014, 2.430) and
  (312.012, 2.160) um; the router's incremental pass took 1,077 s and left
  395 violations, two repair passes cleared them (2,488 s in all).
- ``make top-eco-swap``: 27 swaps, the flow's final steps and GDS; the
  final report read worst setup +19.29 ps, no slew violation.
- ``signoff run signoff/xbar_top.toml -j 8 --record`` on ``base_eco_vt``::

     SIGNOFF PASS xbar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     figures: ... synth_cells=10145 cell_area_um2=4612.7 power_mw=132.55 setup_slack_ns=0.019289 hold_slack_ns=0.001197 ...

- ``signoff run signoff/xbar_top.toml -j 6 --release --out
  build/probe/top.release`` on the same database, beside the first (its
  record check read the file that the first had written), 3,632 s::

     N/A   frozen       the configuration freezes nothing
     N/A   rebuilt      no [[rebuilt]] view is listed
     PASS  lock         2 of 2 items passed, 0 s
     N/A   antenna      the kit has no antenna rules
     PASS  size         2 of 2 items passed, 28 s
     PASS  structure    7 of 7 items passed, 41 s
     PASS  design       14 of 14 items passed, 46 s
     PASS  equiv        6 of 6 items passed, 108 s
     PASS  placement    4 of 4 items passed, 126 s
     PASS  crossings    9 of 9 items passed, 127 s
     PASS  parasitics   3 of 3 items passed, 164 s
     PASS  electrical   13 of 13 items passed, 166 s
     PASS  slack        30 of 30 items passed, 166 s
     PASS  corners      11 of 11 items passed, 167 s
     PASS  grid         7 of 7 items passed, 313 s
     PASS  bench        17 of 17 items passed, 491 s
     PASS  rtl          6 of 6 items passed, 492 s
     PASS  macros       7 of 7 items passed, 512 s
     PASS  power        4 of 4 items passed, 516 s
     PASS  clocks       13 of 13 items passed, 548 s
     PASS  exceptions   3 of 3 items passed, 548 s
     PASS  constrained  19 of 19 items passed, 549 s
     PASS  sdc          22 of 22 items passed, 556 s
     PASS  coverage     4 of 4 items passed, 564 s
     PASS  gatesim      24 of 24 items passed, 700 s
     PASS  lvs          7 of 7 items passed, 771 s
     PASS  ir           2 of 2 items passed, 990 s
     PASS  routing      5 of 5 items passed, 1147 s
     PASS  mutants      2 of 2 items passed, 2237 s
     PASS  drc          3 of 3 items passed, 3632 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        2 of 2 items passed, 0 s
     N/A   faults       no [[fault]] is listed for this run
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  In the ``--record`` run: setup +19.3 ps in func at SS (core reset register to
  ``u_tile7/vout_tready[3]``), output setup +29.5 ps (``vin_tready[4]``),
  hold +4.7 ps in func at FF and +1.2 ps in shift at FF (an AXI4-Lite
  read-data register into a configuration register's scan input), shift
  setup +174.6 ps at SS.

The ECO itself ran before the last edits to three of its inputs: the
comments of ``flow/top/eco_hook.tcl`` and ``flow/top/eco_hold_pins.txt``
(made at ``1db9860``) and the shift constraints' case analysis on the mux
selects (this record). The ECO's stamp was rewritten by hand for the two
comment changes, so that ``make`` went on from its result; the case
analysis changed after the stamp was read. The next ``make`` from this
commit runs the ECO again (about 1.5 h) with the present shift
constraints, which its hold lists read.

Own checks on this result (``make own-checks``): floorplan rules, scan
chains and shift and functional simulation, the four-state check, the
stagger (phases 1,235.3, 2,483.4 and 3,716.3 ps at SS) and ``scan_en``'s
share (2,806.0 ps at tile 7 against 3.5 ns) pass at both levels, and
``make check-targets-top`` passes: the latest tile register 543.4 ps from
the root (595), the top's 492.9 ps, linked tiles' skew 66.2 ps (100), hold
cells 3.04% of the top's cell area, SLVT 2.78%, drop 1.59% and 1.61% at
1.25 times the func load, 2.06% and 1.98% with the tile's share.
``make check-targets-tile`` fails on skew: 86.66 ps against 80 ps. One
register sets it, ``g_egress[6].u_egress_buffer.u_link_buffer.write_slot[1]``
on a third-level net of the tree (``clknet_3_7__leaf_clk_regs``, 7 loads),
at 225.5 ps against 269.3 to 312.1 ps for every other register; without it
the spread is 42.8 ps. It is in ``signoff/pending``. The tile's other
targets pass (insertion 312.1 ps, hold cells 4.60%, SLVT 6.64%, drop 0.47%
and 0.36%).

Flat timing on this result (``make flat-timing``'s cases, each run on its
own, two and three at a time, on sign-off's netlists and parasitics of both levels)::

   FLAT FAIL func SS setup slack -3.6 ps
   FLAT PASS func SS hold slack 21.3 ps
   FLAT PASS func FF setup slack 156.7 ps
   FLAT PASS func FF hold slack 2.4 ps
   FLAT PASS shift SS setup slack 133.7 ps
   FLAT PASS shift SS hold slack 21.3 ps
   FLAT PASS shift FF setup slack 425.1 ps
   FLAT PASS shift FF hold slack 1.2 ps

The capture case (``scan_en``'s edge out of shift against ``clk``, func
constraints with ``scripts/flat_capture.sdc``) did not finish: the timer ran
one thread at full load for 78 minutes at SS and 59 at FF without printing a
result, and both were stopped. It has no result on this layout and counts
as failed; it is in ``signoff/pending``. The share check (``make
check-scan-en-share``) times the same edge to the tiles' pins.

The func SS miss is ``u_config_bridge.cfg_wdata[2]`` into
``u_tile0/u_tile_config.write_data[2]``: the configuration write data's
route round tile 2 (repeaters of 143.6 and 118.4 ps, RVT), then the tile's
input buffer, a BUFx2 in LVT that takes 159.0 ps behind that slow edge,
and a hold cell. The top's sign-off, with the tile's views, passes it.

The reports' slew sections show ``scan_en`` at the eight tiles' input
buffers (``input553/A``) at 0.37 to 2.12 ns against 0.32 ns, nearly the same
at SS and FF, so the wire sets it: the ECO's branch ``scan_en_tiles`` is
one net from its BUFx16f at the port (3.0, 144.2 um) to all eight tiles'
pins, left unbuffered by the ECO's slew repair because the tile's views
give their inputs no transition limit. The top's sign-off therefore does
not see it, and ``flat_timing.tcl`` judges setup and hold only. Both are in
``signoff/pending``.
