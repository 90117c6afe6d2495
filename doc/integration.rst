Chip integration notes
======================

``xbar_top`` is the 32x32 multicast video switch fabric as one hard block in
ASAP7. It holds eight copies of the hardened tile ``xbar_tile`` (``u_tile0``
to ``u_tile7``) in two rows of four around a spine of link registers, and at
the top level the AXI4-Lite slave, the configuration bridge, the reset
synchronisers and the scan stagger. The chip connects 32 AXI4-Stream inputs
and 32 outputs on ``clk`` at 1.0 GHz, an AXI4-Lite slave on ``aclk`` at
500 MHz, one reset for each clock, eight scan chains, and VDD and VSS through
a 50 um bump array over the whole block. The ports are specified in the
interface specification, and the floorplan, clocking and budgets in the
specification.

Measured figures below name their run. Unless another run is named, they
come from the block of record: the top ``base_eco_vt`` (top-route-5, its ECO
with hold lists across the hierarchy and a stage of threshold-voltage swaps
that includes the six clock muxes) on the views of the tile ``base_eco``, as
``make reports``, ``make handoff``, ``make check-targets-top`` and ``signoff
run signoff/xbar_top.toml`` read them at commits ``c063411`` to ``a601e16``
(run record "The top's ECO with hold lists across the hierarchy"). Both
levels end with ``SIGNOFF PASS`` on these databases.

Outline
-------

The floorplan script (``flow/top/outline.tcl``) derives the outline from the
tile's LEF: a 12 um port strip on the left, four tile columns with 10 um
channels, a 6 um strip on the right, and from the bottom a 6 um video strip,
two tile rows around a 102 um spine and a video strip at the top, snapped to
the tile pins' track grid. On the tile outline fixed in the floorplan
(143.10 x 71.55 um) the block is 620.838 x 261.63 um (162,430 um2), within
the specification's 162,500 um2, and the present views have that outline.

========  ======  ===  ===========  ====================  ==========
instance  column  row  orientation  origin (um)           scan phase
========  ======  ===  ===========  ====================  ==========
u_tile0   0       0    R0           12.096, 6.480         0
u_tile1   0       1    MX           12.096, 180.090       2
u_tile2   1       0    R0           165.024, 6.480        1
u_tile3   1       1    MX           165.024, 180.090      3
u_tile4   2       0    R0           317.952, 6.480        2
u_tile5   2       1    MX           317.952, 180.090      0
u_tile6   3       0    R0           470.880, 6.480        3
u_tile7   3       1    MX           470.880, 180.090      1
========  ======  ===  ===========  ====================  ==========

The upper row is mirrored about the x axis (FS in the DEF), so each tile's
link edge faces the spine and its video edge faces the nearer long edge.

The block's LEF obstructs M1 to M9 over the whole outline, and no chip wiring
may cross it. The block routes its signals on M1 to M7 and keeps M8 and M9
for power. The obstruction stops 1.08 um short of the right edge, and that
strip must be kept clear as well.

Pins
----

Each signal pin is a shape of 24 by 192 nm on the block edge, placed by
``flow/top/pins.tcl``.

=======================  ========================================  ===========  =======================
interface                ports                                     edge         place (um)             
=======================  ========================================  ===========  =======================
video                    ``vin_*``, ``vout_*`` (2,304 pins)        bottom, top  under each stream's tile
                                                                   (M5)
clocks                   ``clk``, ``scan_clk``                     bottom (M5)  x = 312.060 and 314.028
resets, ``aclk``, scan   ``aclk``, ``aresetn``, ``rst_n``,         left (M4)    y = 141.276 to 144.924
                         ``scan_en``, ``scan_in``, ``scan_out``
AXI4-Lite                ``axil_aw*``, ``axil_w*``, ``axil_b*``,   left (M4)    y = 113.244 to 141.084
                         ``axil_ar*``, ``axil_r*``
supplies                 ``VDD``, ``VSS``                          M9           bump landing pads
=======================  ========================================  ===========  =======================

``clk`` and ``scan_clk`` sit 2 um apart at the foot of the channel between
columns 1 and 2. The 166 left-edge pins sit on every fourth M4 track
(0.192 um), centred on the spine, in the order of the table from the top
down. Within a group the names run in dictionary order, so ``scan_in[0]``
and ``axil_awaddr[0]`` are the highest of their buses.

Stream s belongs to tile s/4. Its 36 pins lie side by side at 0.192 um pitch,
bit 0 of its ``tdata`` word leftmost, then ``tuser``, ``tlast``, ``tvalid``
and ``tready``. A tile's four inputs sit under the left half of its video
edge and its four outputs under the right half, and neighbouring streams
are 17.85 um apart. Each pin is at the x of the tile pin that it serves, so
the port buffer and its wire stay in the strip.

======  ========================  ==========================  ===================  ===================
column  bottom edge (row 0)       top edge (row 1)            ``vin`` pins x (um)  ``vout`` pins x (um)
======  ========================  ==========================  ===================  ===================
0       streams 0 to 3, tile 0    streams 4 to 7, tile 1      17.7 to 78.1         89.2 to 149.6
1       streams 8 to 11, tile 2   streams 12 to 15, tile 3    170.6 to 231.0       242.2 to 302.6
2       streams 16 to 19, tile 4  streams 20 to 23, tile 5    323.5 to 383.9       395.1 to 455.5
3       streams 24 to 27, tile 6  streams 28 to 31, tile 7    476.4 to 536.8       548.0 to 608.4
======  ========================  ==========================  ===================  ===================

Power
-----

VDD and VSS reach the block through bumps on a 50 um array centred on the
outline, 12 columns by 5 rows, with VDD and VSS alternating along both axes.
Bump (c, r) stands at (x0 + 50c, y0 + 50r) and carries VDD when c + r is
even, which gives 30 bumps of each net. The lower-left bump (VDD) is at
(35.419, 30.815) um. The chip's bump array must land on these points.

The block's supply pins are the bump landing pads on M9. Each bump lands on
a pad 20 um square, and the pins of its net are the M9 straps of that net
inside the pad (``flow/top/pdn.tcl``), so the pins mark the points where the
block expects its current: 90 shapes for each net in the present LEF, three
straps in each of its 30 pads.

The specification allows 3% static drop per rail at 1.25 times the heavier
load, counted from the bump to the cells. At 1.0 times the load it gives
2.0% to the top and 0.4% to the tile, since (2.0% + 0.4%) x 1.25 = 3.0%. The
package, the bumps and everything above the landing pads belong to the
chip's budget. The top's share is split by layer (specification, Power grid):

=========================================  ============  =========
segment                                    share at 1x   at 0.70 V
=========================================  ============  =========
bump pad into the M9 straps                0.5%          3.5 mV
M9 to M8                                   0.4%          2.8 mV
M8 to M7                                   0.4%          2.8 mV
M7 to the tile pins and the top's M5/M6    0.5%          3.5 mV
margin                                     0.2%          1.4 mV
top, in all                                2.0%          14.0 mV
inside a tile                              0.4%          2.8 mV
=========================================  ============  =========

The heavier load is the functional workload. On ``base_eco_vt`` it draws
134.07 mW at TT (the eight tiles 14.58 mW each) against 67.15 mW for random
fill in shift (``make check-targets-top``), about 192 mA at 0.70 V, or
6.4 mA for each VDD bump on average.

The grid meets its share. Sign-off, fed at the pads, reads 1.11% on VDD and
1.19% on VSS against 2.0%. The project's check, fed at the bumps at 1.25
times the functional load (167.6 mW), reads 1.50% and 1.67% for the top and
1.93% and 2.08% with the tile's share added, against 2.5% and 3%. Random fill in
shift reads 0.47% and 0.73% at 1.25 times its load (0.90% and 1.14% with
the tile's share).

``make ir-reports`` (after ``make check-targets-tile check-targets-top`` and
``make reports``) splits each drop by layer at the worst top cell and at the
worst tile pin, into ``build/reports/xbar_top/ir``, with a map of the worst
rail. At 1.25 times the functional load the worst top cell sits in the
spine, at (413.0, 129.0) um on VSS, and the split there differs from the
budget above: the bump into the straps and M9 down to M6 take 1.09 mV,
M6 to M5 2.91 mV and M3 to M2 7.49 mV of the 11.73 mV. The drop is the
lower grid's, under the spine's dense registers, and not the bumps'. At the
worst tile pin (237.0, 15.0 um, VSS) the bump into the straps takes 4.47 mV,
M9 to M6 1.53 mV and M6 to the tile pin 2.85 mV of 8.85 mV. The map (VSS on
M1, ``runs/pictures/xbar_top_ir_map.png``) shows the drop in the spine
between the tile rows, with its peaks at the spine's clock buffers
(sign-off's worst VSS point is one, ``clkbuf_4_9_0_clock_tap_core_24_clk``);
the tiles' areas are blank there, since their rails are the tile's own
analysis.

Clocks
------

``clk`` enters at the bottom pin, and a port buffer drives a trunk up the
channel between columns 1 and 2 to the stagger at the spine centre. There six
clock muxes select ``clk`` or ``aclk`` in func and a phase of ``scan_clk`` in
shift. Four of them feed the tile pairs (0 and 5, 2 and 7, 4 and 1, 6 and 3),
one the top's registers on ``clk`` and one the registers on ``aclk``. The
trees behind the muxes are described in the specification (Clock trees and
hold).

``aclk`` runs at 500 MHz from the same source as ``clk``, with its rising
edges on every second ``clk`` edge. The block times ``clk_core`` and
``clk_axi`` as synchronous clocks with 30 ps of setup and 10 ps of hold
uncertainty, and balances the two trees to about the same insertion. The
chip must deliver both clocks to the pins with their rising edges aligned,
because an offset between the pins adds to the paths between the two domains
(the bridge's request hand-off and the scan joins from the AXI registers).
The constraints set no uncertainty between the two clocks, so these paths
are signed off with each clock's own uncertainty and nothing more. An offset
takes from the hold uncertainty of the paths in one direction and from the
setup uncertainty of the other, so the signed-off timing covers at most
10 ps with ``aclk`` early or late, and less where the clocks' jitter uses
part of that margin.

Insertion in ps on ``base_eco_vt``, in mode func, as late arrivals with
the 5% derate (``make reports``; arrivals inside the tile from the tile's
views):

==========================================  =====================  =====================  =====================
from the clock pin to                       SS                     TT                     FF
==========================================  =====================  =====================  =====================
clock mux outputs of the tile pairs         86.4 to 88.3           70.1 to 71.8           61.6 to 63.1
tile clock pins                             188.7 to 254.4         148.1 to 214.8         126.5 to 193.9
registers inside a tile, from its pin       266.5 to 315.9         190.7 to 228.3         147.9 to 180.6
latest tile register                        570.4                  443.0                  374.5
spine registers, min / mean / max           434.4 / 460.3 / 488.5  335.2 / 355.9 / 380.9  281.6 / 298.9 / 321.9
top control registers on ``clk``            435.8 / 457.0 / 505.1  334.9 / 354.0 / 397.5  280.5 / 297.4 / 335.4
AXI registers, from ``aclk``                489.9 / 492.0 / 495.1  384.5 / 386.9 / 390.0  326.5 / 329.4 / 332.5
skew between linked tiles' port registers   97.0                   93.6                   92.0
==========================================  =====================  =====================  =====================

The latest tile register adds the two rows above it, and the report drives
the tile pin through a BUFx2 that the top does not have, which overstates it
by about 20 ps at SS. The specification allows 595 ps from the root and
100 ps of skew between linked tiles; both are met, the skew with 3.0 ps
to spare at SS. The tile clock pins spread over 65.7 ps at SS: the trunk
is routed again by each ECO round, and the ECO left tile 1 latest and tile 2
earliest, which is the widest linked pair.

The port budgets count from the mean clock arrival at the top's registers,
and that mean is what the chip must balance against. The registers that
drive or take the video ports need their clock at the ``clk`` pin's arrival
plus about 460 ps at SS (356 ps at TT, 299 ps at FF), and the AXI4-Lite
master at the ``aclk`` pin's arrival plus about 492 ps (387 ps, 329 ps). An
offset from that mean comes out of the port's budget on one side and out of
its zero minimum delay on the other. The block's Liberty
views give their arcs from the clock pins with this insertion included. They
also include a BUFx2 driving cell on each input, which the chip will not
have.

Each view holds one delay table an arc, and ``write_timing_model`` takes it
from the late analysis, with the late corner's slews on the clock tree, at
every corner alike. The fast view is therefore late for hold on the block's
outputs: on the tile ``base_eco`` at FF, clk to ``middle_out_data[146]``
reads 217.0 ps in the view against 204.2 ps for the same path's earliest
arrival with the derates off (specification, Closure by ECO). Time hold at
the chip on the netlist and parasitics of the hand-off, or keep at least
15 ps of hold margin on paths from the block's outputs when reading the
views.

Port budgets
------------

Each mode has separate constraints (``constraints/xbar_top.func.sdc`` and
``constraints/xbar_top.shift.sdc``). A delay is the part of the period used
outside the block, counted from the mean clock arrival at the top's
registers, and the block has the rest less the uncertainty. Inputs are
driven by a BUFx2_ASAP7_75t_R and outputs loaded with 5 fF.

==========================  =====  ============  ================  =============================
ports                       mode   clock         outside, max/min  slack, setup SS / worst hold
==========================  =====  ============  ================  =============================
video, in and out           func   ``clk_core``  400 / 0 ps        +54.9 / +15.3 ps at FF
``axil_*``                  func   ``clk_axi``   900 / 0 ps        +571.0 / +17.4 ps at FF
``scan_in``, ``scan_out``   shift  ``clk_scan``  2.0 / 0 ns        +1,740.6 / +28.4 ps at FF
``rst_n``                   both   none          1.0 ns max        met
``aresetn``                 both   none          2.0 ns max        met
``scan_en``                 shift  ``clk_scan``  2.0 / 0 ns        see Open items
==========================  =====  ============  ================  =============================

The video group holds ``vin_*`` and ``vout_*`` in both directions. The
resets are bounded to the first synchroniser stage, and through the port
gates to the ports less the ports' output budget, with hold cut. The scan
ports are cut in func and the video and AXI4-Lite ports in shift, since no
register captures them in that mode. The slack is from ``make reports`` on
``base_eco_vt``, read on the tile's views; those views are late for hold at
FF (see Clocks), so the hold column is about 12 ps optimistic on paths that
leave a tile. Flat timing across the hierarchy (``make flat-timing``) meets
hold by +4.5 ps in func and +5.6 ps in shift at FF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asynchronous at the pins. Each enters a three-stage
synchroniser (``reset_sync`` on the domain's clock after its mux), which
takes assertion as well as release on the clock, because no ASAP7 scan flop
has an asynchronous reset. The clock must therefore run while the reset is
low, and a pulse must cover at least three rising edges of its clock (3 ns
for ``rst_n`` and 6 ns for ``aresetn``). The ``aclk`` domain leaves reset
three ``aclk`` cycles after ``aresetn`` rises, and the core four ``clk``
cycles after ``rst_n`` rises, since each tile registers its reset at its pin.

Either reset can be applied alone, in mid-traffic. The ports close as
below, and each opens again when the logic behind it has left reset.

===========  ===================================================  =====================================
pin falls    ports that close                                     when
===========  ===================================================  =====================================
``rst_n``    ``vin_tready``, ``vout_tvalid``                      at once, with the pin
``rst_n``    ``axil_awready``, ``axil_wready``, ``axil_arready``  at the first ``aclk`` edge at which
                                                                  the core is in reset
``aresetn``  ``axil_awready``, ``axil_wready``, ``axil_arready``  at once, with the pin
             ``axil_bvalid``, ``axil_rvalid``
===========  ===================================================  =====================================

- ``rst_n`` alone clears the route entries, stall limits, drop counts, take
  state and all traffic, and holds ``vin_tready`` and ``vout_tvalid`` low.
  The AXI4-Lite slave keeps its state, takes no new address while the core
  is in reset, and answers an access already handed to the core with SLVERR.
- ``aresetn`` alone resets the AXI4-Lite slave and the ``aclk`` side of the
  bridge. Routes and traffic carry on. An access that already reached the
  core completes there, and its response is lost.

After either reset the first access is served normally, even when its
address arrives in the first cycle out of reset. The ready signals stay low
until both domains are out of reset, so a master may present an access at
any time. Video sources are held off by ``vin_tready`` and may send in the
first cycle that it is high. Inputs leave reset disabled and outputs follow
no source. The interface specification (Resets) gives the full table. After
a scan test the registers hold shifted data, so both resets are applied
before functional traffic.

Scan
----

The shift protocol has four steps:

#. Stop ``clk``, ``aclk`` and ``scan_clk`` low.
#. Set ``scan_en`` to 1 and let it settle.
#. Shift on ``scan_clk`` at up to 200 MHz, driving ``scan_in`` and sampling
   ``scan_out`` within their 2.0 ns budgets. ``clk`` and ``aclk`` may run or
   stay stopped, since no register uses them in shift.
#. Stop ``scan_clk`` low, set ``scan_en`` to 0, and capture with ``clk`` and
   ``aclk``.

The six clock muxes are AND-OR gates from the kit and are not glitch free. A
clock stopped high would put an edge on a mux output when ``scan_en``
changes, so all three clocks must be low. Their selects have a net of their
own from ``scan_en``, and the shift constraints hold them at 1 by case
analysis, so that each mux passes only its phase of ``scan_clk``; the
protocol above keeps every clock stopped while they change. ``scan_en`` also drives the scan
enable of each flop and the test enable of each clock gate. In mode shift
it is timed from 2.0 ns after the scan clock's mean arrival against the
next edge of every phase, which is the first shift edge, and flat timing's
capture case times it against the capture edge of ``clk`` (``make
flat-timing``). So every load must be reached within the 3.0 ns that the
protocol leaves to the block. The tile is signed off with ``scan_en``
arriving 3.5 ns after its registers' clock edge, and ``make
check-scan-en-share`` reads the top's arrival at every tile's pin against
that share at the edge out of shift. The top's ECO gives the tiles' pins a
tree of their own from the port (``flow/top/eco_trees.tcl``), apart
from the chain through the spine's scan flops: a buffer at the port, a
repeater in the spine for each further column of tiles and a buffer at the
spine's edge about 20 um from each tile's pin. Hold is checked against the edge one period before the change, as the
protocol gives no edge after it within the period. ``make reports`` gives
its arrival at its loads,
flat across the hierarchy on sign-off's netlists and parasitics, with the
pin driven by a BUFx2 (``scripts/reports/scan_en.tcl``, reports
``build/reports/xbar_top/scan_en.SS.rpt`` and at TT and FF). On
``base_eco_vt`` of release 1.0, in ps from the pin:

===================================  ======  ======  ======
last load reached                    SS      TT      FF
===================================  ======  ======  ======
the stagger's six clock-mux selects  1,435   1,037   816
the top's own flops                  2,454   1,785   1,412
inside the earliest tile (tile 1)    558     414     344
inside the latest tile (tile 6)      2,710   1,999   1,605
===================================  ======  ======  ======

The enable's repeater chain at the top runs along the die from column 0
to column 3, so the tiles' last loads lie between 0.56 ns (column 0) and
2.71 ns (column 3) at SS. The interface specification (Scan) gives how
long every clock stays stopped around the change, and the 3.0 ns of it that
the driver leaves to the block cover these arrivals. The scan simulation
waits 10 ns on each side of the change.

The stagger delays ``scan_clk`` by a quarter period for each phase through
lines of inverting kit cells, so at most two tiles shift on any edge. The
pairs sit in different rows and columns, which spreads the shift current
over the bump array. The top's registers on ``clk`` and ``aclk`` shift on
phase 0.

=====  =======  ==========  ==============================================
phase  tiles    plan at SS  delay line output after phase 0, ``base_eco_vt``
=====  =======  ==========  ==============================================
0      0 and 5  0           0
1      2 and 7  1.25 ns     1.240 ns at SS, 0.809 at TT, 0.572 at FF
2      4 and 1  2.50 ns     2.472 ns at SS, 1.612 at TT, 1.140 at FF
3      6 and 3  3.75 ns     3.713 ns at SS, 2.421 at TT, 1.712 at FF
=====  =======  ==========  ==============================================

Each line is 80 inverting stages, about 15.5 ps a stage at SS, placed as a
fixed group (``make reports``, stagger reports; ``make check-stagger``).
Every phase join's setup and hold is met at the three corners.

Top chain c enters at ``scan_in[c]``, passes chain c of the tiles in phase
order (tiles 0, 5, 2, 7, 4, 1, 6, 3), then one top register on phase 3, then
a segment of top registers on phase 0, and leaves at ``scan_out[c]``. Each
tile chain ends in a lockup latch (DLLx1) that is transparent while the tile
clock is low. It holds the last bit for half a period, so a join to the next
tile on the same phase or one quarter later keeps about a quarter period of
hold (1.25 ns by plan; at least 1.46 ns at SS on ``base_eco_vt``). The
latch holds no bit itself and is not counted in the lengths.
The join from the phase-3 register into the phase-0 segment runs backwards
in time and has 1.25 ns of setup at SS by plan; the shift mode's setup slack
is +232.8 ps at SS on ``base_eco_vt``.
Functional paths between tiles on different phases are false in shift and
are listed as such in the shift constraints.

Lengths count flops. SDFH has only an inverted output, so a chain inverts
where the table says so. The table is ``make handoff``'s scan table of the
block of record, traced on the final databases of the tile (``base_eco``)
and the top (``base_eco_vt``), and it equals the scan simulation's shift
runs.

======  ==========  =========  =========  =========
chain   tile chain  inversion  top chain  inversion
======  ==========  =========  =========  =========
0       959         1          8,215      0
1, 2    959         1          8,214      1
3       958         0          8,206      1
4 to 7  958         0          8,206      1
======  ==========  =========  =========  =========

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. A top chain is eight
tile chains, the phase-3 register and 542 (chain 0) or 541 top flops on
phase 0. The definitions come as DEF SCANCHAINS, with each tile's chain as
one element, and as a table of each cell with its phase and inversion.

Configuration port
------------------

The AXI4-Lite slave has 32-bit address and data and no ``AWPROT`` or
``ARPROT``. It decodes a 4 KiB space, and an address with any of bits 31:12
set is answered SLVERR, so the chip's interconnect must pass the offset in
the block's window rather than the system address. Writes must use all four
byte strobes. The slave serves one access at a time.

================  ============================================================
offset            registers
================  ============================================================
0x000 + 0x10 n    SHADOW_MASK, SHADOW_CONTROL, ACTIVE_MASK, INPUT_STATUS of
                  input n (0 to 31)
0x200 + 0x10 o    STALL_LIMIT, DROP_COUNT, OUTPUT_STATUS of output o (0 to 31)
0x400             TAKE
0x404             FORCE_TAKE
================  ============================================================

Fields, reset values, unmapped addresses, response times and the order of
accesses that meet are given in the interface specification (Registers).

Hand-off views and reports
--------------------------

``make handoff`` (``scripts/handoff/handoff.mk``) writes the views of both
levels into ``build/handoff/xbar_top`` and ``build/handoff/xbar_tile``, reads
each one back, and fails on a missing or empty view. ``HANDOFF_TOP_RESULTS``
and ``HANDOFF_TILE_RESULTS`` select the results folders, and by default the
flow brings the final build up to date first. The present views come from
the tile's ``base_eco`` and the top's ``base_eco_vt``, and the top is built
on that tile; the read-back passed at both levels (``HANDOFF READBACK PASS:
xbar_tile, 14 checks`` and ``xbar_top, 15 checks``).

===============================  ==================================================
view                             file of ``xbar_top`` (``xbar_tile`` alike)
===============================  ==================================================
layout, the tiles included       ``xbar_top.gds``
abstract                         ``xbar_top.lef``
netlist                          ``xbar_top.v``
timing models, SS, TT and FF     ``xbar_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
parasitics                       ``xbar_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
constraints, func and shift      ``xbar_top_func.sdc``, ``xbar_top_shift.sdc``
scan chains                      ``xbar_top_scan.def``, ``xbar_top_scan_chains.txt``
===============================  ==================================================

Each Liberty view was written in a session with that corner alone. ASAP7 has
one set of extraction rules, so the three SPEF files of a level are one
extraction under three names. The SDC files are the mode constraints read on
the final database and written back with the clocks propagated as built.

The reports come from these targets:

- ``make reports`` (``scripts/reports/timing.mk``) writes setup and hold by
  clock and port group, the worst paths, insertion by register group and
  tile pin, skew between linked tiles and the stagger's phases, for both
  levels in both modes at SS, TT and FF, into ``build/reports`` with a
  summary table, and ``scan_en``'s arrival at its loads at each corner. It
  adds the flat timing figures when ``make flat-timing`` has run, and reads
  sign-off's netlists and parasitics for the ``scan_en`` report.
- ``make check-targets-top`` writes the project's clock, cell, power and IR
  figures of the top into ``build/targets/xbar_top``, with the drop fed at
  the bumps at 1.25 times each load. Today it is the source of the project's
  IR figures.
- ``make signoff`` signs off each level, and its static drop and timing stand
  in ``build/signoff/xbar_top/report.json``.

Open items
----------

The block of these notes is release 1.0's (tag ``v1.0``). The present
layout is a new one: the RTL holds a shared ingress link for one input
until its release, closes the ready and valid ports with their reset pins
(design review B1 and B2), and the constraints time ``scan_en``. Its tile
is ``base_eco_fix``: the routed ECO result with one listed delay buffer in
front of the clock pin of the register that set its skew. The top was laid
out again on that tile's views from its synthesis, and its ECO, listed
repeaters and swaps were made on that layout (run record "The tile's skew
mend, and the top on the new tile"):

- The tile: ``signoff run`` with the release bars ends ``SIGNOFF PASS``
  (setup +7.4 ps, hold +4.6 ps); skew 56.25 ps against 80, insertion
  312.22 ps against 350, and its other targets pass.
- The top, on its first round of listed repeaters: every sign-off check
  passes but slack, which misses by 0.19 ps at SS from ``rst_n`` to
  ``vout_tvalid[31]`` (``signoff/pending``); hold +6.7 ps in func and
  +4.3 ps in shift at FF, static drop 1.22% on each rail. Flat timing reads
  the same miss (-0.2 ps) and meets hold (func FF +4.8 ps); no pin is over
  the slew limit. A second round with two more repeaters on ``rst_n``'s
  tree read worse in flat timing (-11.6 ps) and was reverted; the miss
  stands.
- ``scan_en`` reaches the eight tiles through a tree of its own and reaches
  their pins at most 2,439.0 ps after their registers' clock edge at the
  edge out of shift, against the tile's share of 3.5 ns (``make
  check-scan-en-share`` on the first round). The stagger's phases are
  1,248.7, 2,486.1 and 3,725.3 ps at SS.
- A session of the clock and cell target scripts on the first round read
  the latest tile register at 572.4 ps and the top's at 558.4 ps from the
  ``clk`` pin at SS against 595, linked tiles' skew 99.73 ps against 100,
  hold cells 3.22% of the top's cell area and SLVT 2.60% of its cells;
  ``make check-targets-top`` (with the drop at 1.25 times the load) has not
  been run on this layout.
- The reports and hand-off views of the tile have been made again on
  ``base_eco_fix`` (``make reports-tile``, ``make handoff-tile``: read-back
  14 checks); the top's, and the figures of the sections above (clock
  latencies, port timing, power, drop maps), are release 1.0's.

What an integrator should know:

- The Liberty views are late for hold on paths from the block's outputs
  (about 12 ps at FF; see Clocks). Time hold at the chip flat, or keep the
  margin.
- The top's hold has little to spare at FF on the present layout: +4.3 ps
  in shift at sign-off (an AXI4-Lite request register into a spine link
  register's scan input) and +4.8 ps in func across the hierarchy (flat
  timing); a further ECO on the block needs sign-off's shift mode and flat
  timing again.
- The linked tiles' skew is 99.73 ps against 100 on the first round of
  the present layout. Each top ECO round routes the clock trunk again and
  moves the tile clock pins, so a further ECO on the block needs the skew
  check again (``make check-targets-top``).
- ``rst_n``'s level reaches the right-hand video ports (24 to 31) with
  little to spare at SS; its tree crosses the die along the head and foot.
