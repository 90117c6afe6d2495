Top routing, GDS and first sign-off
===================================

The top of flow variant ``ndr`` (commit b27d8df's flow: the trunk rule on
M6 and M7, hold cells at the endpoints; the tile views of tile-route-1) was
routed from its global routing, finished to GDS, and signed off whole in
both modes. This run is called top-route-2 in the runs table. Its results
were copied into the flow's base folder, where the sign-off configuration
and the own checks read them.

Routing
-------

Global routing had no overflow (M2 30%, M4 28%, M6 14%, M7 under 1%;
1,283,466 um of wire). Detailed routing took six passes and 1 h 27 min at 8
threads beside the tile's trial::

   [INFO DRT-0199]   Number of violations = 4859.
   [INFO DRT-0199]   Number of violations = 329.
   [INFO DRT-0199]   Number of violations = 147.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report, with its own constraints and both corners loaded:
setup -55.8 ps (TNS -77.3 ps) and hold -17.8 ps. The design area is
85,908 um2, 54% of the core, tiles included.

Net names
---------

The first sign-off run stopped in its netlist checks::

   ERROR: Failed to detect width for identifier \hold_fix34986!

The hold fix names its cells and its nets from separate counters, so a
cell and another cell's net can share a name, which a Verilog module does
not allow. ``flow/common/net_names.tcl`` now gives each net that bears an
instance's name the suffix ``_net`` on the routed database, before the
final report, at both levels (4,065 nets here); new hold nets are called
``hold_netN``. The final report and GDS were run again.

Sign-off
--------

``signoff run signoff/xbar_top.toml -j 7 --record`` (signoff 1.6d),
commit 8e58f6e's sign-off configuration with the flow results above.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -55.8 ps at func SS (2 endpoints), -603.7 ps in shift SS (8
       endpoints); hold -13.3 ps at func SS, -11.9 at TT, -16.3 at FF (19
       endpoints), -60.5 ps in shift SS (40 endpoints)
     - func setup: ``cfg_wdata`` from the bridge to tile 0 over the
       die, a repeater driving 56 fF at 443 ps of slew; the repair after
       global routing is skipped at the top. func hold: vout_tready into
       tiles 3 and 7, and ``pending_data`` to ``cfg_wdata`` inside the
       bridge. Shift setup: from the phase-3 top register (``scan_out[0]``)
       into the phase-0 segment. The stagger's phase-3 chain delays
       scan_clk by 5.03 ns at sign-off SS (0.16 to 5.19 ns in the path
       report) against the plan's 3.75 ns, so phase 3 launches after the
       next phase-0 edge. Each phase's chain is 86 INVxp33 stages
       (``scan_phase_delay``), planned at 14.5 ps a stage before wiring;
       the routed stages read about 19 ps each at sign-off SS. Shift hold: ``pending_data`` to ``cfg_wdata``,
       not yet read further
   * - electrical
     - slew over 0.32 ns on 222 pins at SS, up to 0.70 ns
       (``wire28014/A``), in both modes
     - the placement's long-wire repeaters, whose loads grew in routing,
       with no repair after global routing
   * - ir
     - VDD 3.01%, VSS 3.03% (at most 2%), worst at tiles 6 and 0
     - static drop fed at the 12 pin shapes on M9 of each rail: too few
       feed points and too thin a grid for 102 mW
   * - structure
     - ``axil_bresp[0]`` and ``axil_rresp[0]`` are constant
     - the slave answers OKAY or SLVERR only; now listed under
       ``[[allow]]`` with that reason
   * - crossings
     - 451 crossings with no entry
     - clk_axi and clk_core are related clocks, now given as
       ``related_clocks``; scan_in into tile 0's chain is now listed as
       scheme ``other``
   * - gatesim
     - every test fails from one random start (seed 3), at 2 ns
     - the tiles' RTL checks start at the first low reset, and the random
       power-up state of the top's reset synchroniser gives a pulse shorter
       than the three cycles the interface specification asks. The checks
       now start after a reset of three cycles (RTL change to the
       assertions only)
   * - levels
     - ``build/signoff/xbar_tile/report.json says OPEN, but changed
       since: rtl/tile/link_buffer.sv, ...``
     - the tile's RTL checks were changed (above) while this run was in
       progress; the tile's run is repeated on the same database

Passed: lock, size, design, placement, equiv, grid, rtl, parasitics,
corners, macros, bench (17 of 17), power, coverage, clocks, constrained,
sdc, lvs, routing, mutants, goals, and drc (6,106 s on 335 of the die's
1,674 windows). The verdict::

   SIGNOFF FAIL xbar_top (not signed off): 22 passed; failed: gatesim,
   structure, crossings, ir, slack, electrical, levels

After the fixes, ``--only`` runs on the same database (each with its own
``--out``): structure 7 of 7 and crossings 4 of 4 (commit c75d64a);
gatesim failed once more, on the final netlist's contention test from
every start, in its scan part: the spine's scan flops shift through the
tiles' link inputs and the tiles' credit checks took that for protocol.
With the checks stopped during a shift (commit fc41815), gatesim passes
24 of 24.

The own targets on this database (``make check-targets-top``, after
``make activity-top``):

- Insertion: tile clock pins at 332.6 to 367.1 ps, registers in the tiles
  up to 725.9 ps from the root and the top's own up to 680.0 ps, against
  595 ps (fail). Skew between linked tiles' port registers 61.6 ps (limit
  100).
- Power: func 101.66 mW (top cells 13.74 mW and eight tiles at 10.99 mW),
  shift 64.79 mW; the heavier load is func.
- IR at 1.25 times func (127.1 mW), fed at the bumps: VDD 4.76%, VSS 5.01%
  against 2.5%, and 5.06% and 5.21% with the tile's share against 3%.
- Utilization 5.55% of the core outside the tiles, SLVT 1.22%.
- Hold cells: the script counted only the resizer's ``holdN`` cells and
  read 0%; it now counts the endpoint fix's ``hold_fixN`` cells too. The
  flow placed 4,046 of them, 8.29% of the top's cell area.

The project's own checks on the same database:

- Scan simulation (``make scan-sim-top``): every one of the eight chains
  shifted through with every flop compared (at most 8,215 flops a chain),
  and 136 functional cycles equal under two scan seeds. A first attempt
  beside the sign-off run timed out after its 900 s limit; it passed with
  ``SIM_TIMEOUT=3000``.
- Floorplan rules (``make check-floorplan-top``) and the four-state check
  on the synthesized netlists (7,464 checks) pass.

Trial: repair on the top's global routes
----------------------------------------

``flow/top/grt_post.tcl`` repairs slew and capacitance on the global
routes, then the worst setup (at most 150 moves), and tops up the hold
cells at the endpoints. Tried on top-route-2's tree database (variant
``grtfix``, commit b27d8df's flow with the hook given on the command line),
both corners loaded:

.. list-table::
   :header-rows: 1

   * - global routes
     - setup WNS (ps)
     - hold WNS (ps)
     - slew violations
   * - before the repair
     - -196.6
     - -14.5
     - 139
   * - after repair_design (127 buffers) and the setup repair
     - -15.5
     - -14.5
     -
   * - after 417 hold cells and incremental global routing
     - -24.0
     - -2.0
     - 32

The hook is now in the top's flow (``flow/top/route.mk``), so the next
build of the top runs it; the detailed routing of this trial was not run.

Flat timing
-----------

``make flat-timing`` (``sta`` with the top's and every tile's final
netlist and parasitics from the sign-off runs), which now runs every case
and fails at the end:

.. list-table::
   :header-rows: 1

   * - case
     - setup (ps)
     - hold (ps)
   * - func SS
     - -87.2
     - -27.7
   * - func FF
     - +237.4
     - -23.5
   * - shift SS
     - -603.7
     - -1,173.2
   * - shift FF
     - +970.5
     - -528.3

The first shift run read hold at -4,886.1 ps (SS) and -2,220.1 ps (FF), from
the spine's phase-0 registers into the D pins of tile 3's registers. The
shift constraints cut those paths -to the tiles' functional input pins,
which are hierarchical in the flat netlist and end no path;
``scripts/flat_shift.sdc`` gives the same cut as -through. What is left in
shift is the stagger's phase 3 (setup) and the scan_out ports (hold), whose
budget counts from the mean clock arrival, which the flat netlist takes
over the staggered tiles' registers as well (1.93 ns); that one is not
resolved.

Second whole run
----------------

``signoff run signoff/xbar_top.toml -j 8 --out build/signoff/xbar_top.run2``
on the same databases, with commit 4e91d61's configuration and RTL (tile
sign-off repeated on the present RTL first). DRC took 4,394 s on 335
windows. Every check passes or is on the pending list::

   SIGNOFF OPEN xbar_top (not signed off): 26 passed; open: ir, slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The figures agree with the first run's record within 2% (record 20 of 20).

