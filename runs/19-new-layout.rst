New layout: the mended RTL, scan_en's share and two rebuilt top nets
===================================================================

The layout of the RTL after release 1.0's mends (a shared ingress link held
for one input, ports closed with their reset pins) and of the constraints
that time ``scan_en``. Tile at 8 threads and top at 12, every stage from
synthesis, in the working clone with ``build/`` under ``/var/cache``.
Times are wall clock.

The tile
--------

``base`` and its ECO ``base_eco`` were built at ``23f7091``. The ECO's first
round changed 245 cells and put in 60 hold cells, its second 12 hold cells;
the tile's registers' mean clock latency is 220.3 ps (7,699 registers).

Sign-off with the release bars and scan_en's share of 4.3 ns ended ``SIGNOFF
FAIL xbar_tile: 26 passed; failed: slack, record``. The slack was setup
-18.7 ps in mode shift at SS, from ``scan_en`` into 28 clock gates' test
enables: 0.50 ns from the pin through four placement buffers to the gates'
SE pins, which take 100 ps of setup and sit on a clock about 87 ps earlier
than the mean register. The record lacked the new figure ``multicycles``.

The share of 4.3 ns had been taken from release 1.0's top. Read on the new
top (``base_eco_vt`` before the rebuild below, ``make check-scan-en-share``
on a copy), the top's arrival at the farthest tile's pin, counted from that
tile's registers' edge at the edge out of shift, is larger than that::

   INFO top registers' mean clock arrival      417.14 ps  (4193 registers of clk_core)
   INFO scan_en after u_tile0 edge            2286.84 ps
   INFO scan_en after u_tile5 edge            3912.32 ps
   INFO scan_en after u_tile6 edge            4408.00 ps
   INFO scan_en after u_tile7 edge            4303.65 ps
   FAIL scan_en share                         4408.00 ps  (limit <= 4300 ps)

The top's flow holds ``scan_en`` low and only repairs its slew, so its
buffers form one chain through the spine's scan flops (24 repeaters to tile
6's pin, 2.40 ns), and the tiles' pins hang off it in the order it passes
them. The top's ECO now gives the tiles' pins a branch of their own from the
port (below), and the tile's share is 3.5 ns.

Sign-off of ``base_eco`` with the 3.5 ns share, a run of its own with
``--record`` (1,647 s at 4 jobs): ``SIGNOFF PASS xbar_tile: 27 passed``;
setup +7.2 ps (func SS), hold +4.7 ps (FF), shift SS setup +115.0 ps.
The run with the release bars on the same database and the recorded
figures followed (1,510 s at 4 jobs): ``SIGNOFF PASS xbar_tile: 28 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, faults``.

The top before the rebuild
--------------------------

``base`` was built at ``4a53868`` on the tile's views, its ECO
``base_eco`` and the swaps ``base_eco_vt`` after it. A timing-only sign-off
(``--only slack,clocks,electrical``) read:

- setup at SS in func: -64.0 ps at ``vout_tvalid[26]`` and -52.2 ps at
  ``u_tile6/vout_tready[2]``, 18 and 12 endpoints, every one from
  ``u_core_reset.stages[2]``, the last stage of the core reset synchroniser,
  through the reset gates. The register sat at (9.5, 126.6) um, by the
  ``rst_n`` pin at the die's left edge, and its tree reached the right edge
  through about 700 um of repeated wire (0.55 ns, BUFx16f stages of 70 to
  110 ps);
- hold in shift: -3.70 ns at SS on 48 endpoints, the same register into the
  ``vin_tvalid`` and ``vout_tready`` pins of tiles on later scan phases, a
  path that carries nothing in shift and that the shift constraints had not
  cut (they now do);
- hold at FF in func: -2.8 ps at ``u_tile0/vout_tready[3]`` from its port;
- slew: 0.3388 and 0.3273 ns against 0.32 at two spine link inverters.

The rebuild
-----------

``flow/top/eco_trees.tcl`` edits the ECO's input in a session of its own,
with an incremental global route around the edits:

- ``scan_en``: the eight tiles' pins on a branch of their own, a BUFx16f at
  the port, which the ECO's slew repair buffers;
- the core reset: its last register to the die's centre (313.4, 131.5 um),
  onto the core tree's nearest leaf, and its 53 buffers and inverters
  replaced by one inverter beside it, with 15 loads on the register's
  output and 148 behind the inverter, each at its polarity; the ECO's
  repairs buffer both nets afresh.

Three tries stopped in the ECO before this one: with the edits inside the
ECO's round (the resizer stopped with EST-0104, inconsistent parasitics
state, at its first hold cell), with a committed size swap of the two slew
inverters (the same error, since a swap made outside the resizer leaves its
nets' parasitics invalid), and on a pin name with brackets in the
committed hold list. The slew inverters are left to the slew repair, at a
margin of 25% (was 15%).

The top after the rebuild
-------------------------

``make top-eco-swap`` from ``base`` with the flow of ``1db9860`` (hold
lists 15 min, ECO 71 min, swaps and final steps 10 min). The ECO's own
lines::

   ECO: from 5 lists, 233 hold cells inserted, 0 pins without setup slack for one, and 0 cells resized
   ECO: wires of 28985 signal nets removed, guides kept
   ECO round 1: 934 cells new or resized, 0 hold cells
   ECO round 1: detailed routing took 3048 s
   ECO after round 1, slow setup: 2 endpoints, worst -0.5 ps, total -0.8 ps, 0 at ports
   ECO after round 1: 2 slew and 0 capacitance violations

Sign-off with ``--record`` on ``base_eco_vt`` (6 jobs; the run with the
release bars went beside it into ``build/probe/top.release``), as far as it
had come when this was written::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst wire27666/A 0.4122 ns (at most 0.32), wire27738/A 0.3259 ns
   FAIL  slack        29 of 30 items passed
         fail output_setup/func/SS: -0.02698 ns, u_core_reset.stages[2]$_DFF_P_/QN to vin_tready[0]; 6 of 1191 endpoints miss
   ERROR crossings    2 of 3 items passed
         error run: mode shift: no clock of the SDC reaches a register
   FAIL  clocks       10 of 13 items passed
         fail port_skew/shift/SS/clk_scan: 3.5509 ns (at most 0.25), scan_out[6]$_DFF_P_/CLK at 4.035, mean 0.4842; 8 of 4337 port registers over
   PASS  bench 17 of 17, gatesim 24 of 24, coverage 4 of 4, equiv, lvs, exceptions, sdc, constrained

Read from these:

- The reset register now launches at 0.437 ns and its tree reaches
  ``vin_tready[0]`` through the inverter and three repeated segments of 92
  to 123 ps; the gate (AND3x1) adds 119 ps. The miss fell from -64.0 to
  -27.0 ps and from 30 endpoints to 6. The ECO's own view read -0.5 ps, so
  its setup margin of 10 ps did not cover its reroute here.
- The crossings check takes ``scan_en`` as 0 in every mode, and the shift
  constraints hold ``clk`` and ``aclk`` at 0 since ``66b2eb3``, so in mode
  shift no clock reaches a register; release 1.0 held ``scan_en`` at 1
  there and passed. Not yet mended.
- Port skew in shift reads the ``scan_out`` registers against the mean of
  the top's registers; the timing-only run on the top before the rebuild
  passed the clocks group. Not read further.

Own checks on it: ``make check-scan-en-share`` passes (worst 2,805.6 ps at
tile 7, top registers' mean 417.5 ps, against the 3.5 ns share), and
``scripts/targets/cells.tcl`` reads hold cells 3.04% of the cell area (1,879
cells, 140.3 um2: ``hold_fix`` 1,646, ``hold_listed`` 233) and SLVT 2.70%.
Flat timing, the capture case and the other own checks have not run on
this top.
