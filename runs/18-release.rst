Release 1.0 build: both levels from an empty build folder, with the release bars
================================================================================

A fresh clone of the repository, with ``build/`` a link to an empty folder
under ``/var/cache`` and the locked limits beside it as the project's
sign-off expects them. Every stage ran at 8 threads, as in every run of
record. Times are wall clock.

The commands, in that clone::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

which builds the tile to GDS, its ECO and its views, runs ``signoff run
signoff/xbar_tile.toml --release``, builds the top from synthesis through
its ECO and the threshold-voltage swaps, runs ``signoff run
signoff/xbar_top.toml --release``, flat timing in both modes at SS and FF,
and ``make own-checks``. Then ``make handoff``, ``make reports`` and ``make
ir-reports``.

The clone was made at 8a8a544 and brought to fff29de at 07:58, while the
tile was being routed. The two commits between change the reports' scripts
and the integration notes, and no input of any stage: every stage's stamp
hashes its inputs' content, and no stage ran again. The release bars count
no extra bench (``xbar_top_stall_tb``); coverage and mutants of the top
without it were run first on the block of record (``--only
coverage,mutants`` on a copy of the configuration without the extra bench,
not kept): coverage 4 of 4 and mutants 2 of 2 passed.

The tile
--------

``make signoff`` started at 07:12. The tile reached GDS at 08:03 (detailed
routing to zero violations), its ECO result at 09:08 and its three views at
09:09. The ECO's rounds changed the same cells as in every earlier build::

   ECO before, slow setup: 131 endpoints, worst -28.8 ps, total -1262.0 ps
   ECO round 1: 271 cells new or resized, 46 hold cells
   ECO round 2: 73 cells new or resized, 9 hold cells

Sign-off with the release bars, 988 s at 6 jobs::

   figures: bench_min_output_gbps=12 synth_cells=32705 die_area_um2=10239 core_area_um2=9932 cell_area_um2=5826 wire_length_um=2.2686e+05 power_mw=14.54 period_ns=1 setup_slack_ns=0.008703 hold_slack_ns=0.002999 ...
   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check passes (16 of 16 figures within 2% of
``runs/signoff.csv``): setup +8.7 ps and hold +3.0 ps, the figures of the
tile of record to the tenth of a picosecond.

The top
-------

The top's flow started at 09:26 and reached the routed ``base`` at 10:45
(detailed routing through 5,740, 377, 154, 3 and 0 violations, the passes
of the build of record). Its ECO read the same lists as the build of record::

   Hold list func fast: worst hold slack -4.4 ps
   Flat hold list func FF: 211 pins under 8 ps listed, 155 endpoints on paths inside one tile left to the tile (worst: u_tile1/u_middle_allocator.credits[21]$_SDFF_PN0_/SI 5.6), 0 output ports left to sign-off
   Hold list shift fast: worst hold slack -5.2 ps
   Flat hold list shift FF: 33 pins under 8 ps listed, 16 endpoints on paths inside one tile left to the tile (worst: u_tile2/u_middle_allocator.credits[21]$_SDFF_PN0_/SI 5.6), 0 output ports left to sign-off
   ECO: from 5 lists, 226 hold cells inserted, 0 pins without setup slack for one, and 0 cells resized
   ECO: wire28420 moved from (240.624, 4.050) to (312.876, 3.780) um
   ECO: wire28402 moved from (243.000, 4.050) to (312.984, 3.510) um
   ECO round 1: 464 cells new or resized, 0 hold cells
   ECO round 1: detailed routing took 2841 s
   ECO after round 1: 1 slew and 0 capacitance violations

Detailed routing of the ECO went through 5,511, 1,718, 51, 1 and 0
violations. The swap stage then gave the 20 listed instances their other
flavour on the routed database (``Swap: 20 instances given another
flavor``), the six stagger clock muxes among them, at about 11:48.

make signoff ran the tile's sign-off a second time before the top's, since
the top's sign-off target listed it as a prerequisite (its same verdict,
about 14 minutes); that target no longer does (c27fe33). The clone was
brought to c27fe33 and 9d82b1b during the top's sign-off; those commits
change the Makefile's sign-off order, the reports' scripts and the README,
and no stage input.

The top's sign-off with the release bars, from about 12:08, 2,492 s for
DRC, the longest check::

   figures: bench_cycles=2485 bench_min_output_gbps=12.019 ... synth_cells=9937 die_area_um2=1.6243e+05 ... power_mw=132.41 period_ns=1 setup_slack_ns=0.054917 hold_slack_ns=0.006622 timed_endpoints=22243 exceptions=17 excepted_endpoints=8934 max_delays_ns=3 multicycles=5
   SIGNOFF PASS xbar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +54.9 ps and hold +6.6 ps, the figures of the block of record; the
record check passes (20 of 20), and so do bench (17 of 17 without the
extra bench), coverage, mutants, gatesim (24 of 24), DRC, LVS, IR and the
levels check, which reads the tile's run above.

Flat timing and the own checks
------------------------------

Flat timing (``make flat-timing`` inside ``make signoff``) on the release's
sign-off netlists and parasitics::

   FLAT PASS func SS setup slack 15.8 ps
   FLAT PASS func SS hold slack 20.4 ps
   FLAT PASS func FF setup slack 269.7 ps
   FLAT PASS func FF hold slack 4.5 ps
   FLAT PASS shift SS setup slack 232.8 ps
   FLAT PASS shift SS hold slack 21.4 ps
   FLAT PASS shift FF setup slack 970.2 ps
   FLAT PASS shift FF hold slack 5.6 ps

``make own-checks``: every check passed. Tile insertion 315.95 ps, skew
49.44 ps, hold cells 4.78%, SLVT 7.32%, IR at 1.25x 0.43% and 0.41%; top:
tile registers 570.35 ps and top registers 505.11 ps from the root, linked
tiles' skew 96.98 ps, hold cells 2.92%, SLVT 1.94%, IR at 1.25x 1.50% and
1.67% (1.93% and 2.08% with the tile's share); stagger phases 1,240.03,
2,471.78 and 3,712.90 ps at SS; scan simulation (every flop compared, eight
chains of 8,206 to 8,215 flops at the top) and four-state pass at both
levels. ``make signoff`` ended at 13:39 (6 h 27 min from 07:12) with
``signoff: every part passed``. Every figure equals the block of record's.

``make handoff``, ``make reports`` and ``make ir-reports`` were started at
14:25 in the same clone. ``make handoff`` ended at about 14:50 with every
view of both levels written and read back::

   HANDOFF READBACK PASS: xbar_tile, 14 checks
   HANDOFF READBACK PASS: xbar_top, 15 checks

``make reports`` was still running at 14:52 (its ``scan_en`` session at SS
gave ``SCAN_EN SS latest 2709.7 ps``, as on the block of record), and
``make ir-reports`` waits for it; their end is not recorded here.
