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
