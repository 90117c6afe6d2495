Closure by ECO: the tile's base_eco, and the top on the routed tile (top-route-4)
==================================================================================

All runs at 8 threads. The tile's ECO (variant ``base_eco``) ran from the
base build tile-route-3 (run record "Tile: a tree balanced around its
gates") at commit c88cfa9; the top (top-route-4) was built from synthesis at
the same commit on the views of the tile's first ECO (variant ``eco``), and
its ECO (variant ``base_eco``) at a732c1e.

Why the ECO read sign-off's slack wrongly
-----------------------------------------

The first ECO's own extraction said setup +3.6 ps after its round, and
sign-off said -7.3 ps on 6 endpoints. The parasitics were not the cause:
the ECO's SPEF and sign-off's gave the same resistance and capacitance for
the nets compared. The worst sign-off path showed it::

   2    9.0101    0.0746    0.0353    0.0353 ^ clk (in)          (launch)
   2    7.8335    0.0652    0.0280    1.0280 ^ clk (in)          (capture)
                              0.0000    1.2078   clock reconvergence pessimism

Sign-off's modes drive every input with a BUFx2, clk too; the flow's
constraints give clk no driver, since the timing views are written from
them. The driver's early and late delays differ at the port, and the port
is not counted as common clock path, so every path lost about 7 ps, and
the scan input's hold (-0.45 ps) that the flow did not see came from the
same term. With the same driver on clk, in the ECO's session only
(``ECO_CLOCK_DRIVER``), the ECO's view of the first ECO's database read
setup -7.28 ps with TNS -15.9 ps, sign-off's figures to the digit, and the
view of the base build -28.8 ps on 131 endpoints with TNS -1,262.0 ps, also
sign-off's.

The second round's stop (RSZ-0074)
----------------------------------

A second round on the first ECO's database had stopped in the resizer's
first move with RSZ-0074 (a tree from the global routes that reached one
of a net's two sinks, on the net from ``u_middle_allocator.blocked[1]`` to
a placement buffer). Five sessions on that database, each to the first
repair move, sorted it out:

.. list-table::
   :header-rows: 1

   * - before repair_timing
     - result
   * - ``global_route -start_incremental``
     - RSZ-0074
   * - nothing
     - crash in the router's callback (``GlobalRouter::addDirtyNet``) at the first resize
   * - a full ``global_route`` (it routed 0 nets: every net has wires), then ``-start_incremental``
     - RSZ-0074
   * - every net's guides cleared, then ``-start_incremental``
     - RSZ-0074
   * - ``-start_incremental``, and ``repair_timing -skip_buffer_removal``
     - past the first move, repairing (RSZ-0075 warnings only)

The move that stopped was the buffer removal, which joins a net with the
placement buffer's output net. The ECO now repairs with buffer removal off.

The tile's ECO: base_eco
------------------------

``make tile-eco-views`` from the base build, two rounds, setup margin 25
ps, hold margin 5 ps, clk driven by BUFx2. The ECO's own figures, on its
extraction at each step, with both corners::

   before:  slow setup 131 endpoints, worst -28.8 ps, TNS -1,262.0 ps
            fast hold 4 endpoints, worst -7.6 ps; 54 slew violations
   round 1: 271 cells new or resized (260 resized: 49 up, 211 threshold
            voltage; 20 buffers; 2 clones; 24 pin swaps), 46 hold cells,
            932 nets to route; repair and global routing 5,016 s;
            3,362 violations after the incremental pass (1,037 s), 0 after
            the repair passes, detailed routing 2,282 s in all
            after: slow setup 2 endpoints, worst -4.1 ps; fast hold 2
            endpoints, worst -9.2 ps; no slew or capacitance violation
   round 2: 73 cells new or resized, 9 hold cells, 499 nets to route;
            1,133 s; 1,812 violations after the incremental pass (944 s),
            0 after the repair passes, detailed routing 1,977 s
            after: no setup miss, fast hold 2 endpoints (worst -9.3 ps,
            the flow's constraints), no slew or capacitance violation,
            no antenna violation

The repair took the worst endpoints to +25.2 ps on placement estimates of
the changed nets, and routing took back up to 29 ps on two of them; the
second round closed those. The flow's final report on the result reads
setup +19.63 ps, no slew, capacitance or fanout violation, and two hold
endpoints under the flow's constraints (the video inputs' -35 ps minimum
delay, which sign-off's constraints do not have).

Sign-off of ``base_eco`` (``signoff run signoff/xbar_tile.toml --record``;
the configuration's results folder is now ``base_eco``)::

   FAIL  electrical   13 of 14 items passed, 405 s
           fail pending/slew/*: nothing fails under the pending row xbar_tile:electrical:slew/*: remove the row
   FAIL  slack        30 of 32 items passed, 409 s
           fail pending/setup/func/*: nothing fails under the pending row xbar_tile:slack:setup/func/*: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row xbar_tile:slack:hold/shift/*: remove the row
   figures: ... cell_area_um2=5826 ... power_mw=14.54 period_ns=1 setup_slack_ns=0.008703 hold_slack_ns=0.002999 ...
   SIGNOFF FAIL xbar_tile (not signed off): 25 passed; failed: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check passed, DRC, LVS, equivalence, gatesim (18 of 18),
benches, coverage, mutants, IR and clocks among them. The three rows were
removed from ``signoff/pending`` and the tile signed off again:

TILE-PASS-RUN

The own targets (``make check-targets-tile`` on ``base_eco``, activity of
the workload and of random scan fill on its netlist)::

   PASS insertion_ps          315.95 ps  (limit <= 350 ps)
   PASS skew_ps                49.44 ps  (limit <= 80 ps)
   PASS hold_buffer_area_pct    4.78 %   (limit < 8 %)
   PASS slvt_cells_pct          7.32 %   (limit <= 25 %)
   INFO utilization_start_pct  51.66 %,  utilization_final_pct 58.66 %
   INFO func_power_mw          14.58 mW, shift_power_mw 7.39 mW
   PASS VDD_drop_pct            0.43 %   (limit <= 0.5 %), at 1.25 x func
   PASS VSS_drop_pct            0.41 %   (limit <= 0.5 %)

The top on the routed tile: top-route-4
---------------------------------------

Built from synthesis with ``make top-final TOP_TILE_VARIANT=eco`` (8
threads), on the views of the tile's first ECO; their LEF is the same as
``base_eco``'s, and of their 5,582 timing tables the ones that differ by
more than 2 ps are those of ``middle_out_data[36]`` (the clock-to-output
tables, up to 68 ps at their largest load and slew) and of ``scan_in[2]``
and ``scan_in[3]`` (``base_eco``'s hold cell). Its GDS was merged again with
``base_eco``'s tile layout (``do-gds``) before sign-off, which read
``base_eco``'s views.

Tree stage (SS, placement parasitics)::

   Tile clock pins before matching: 168.5 to 193.3 ps
   Tile clock pins after matching:  190.6 to 195.0 ps
   Clock group axi:  144 registers at 394.1 / 396.1 / 397.7 ps (min / mean / max)
   Clock group core: 4185 registers at 394.1 / 407.6 / 430.2 ps (min / mean / max)
   Tile registers' mean: 412.9 ps
   Hold fixing: 1,039 and 22 cells; worst slack max 6.3, min 15.0

Global routing (no overflow; M2 32.19%, M4 26.77% used), with the second
repair pass that this build added after the hold cells::

   before the repair:        setup -115.7 ps, hold -20.5 ps, 191 slew violations
   after the first pass:     setup -15.3 ps (TNS -23.2), hold +15.0 ps, 36 slew
                             violations, 645 hold cells on the global routes
   after the second pass:    setup -1.2 ps (TNS -2.3), 21 slew violations

Detailed routing: 5,513, 537, 215, 2 and 0 violations after its passes,
2 h 06 min 19 s (22.4 GB at most). The flow's final report: setup +20.24
ps, one hold endpoint under the flow's constraints, 156 slew violations.

FIGURES-TOP-SIGNOFF

The top's ECO
-------------

The ECO's own view of top-route-4 with the clock driver read what
sign-off read: fast hold 2 endpoints, worst -1.1 ps, and 156 slew
violations. Sign-off's shift-mode hold misses are not in the flow's
constraints, so the ECO's hook (``flow/top/eco_hold_pins.tcl``) pads a list
of them (``flow/top/eco_hold_pins.txt``): every hold miss in shift at FF
outside the tiles, as ``scripts/probes/hold_list.tcl`` listed them across
the hierarchy on sign-off's netlists and parasitics (15 endpoints, -1.1 to
-24.4 ps, the same count as sign-off's), and the clock-slew leaf driver to
BUFx12. The round inserted the 15 listed cells and resized the driver,
then changed 104 cells and added 10 hold cells in 78 s, leaving 227 nets to
route. Its incremental detailed-routing pass over the whole die reached
30% after 26 min (710 violations), slower than the top's whole first
routing pass (47 min), and the process was then killed by the
machine's memory limit (24 GB, beside the two sign-off runs and flat
timing). It was not started again in this session. The list, the hook
and the stage stand as committed; the ECO's result is not built.
