Interface specification
=======================

The fabric switches 32 AXI4-Stream video inputs to 32 outputs under a route
table that software writes over AXI4-Lite. Each input carries one stream and
each output follows one input at a time. A stream may go to any set of
outputs, and a change of route (a take) moves an output to its new source at
that source's next frame start, so an output never shows a split frame.

Ports
-----

``xbar_top`` has these ports. All are synchronous to the clock named, and a
bus of n streams holds stream s in bits 32s+31 to 32s (data) or bit s.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aclk``
     - in
     -
     - AXI4-Lite clock, 500 MHz, rising edges on every second ``clk`` edge
   * - ``aresetn``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - ``aclk``
     - AXI4-Lite slave, 32-bit address and data, without ``AWPROT`` and
       ``ARPROT``
   * - ``vin_tdata[1023:0]``, ``vin_tuser[31:0]``, ``vin_tlast[31:0]``,
       ``vin_tvalid[31:0]``
     - in
     - ``clk``
     - video inputs 0 to 31
   * - ``vin_tready[31:0]``
     - out
     - ``clk``
     - video inputs 0 to 31
   * - ``vout_tdata[1023:0]``, ``vout_tuser[31:0]``, ``vout_tlast[31:0]``,
       ``vout_tvalid[31:0]``
     - out
     - ``clk``
     - video outputs 0 to 31
   * - ``vout_tready[31:0]``
     - in
     - ``clk``
     - video outputs 0 to 31
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 200 MHz, asynchronous to the others
   * - ``scan_en``
     - in
     - static
     - 0 in functional mode, 1 in shift (see Scan)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - the eight scan chains

Video streams
-------------

A video port follows AXI4-Stream. A word moves in every cycle in which
``tvalid`` and ``tready`` are both high. ``tuser`` marks the first word of a
frame and ``tlast`` the last word of a line. A source sends at most three
words in any eight consecutive cycles, which is 12 Gb/s at 1.0 GHz.

An input drives ``vin_tready`` high whenever it can take a word. Under a
stream of at most three words in eight cycles with its outputs draining,
``vin_tready`` stays high. It falls when the path to an output backs up, and
no word is lost between the input port and the outputs.

An output presents at most three words in any eight consecutive cycles and
holds ``vout_tvalid`` and its data until ``vout_tready``. ``vout_tuser`` is
high on the first word of a frame and ``vout_tlast`` on the last word of a
line, exactly as they entered.

Full rate needs lines of at least 3 words at the built buffer depth of 4
(``MIDDLE_BUFFER_DEPTH``). Shorter lines lose rate to short cells.

When nothing is blocked, a word reaches ``vout`` 13 to 19 cycles after it is
known whether the word ends its cell. That is when the word is taken at
``vin`` if it ends its line or is the eighth word of its cell, and otherwise
when the next word of its stream is taken. From a source at three words in
eight cycles, in bursts or spread evenly, every word takes 14 to 19 cycles
from ``vin``; with irregular gaps, the wait for the next word adds to that.

Routing
-------

Each input has a route entry: an enable, a middle switch index (0 to 7) and
a 32-bit output mask, in which bit o sends the stream to output o. Input n
lies in tile n/4 and output o in tile o/4. The stream crosses the middle
switch that its entry names. Software chooses the middle switch so that no
link carries two streams, as below.

Link (i, j) runs from tile i to middle switch j, and link (j, k) from middle
switch j to tile k. A stream on input n with middle j uses link (n/4, j) and
link (j, o/4) for each output o in its mask. A route table is valid when no
two enabled inputs share a link of either kind. Eight middle switches for
four inputs a tile make every unicast permutation routable, so a new route
never needs to move an existing one.

Two inputs of one tile that name the same middle switch by mistake do not
share link (n/4, j). The first of them to send a cell on it holds the link
until its release cell has passed. The other waits, with its cells in its
cell builder, and its ``vin_tready`` falls when its FIFO fills. A release
that the waiting input sends meanwhile is taken and dropped, because no
output follows that input through the link. Every output therefore sees
whole frames of one input and changes input only after a release.

Streams of different tiles that meet on a link (j, k) share it cell by cell.
Each then gets about half of the link while both send, so both slow and
their inputs push back with ``vin_tready``. A link is held for a whole cell,
so when a source pauses in mid-cell the other stream waits until that cell
ends. For a source that has stopped, a forced take ends the cell. The
outputs still see only whole frames of the source they follow.

Delivery
--------

Delivery is defined per output. An output follows one source at a time. A
word reaches every output that follows its stream when the word arrives
there, in order. An output that follows no source takes the first frame
start that arrives for it from any source whose mask names it, and follows
that source from then on. It leaves its source only when a release from
that source arrives. Every disable sends one, and so does every take that
changes the mask or the middle switch. Words for an output that are still
waiting for a release from its old source are dropped at that output.

An input whose entry is disabled accepts and discards its stream.

An output whose receiver holds ``vout_tready`` low fills its eight-word
FIFO. When the FIFO has been full, with a word waiting for it, for
STALL_LIMIT consecutive cycles, the output enters drop mode in the next
cycle: it discards every word until the next frame start of its source, and
counts the event in DROP_COUNT. The stalled output thus cannot stop the other
outputs of its stream. What the receiver then sees is the nine words that
were held (eight in the FIFO and one in the port register), followed by the
next frame from its start. If the receiver is still stalled at that frame
start, the FIFO is still full and the output stays in drop mode until a
frame start finds room in the FIFO, so a long stall counts once and the
other outputs of the stream never wait for it again. A release that reaches
an output in drop mode frees it, and the output stays in drop mode
(OUTPUT_STATUS bit 8) until it takes a frame start with room in its FIFO.
With STALL_LIMIT at 0 an output never drops, and a stalled receiver halts
every output of the stream and, in the end, the input.

Takes
-----

Software writes the shadow entries of the inputs it wants to change and then
writes their bits to TAKE. The take copies each selected shadow entry to a
pending entry in one cycle, so later shadow writes do not change it. Each
input applies its pending entry at the next frame start to reach its cell
builder, and the first cell of that frame already uses the new entry. That
frame start may have entered at ``vin`` before the take and waited in the
input's port register or FIFO (up to nine words) while the builder was held
up.

When a take disables an enabled entry, or changes its mask or middle index,
the input first sends a release to every output of its old mask, through the
old middle switch. An output that follows this input then becomes free and
takes the next frame start that arrives for it. A disabled entry sends no
release.

An input sets its TAKE_APPLIED bit when it has applied the pending entry and
sent its release. A new take or forced take clears it. Software may give a
link freed by a take to another stream only after TAKE_APPLIED is set, in a
later take.

A take can cost an output up to one frame: the new source's frame start may
arrive just before the old source's release, and the output then waits for
the next one. It can cost more than one frame while another output of the
old entry stalls the old path (until that output drops, or for as long as it
stalls at STALL_LIMIT 0), because the release follows the old cells on that
path. An output in both masks drops the new source's words until the release
arrives. A take never splits a frame at an output.

A forced take (FORCE_TAKE) applies without waiting for a frame start. It is
meant for a source that has stopped and will never reach one. The input ends
its open cell with the word it holds, sends the release, and applies the
entry. The outputs then wait for a frame start from their new source. The
forced take waits, with INPUT_STATUS bit 9 set, until the input can send its
cell end and release into its link. Behind a link that another input of the
tile holds (Routing), it waits until that input releases the link if it
has a cell end to send, and otherwise its release is dropped and it applies
at once. At STALL_LIMIT 0 a stopped receiver of the old entry holds the
forced take until the receiver resumes or a nonzero STALL_LIMIT makes that
output drop.

Collisions and order
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - TAKE on an input whose take is still pending
     - the pending entry is replaced by the current shadow entry; one
       release at most is sent, built from the active entry at the time of
       application
   * - FORCE_TAKE on an input whose take is pending
     - the current shadow entry is applied as a forced take
   * - TAKE and FORCE_TAKE of one input in one write sequence
     - the later write wins: a take replaces a pending forced take and a
       forced take replaces a pending take
   * - shadow write while a take is pending
     - no effect on that take; it is used by the next take
   * - two sources offer a frame start to a free output in one cycle
     - the lower egress link index wins (links 0 to 6 are the remote middle
       switches in ascending tile order, link 7 is the tile's own middle
       switch); which one arrives first is otherwise decided by timing
   * - a release cell that also carries the frame-start bit
     - it frees a following output and is never offered as a frame start
   * - a cell whose mask has no output of a tile
     - it is read and discarded at that middle switch or egress switch
   * - DROP_COUNT cleared in the cycle of a new drop
     - the new drop is counted, so the register reads 1
   * - two inputs of one tile on one link (n/4, j)
     - the first to send a cell holds the link until its release; the other
       waits, and a release that it sends meanwhile is dropped
   * - streams of different tiles on one link (j, k)
     - shared cell by cell, in rotating order
   * - one multicast cell and other cells wanting its outputs
     - a cell is granted all its outputs together or none; waiting cells are
       served in rotating order, and the oldest waiter reserves its outputs,
       so none waits for ever

Registers
---------

The AXI4-Lite slave decodes byte addresses in a 4 KiB space. Every register
is 32 bits wide, bits not named read 0, and writes must use all four byte
strobes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000 + 0x10 n
     - SHADOW_MASK(n)
     - RW
     - 0
     - 31:0 output mask of input n
   * - 0x004 + 0x10 n
     - SHADOW_CONTROL(n)
     - RW
     - 0
     - 0 enable, 6:4 middle switch
   * - 0x008 + 0x10 n
     - ACTIVE_MASK(n)
     - RO
     - 0
     - 31:0 output mask in use
   * - 0x00C + 0x10 n
     - INPUT_STATUS(n)
     - RO
     - 0
     - 0 enable in use, 6:4 middle switch in use, 8 take pending, 9
       forced take pending, 10 take applied
   * - 0x200 + 0x10 o
     - STALL_LIMIT(o)
     - RW
     - 1024
     - 15:0 cycles a full FIFO may wait before drop mode; 0 never drops
   * - 0x204 + 0x10 o
     - DROP_COUNT(o)
     - RO, write clears
     - 0
     - 15:0 drop mode entries, saturating at 65535
   * - 0x208 + 0x10 o
     - OUTPUT_STATUS(o)
     - RO
     - 0
     - 0 following a source, 3:1 its middle switch, 6:4 its ingress tile
       (both 0 when not following), 8 drop mode
   * - 0x400
     - TAKE
     - WO
     -
     - bit n: take on input n
   * - 0x404
     - FORCE_TAKE
     - WO
     -
     - bit n: forced take on input n

n and o run from 0 to 31. TAKE and FORCE_TAKE read 0. A write to a
read-only register other than DROP_COUNT is ignored and answered OKAY.

Every other address is unmapped: offset 0xC of each output block, 0x408 to
0xFFF, any address with bits 31:12 set, and any address with bits 1:0 set.
An access to it is answered SLVERR, changes nothing, and reads 0. A write
whose WSTRB is not 0xF is answered SLVERR and changes nothing.

The slave serves one access at a time. A write waits for both its address
and its data, in either order. When a write and a read are both waiting in
the same cycle, the write is served first, so the read returns the new
value. A read whose address arrives before the write's second half is served
first, so software that needs an order waits for the write's response.
Responses are held until BREADY or RREADY. A write that reaches a tile,
TAKE or FORCE_TAKE takes 4 ``clk`` cycles from its handshake to BVALID, and
a read of a tile 8 to RVALID. An access that the slave answers itself (an
unmapped address, a partial strobe, a write to a read-only register except
DROP_COUNT, a read of TAKE or FORCE_TAKE) takes 2. A write whose address and
data arrive apart counts from the later handshake. An access that arrives
while another is served waits in the slave and counts from the handshake of
that other access's response.

Resets
------

Each clock domain has its own reset. Assertion and release are both taken
on the domain's clock, through three register stages, so a reset pulse must
last at least three periods of its clock. The ``aclk`` domain leaves reset
three ``aclk`` cycles after ``aresetn`` rises. The core leaves reset four
``clk`` cycles after ``rst_n`` rises, because each tile registers its reset
at the pin. A tile therefore ignores an access presented to its pins in the
first ``clk`` cycle after the top's core registers leave reset. The bridge
presents none that early, because every access first crosses from ``aclk``
through the bridge's request toggle; ``top:resets`` issues an access in the
first cycle after each reset ends and checks its answer. A change that
shortens the bridge must keep that margin.

The ports close with the reset pins. ``axil_awready``, ``axil_wready``,
``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are gated by the level
of ``aresetn``, and ``vin_tready`` and ``vout_tvalid`` by the level of
``rst_n``, so each falls as its pin falls, without a clock edge. The tiles
see ``vin_tvalid`` and ``vout_tready`` gated in the same way, so no handshake
is taken behind a closed port. A port opens again only after the logic
behind it has left reset, as above.

.. list-table::
   :header-rows: 1

   * - reset
     - what is reset
     - what is kept
   * - ``rst_n`` alone
     - every route entry (disabled, mask 0), STALL_LIMIT, DROP_COUNT, take
       state, every FIFO, buffer and link; ``vin_tready`` and ``vout_tvalid``
       are low; the AXI4-Lite slave takes no address from the first ``aclk``
       edge at which the core is in reset until it leaves; an access already
       handed to the core is answered SLVERR with read data 0, and one
       accepted but not yet handed over is served after the core leaves
       reset
     - the AXI4-Lite slave's state
   * - ``aresetn`` alone
     - the AXI4-Lite slave and the ``aclk`` side of the bridge; no address
       is taken and no response given while it lasts
     - every route entry and the traffic; an access that had already reached
       the core completes there, and its response is lost

After either reset ends, the first access is served normally, even when its
address arrives in the first cycle. Video sources are held off by
``vin_tready`` until the core leaves reset and may send in the first cycle
that ``vin_tready`` is high. An input leaves reset disabled, so its stream is
discarded until a take enables it, and every output leaves reset following
no source.

Scan
----

In shift mode (``scan_en`` high) every flop of the fabric is on one of eight
chains from ``scan_in[c]`` to ``scan_out[c]``, shifting on ``scan_clk`` at up
to 200 MHz. The chain order and its length are given in the scan chain
definition files that come with the netlists. Functional ports are
ignored while shifting, and functional outputs toggle.

``scan_en`` changes only while every clock is stopped, at least one shift
period (5 ns at the pins) after the last edge of any clock and at least one
shift period before the next. That next edge is the first ``scan_clk`` edge
on entering shift and the capture edge of ``clk`` on leaving it. The driver
outside the block may take up to 2.0 ns of the period, the scan ports'
budget.

Tile interface
--------------

The hardened tile ``xbar_tile`` is placed eight times by the top. Its ports
are for the top alone.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``
     - in
     - core clock in func, the tile's scan phase in shift
   * - ``rst_n``
     - in
     - synchronous core reset from the top, registered at the pin
   * - ``tile_id[2:0]``
     - in
     - constant tile number t
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr[4:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle register request; a read's data appears on ``cfg_rdata``
       two cycles later and holds until the next read
   * - ``cfg_rdata[31:0]``
     - out
     - read data
   * - ``cfg_take[3:0]``, ``cfg_force[3:0]``
     - in
     - one-cycle take and forced take of local inputs 0 to 3
   * - ``vin_*``, ``vout_*``
     - 
     - local video ports 0 to 3, inputs and outputs 4t to 4t+3
   * - ``ingress_out_data[244:0]``, ``ingress_out_credit[6:0]``
     - out, in
     - links (t, j) to the seven other middle switches
   * - ``middle_in_data[244:0]``, ``middle_in_credit[6:0]``
     - in, out
     - links (i, t) from the seven other ingress switches
   * - ``middle_out_data[244:0]``, ``middle_out_credit[6:0]``
     - out, in
     - links (t, k) to the seven other egress switches
   * - ``egress_in_data[244:0]``, ``egress_in_credit[6:0]``
     - in, out
     - links (j, t) from the seven other middle switches
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan

Remote link p of a link bus runs to or from tile p when p < t and tile p + 1
otherwise, on bits 35p + 34 to 35p and credit bit p. Every link word and
credit leaves the tile from a register and is registered on arrival. The
top puts one register on each link and each credit between two tiles.

``cfg_addr`` selects a register of the tile: bit 4 chooses inputs (0) or
outputs (1), bits 3:2 the local port and bits 1:0 the register in the order
of the table above (SHADOW_MASK, SHADOW_CONTROL, ACTIVE_MASK, INPUT_STATUS;
STALL_LIMIT, DROP_COUNT, OUTPUT_STATUS, and a reserved register that reads
0).
