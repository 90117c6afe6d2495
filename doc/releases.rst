Releases
========

Release 1.0
-----------

Tag ``v1.0``. The release build ran from an empty build folder in a fresh
clone, made at ``8a8a544`` and brought to ``fff29de``, ``c27fe33`` and
``9d82b1b`` while it ran (run record "Release 1.0 build"). The commits
between change the reports' scripts, the order of ``make signoff``'s parts
and the documents, and no input of any stage: each stage's stamp hashes its
inputs' content, and no stage ran twice. The commits from there to the tag
add this document and the records.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

==========================  ===============================================================
part                        where
==========================  ===============================================================
RTL                         ``rtl/``, frozen at ``33936a0``; three changes since, each in
                            the README (RTL freeze)
constraints                 ``constraints/``: the sign-off modes func and shift of each
                            level, and the flows' own
flow                        ``flow/`` (both levels, their ECO and swap stages) and the
                            ``Makefile``
hardened tile               ``xbar_tile``, variant ``base_eco`` (tile-route-3 and its two
                            ECO rounds)
block                       ``xbar_top``, variant ``base_eco_vt`` (top-route-5, its ECO with
                            hold lists across the hierarchy, and 20 threshold-voltage
                            swaps on the routed database)
hand-off views              ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist,
                            SPEF, func and shift SDC, scan chains as DEF SCANCHAINS and as
                            a table, for each level, read back
reports                     ``make reports`` and ``make ir-reports``: timing and clocks of
                            both levels in both modes at three corners, ``scan_en``'s
                            arrival, flat timing, IR of both loads split by layer, with
                            a map
integration notes           ``doc/integration.rst``
specification, interface    ``doc/plan.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
==========================  ===============================================================

The build and its verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, 07:12 to 13:39,
every stage at 8 threads:

=======================================  ==========================================================
part                                     result
=======================================  ==========================================================
``signoff run signoff/xbar_tile.toml``   ``SIGNOFF PASS xbar_tile: 28 passed``; setup +8.7 ps, hold
``--release``                            +3.0 ps over func and shift at SS, TT and FF
``signoff run signoff/xbar_top.toml``    ``SIGNOFF PASS xbar_top: 30 passed``; setup +54.9 ps, hold
``--release``                            +6.6 ps; IR 1.11% (VDD) and 1.19% (VSS); bench 17 of 17,
                                         gatesim 24 of 24, DRC, LVS, levels and record pass
flat timing                              met in both modes at SS and FF: func SS setup +15.8 ps,
                                         func FF hold +4.5 ps, shift FF hold +5.6 ps
own checks                               every check passes: latest tile register 570.35 ps and top
                                         registers 505.11 ps against 595, linked tiles' skew
                                         96.98 ps against 100, hold cells 2.92%, SLVT 1.94%, IR at
                                         1.25x 1.93% and 2.08% with the tile's share, stagger
                                         1.240 / 2.472 / 3.713 ns at SS, scan and four-state
=======================================  ==========================================================

The top's hold cells read 2.92% by the counting rule of that time, which
left out the 226 cells of the ECO's hold lists (``hold_listed``). Release
1.0's database is not kept, so the corrected share was not measured; at
the kit's hold-cell areas those cells add about 13 to 23 um2 to 4,547 um2,
about 3.2 to 3.4%, under the 8% target.

Every figure equals that of the runs that first signed the block off, so
the build repeats exactly at 8 threads. ``make handoff`` followed in the same
clone and read every view of both levels back (``HANDOFF READBACK PASS``,
14 and 15 checks); ``make reports`` and ``make ir-reports`` followed it, and
the run record says how far they had come.

Open items
~~~~~~~~~~

``signoff/pending`` is empty, and the release bars of both levels pass.
Weaknesses that the integration notes list (Open items) stand: the Liberty
views are about 12 ps late for hold on paths from the block's outputs, the
skew between linked tiles has 3.0 ps to spare at SS and moves with any
further ECO, and ``scan_en`` is not timed (2.71 ns to its last load at SS).
The flow's own ``make lvs`` is not used; sign-off's LVS traces the GDS's
metal to the cells' pins, since ASAP7 has no LVS deck.
