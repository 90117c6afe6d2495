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

   PASS  electrical   13 of 13 items passed, 1167 s
   PASS  slack        30 of 30 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 2745 s
   PASS  clocks       10 of 10 items passed
   figures: ... setup_slack_ns=0.008703 hold_slack_ns=0.002999 timed_endpoints=34222 ...
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

(``signoff run signoff/xbar_tile.toml -j 4 --record --out
build/signoff/xbar_tile.pass``, 71 min beside the top's sign-off.)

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

On ``base_eco``'s netlist, ``make scan-sim-tile`` passed (``SCAN CHAINS
PASS: xbar_tile, 8 chains of 959, 959, 959, 958, 958, 958, 958, 958
flops``; ``SCAN FUNC PASS: xbar_tile, 128 functional cycles equal with scan
seed 202``), ``make four-state-tile`` passed on the synthesized netlist
(2,596 checks), and ``make handoff-tile`` wrote the tile's views and read
them back (``HANDOFF READBACK PASS: xbar_tile, 14 checks``).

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

Sign-off (``signoff run signoff/xbar_top.toml --record``, tile views and
GDS of ``base_eco``); the timing and electrical lines::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 156 pins over; worst _09563_/B 0.4725 ns (at most 0.32), _10079_/B 0.4596 ns (at most 0.32)
           fail slew/func/TT: 23 pins over; worst wire28343/A 0.4067 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst wire28343/A 0.4043 ns (at most 0.32)
           (shift: the same)
   FAIL  slack        26 of 31 items passed
           fail pending/setup/*: nothing fails under the pending row xbar_top:slack:setup/*: remove the row
           fail hold/func/FF: -0.00108 ns (at least 0), ...u_spine_ingress.data_out[32]/QN to ...u_spine_middle.data_out[2]/SI; 2 of 14224 endpoints miss
           fail hold/shift/SS: -0.011351 ns, u_config_bridge.request_toggle/QN to u_config_bridge.request_seen/D; 1 of 6816 endpoints miss
           fail hold/shift/TT: -0.019169 ns, the same path; 9 of 6816 endpoints miss
           fail hold/shift/FF: -0.024398 ns, u_axil_slave.axil_rdata[16]/QN to u_config_bridge.cfg_take[0]/SI; 15 of 6816 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 63.806 ps (at most 60), g_source[7].g_target[6].g_link.u_spine_middle.data_out[22]/CLK; 4 of 4337 pins over
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row xbar_top:ir:drop/*: remove the row

Worst setup over the modes and corners, from its reports: +19.2 ps at
func SS, +216.7 ps at func TT, +287.1 ps at func FF, +219.6 ps in shift
SS. The IR check passes on the bump-fed grid, and so do the checks below,
each in full: lock, size, structure, design, placement, equiv, grid,
crossings, parasitics, corners, rtl, macros, bench (17 of 17), lvs,
exceptions, constrained, sdc, power, routing, coverage and gatesim (24 of
24). The run's last lines::

   FAIL  drc          3 of 5 items passed, 11096 s
           fail rule/M6.W.3: 18 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (306.08, 128.85) in xbar_top, (306.16, 128.85) in xbar_top, (404.04, 129.10) in xbar_top and 15 more; stock blocks have none
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (322.06, 130.22) in xbar_top, (322.06, 129.90) in xbar_top; stock blocks have none
           note: the deck ran on 341 of the die's 1701 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail xbar_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.019201 hold_slack_ns=-0.024398 ...
   SIGNOFF FAIL xbar_top (not signed off): 23 passed; failed: ir, drc, slack, clocks, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The DRC markers lie in the middle of the spine at y 129 um. The top's
clock nets longer than 40 um take twice the minimum width on M6 and M7 (the
plan's "Top tree"), which this rule forbids, and are the likely cause; the
markers were not traced to their wires in this session. The levels check failed because this run began (23:55) before
the tile's ``base_eco`` had been signed off, and the passing tile run went
to ``build/signoff/xbar_tile.pass``, while the default folder holds the
first run, which failed on the pending rows.

The flow's slew repair on the global routes left 21 pins over, and the
extraction of the routed top found 156: the detailed routes of the
spine's long nets carry more capacitance than the global routes'
estimate, and the top's flow has no repair after detailed routing but the
ECO stage. The hold misses are of two kinds:

* func FF, 2 endpoints (-1.1 and -0.6 ps): a spine scan join and
  ``vout_tready[1]`` into ``u_tile0``, which the ECO's own view also found;
* shift, 15 endpoints at FF: scan joins from the aclk registers of the AXI4-Lite
  slave into the clk registers of the configuration bridge and the reset
  synchronizer, five spine link registers between tiles 0 and 1 and 0 and
  6, and the request synchronizer's first stage with three other bridge
  inputs. The flow times func only, with clk and aclk from their own
  ports; in shift both trees take ``scan_clk`` through their muxes.

Own checks on top-route-4:

* ``make check-stagger``: phases at 1.216, 2.447 and 3.661 ns at SS
  (within 5% of 1.25, 2.5 and 3.75 ns), 0.794, 1.596 and 2.389 ns at TT,
  0.562, 1.130 and 1.690 ns at FF; every phase join's setup and hold met at
  all three corners.
* ``make check-targets-top`` (it fails on two targets)::

     INFO u_tile0_clk_pin_ps ... u_tile7_clk_pin_ps   280.18 270.58 232.01 250.50 232.52 232.78 289.90 264.76 ps
     FAIL insertion_tile_registers_ps            605.85 ps  (limit <= 595 ps)
     PASS insertion_top_registers_ps             534.38 ps  (limit <= 595 ps)
     FAIL skew_linked_tiles_ps                   100.06 ps  (limit <= 100 ps)
     PASS hold_buffer_area_pct                     2.89 %   (limit < 8 %)
     PASS slvt_cells_pct                           1.82 %   (limit <= 25 %)
     INFO func_power_mw                          134.04 mW  (tiles 8 x 14.584 mW)
     INFO shift_power_mw                          67.11 mW
     PASS VDD_drop_pct                             1.54 %   (limit <= 2.5 %), at 1.25 x func, fed at the bumps
     PASS VSS_drop_pct                             1.69 %   (limit <= 2.5 %)
     PASS VDD_drop_with_tile_pct                   1.97 %   (limit <= 3 %)
     PASS VSS_drop_with_tile_pct                   2.09 %   (limit <= 3 %)

  The tile clock pins were matched to 190.6 to 195.0 ps at the tree stage
  on the placement estimate, and read 232.0 to 289.9 ps late with derates
  on the routed top: 58 ps apart, and 39 ps between the two tiles of one
  pair (u_tile6 and u_tile3). The trunks' branches need matching again on
  the global routes, or their wires a model closer to the routed ones.
* ``make flat-timing`` (both netlists, sign-off's parasitics): func SS
  setup +13.7 ps and hold +20.4 ps; func FF setup +266.5 ps, hold -11.7 ps
  (``vout_tready[1]`` into a reassembly register of u_tile0, -10.2 ps into
  u_tile6: the tiles whose clock pins are latest); shift SS setup +219.6
  ps, hold -11.4 ps (the request synchronizer, as at sign-off).
  Shift FF: setup +969.9 ps, hold -24.4 ps (``u_axil_slave.axil_rdata[16]``
  into ``u_config_bridge.cfg_take[0]``'s scan input, as at sign-off).
  Flat and sign-off agree on each hold miss that both see, but for the
  video input at FF, which flat timing reads 11 ps worse across the tile's
  boundary than the tile's view does.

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
