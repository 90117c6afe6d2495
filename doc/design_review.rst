Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan followed, and a third of the revised clock trees and
power grid after the first full pass (rows C1 to C6). Every finding of
those reviews held for the plan and changed it. Rows B1 and B2 are faults of
the built block found after its first release, each with the change to the
specification and the RTL that fixed it. Bench runs are named
``BENCH:RUN``, where ``top`` is ``xbar_top_tb`` and ``tile`` is
``xbar_tile_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - A take that moved an input to another middle switch sent no release,
       so its outputs kept following the old, empty link.
     - A release is built from the old active entry and sent through the old
       middle switch whenever the mask or the middle index changes.
     - ``top:takes`` (middle-only takes, unicast and multicast; outputs
       moved between sources), ``tile:takes``
   * - R2
     - high
     - A source that stops mid-frame never reaches a frame start, so its
       outputs wait for ever.
     - A forced take per input applies at the next cell boundary and sends
       the release.
     - ``top:force``, ``tile:takes``
   * - R3
     - high
     - The last scan join ran from a phase-3 latch to a phase-0 top
       register: about -1.3 ns of setup, and a multicycle fails hold at FF.
     - The first top register of each chain is on phase 3, so the step to
       phase 0 is flop to flop. The delay chains use inverting stages.
     - Shift-mode timing at SS and FF at the top and flat, run on the
       routed top (top-route-2): the step from the phase-3 register to phase
       0 misses setup by 603.7 ps, because the stagger's phase 3 reads 5.03
       ns at SS against 3.75 (open, ``runs/09-top-signoff.rst``);
       ``make scan-sim-top`` shifts through every top chain across the
       staggered phases, and passes on the routed top
   * - R4
     - high
     - In shift the top timed functional paths into tiles on other phases:
       about 3,000 hold misses of 1.3 to 3.8 ns. In func the scan joins
       were timed as half-cycle paths.
     - Each mode's top SDC lists these pin groups as false paths with their
       reason.
     - ``signoff --early`` on the top in both modes (exceptions match);
       ``make scan-sim-tile`` and ``make scan-sim-top``, which shift with
       random functional inputs and run functional cycles twice with
       different scan inputs
   * - R5
     - medium
     - The 380 um trunk needs 255 to 340 ps at SS, more than the 245 ps
       left by 595 - 350.
     - 320 ps planned for the top and 275 ps inside the tile; trunk on M6
       and M7 with a double-width rule.
     - ``make check-targets-tile`` and ``check-targets-top``; the first
       trees miss the insertion target at both levels
       (``runs/04-tile-clock-tree.rst``, ``runs/05-top-clock-tree.rst``)
   * - R6
     - medium
     - The ``aclk`` registers had no shift clock.
     - A sixth clock mux selects ``aclk`` or phase-0 ``scan_clk``.
     - ``make scan-sim-top``: every top chain, the ``aclk`` registers
       included, on phase 0 of the stagger
   * - R7
     - medium
     - A take that adds an output can hand it a link that the old stream
       still uses, and two streams need more than the link gives.
     - TAKE_APPLIED per input; a freed link carries another stream only in
       a later take.
     - ``top:takes`` (reuse after TAKE_APPLIED at full rate)
   * - R8
     - medium
     - With aligned sources the new frame start can arrive before the old
       release, costing a whole frame.
     - The specification states that a take may cost up to one frame.
     - ``top:takes`` (aligned and unaligned swaps, gap of at most one
       frame, no split frame)
   * - R9
     - medium
     - "No accepted word is ever dropped" is false at every take.
     - Delivery is defined per output.
     - Every ``top`` run: the scoreboard checks each output's frames
   * - R10
     - medium
     - One stalled output of a multicast stops every output of the
       stream.
     - An output whose FIFO stays full past STALL_LIMIT drops until a
       frame start finds room in its FIFO and counts the event once.
     - ``top:stall``, ``xbar_top_stall_tb +test=stall``, ``tile:egress``
   * - S1
     - high
     - Disabling an input sent no release, so its output dropped a new
       source for good; re-enabling sent a release from the disabled
       entry and cut another source.
     - A release is owed when an enabled entry is disabled or rerouted;
       a disabled entry never sends one.
     - ``top:disable``, ``tile:takes``
   * - S2
     - high
     - A source that stops inside a cell never reaches the cell boundary,
       so a forced take never applies.
     - The builder holds the newest payload word until it is known whether
       it is the last, so a forced take closes the cell at once.
     - ``top:force``, ``tile:cells``, ``tile:takes``
   * - S3
     - high
     - Shadow writes made while a take is pending go live at the frame
       start, possibly half written.
     - A take copies the shadow entries to pending entries; the frame start
       copies pending to active.
     - ``top:axil`` (take while a take is pending), ``tile:takes``
   * - S4
     - high
     - When a freed egress link is reused, a late release from the old
       source can cut off the new source's first cell.
     - The middle switch writes the ingress tile into the egress header,
       and an output follows a link and a source together.
     - ``top:conflict``, ``tile:egress``
   * - S5
     - medium
     - An asynchronously asserted reset reaches synchronous-reset flops as
       an untimed change, and half a transfer can survive.
     - Both assertion and release pass a three-stage synchroniser of plain
       flops; a reset pulse lasts at least three clock periods.
     - ``top:resets``; the crossings check at the top's sign-off, which
       passes on the routed top with the reset scheme listed
   * - S6
     - medium
     - The all-or-nothing allocator can starve a multicast whose outputs
       are held alternately by two other inputs.
     - The input at the pointer reserves its outputs, and the pointer waits
       for it.
     - ``top:conflict``, ``tile:middle``
   * - C1
     - medium
     - The insertion split left 25 ps and rested on a 380 um trunk, from the
       planned tile. On the present floorplan the trunk to a column-0 tile
       pin is about 410 um, and the first pass's parts added to 27 ps less
       than its measured total.
     - The split is stated against the present floorplan and the first
       pass's measured parts. The tile's tree is built well inside its 310
       ps, which leaves the trunk its margin.
     - ``make check-targets-tile`` and ``make check-targets-top`` (insertion
       at SS); the top's clock tree report by segment
   * - C2
     - medium
     - A spine register launches into a tile at its early arrival, 5%
       under its whole tree, while the tile captures 5% late on the trunk,
       so a link input with a minimum delay of 0 in the tile can miss hold
       at the top by about 10 to 25 ps, and the delay cells would go in the
       top.
     - The tile's flow constraints set the link inputs' minimum delay to -20
       ps, so those cells sit in the tile.
     - Flat hold at FF on every link port (``make flat-timing``); hold cells
       of each level against 8% (``make check-targets-tile``,
       ``make check-targets-top``)
   * - C3
     - medium
     - The plan did not name the clock of the top's phase-3 scan exit
       register, and on a phase-0 group the join from tile 3's latch would
       fail shift setup by over 1.25 ns.
     - The register is clocked from the phase-3 pair's mux output, in func
       on that pair's tree. Its only loads are scan inputs, which the func
       constraints cut (R4).
     - Shift timing at SS, TT and FF at the top; the scan shift simulation
       through every chain
   * - C4
     - medium
     - In shift the registers sit on four phases, so a port budget counted
       from the mean arrival over all of them puts ``scan_out`` 1.7 ns off.
     - The shift constraints count the scan ports from the phase-0
       registers, and flat timing takes the same reference. Insertion and
       skew are measured in func, and within one phase in shift.
     - The top's shift sign-off (port budgets); ``make flat-timing`` in shift
   * - C5
     - medium
     - With VDD and VSS alternating along both axes, an M9 strap under a
       bump column meets pads of both nets, and a landing pad that spans the
       pair under it shorts the two.
     - Each bump's landing pad is drawn only on its own net's strap of the
       pair under it.
     - The top's sign-off LVS and DRC with the pads; its IR check fed at
       the pads
   * - C6
     - low
     - The plan signed off IR on the heavier load alone, did not add the
       tile's drop to the top's, and gave no reference voltage.
     - The project's own IR check runs both loads at 1.25 times, adds the
       tile's worst drop to the top's at that tile's pins, and states the
       supply it divides by.
     - ``make check-targets-top`` and the IR reports of both modes
   * - B1
     - medium
     - Two inputs of one tile that named one middle switch by mistake
       shared link (t, j) cell by cell. The egress switches tell sources
       apart by link and ingress tile alone, so an output that followed one
       input took the other's cells, and a frame start of the other reached
       it inside a frame.
     - The input whose cell takes a free link holds it until its release
       has passed, and the other inputs that name the middle switch wait in
       their cell builders. A release from an input that does not hold the
       link is dropped at the ingress switch. Streams of different tiles
       share a link (j, k) cell by cell.
     - ``top:shared`` (two inputs of tile 0 to one output until a take moves
       the holder), ``top:disable`` (a disable that hands the link to the
       waiting input, and an idle input's release dropped behind the
       holder), ``top:pressure`` and ``top:contention`` (streams of two and
       four tiles on every egress link in use), ``tile:cells`` (a held link
       passed on only at a release, four inputs in turn)
   * - B2
     - medium
     - The ready and valid ports closed only once their reset had passed its
       synchroniser. BVALID, RVALID and the AXI4-Lite readies stayed high for
       three ``aclk`` edges after ``aresetn`` fell, and ``vin_tready`` and
       ``vout_tvalid`` for five ``clk`` edges after ``rst_n`` fell, so words
       offered then were taken in and lost.
     - Every port's valid and ready signals are gated by the level of its
       reset pin as well as by the synchronised reset, and the tiles see the
       gated video handshakes.
     - ``top:reset_ports`` (responses met by ``aresetn`` 0 to 3 cycles after
       their handshake and once up, a word held at an output met by
       ``rst_n``, the ports checked from the pin's fall), ``top:resets``
