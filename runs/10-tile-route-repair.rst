Tile: hold margin for the top, repair on the global routes, an ECO trial
=========================================================================

Trial v3 on its global routes
-----------------------------

Global routing of tile-cts-v3's database (the tree script that is now the
flow's) read the worst setup slack at -47.4 ps and TNS at -5,976 ps,
against -9.7 ps from the placement estimate after the tree; hold stayed met
(+1.5 ps, both corners). The worst path (OpenSTA on the global routes,
SS)::

   Startpoint: g_middle[0].u_middle_buffer.u_link_buffer.read_slot[3]
   Endpoint:   u_middle_crossbar.g_link[6].stored[0]
     327.1   launch clock at the register, through the tree's two delay
             buffers (delaybuf_11, delaybuf_12) and five more levels
    1263.4   data arrival time
    1269.7   capture clock at the register, behind the link's clock gate
   -47.4     slack (VIOLATED)

The launching register sits behind the delay buffers that keep the
ungated registers level with the gated ones, and the capturing one behind a
clock gate; on the global routes the gated branch reads 57 ps shorter. The
resizer's setup repair on the worst fifth of the endpoints took 40 minutes
for 140 moves there and left the worst slack between -30 and -55 ps. The
run was stopped.

Trial v4: the flow of commit a634c98
------------------------------------

``make TILE_VARIANT=v4 tile-views`` from synthesis, with two changes:

- The video inputs' minimum input delay in the flow constraints is -60 ps,
  the top's on-chip-variation gap (``07-top-tree-balance.rst``), so that
  the tile holds that margin on its side of the pin.
- After global routing, ``flow/tile/grt_post.tcl`` repairs the worst setup
  slack (at most 150 moves) and tops up the hold cells at the endpoints on
  the global routes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - hold cells
   * - after the tree (placement estimate)
     - -2.0
     - -6.5
     - -20.7 (4 endpoints with no room, ports or no setup slack)
     - 3,499
   * - global routes, before the repair
     - -48.1
     - -6,037.5
     - -18.0
     -
   * - global routes, after the repair (673 s) and hold top-up
     - -22.5
     - -159.8
     - -18.0
     - 83 more

Detailed routing of v4 took five passes and 2 h 9 min at 8 threads
beside the top's sign-off (tile-route-1: 12,994, 1,568, 995 and 21 before
0)::

   [INFO DRT-0199]   Number of violations = 12633.
   [INFO DRT-0199]   Number of violations = 1680.
   [INFO DRT-0199]   Number of violations = 1070.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report (its own constraints, both corners): setup -9.29 ps
(TNS -24.46 ps), hold -21.57 ps on vout_tready[0] against the -60 ps
minimum input delay, which the sign-off constraints set at 0. The
net-name step renamed 3,582 nets, one for each hold cell.

ECO trial on the routed tile
----------------------------

An ECO step was tried on tile-route-1's routed database (variant
``eco_trial``): timing at both corners with extracted parasitics (setup
-49.6 ps, hold -71.4 ps with the flow's constraints), hold cells at the
endpoints in three passes (3,357, 320 and 7 cells, 3,684 in all), the
fillers taken out and put back around the legalized cells (808 instances
moved), and the wires of the 8,246 touched nets removed before incremental
global routing and detailed routing. The detailed router then routed every
net again over the wires that were kept, and counted 424,211 violations at
30% of its first pass. The trial was stopped, and the step is not in the
flow. Another attempt would remove every wire and keep the guides.

Sign-off of v4
~~~~~~~~~~~~~~

``signoff run signoff/xbar_tile.toml -j 5 -D
results=build/xbar_tile/results/asap7/xbar_tile/v4 --out
build/signoff/xbar_tile.v4`` (commit fc41815's RTL and configuration)::

   SIGNOFF FAIL xbar_tile (not signed off): 25 passed; failed: slack, record

- slack: hold is met at every corner in both modes (worst +3.5 ps), and
  setup misses by 15.6 ps at func SS on 37 endpoints, the middle buffers'
  read slots into the crossbar's link registers
  (``read_slot[1] ... to u_middle_crossbar.g_link[1].stored[3]``). The
  check also fails the pending row for hold, under which nothing fails
  here; the row stays for tile-route-1, the tile that the top is built on.
- record: cell area 5,714.3 um2, hold slack and power 11.28 mW differ from
  tile-route-1's recorded figures, as a trial's do; this run was not
  recorded.
- drc (36 of 120 windows), lvs, electrical, IR, gatesim and the rest pass.

Tile-route-1 was signed off again at the same commit (``signoff run
signoff/xbar_tile.toml -j 5 --record``), so that the top's levels check
reads a run on the present RTL: ``SIGNOFF OPEN xbar_tile (not signed off):
25 passed; open: slack``.

The own targets on v4 (``make check-targets-tile`` with v4's results and
its own activity from ``make activity-tile`` on v4's netlist): insertion
359.2 ps against 350 (fail), skew 53.1 ps, utilization 57.98% routed, hold
cells 5.03% of the cell area, SLVT 9.96%; power func 11.32 mW, shift
7.44 mW; IR at 1.25 times func (14.15 mW): VDD 0.34%, VSS 0.21% against
0.5%. The script fails on insertion alone.
