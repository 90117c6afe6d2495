Both levels built again from synthesis; the top with the trunk at three times the width and the fast-corner hold lists (top-route-5, base_eco)
==============================================================================================================================================

All runs at 8 threads, from an empty build folder and the
committed files alone (``make tile-final``, ``make tile-eco``, ``make
tile-eco-views``, then ``make top-eco``, which builds the top from
synthesis and then its ECO). The tile's stages read the same files at
a207b69 and at 9994a41, which changed only the make rule that starts its
ECO; the top ran at 9994a41 with the list reader of the commit after it,
which reorders only its checks of the lists. Times are wall clock; this machine routed the same tile in 20 min
28 s where the previous one had taken 57 min 53 s.

The tile repeats
----------------

The tile was built from synthesis with the flow that made tile-route-3 and
its ECO. Detailed routing went through the same passes::

   [INFO DRT-0199]   Number of violations = 13558.
   [INFO DRT-0199]   Number of violations = 1664.
   [INFO DRT-0199]   Number of violations = 1066.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

and the ECO's two rounds changed the same cells as before::

   ECO before, slow setup: 131 endpoints, worst -28.8 ps, total -1262.0 ps
   ECO round 1: 271 cells new or resized, 46 hold cells
   ECO round 1: detailed routing took 768 s
   ECO round 2: 73 cells new or resized, 9 hold cells
   ECO round 2: detailed routing took 785 s

Sign-off on the rebuilt ``base_eco`` (``signoff run
signoff/xbar_tile.toml -j 5 --record``, its default folder)::

   figures: ... setup_slack_ns=0.008703 hold_slack_ns=0.002999 ...
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

the same figures as the run that signed it off first (run record "Closure
by ECO"). The tile's mean clock latency for the top: 220.4 ps over 7,675
registers.

The top's flow
--------------

Three changes since top-route-4, each at its cause in the earlier records:

* The tree stage gives the trunk's clock nets (62) three times the minimum
  width on M6 and M7 and times them on that width (``cts_post.tcl``,
  ``trunk.tcl``): twice the width broke M6.W.3 and M7.W.3 and spread the
  tile clock pins once routed (run record "The top's ECO").
* The repair on the global routes works to a slew margin of 20% (156 slew
  misses at sign-off on top-route-4).
* The ECO lists the hold misses of sign-off's func and shift constraints in
  sessions with the fast corner alone (``eco_hold_list.tcl``), pads them
  for an 8 ps margin, repairs slew to a 15% margin and routes every signal
  net again on the kept global routes; its own two-corner hold pass is off.

top-route-5 (variant ``base``)
------------------------------

Tree stage::

   Tile clock pins after matching: u_tile5 181.0, u_tile0 182.0, u_tile7 181.8, u_tile2 181.9, u_tile4 181.5, u_tile1 182.1, u_tile6 183.4, u_tile3 181.9 ps
   Clock group axi: 144 registers at 402.5 / 403.9 / 405.9 ps (min / mean / max)
   Clock group core: 4185 registers at 385.2 / 396.2 / 420.1 ps (min / mean / max)
   Tile registers' mean: 402.3 ps
   Clock nets on the trunk rule: 62
   Hold cells inserted: 1017

(top-route-4: tile pins 190.6 to 195.0 ps, the tiles' registers' mean
412.9 ps, 1,061 hold cells.) Global routing had no overflow (M2 32.36%, M4
26.65%); the repair on the routes::

   worst slack max -151.8 / min -22.0, 192 slew violations before the repair
   Hold cells on the global routes: 724 + 25 + 22
   after the first pass:   setup -12.7 ps (TNS -29.4), hold +15.0 ps, 6 slew violations
   after the second pass:  setup +3.1 ps, hold +14.9 ps, 0 slew violations

Detailed routing: 5,740, 377, 154, 3 and 0 violations, 41 min 27 s. The
flow's final report: setup +55.44 ps, 58 slew violations.

Sign-off's timing checks on it (``--only slack,electrical,clocks``, out
``build/signoff/xbar_top.base``)::

   fail slew/func/SS: 58 pins over; worst _09974_/B 0.4006 ns (at most 0.32)
   fail slew/func/TT: 4 pins over; worst _09974_/B 0.337 ns
   fail slew/func/FF: 1 pins over; worst wire28402/A 0.3293 ns
   fail hold/func/FF: -0.004391 ns, u_config_bridge.cfg_take[4]$_SDFF_PN0_/QN to u_axi_reset.stages[0]$_DFF_P_/SI; 1 of 14224 endpoints miss
   fail hold/shift/FF: -0.005156 ns, u_config_bridge.pending_tile[1]$_DFFE_PP_/QN to g_source[0].g_target[1].g_link.u_spine_middle.credit_out$_DFF_P_/SI; 3 of 6816 endpoints miss
   figures: period_ns=1 setup_slack_ns=0.057813 hold_slack_ns=-0.005156

Setup is met by 57.8 ps, and the clock checks pass: no clock slew miss,
where top-route-4 and its first ECO round missed at TT on one spine leaf.

The ECO (variant ``base_eco``)
------------------------------

The fast-corner lists::

   Hold list func fast: worst hold slack -4.4 ps
   Hold list func fast: 24 pins under 8 ps listed, 0 output ports left to sign-off
   Hold list shift fast: worst hold slack -5.2 ps
   Hold list shift fast: 33 pins under 8 ps listed, 0 output ports left to sign-off

Their worst slacks are sign-off's to the tenth of a picosecond in both
modes (-4.4 and -5.2 ps, the same endpoints), where the ECO's two-corner
session had read 286 endpoints on base_eco2 against sign-off's 44.

The ECO's lines::

   ECO before, slow setup: 0 endpoints, worst 0.0 ps, total 0.0 ps
   ECO before, fast hold: 1 endpoints, worst -4.4 ps, total -4.4 ps
   ECO before: 58 slew and 0 capacitance violations
   ECO: from 3 lists, 38 hold cells inserted, 0 pins without setup slack for one, and 0 cells resized
   [INFO RSZ-0034] Found 325 slew violations.
   [INFO RSZ-0038] Inserted 170 buffers in 258 nets.
   ECO: wires of 29748 signal nets removed, guides kept
   ECO round 1: 276 cells new or resized, 0 hold cells
   ECO round 1: 5659 violations after the incremental pass, 1144 s
   ECO round 1: 1923 violations after a repair pass
   ECO round 1: 65 violations after a repair pass
   ECO round 1: 0 violations after a repair pass
   ECO round 1: detailed routing took 3218 s
   ECO after round 1, fast hold: 0 endpoints, worst 0.0 ps, total 0.0 ps
   ECO after round 1: 2 slew and 0 capacitance violations
   ECO: antenna violations 0

Sign-off (``signoff run signoff/xbar_top.toml -j 6 --record`` at 1d46282,
which changed only the pending rows)::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire28420/A 0.3746 ns (at most 0.32), wire28402/A 0.346 ns (at most 0.32)
           (TT: 0.3662 and 0.3356 ns; FF: 0.364 and 0.3316 ns; shift the same)
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.1077 % (at most 2); drop/VSS 1.186 % (at most 2)
   PASS  drc          3 of 3 items passed, 2999 s
           note: the deck ran on 341 of the die's 1701 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.036759 hold_slack_ns=0.002672 ...
   SIGNOFF OPEN xbar_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The two slew pins are inputs of repeaters of the configuration address
near the die's bottom edge (``wire28420`` at (240.6, 4.1) um, driven by
``wire36576`` at (294.0, 102.1) um; ``wire28402`` at (243.0, 4.1) um,
driven by ``load_slew28407`` at (242.9, 126.9) um). The miss hardly
changes with the corner, so it is the route's resistance. A first try of
the second round on this result showed the stage's repair counting both
nets repaired with nothing inserted (``Found 2 slew violations``, 0
resized, 0 buffers); it was stopped in its detailed routing, and the
second round now puts a repeater halfway along each route
(``flow/top/eco2_hook.tcl``).

Own checks (``make own-checks`` on ``base_eco`` at both levels): every
check passes::

   PASS insertion_tile_registers_ps            593.03 ps  (limit <= 595 ps)
   PASS insertion_top_registers_ps             527.89 ps  (limit <= 595 ps)
   PASS skew_linked_tiles_ps                    96.15 ps  (limit <= 100 ps)
   PASS hold_buffer_area_pct                     2.93 %   (limit < 8 %)
   PASS slvt_cells_pct                           1.93 %   (limit <= 25 %)
   PASS VDD_drop_with_tile_pct                   1.93 %   (limit <= 3 %)
   PASS VSS_drop_with_tile_pct                   2.08 %   (limit <= 3 %)
   PASS phase1_ps                             1259.45 ps  (SS)
   PASS phase2_ps                             2490.36 ps  (SS)
   PASS phase3_ps                             3732.00 ps  (SS)
   SCAN SHIFT PASS: xbar_top, 8 chains of 8215 flops at most, 1079 shift bits and every flop compared
   FOUR-STATE PASS: xbar_top, 7464 checks over 16 reset, 96 func and 4 shift cycles

The trunk's width took the tile clock pins and the tiles' registers
earlier at the tree stage, and the linked tiles' port registers now spread
over 96.2 ps against 78.1 ps on top-route-4's first ECO result, 3.8 ps
inside the limit; the tiles' registers reach 593.0 ps against 595. Both
pass, with little margin.

Flat timing (``make flat-timing``, both levels' sign-off netlists and
parasitics)::

   FLAT FAIL func SS setup slack -9.1 ps
   FLAT PASS func SS hold slack 20.4 ps
   FLAT PASS func FF setup slack 269.2 ps
   FLAT FAIL func FF hold slack -5.4 ps
   FLAT PASS shift SS setup slack 208.1 ps
   FLAT PASS shift SS hold slack 21.4 ps
   FLAT PASS shift FF setup slack 970.2 ps
   FLAT PASS shift FF hold slack 2.4 ps

The setup miss runs from ``u_config_bridge.cfg_addr[2]`` into ``u_tile0``'s
``u_tile_config.request_addr[2]`` through ``wire28420``, whose input slew
the flat view carries into the tile; the tile's view met it. The hold miss
is on spine middle registers fed from the tiles' crossbar outputs
(``u_tile3`` ``g_link[4].stored[6]`` to ``g_source[3].g_target[5]``'s
middle ``data_out[6]``, -5.4 ps; the report's five worst paths at FF all
miss, -5.4 to -3.3 ps), which sign-off on
the tile's fast view reads as met. The record's notes on the kit say the
abstract counts a driving cell into every arc and that hold inside a block
reads 4 to 6 ps worse flat than alone; the tile's views are written from
the flow's constraints, which drive the data inputs (not the clock) with
BUFx2. Which of the two makes these 5.4 ps was not traced in this run.

The layout picture (``runs/pictures/xbar_top_route.png``) is the flow's
final picture of ``base_eco``, scaled down.

Second round (variant ``base_eco2``)
------------------------------------

``make top-eco2`` from ``base_eco`` at a263ec0, with a repeater halfway
along each of the two routes. Its lines::

   Hold list func fast: worst hold slack 7.8 ps
   Hold list func fast: 19 pins under 8 ps listed, 0 output ports left to sign-off
   Hold list shift fast: worst hold slack 6.6 ps
   Hold list shift fast: 4 pins under 8 ps listed, 0 output ports left to sign-off
   ECO: from 3 lists, 19 hold cells inserted, 0 pins without setup slack for one, and 0 cells resized
   ECO: BUFx12f_ASAP7_75t_R in front of wire28420/A at (267.7, 53.2) um
   ECO: BUFx12f_ASAP7_75t_R in front of wire28402/A at (243.4, 65.6) um
   ECO round 1: 54 cells new or resized, 0 hold cells
   ECO round 1: 5701 violations after the incremental pass, 1302 s
   ECO round 1: detailed routing took 3498 s
   ECO after round 1, slow setup: 1 endpoints, worst -5.6 ps, total -5.6 ps
   ECO after round 1: 3 slew and 0 capacitance violations

Sign-off's timing checks on it (``--only slack,electrical,clocks``, out
``build/signoff/xbar_top.eco2-timing``)::

   fail slew/func/SS: 3 pins over; worst wire28402/A 0.3742 ns (at most 0.32), wire28420/A 0.3701 ns (at most 0.32)
   fail setup/func/SS: -0.005626 ns (at least 0), u_config_bridge.cfg_addr[2]$_DFF_P_/QN to u_tile0/cfg_addr[2]; 1 of 14226 endpoints miss
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=-0.005626 hold_slack_ns=0.006449

The repeaters left the slew at the two pins where it was. A read of the
routing guides of the two new nets on ``base_eco2`` (an openroad session on
6_final.odb after the round) shows why: legalization put both repeaters at
y = 80.2 um, at the spine's edge, not halfway, and each net's guides lie on
M2 and M3 alone (M2 123 and 158 um, M3 82 and 89 um of guide box edge, no
M4 or above), down the 9.83 um channel between two tiles to the die's
bottom row at y = 4.05 um. The slow part is the run down the channel on
the two thinnest layers, which a repeater at its top end does not shorten;
the next attempt belongs in the channel's layers or in the loads' place,
not in another buffer at the spine. The round is not the result of
record. It is the third attempt at these two pins (the
flow's repair on the global routes at a 20% margin, the ECO's repair at
15% on the extracted routes, and these repeaters); ``base_eco`` stands
with them open.
