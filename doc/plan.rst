cacomistle-xbar specification
=============================

cacomistle-xbar is the 32x32 multicast video switch fabric of a 12G matrix
router, built in ASAP7 at 1.0 GHz. Eight identical hardened tiles form a
folded three-stage Clos network around a top-level spine. Tile t holds
ingress switch t, middle switch t and egress switch t, with the cell builders
for inputs 4t to 4t+3 and the reassembly FIFOs for outputs 4t to 4t+3.
Ingress switch i sends to middle switch j over link (i, j), and middle switch
j sends to egress switch k over link (j, k). With n = 4 inputs per ingress
switch and m = 8 middle switches, m >= 2n - 1, so unicast is strictly
non-blocking.

What is seen at the ports and registers is specified in the interface
specification. This document covers the structure: units, pipeline, clocks,
scan, floorplan and the derived sizes and margins.

Data flow
---------

A video stream enters on an AXI4-Stream port (32-bit ``tdata``, ``tuser`` at
frame start, ``tlast`` at line end, at most three words in eight cycles). Its
cell builder cuts it into cells of one header word and one to eight payload
words. A cell never crosses a line end, so the last cell of a line may be
short. The header carries the 32-bit output mask of the stream, taken from
the active route entry. The ingress switch sends the cell to the middle
switch that the route names. The middle switch replicates it onto the link of
every egress tile that has a bit in the mask, and the egress switch
replicates it to every local output in the mask.

Link word
~~~~~~~~~

Every link is 35 bits wide, with one credit wire back to its sender.

.. list-table::
   :header-rows: 1

   * - bits
     - header word
     - payload word
   * - 31:0
     - output mask (ingress links); at egress links, bits 3:0 are the local
       outputs and bits 6:4 the ingress tile of the cell, other bits zero
     - ``tdata``
   * - 32
     - valid
     - valid
   * - 33
     - last word of cell (set on a header alone: a release cell)
     - last word of cell
   * - 34
     - frame start (first cell of a frame)
     - line end (``tlast``)

The word after a last word is always a header. The middle switch rewrites
the header for each egress link, so no tile needs more than its own four
mask bits, and writes the ingress tile number into bits 6:4 so that an
output can tell two streams on one egress link apart.

Credit loop
~~~~~~~~~~~

Every link receiver has ``MIDDLE_BUFFER_DEPTH`` words of buffer, at the
middle switch inputs and at the egress switch inputs alike, and every sender
holds that many credits. The credit round trip is 9 cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - where the word or credit is
   * - -1
     - grant at the sender, credit counter decremented
   * - 0
     - sender link register (the tile's output port register)
   * - 1
     - spine register (a tile's own link: loopback register in the tile)
   * - 2
     - receiver port register
   * - 3
     - in the link buffer; granted and read at the earliest
   * - 4
     - receiver credit register (the tile's credit output)
   * - 5
     - spine register (credit)
   * - 6
     - sender credit port register
   * - 7
     - credit counter updated, next grant
   * - 8
     - next word in the sender link register

The table spans nine positions, and a credit taken in cycle -1 is taken
again in cycle 7, so a link carries DEPTH words in every 8 cycles at best. The
figures below count 9 cycles, the plan's bound for the loop, so they are
lower bounds: 0.44 words a cycle at depth 4, 0.56 at depth 5 and 0.67 at
depth 6. The allocator's grant and
pointer update take one cycle and no stage of this loop may be added, so
pipelining cannot recover link rate.

A stream of three words in eight cycles is 0.375 payload words a cycle. A
line of L words becomes ceil(L/8) cells, each with one header, so the link
must carry 0.375 (L + ceil(L/8)) / L words a cycle. Full rate needs

   ceil(L/8) / L <= 8 DEPTH / 27 - 1

(DEPTH words in 9 cycles against 0.375 words a cycle), which gives 0.185 at
depth 4 and 0.48 at depth 5. By this bound lines of 9 and 10 words would fall
short at depth 4. The built loop gives a credit back after 8 cycles, so the
bound there is ceil(L/8) / L <= DEPTH / 3 - 1, which is 0.33 at depth 4, and
every line of 3 words or more runs at full rate at the built depth of 4.
Lines of whole cells need 0.42 words a cycle.

Tile units
----------

Inside a tile every link has an index: 0 to 6 are the remote links, in the
order of the peer tiles (peer = index when index < tile_id, else index + 1),
and 7 is the tile's own link. The remote index p of a link bus occupies bits
35p + 34 to 35p of the 245-bit data port and bit p of the credit port.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``cell_builder``
     - 4
     - input port register, 8-word input FIFO, held payload word, header
       insertion, shadow, pending and active route entries, takes
   * - ``ingress_switch``
     - 1
     - 4x8: per link a cell-granular round-robin among the inputs that
       name it, credit counters, link registers
   * - ``middle_buffer``
     - 8
     - link receiver, DEPTH words, credit register
   * - ``middle_allocator``
     - 1
     - 8x8 all-or-nothing multicast allocation, credit counters
   * - ``middle_crossbar``
     - 1
     - 8x8 data path, header rewrite per egress tile, link registers
   * - ``egress_buffer``
     - 8
     - link receiver, DEPTH words, credit register
   * - ``egress_switch``
     - 1
     - 8x4 replication and source selection per output
   * - ``reassembly``
     - 4
     - 8-word elastic FIFO, stall timer and drop mode, output pacing at
       three words in eight cycles, output port register
   * - ``link_ports``
     - 1
     - receiver port registers, loopback registers of the own links,
       credit port registers
   * - ``tile_config``
     - 1
     - configuration port registers, register decode and read-back

``middle_buffer`` and ``egress_buffer`` both hold a ``link_buffer``. Word
registers in the FIFOs and buffers are clock gated through ``clock_gate``,
not muxed. Every register has a synchronous reset or none (word storage).

Unit connections
~~~~~~~~~~~~~~~~

These are the signals between the units. All are active high and a word is
35 bits in the link word layout unless stated.

Cell builder to ingress switch, per input:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``cell_word[34:0]``
     - builder out (registered)
     - next word; bit 32 is valid
   * - ``cell_middle[2:0]``
     - builder out
     - global middle switch index of the cell, constant through the cell
   * - ``cell_ready``
     - switch out
     - the word moves in this cycle when valid and ready are both high

Ingress switch to link ports: ``link_word[7:0]`` (registered, by link index)
and ``link_credit[7:0]`` (one-cycle pulses from the credit port registers).

Link ports to buffers: ``in_word`` (the port register, bit 32 valid). A
buffer writes every valid word; the credits make room for it.

Buffers: ``head_word[34:0]`` (bit 32 high while the buffer is not empty,
combinational from the storage), ``pop`` (the head leaves in this cycle),
``credit`` (registered copy of pop, the credit output).

Middle allocator: ``head_word[7:0]``, ``link_credit[7:0]`` from the credit
port registers, ``tile_id``; out ``pop[7:0]``, ``send[7:0]`` and
``select[7:0][2:0]`` (output link k carries the head word of input link
``select[k]`` in this cycle), ``send_header[7:0]`` (that word is a header).

Middle crossbar: the head words, ``send``, ``select``, ``send_header`` and
``tile_id``; out ``link_word[7:0]`` (registered) to the link ports and the
tile's ``middle_out_data`` port.

Egress switch to reassembly, per output: ``write``, ``write_data[31:0]``,
``write_user`` (first payload word of a frame), ``write_last`` (``tlast``),
``frame_start`` (a frame-start cell of the followed source begins),
``waiting`` (a word for this output is held back in this cycle), and from
the reassembly ``ready`` (a write is taken in this cycle; high in drop mode,
where the reassembly discards the write itself).

Tile configuration to builders: ``shadow_mask_write``, ``shadow_control_write``
and ``write_data[31:0]``, ``take`` and ``force_take`` pulses; back, the three
route entries and the take status bits. To the reassembly: ``stall_limit``,
``count_clear``; back ``drop_count`` and ``drop_mode``. From the egress
switch: the followed link and source of each output.

Allocation
~~~~~~~~~~

A middle switch output link is held by one input link for a whole cell. To
avoid the deadlock of partial grants (input A holds X and waits for Y while
B holds Y and waits for X), a cell is granted every output it requests in the
same cycle or none of them. The request of a header is every egress tile
whose four mask bits are not all zero. A header with an empty request is
read and its cell is discarded.

Inputs are served in one cycle in a rotating priority order that starts at
the pointer. Each input in turn with a header at its head takes its whole
request set when every output in it is free, not taken earlier in this
cycle, not reserved, and has a credit. The header moves in the grant cycle.
The input at the pointer reserves its request set while it waits, so no later
input can start a cell on any of those outputs. The pointer advances by one
when the input at the pointer is granted or has no header waiting. Without
the reservation, two inputs that alternate on X and Y could starve a third
that needs both. The price is that an input blocked by an output without
credit holds the pointer: with STALL_LIMIT at 0 and a receiver that stops,
a multicast that needs outputs other streams keep busy gets no grant until
the receiver resumes. With a nonzero STALL_LIMIT the stalled output drops,
its credits return, and the pointer moves on.

A granted cell's payload words move to all its outputs together, each word
when every one of them has a credit. The outputs are freed after the last
word. A release cell is a header with the last bit, so it holds its outputs
for one cycle only.

Egress selection
~~~~~~~~~~~~~~~~

Each output follows one source, a pair of egress link and ingress tile, or
none. When a header reaches the head of an egress buffer it is decided at
once for each output in its local mask:

- a release from the followed source frees the output;
- any other cell from the followed source is taken;
- a frame-start cell offered to a free output is taken, and the output now
  follows its source; when several links offer one in the same cycle the
  lowest link index wins;
- every other cell is dropped for that output.

The header itself leaves the buffer in the cycle of the decision. The
payload words then move to all the taking outputs together, each word when
every one of them is ready. An output whose FIFO stays full with a word
waiting for longer than its stall limit enters drop mode: it takes and
discards every word until a frame-start cell of its followed source finds
room in the FIFO, and counts the event once.

Route tables and takes
~~~~~~~~~~~~~~~~~~~~~~

Each input has three route entries: shadow, pending and active. Each holds an
enable, the middle switch index and the 32-bit output mask. Software writes
shadow entries and then a take, which copies the selected shadow entries to
their pending entries in one cycle, so a shadow written after the take has no
effect on it. Each cell builder copies pending to active at its own next
frame start, or, for a forced take, at once.

A release is owed when the active entry is enabled and the copy disables it,
or changes its mask or middle index. It is built from the old active entry
and sent through the old middle switch to every output of the old mask, as
a header with the last bit and no payload. A disabled entry never sends a
release. The take-applied status bit is set when the copy is made and any
release has left the cell builder for the ingress link.

The builder keeps back the newest payload word of an open cell until it is
known whether that word is the last: the next word arrives, the word carries
``tlast``, it is the eighth, or a forced take arrives. A forced take
therefore closes the open cell at once even when its source has stopped in
mid-cell, and a header is only sent when a payload word is present.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``spine_stage``
     - 112
     - one register for the 35 data bits and one for the credit of each
       tile-to-tile link
   * - ``axil_slave``
     - 1
     - 32-bit AXI4-Lite slave on ``aclk``, register decode
   * - ``config_bridge``
     - 1
     - ``aclk`` to ``clk`` hand-off (synchronous 2:1), one select per tile,
       take broadcast to all tiles in one ``clk`` cycle
   * - ``reset_sync``
     - 2
     - ``rst_n`` for ``clk`` and ``aresetn`` for ``aclk``; assertion and
       release both taken on the clock
   * - ``scan_stagger``
     - 1
     - the ``scan_clk`` phases and six clock muxes

Wrappers hold every kit cell that the RTL instantiates: ``clock_gate``
(ICG with its test enable on ``scan_en``), ``lockup_latch``, ``clock_mux``
and ``scan_phase_delay``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - reaches
   * - ``clk_core``
     - ``clk``
     - 1.0 ns
     - tiles and top registers in mode func
   * - ``clk_axi``
     - ``aclk``
     - 2.0 ns
     - ``axil_slave`` and the input side of ``config_bridge``; its rising
       edges coincide with every second ``clk`` edge
   * - ``clk_scan``
     - ``scan_clk`` (top), ``clk`` (tile)
     - 5.0 ns
     - every register in mode shift, through the stagger

``clk_core`` and ``clk_axi`` are timed together as synchronous clocks, with
their trees balanced to the same insertion. ``clk_scan`` is asynchronous to
both and only exists in shift. Uncertainty is 30 ps for setup and 10 ps for
hold on every clock.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - what is timed
   * - func
     - 0
     - functional paths; capture uses ``clk``
   * - shift
     - 1
     - scan paths at 200 MHz through the phases

Resets are per clock domain. Flip-flops have synchronous resets only,
because no ASAP7 scan flop has an asynchronous one. Each domain's reset
passes a three-stage synchroniser of plain flops, so assertion and release
both reach the logic on a clock edge. A reset pulse must last at least three
periods of its clock.

Scan
~~~~

Every flop is a scan flop (SDFH, swapped in by script after synthesis).
SDFH has only an inverted output, so a chain inverts data at every flop.
Each tile has eight balanced chains, each ending in a lockup latch that is
transparent while the tile clock is low. The latch stands in the RTL between
``scan_in[c]`` and ``scan_out[c]``, and the flow stitches the chain's flops in
front of it. The top has eight chains. Top chain c enters at ``scan_in[c]``,
passes chain c of the tiles in phase order, then one top register on phase 3,
then a balanced segment of top registers on phase 0, and leaves at
``scan_out[c]``.

The stagger delays ``scan_clk`` by 0, 1.25, 2.5 and 3.75 ns at SS through
chains of inverters, so rising and falling edges see the same delay and the
duty cycle holds. Six clock muxes select ``clk`` (or ``aclk``) in func and
the delayed ``scan_clk`` in shift, by ``scan_en``: one for each phase group
of two tiles, one for the top registers on ``clk`` and one for the top
registers on ``aclk``, both of these on phase 0.

.. list-table::
   :header-rows: 1

   * - phase
     - delay at SS
     - tiles
   * - 0
     - 0
     - 0 and 5
   * - 1
     - 1.25 ns
     - 2 and 7
   * - 2
     - 2.5 ns
     - 4 and 1
   * - 3
     - 3.75 ns
     - 6 and 3

``scan_en`` changes only while both clocks are stopped.

Floorplan
---------

Tile ids follow the columns: tile id = 2 x column + row, with row 0 below the
spine and row 1 above it. The upper row is mirrored about the x axis (MX),
so every tile's spine edge faces the spine. In the tile's own coordinates
the spine edge is the top edge.

.. list-table::
   :header-rows: 1

   * - tile edge
     - pins
   * - top (spine, long)
     - 1,008 link pins: 28 links of 35 bits and their credits, grouped by
       peer, peers in ascending id from left to right (ascending id is
       column order); ``clk`` at the middle
   * - bottom (long)
     - video: 4 inputs and 4 outputs of 36 pins each
   * - left (short)
     - ``cfg_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``,
       ``tile_id``

The link pins use the vertical layers M5 and M3. A group of 144 pins for one
peer takes about 18.5 um of the 129.6 um edge, so each pin has about two M5
tracks.

Inside a tile, the link port registers sit in a band along the spine edge,
within 350 ps of their pins. The middle buffers, allocator and crossbar sit
between that band and the centre, the ingress and egress switches and their
buffers in the centre, and the cell builders and reassembly FIFOs along the
video edge.

The tile outline follows the first synthesis. At 4,597 um2 of cells after
synthesis and 5,156 um2 once every flop is a scan flop, 52% starting
utilization in a 2:1 core gives 261 rows of 2,610 sites, a core of 140.94 x
70.47 um and, with a margin of two rows at the top and bottom and four at the
sides, a tile of 143.10 x 71.55 um. The plan's first estimate was 129.6 x
64.8 um for 27,000 cells.

The die is 620.84 x 261.63 um: a 12.1 um strip on the left for the
AXI4-Lite, ``aclk``, ``aresetn``, ``rst_n`` and scan ports, four tile
columns with 9.83 um plain channels between them, a spine of 102.06 um
between the rows, and strips of about 6.5 um at the bottom and 10 um at the
top for the video port buffers (the top strip takes up the rounding to the
placement grid). The tiles' video edges face those strips. With the planned
tile the same rules give 566 x 244 um.

The spine height comes from its bisection. The vertical line between
columns 1 and 2 separates four tiles from four, so 4 x 4 tile pairs, two
directions and two kinds of link give 64 links of 36 wires, 2,304 wires, that
run along the spine across that line. The horizontal layers M4 (48 nm pitch)
and M6 (64 nm) give 36 tracks per um, about 24 of them usable once power and
vias are counted. The scan joins (six crossings of the centre per chain, 48
wires) and the configuration buses to the far tiles (about 80 wires) bring
the total to about 2,450 wires, so the spine needs about 102 um. Each spine
stage is placed near the midpoint of its link's route.

The configuration bridge sits with the AXI4-Lite slave near its ports on
the left edge, but its registers for ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, which each drive all eight tiles, are placed at the centre
of their tile pins after global placement (``flow/top/spine.tcl``). Their
longest branch is then about half the die, within the 650 ps that the
tiles' constraints leave the top, and the long wire moves to their input
from the held request, which has a whole ``clk`` cycle. From the left edge,
top-route-3 missed setup by 38.1 ps on ``cfg_wdata`` after the repair on
the global routes.

``clk`` and ``scan_clk`` enter at the middle of the bottom edge, in the
channel between columns 1 and 2, and the stagger and clock muxes sit at the
spine centre. The trunk to the farthest tile clock pin is about 380 um (121
um up the channel, 209 um along the spine and 50 um to the pin), on M6 and
M7 with a double-width rule.

Signal routing uses M1 to M6 in the tiles and up to M7 at the top. Tile
rails are on M1 and M2, straps on M5 and M6, and the tile's power pins on
M6. The top has straps on M7 (over the tiles too, dropping onto the tile M6
pins), M8 and M9. Bumps sit on a 50 um array over the whole die, tiles
included, VDD and VSS alternating in both directions. The top's IR analysis
is fed at the bumps.

Power grid
----------

The top is fed from bumps on a 50 um array over the whole die, tiles
included. On the die (620.84 x 261.63 um) that is 12 columns by 5
rows, centred, with VDD at the lower left and the nets alternating along
both axes, so 30 bumps serve each rail. Each bump lands on a 20 um square
pad. The pad itself is left to chip integration, and the M9 straps of the
bump's net that run under it are the top's supply pins: three strap
segments of 2 x 20 um a pad, 90 pin shapes a net. Sign-off's IR check feeds
the grid at these pins and the project's own check at the same 20 um
squares, so both analyses see the same feed points, and the top's LEF shows
the supply pins at the bumps.

Load and current
~~~~~~~~~~~~~~~~

The heavier load is the func workload. On the routed top of the first full
pass it drew 101.7 mW at TT (shift 64.8 mW), so each rail carries 145 mA at
1.0 times the load and each bump 4.8 mA (6.1 mA at 1.25 times). The eight
tiles draw 88 mW of it, 11.0 mW or 15.7 mA each, and a tile takes its
current through eleven M6 pins of each net, 1.43 mA a pin.

Resistance budget
~~~~~~~~~~~~~~~~~

The top's share is 2.0% of 0.7 V, 14 mV at 1.0 times the load. A tile pin
and a cell of the top's own are reached by different paths, and each path
may use the whole share. We split each path into its steps and give each
step the resistance that its current may see:

.. list-table::
   :header-rows: 1

   * - path and step
     - current at 1.0x
     - budget
     - resistance budget
   * - tile pin: bump to M9, the pad's straps and the M9 mesh
     - 4.8 mA a bump
     - 3.0 mV
     - 0.62 ohm
   * - tile pin: M9 to M8, V8 arrays and the M8 mesh
     - 4.8 mA a bump
     - 0.5 mV
     - 0.10 ohm
   * - tile pin: M8 to M7, V7 arrays and the M7 straps
     - 4.8 mA a bump
     - 1.5 mV
     - 0.31 ohm
   * - tile pin: M7 to the pin, V6 arrays and the pin's M6
     - 1.43 mA a pin
     - 2.5 mV
     - 1.7 ohm
   * - top cell: bump to M7
     - 4.8 mA a bump
     - 1.0 mV
     - 0.21 ohm
   * - top cell: M7 to M5, the M6 and M5 straps
     - a row's current
     - 3.0 mV
     -
   * - top cell: M5 to the cell, via stacks and rails
     - a row's current
     - 7.0 mV
     - 3.24 um of rail at most
   * - margin
     -
     - 6.5 mV on the tile path, 3.0 mV on the top's own
     -

A tile pin then sits at most 7.5 mV (1.07%) below its bump, and with the
tile's own 0.4% inside it the worst tile cell stays within the 2.4% that
the two shares allow together. The margin covers the growth of the load
from placement to the routed design and the spread between sign-off's
power and the project's own.

The present grid
~~~~~~~~~~~~~~~~

The grid of the first full pass had one 1.6 um VDD and VSS pair of M8
straps for each bump row and one of M9 for each bump column, M7 pairs every
10.24 um over the whole die, and its supply pins were the whole M9 straps.
Fed at 20 um squares on its bumps, the routed top (run top-route-2)
dropped as follows at its worst tile pins, split by layer from the drop
maps at 1.25 times the func load and given here at 1.0 times:

.. list-table::
   :header-rows: 1

   * - step
     - budget at 1.0x
     - VDD at 1.0x
     - VSS at 1.0x
   * - bump to M9
     - 3.0 mV
     - 13.7 mV
     - 19.5 mV
   * - M9 to M8
     - 0.5 mV
     - 0.0 mV
     - 6.9 mV from M9 to M7 (no M8 strap within 20 um)
   * - M8 to M7
     - 1.5 mV
     - 7.8 mV
     -
   * - M7 to the tile pin
     - 2.5 mV
     - 6.2 mV
     - 2.9 mV
   * - bump to the tile pin
     - 7.5 mV
     - 27.6 mV (3.94%)
     - 29.2 mV (4.17%)

Half of it or more lay between the bump and M9. A bump fed one 1.6 um
strap of its net, which carried the current up to 25 um along the die, and
across the die there was only the M8 strap of the bump's row, so each of
the two layers stood at 12.5 ohm a square a net, ten times the new grid's
1.25. The step from M7 to a tile pin was the tile's current drawn at the
pin's centre, up to 5 um of M6 from its V6 (see below). Sign-off fed the
same grid over its whole M9 straps and read 3.01% on VDD and 3.03% on VSS
at 1.0 times the load.

The grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share of the layer
     - connection below
   * - M9 (up)
     - 2.0 um, VDD and VSS 3.124 um apart, a pair every 6.25 um (eight to a
       bump pitch), each pair centred on a bump column
     - 64%, 32% a net
     - V8: 17 x 18 cuts 0.114 um apart at each crossing of its net, 0.02 ohm
   * - M8 (across)
     - the same, each pair centred on a bump row
     - 64%, 32% a net
     - V7: 26 x 7 cuts 0.078 um apart on each M7 strap, 0.045 ohm
   * - M7 over the tiles (up)
     - 0.544 um, VDD and VSS 0.64 um apart, a pair every 5.12 um, one pair
       astride the tile pins' centre line
     - 21%
     - V6: 2 x 7 cuts 0.078 um apart on each tile pin, 0.59 ohm
   * - M7 over the spine and strips (up)
     - 0.544 um, a pair every 10.24 um
     - 11%
     - V6 arrays on the spine's M6 straps
   * - M6 (spine and strips)
     - 0.16 um, a pair every 12.96 um
     - 2.5%
     - V5 arrays on M5
   * - M5 (spine and strips)
     - 0.12 um, a pair every 12.96 um (the pair's straps 3.24 um apart), and
       a second pair in each gap over 32 um around the stagger
     - about 2%
     - via stacks to the M1 and M2 rails

M8 and M9 carry nothing but power, so each is a full mesh of the widest
straps the deck allows (2 um), with 1.124 um between the nets against the
1 um wide-metal spacing. A pitch that divides the bump pitch puts the same
three straps of each net under every pad. Per net, each layer then has a
sheet resistance of 0.401 / 0.32 = 1.25 ohm a square along its straps. A
bump that feeds such a mesh over a 20 um pad (about 11 um of radius)
reaches the 5,000 um2 that it serves (about 40 um) with
I Rs / 2 pi x (ln(40 / 11) - 0.5) = 0.8 mV at 1.0 times the load, at the
die's average power density. The tiles draw 1.8 times the average, and the
analysis feeds a pad only where its straps meet M8, so at the worst tile
pin it reads 2.6 to 2.8 mV, still inside the 3.0 mV of the step. Every
crossing of a net's M8 and M9 straps carries a full V8 array, and every M7
strap a V7 array on every M8 strap of its net, so the vias themselves take
well under 0.1 mV.

Both analyses treat a tile as a block, and a block draws its current at the
centre of each of its supply pins. The tile's M6 pins are 0.16 um wide (2.4
ohm/um) and run the tile's whole width, so the step from M7 to a tile pin
is set by how far the pin's centre lies from a V6 of its net. With the
whole die's M7 pairs every 10.24 um that was up to 5 um of M6 on either
side, about 6 ohm, 10 mV at 1.25 times the load. The tiles therefore get
an M7 grid of their own, a pair every 5.12 um with one pair astride the
pins' centre line, VDD 0.32 um to the left of it and VSS 0.32 um to the
right. The centre then lies 0.35 um of M6 from the middle of its V6 array,
under 1 ohm, and the denser pairs also halve the M6 run between V6 arrays
that the tile's cells see in silicon. Over the tiles the whole die's M7
gives way to this grid.

The top's own cells draw little (10.4 mW at placement, 13.7 mW routed) but
gather in rows: the stagger and its six clock muxes fill one row at the
spine centre. The rails are 18 nm of M1 and M2, about 28 ohm/um together,
and carry a row's current to the nearest M5 strap of its net. With M5
pairs every 12.96 um that row dropped 20 mV along its rails at placement.
M5 pairs every 6.48 um over the whole spine (top-route-3) cured that but
put a stack of vias from M2 to M5 every 3.24 um along every row, across the
tracks of the links, and that run's first detailed-route pass left 6,101
violations against top-route-2's 4,859. So M5 keeps pairs every 12.96 um,
and only over a 32 um window around the stagger's block a second pair
fills each gap, so that there the nets alternate every 3.24 um and no
stagger cell is more than 3.24 um of rail from a strap of its net
(``flow/top/pdn.tcl``). M6 keeps its pitch and leaves the spine's tracks to
the links.

V6 arrays keep 78 nm between cuts and V8 arrays 114 nm, which the rule
deck needs. pdngen's own pitches break both.

Results
~~~~~~~

The grid is judged on the placed top of flow variant ``pdn`` (tile views of
tile variant v4), with the power of the existing workloads: the top's cells
from their activity on the routed netlist, and the tiles from their own
runs of the same load (v4: 11.32 mW in func, 7.44 mW in shift). The tile's
share is its own check on v4 (VDD 0.34%, VSS 0.21% at 1.25 times its func
load), counted for both loads.

.. list-table::
   :header-rows: 1

   * - load (placed top, variant ``pdn``)
     - rail
     - 1.0x
     - 1.25x
     - 1.25x with the tile's share
   * - func, 101.0 mW
     - VDD
     - 1.12%
     - 1.40%
     - 1.74%
   * -
     - VSS
     - 1.50%
     - 1.89%
     - 2.10%
   * - shift, 69.5 mW
     - VDD
     - 0.74%
     - 0.92%
     - 1.26%
   * -
     - VSS
     - 1.00%
     - 1.24%
     - 1.45%

The limits are 2.0% at 1.0x for the top alone, 2.5% at 1.25x, and 3.0% at
1.25x with the tile. The worst tile pin splits as follows, read at 1.25
times the func load and given here at 1.0 times:

.. list-table::
   :header-rows: 1

   * - step
     - budget at 1.0x
     - VDD at 1.0x
     - VSS at 1.0x
   * - bump to M9
     - 3.0 mV
     - 2.63 mV
     - 2.81 mV
   * - M9 to M8
     - 0.5 mV
     - 0.01 mV
     - 0.02 mV
   * - M8 to M7
     - 1.5 mV
     - 0.65 mV
     - 0.62 mV
   * - M7 to the tile pin
     - 2.5 mV
     - 1.50 mV
     - 1.26 mV
   * - bump to the tile pin
     - 7.5 mV
     - 4.80 mV
     - 4.72 mV

The worst point of both rails is the top's own, in the stagger's row. On
VSS at 1.0 times the func load it lies 0.4 mV below its bump at M7, 2.1 mV
at M5 and 10.5 mV at the cells, 8.4 mV of it in the via stacks and rails,
which is over that step's 7.0 mV. The placed top has no clock tree yet, so
its clock muxes drive whole clock nets and draw 0.28 mW, against 0.02 mW
once the tree is built, and all of it in that row.

As a check on the routed load, the new M7, M8 and M9 straps and the pins
were copied into the routed top of the first full pass, whose lower grid
is the old one (M5 pairs every 12.96 um): at 1.25 times its func load (127
mW) VDD dropped 1.42% and VSS 1.64%, 1.72% and 1.84% with the tile's
share, and the worst tile pin 5.8 mV. Sign-off's IR check on the same
database, fed over the 90 pin shapes of each net, read 1.07% on VDD and
1.17% on VSS at 1.0 times its load (99.9 mW), against 2%. Both worst points
are cells of the top's own: a buffer in the stagger's row and a clock leaf
buffer at the spine's upper edge. The top has not yet been routed with the
new grid, so its DRC, LVS and sign-off IR on its own routing are still to
be seen.

Clock trees and hold
--------------------

Insertion budget
~~~~~~~~~~~~~~~~

The specification allows 595 ps from the top's ``clk`` port to any register
and 350 ps inside a tile. The first full pass measured 726 ps in all at the latest
tile register: about 120 ps in the port buffer and clock mux, 247 ps of
trunk and padding to the tile pin, and 359 ps inside the tile, where the
gated registers sat behind a subtree of their own and the ungated ones
behind balancing delay buffers (run records "Top sign-off" and "Tile: hold
margin for the top, repair on the global routes"). On the present floorplan
the trunk to the farthest tile pin, in column 0, is about 410 um: 129 um up
the channel, 229 um along the spine and 51 um to the pin. The trees
of both levels are now built to this split, at SS:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - how it is met
   * - ``clk`` port buffer and clock mux
     - 100 ps
     - a BUFx16f at the pad drives the line to the muxes at the spine
       centre; the AO22x2 mux alone takes about 49 ps
   * - trunk to each tile clock pin
     - 160 ps
     - a buffered trunk on M6 and M7 at three times the minimum width and
       twice the spacing, from
       the bottom-edge centre up the channel between columns 1 and 2 and
       along the spine to each tile pin, its branches matched in length
   * - ``clk`` port to any tile clock pin
     - 260 ps
     - the two rows above
   * - inside the tile
     - 310 ps to the latest register
     - one tree from ``clk`` to the ungated flops and to clock gates
       cloned among their flops
   * - spine and the top's other registers
     - balanced with the tiles' link port registers
     - short local trees hung off the trunk, padded at their tap to the
       tiles' mean arrival
   * - total
     - 595 ps
     - 260 + 310 = 570 ps, 25 ps to spare; the tile's tree is built well
       inside its share (below), which leaves the trunk more

Skew stays within 80 ps in a tile and 100 ps between linked tiles' port
registers.

Tile tree
~~~~~~~~~

A tile holds 7,675 flops and latches. Of these, 6,460 sit behind 182 clock
gates, one for each word register, and each gate drives 32 to 42 flops
spread over up to 75 um. Before the tree is built, each gate is cloned once
for every cluster of at most 12 of its flops within 12 um, and each clone
is placed at its cluster's centre (``flow/tile/cts_pre.tcl``). The clones
share the gate's enable and test enable, so the logic is unchanged, and a
gate drives its flops over a few um of wire without a buffer. Every gate
is then at least ICGx2, and ICGx3 beyond eight flops: a gate's own delay is
its flops' lag behind the gates' clock pins, and an ICGx1 with six flops
took 61 ps at SS. The tree builder builds one tree from ``clk``, named
alone, to the 1,215 ungated flops and lockup latches and the 1,089 gates,
and nothing behind a gate. It puts the gates on a tree of their own and the
registers on another, and balances the registers' tree against the gates'
clock pins plus the delay that it assumes for a gate. With BUFx8 and BUFx12
it did that with a delay buffer at the registers' root and overshot by
about 50 ps. With BUFx12, BUFx16f and BUFx24 the routed tree has 240 BUFx24
and no delay buffer: the registers' tree is one root buffer deeper than the
gates' tree, which comes out near the gates' real delay.

On the base build's placement, at SS with placement parasitics, the tree
stage put the gates' clock pins at 196.0 to 211.4 ps, the ungated registers
at 217.1 to 242.6 ps and the gated ones at 224.9 to 259.1 ps (mean 243.5 ps
over all registers): 42 ps of spread, against 96 ps when the registers'
tree was not padded and 50 ps the wrong way with BUFx8 and BUFx12 (run
record "Tile: a tree balanced around its gates").

Top tree
~~~~~~~~

``clk`` and ``scan_clk`` enter at the middle of the bottom edge. Each of the
six clock muxes feeds one group: four pairs of tiles, the top's registers on
``clk`` and those on ``aclk``. The scan exit register of each top chain is
clocked from the phase-3 pair's mux, and in func it hangs on that pair's
tree; its only loads are scan inputs, which the func constraints cut. A tile pair's root drives a buffered trunk to
its two clock pins, in different rows and columns, and the shorter branch is
matched to the longer one at its tap. The spine's registers (4,032 link
stages and the configuration bridge) hang in short local trees off a
balanced trunk along the spine, one tap for each stretch of about 75 um,
instead of one tree of nine to ten levels over the whole spine. Each group
is then padded at its root until its registers' mean arrival meets the
tiles', counting a tile as its registers at its pin plus the tile's mean
latency. Clock nets longer than 40 um take three times the minimum width
and twice the spacing, on M6 and M7.

Hold
~~~~

Port budgets count from the mean clock arrival at a level's registers, with
minimum delays of 0. A pin-registered input therefore needs its register at
or before that mean, or a delay in front of it. Hold is closed at both
levels by one delay cell in front of each missing endpoint, sized to the
miss at FF and to the setup slack left at SS (``flow/common/hold_fix.tcl``).
The kit's hold cells (HB2 to HB4) give two to three times the delay of BUFx2
for their area.

The die's video inputs launch from the top's mean arrival and are captured
at a tile register's late arrival. The top adds 5% of on-chip variation to
the 260 ps from ``clk`` to the tile pin (13 ps), and its registers' mean may
sit up to 20 ps ahead of a tile pin's arrival plus the tile's own mean. The
shortest path from a die port to a tile pin, a port buffer and a few um of
wire, is about 10 ps at FF and is left as margin. The tile's flow
constraints therefore set the video inputs' minimum delay to -35 ps, so the
delay cells go on the short branch inside the tile and the top needs none
there. The tile's sign-off constraints keep the specification's 0.

A link input launches from a real spine register, whose whole tree takes 5%
early while the tile pin's takes 5% late, so at SS the top sees a link input
up to 55 ps sooner than the tile's own constraints would, less the spine
register's clock-to-output of about 45 ps. The tile's flow constraints set
the link inputs' minimum delay to -20 ps for the same reason as the video
inputs'.

The tile repairs setup once more on its global routes and tops up the hold cells
there (``flow/tile/grt_post.tcl``), since the placement estimate reads the
worst setup about 40 ps better than the global routes do. The top repairs
slew and setup a second time on its global routes after its hold cells,
which took back 31 ps of setup on a trial.

Closure by ECO
~~~~~~~~~~~~~~

The last misses are closed on the routed database by a scripted ECO stage
(``flow/common/eco.tcl``, ``make tile-eco`` and ``make top-eco``), each
into a flow variant of its own that then runs the flow's final steps. A
round extracts the database, repairs slew, capacitance and setup (to a
margin: 25 ps at the tile, 10 ps at the top) and hold (5 ps) on the
extraction, legalizes only the new and resized cells, routes globally and
then in detail only the nets that changed, and extracts again. The stage
times with the sign-off modes' driver on the clock ports: the flow's
constraints leave clk undriven, because the timing views are written from
them, and the driver's early and late delays at the port were the 11 ps
between the flow's slack and sign-off's. It repairs without buffer removal,
which cannot join the routes of a routed net. The signed-off tile is the
base build's ECO result, ``base_eco``; the top, sign-off, the own checks
and the hand-off read it.

The flow times func alone, with clk and aclk from their own ports. In shift
both trees take ``scan_clk`` through their muxes, so hold between the
top's aclk and clk registers, and on the few bridge inputs that shift
times, is seen only in sign-off's shift constraints. The flow's later
stages also hold the slow and the fast corner in one session, where the
stagger's generated clocks take the slow corner's latency up to their delay
lines at the fast corner too, so that their fast view of hold is false.
Before its repair the top's ECO therefore lists the hold misses of
sign-off's func and shift constraints in sessions of their own with the
fast corner alone loaded (``flow/top/eco_hold_list.tcl``), and pads each
listed pin for its miss and an 8 ps margin (``flow/top/eco_hold_pins.tcl``);
its own two-corner hold pass is left off.

Those lists read the tiles as their timing views, and the views are
optimistic for hold at the tiles' outputs. ``write_timing_model`` writes one
delay table an arc, from the late analysis, with the late corner's slews on
the tile's clock tree, whatever derate its session holds: for tile
``base_eco`` at FF, clk to ``middle_out_data[146]`` at 11.5 fF is 217.0 ps in
the fast view, against 204.2 ps for the earliest arrival of the same path
with the derates off and 194.0 ps with the early derate. The top therefore
read hold from a tile's output about 12 ps better than flat timing did, and
flat timing found misses down to -5.4 ps at the spine's middle registers of
``base_eco`` where sign-off passed. The ECO lists the same two modes a second
time across the hierarchy (``flow/top/eco_flat_hold_list.tcl``: the top's
and each tile's own netlist and parasitics, as the flat check reads them),
at the top's own pin or at the tile pin where the path enters the tile; the
reader pads each pin for the larger of its two needs. Paths that start and
end inside one tile are the tile's own and are only counted. An integrator
who reads the views for hold needs the same margin, or flat timing
(*Integration notes*).

Cells the base build placed badly for a net's route are moved by a listed
edit (``flow/top/eco_moves.tcl``, ``eco_moves.txt``) to the nearest free
site of a given point, before the ECO's slew repair. The two repeaters of
the configuration address to ``u_tile4`` sat under ``u_tile2``, 65 to 70 um
from the channel that their inputs climb, so that each input ran down the
channel and back along the die's bottom rows (170 um on M2 and M3, and
253 um on M4, M6 and M7); they go to the channel's foot.

A last stage gives listed cells of the routed ECO result another threshold
voltage of the same cell (``flow/top/eco_swap.tcl``, ``eco_swaps.txt``,
``make top-eco-swap``), after checking that the size and every pin shape
are the same; the routes stay, and the flow's final steps extract and
stream the result again. It serves misses that another repair would undo
with a reroute: one slew pin, two configuration write-data routes that
only flat timing reads short (the tile's slow view gives its setup
constraints as scalars, at its own session's slew at the pin), and the six
clock muxes of the stagger, the only RVT cells on the tiles' clock paths,
whose SLVT flavor took every tile clock pin about 25 ps earlier at SS and
the top's own registers about 21 to 24 ps, so that the latest tile register
is within the 595 ps budget after the ECO has routed the trunk again.

The tree stage gives the clock trunk's nets three times the minimum width
on M6 and M7 and twice the spacing (``cts_post.tcl``), and times the tree
on that width's wire model (``trunk.tcl``). Twice the width, the first
choice, broke the kit's M6.W.3 and M7.W.3 rules, which bar an even
multiple of the minimum width (20 markers at top-route-4's sign-off), and
at that width the far tiles' lines took 31 to 52 ps in a single wire once
routed, which spread the tile clock pins over 58 ps where the tree stage,
on placement estimates, had matched them within 4.4 ps. The first ECO
round on top-route-4 widened the rule to three times and routed the trunk
again; the tree stage now starts at that width.

Sizes
-----

``MIDDLE_BUFFER_DEPTH`` is the sizing parameter. The planned tile holds about
6,900 flip-flops:

.. list-table::
   :header-rows: 1

   * - part
     - flip-flops at depth 5
   * - middle buffers, 8 x 5 words of 34 bits
     - 1,360
   * - egress buffers, 8 x 5 words of 34 bits
     - 1,360
   * - input FIFOs, 4 x 8 words of 34 bits
     - 1,088
   * - reassembly FIFOs, 4 x 8 words of 34 bits
     - 1,088
   * - link registers: 16 outgoing, 16 receiving, 2 loopback, 35 bits each
     - 1,190
   * - route entries, 4 inputs x 3 entries of 36 bits
     - 432
   * - control, counters, configuration
     - about 400

Each step of the depth moves a tile by 16 x 34 = 544 flip-flops. The first
synthesis sets the depth within 4 to 6 to come nearest 27,000 tile cells.
The top holds 112 x 36 = 4,032 spine registers and about 12,000 cells.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - tile link ports
     - 650 ps in and out
     - 350 ps inside the tile; the spine register's clock-to-output and the
       wire to the far tile fill the rest
   * - video ports (top)
     - 400 ps in and out
     - PCS neighbours at the die edge
   * - AXI4-Lite ports (top)
     - 900 ps
     - against ``clk_axi``
   * - scan ports (top)
     - 2.0 ns
     - against ``clk_scan`` in shift
   * - insertion
     - 350 ps in a tile, 595 ps from the top root
     - 260 ps from ``clk`` to a tile clock pin and at most 310 ps inside the
       tile (Clock trees and hold)
   * - skew
     - 80 ps in a tile, 100 ps between linked tiles' port registers
     -
   * - static IR drop
     - 3% per rail at 1.25 times the heavier load
     - shared 0.4% to the tile and 2.0% to the top at 1.0 times the load,
       because (0.4% + 2.0%) x 1.25 = 3.0%
   * - hold buffers
     - under 8% of cell area at each level
     -
   * - SLVT
     - at most 25% of cells at each level
     -

The heavier load is either random video on all 32 inputs with every output
routed, or random fill shifting through every chain. A run of the project's
own shows which, and the sign-off IR check runs on that one.
