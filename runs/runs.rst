Runs
====

Every run at SS (0.63 V, 100 C), 1.0 GHz, ideal clocks until the clock
tree stage, 8 threads. From the clock tree on, slack is the flow's own with
both corners loaded unless a sign-off run is named. Records of the runs
that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile-synth-d5
     - 4312665
     - synthesis
     -
     -
     -
     -
     -
     - 4,673
     - 01-first-synthesis
   * - tile-synth-d4
     - 4312665 with depth 4
     - synthesis
     -
     -
     -
     -
     -
     - 4,469
     - 01-first-synthesis
   * - tile-place-d5
     - 4312665
     - placement
     - -55
     - -9,484
     - not read
     - not run
     - not run
     - 5,377
     - 02-tile-placement
   * - tile-place-d4
     - 4312665 with depth 4
     - placement
     - -65
     - not read
     - not read
     - not run
     - not run
     - not read
     - 02-tile-placement
   * - tile-place-d4-named
     - e8b7bcc
     - placement, scan stitched
     - +2.1
     - 0
     - +10.8
     - not run
     - not run
     - 5,247
     - 02-tile-placement
   * - top-place-1
     - 6ccb458 (top flow of 9a7798b)
     - placement
     - -236.6
     - -8,748
     - +30.5
     - not run
     - not run
     - 4,013 (own cells)
     - 03-top-placement
   * - top-place-2
     - ae3db29
     - placement
     - +24.4
     - 0
     - +25.7
     - not run
     - not run
     - not read
     - 03-top-placement
   * - tile-cts-1
     - 26a2677
     - clock tree, setup repaired
     - -0.1
     - -0.1
     - -72.5
     - not run
     - not run
     - 5,434 (55% of the core)
     - 04-tile-clock-tree
   * - tile-route-1
     - 26a2677
     - routed, GDS
     - -55.9 (sign-off, func SS)
     - -4,322 (sign-off)
     - -75.6 (sign-off, SS)
     - 0
     - 0 router violations
     - 55.05% of the core
     - 06-tile-signoff
   * - top-cts-1
     - 035bb1a (tile views from tile-cts-1)
     - clock tree, global route
     - +0.7
     - 0
     - -240.8
     - 0
     - not run
     - not read
     - 05-top-clock-tree
   * - top-cts-2
     - 6d198c0 (routed tile views)
     - clock tree, global route; detailed route stopped in its second pass
     - +5.9
     - 0
     - -216.3
     - 0
     - not run
     - not read
     - 05-top-clock-tree, 07-top-tree-balance
   * - tile-cts-v2 (trial)
     - 59a3a21 with a trial tree script
     - clock tree, setup and hold repair (stopped)
     - +0.3
     - not read
     - -21.6 at stop (15 ps margin)
     - not run
     - not run
     - +3.1% at stop
     - 07-top-tree-balance
   * - tile-cts-v3 (trial)
     - 8bace8e with a trial tree script
     - clock tree, setup repair, hold cells; detailed route stopped
     - -9.7 (func SS alone)
     - -205.5 (func SS alone)
     - +3.2 (func FF alone)
     - not run
     - not run
     - 5,683 um2, hold cells 4.5%
     - 07-top-tree-balance
   * - top-cts-3
     - a9ec4aa (routed tile views)
     - clock tree
     - +8.6
     - not read
     - -44.0 (resizer capped)
     - not run
     - not run
     - hold buffers 3.9% of the top's cells
     - 07-top-tree-balance
   * - top-cts-4
     - 8bace8e (routed tile views)
     - clock tree, hold cells
     - +10.4
     - 0 (SS alone)
     - -29.4 (FF alone, 26 vout_tready)
     - not run
     - not run
     - 4,289 um2 of the top's cells, hold cells 6.3%
     - 07-top-tree-balance
   * - top-route-1
     - 8bace8e (top-cts-4, routed tile views)
     - detailed route, stopped in pass 16
     - +10.4 (before routing)
     - not read
     - -26.6 (flow, before routing)
     - 0
     - 188 router violations (Rect Only on M4 and M5)
     - 4,289 um2 of the top's cells
     - 08-top-route
   * - top-ndr (trial)
     - b27d8df (trunk rule on M6 and M7)
     - clock tree, global route, detailed route running at the stop
     - +6.7 (flow)
     - not read
     - -43.8 (flow)
     - not read
     - not read
     - 4,382 um2, hold cells 8.29%
     - 08-top-route
   * - top-route-2
     - b27d8df's flow (variant ndr, tile-route-1's views); net names and final at f595fe3
     - GDS, sign-off
     - -55.8 (sign-off, func SS)
     - -77.3 (flow)
     - -16.3 (sign-off, func FF); -60.5 (shift SS)
     - 0
     - 0 router violations after six passes
     - 4,382 um2 of the top's cells, hold cells 8.29%
     - 09-top-signoff
   * - tile-grt-v3 (trial)
     - e8e1c51 (tile-cts-v3's database)
     - global route, setup repair stopped
     - -47.4 (global routes)
     - -5,976
     - +1.5
     - 0
     - not run
     - not read
     - 10-tile-route-repair
   * - tile-v4 (trial)
     - a634c98; net names and final at f595fe3's step
     - GDS, views, sign-off
     - -15.6 (sign-off, func SS; -22.5 on the global routes)
     - -24.5 (flow)
     - +3.5 (sign-off)
     - 0
     - 0 router violations after five passes; drc passed (36 windows)
     - 5,714 um2, hold cells 5.03% (3,582)
     - 10-tile-route-repair
   * - top-grtfix (trial)
     - b27d8df's flow with flow/top/grt_post.tcl (7af881f)
     - global route with repair
     - -24.0 (global routes; -196.6 before)
     - not read
     - -2.0
     - 0
     - not run
     - 417 more hold cells
     - 09-top-signoff
   * - tile-eco (trial)
     - a634c98 with the ECO step, on tile-route-1
     - ECO detailed route stopped at 30% of its first pass
     - -49.6 (flow constraints, extracted)
     - -2,975.6
     - -71.4 before; 3,684 hold cells placed
     - not read
     - 424,211 at 30% of the first pass
     - not read
     - 10-tile-route-repair

   * - tile-route-2 (variant v5, adopted as the base build)
     - 1b2036f
     - routed, GDS, views, sign-off
     - -12.4 (sign-off, func SS, 6 endpoints)
     - -21.9 (sign-off)
     - +2.6 (sign-off)
     - 0
     - 0 router violations (5 passes, 55 min 44 s)
     - 5,738.6 um2, 57.78% of the core
     - 11-tile-gate-clones
   * - top-route-3 (on tile-route-2's views)
     - 7b614e7 with the grid of the working tree (the grid's commit follows)
     - clock tree, global route with repair; detailed route killed by the memory limit in its first pass, started again and stopped in its second
     - -38.5 (global routes, after the repair)
     - -42.4
     - +15.0
     - 0
     - not read
     - not read
     - 12-top-trunks
   * - tile-route-3 (base build)
     - 1c4df40
     - routed, GDS, views, sign-off
     - -17.9 (flow's final report, both corners)
     - -270.4
     - -6.8 (flow's constraints; video inputs held at -35 ps)
     - 0
     - 0 router violations (5 passes, 57 min 53 s)
     - see record
     - 13-tile-tree
   * - tile-route-3 ECO (variant eco, from the base)
     - ae54396 (stage), 3971547 (its margin as the default)
     - ECO round 1, GDS, views, sign-off
     - -7.3 (sign-off, func SS, 6 endpoints); +3.6 (flow's final report)
     - -15.9 (sign-off)
     - -0.45 (sign-off, shift SS, one scan input)
     - 0
     - 0 router violations (incremental, 34 min)
     - see record
     - 13-tile-tree
   * - top trial2 (on tile-route-3's tree-stage views, 6 threads)
     - 1c4df40
     - clock tree, global route with repair, first detailed-route pass; stopped in the second
     - -30.7 (global routes, after the repair and hold top-up)
     - not read
     - +2.1
     - 0
     - 5,140 after the first pass
     - not read
     - 13-tile-tree
   * - tile-route-3 ECO (variant base_eco, the signed-off tile)
     - c88cfa9
     - ECO rounds 1 and 2, GDS, views, sign-off
     - +8.7 (sign-off, both modes, three corners); +19.6 (flow's final report)
     - 0 (sign-off)
     - +3.0 (sign-off)
     - 0
     - 0 router violations (incremental: 38 min and 33 min)
     - 5,826 (sign-off)
     - 14-eco-closure
   * - top-route-4 (on the tile's eco views; signed off on base_eco's)
     - c88cfa9
     - routed, GDS, sign-off
     - +19.2 (sign-off, func SS); +20.2 (flow's final report)
     - 0 (sign-off)
     - -1.1 (func FF), -24.4 (shift FF) (sign-off)
     - 0
     - 0 router violations (5 passes, 2 h 06 min)
     - see record
     - 14-eco-closure
   * - top-route-4 ECO (variant base_eco)
     - a732c1e
     - ECO round 1 repair; its detailed routing killed by the memory limit at 30% of its first pass
     - not read
     - not read
     - not read
     - 0
     - 710 at 30% of the incremental pass
     - not read
     - 14-eco-closure
   * - top-route-4 ECO round 1 (variant base_eco)
     - ce88277
     - ECO round 1 to GDS: trunk at three times the width, listed hold cells, slew repair
     - setup met (sign-off)
     - 0
     - -6.3 (func and shift FF, sign-off)
     - 0
     - 0 router violations (incremental pass and 3 repair passes, 2 h 42 min); sign-off DRC clean
     - see record
     - 15-top-eco
   * - top-route-4 ECO round 2 (variant base_eco2)
     - b25d8da
     - stopped in detailed routing (DRT-1231 at 60% of the incremental pass)
     - not read
     - not read
     - not read
     - 0
     - 4,038 at 60%
     - not read
     - 15-top-eco
   * - top-route-4 ECO round 2, second try (variant base_eco2)
     - a52c9c6
     - every signal net routed again on the kept guides; 0 own hold cells; sign-off timing only: clock slew met, slew 21 pins at SS
     - +41.9 (sign-off, timing checks only)
     - 0
     - -8.2 (func FF, 44 endpoints; shift FF -6.2, 3)
     - 0
     - 0 router violations (first pass 3,528 s, routing 9,472 s)
     - not read
     - 15-top-eco
   * - tile-route-3 and its ECO, rebuilt (variant base_eco)
     - a207b69 (the tile's stages' files unchanged at 3857fbc)
     - GDS and views; SIGNOFF PASS
     - +8.7 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0 router violations (20 min 28 s; ECO rounds 768 and 785 s)
     - not read
     - 16-rebuild
   * - top-route-5 (variant base)
     - 9994a41
     - routed, GDS; sign-off timing checks only
     - +57.8 (sign-off)
     - 0
     - -5.2 (shift FF, 3 endpoints; func FF -4.4, 1)
     - 0
     - 0 router violations (41 min 27 s)
     - not read
     - 16-rebuild
   * - top-route-5 ECO (variant base_eco)
     - 3857fbc
     - fast-corner hold lists, slew to a margin, every signal net routed again; SIGNOFF OPEN (slew, 2 pins)
     - +36.8 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0 router violations (routing 3,218 s); sign-off DRC clean
     - 4,533 (sign-off)
     - 16-rebuild
   * - top-route-5 ECO round 2 (variant base_eco2)
     - a263ec0
     - repeaters on the two slew pins' routes, hold lists; sign-off timing checks only
     - -5.6 (sign-off, func SS, 1 endpoint)
     - -5.6
     - +6.4 (sign-off)
     - 0
     - 0 router violations (routing 3,498 s)
     - not read
     - 16-rebuild
   * - top-route-5 ECO again (variant base_eco)
     - 4bb7835
     - hold lists on the views and across the hierarchy, two repeaters moved, every signal net routed again; sign-off timing checks only
     - +41.5 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 router violations (routing 3,266 s)
     - not read
     - 17-flat-lists
   * - its threshold-voltage swaps (variant base_eco_vt)
     - 04220b7
     - 14 listed swaps on the routed database; SIGNOFF PASS; flat timing met; own check of insertion 595.11 ps against 595
     - +53.2 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - routes kept; sign-off DRC clean
     - 4,547 (sign-off)
     - 17-flat-lists
   * - its swaps with the six clock muxes (variant base_eco_vt)
     - 834cb05
     - 20 listed swaps on the routed database; SIGNOFF PASS; flat timing met; every own check passes
     - +54.9 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - routes kept; sign-off DRC clean
     - 4,547 (sign-off)
     - 17-flat-lists
   * - release 1.0 build (both levels from an empty build folder)
     - fff29de
     - make signoff with the release bars: SIGNOFF PASS at both levels, flat timing and every own check met
     - +54.9 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - sign-off DRC clean
     - 4,547 (sign-off)
     - 18-release
   * - new layout: tile base_eco, top base_eco_vt with the rebuilt trees
     - 1db9860
     - tile signed off with the release bars; top sign-off with --record: 4 checks open
     - tile +7.2; top -27.0 (sign-off, func SS port)
     - top -74.4 (6 port endpoints)
     - tile +4.7; top met (sign-off)
     - 0
     - routed, 0 router violations
     - not read
     - 19-new-layout
   * - top base_eco_fix and base_eco_vt: two listed repeaters routed incrementally, 26 swaps
     - 9897433
     - sign-off --record and --release: SIGNOFF PASS xbar_top; own top targets pass; tile skew open
     - +19.3 (sign-off)
     - 0
     - +1.2 (sign-off, shift FF)
     - 0
     - routed, 0 router violations; sign-off DRC clean
     - 4,613 (sign-off)
     - 20-closure
   * - top ECO chain again on the present constraints: scan_en's tile tree, the same two listed repeaters, 43 swaps
     - 0efb9f7
     - sign-off --record and --release: SIGNOFF PASS xbar_top: 30 passed; flat timing met in every case; tile skew and four flat slew pins open
     - +19.5 (sign-off)
     - 0
     - +1.9 (sign-off, shift FF)
     - 0
     - routed, 0 router violations (ECO 2,619 s, listed repeaters 2,047 s); sign-off DRC clean
     - 4,614 (sign-off)
     - 21-eco-again
   * - tile fix stage: one listed delay buffer at the clock pin of the register that set the skew
     - 3aed4ed
     - sign-off --record and --release: SIGNOFF PASS xbar_tile: 28 passed; skew 56.25 ps
     - +7.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - routed, 0 router violations (381 s); sign-off DRC clean
     - 5,857 (sign-off)
     - 22-tile-skew
   * - top from synthesis on the new tile, its ECO, 15 listed repeaters, 20 swaps
     - 209ed42
     - sign-off --record: SIGNOFF FAIL xbar_top, slack alone (-0.19 ps at SS, rst_n to vout_tvalid[31])
     - -0.2 (sign-off)
     - -0.2
     - +4.3 (sign-off, shift FF)
     - 0
     - routed, 0 router violations (ECO 2,699 s, listed repeaters 2,881 s); sign-off DRC clean
     - 4,697 (sign-off)
     - 22-tile-skew
