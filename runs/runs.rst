Layout runs
===========

Each row is one run of the flow from the stage that changed, with its
sign-off figures where sign-off was run on it. Slack is sign-off's where
given (``signoff run ... --only slack,electrical`` or a whole run), else
the router's own timing of the extracted layout. Setup is at SS, hold the
worst of SS, TT and FF in both modes. Runs t1 to t5 and w1 to w6 are
built on commit ``90f4b3a`` with the flow changes that the record names;
t6 and w7 are the clean rebuild of commit ``aaf4499`` (flow of
``ba0a31b``, RTL of the freeze ``94915f0``). Runs t7, t8 and w8 to w10
are the closure runs of ``closure.rst``: t7 and w8 place with the ports
in view (w8 with the strip's four ``clk`` chains), t8 and w9 add the
chain bands and the hold repair that mends only the ends under the
margin, and w10 is a trial that was not kept. All use 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - t1
     - tile
     - GDS and views
     - +8.8
     - 0
     - +5.8
     - 0
     - 0
     - not recorded
     - ``tile_signoff_timing.rst``
   * - t2
     - tile
     - GDS and views
     - +15.8
     - 0
     - -21.8 (shift)
     - 0
     - 0
     - not recorded
     - ``tile_signoff_timing.rst``
   * - t3
     - tile
     - whole sign-off
     - +15.0
     - 0
     - +8.9
     - 0
     - 0
     - 3037
     - ``tile_signoff_timing.rst``
   * - t4
     - tile
     - whole sign-off
     - +16.0
     - 0
     - +9.8
     - 0
     - 0
     - 3034
     - ``tile_scan_out.rst``
   * - t5
     - tile
     - whole sign-off, PASS
     - +16.0
     - 0
     - +9.8
     - 0
     - 0
     - 3034
     - this table
   * - t6
     - tile
     - whole sign-off, PASS
     - +15.6
     - 0
     - +7.7
     - 8 tracks on 7 edges, none short
     - 0
     - 3031
     - ``signoff_rebuild.rst``
   * - w1
     - top
     - global route
     - +12.5
     - 0
     - +7.0
     - 10 tracks
     - not routed
     - not recorded
     - ``top_routing.rst``
   * - w2
     - top
     - detailed route, stopped
     - +20.9
     - 0
     - +6.7
     - 5 tracks
     - not routed
     - not recorded
     - ``top_routing.rst``
   * - w3
     - top
     - GDS and views
     - +34.4
     - 0
     - +0.6
     - 5 tracks
     - 0
     - 3156
     - ``top_routing.rst``
   * - w4
     - top
     - GDS and views
     - +68.2
     - 0
     - +0.7
     - 0
     - 0
     - not recorded
     - ``top_routing.rst``
   * - w5
     - top
     - whole sign-off
     - +68.4
     - 0
     - +8.9
     - 0
     - 0
     - 3207
     - ``top_routing.rst``
   * - w6
     - top
     - sign-off of slack, electrical, routing, ir and drc
     - +35.3
     - 0
     - +3.8
     - 0
     - 0
     - 3158
     - this table
   * - w7
     - top
     - whole sign-off, PASS (second run, with ``--record``)
     - +41.3
     - 0
     - +10.4
     - 3 tracks on 3 edges, none short
     - 0
     - 3148
     - ``signoff_rebuild.rst``
   * - t7
     - tile
     - GDS and views
     - +16.4 (router)
     - 0
     - +7.3 (router)
     - not kept
     - not kept
     - 3060
     - ``closure.rst``
   * - w8
     - top
     - GDS and views
     - +72.7 (router)
     - 0
     - +9.0 (router)
     - not kept
     - not kept
     - 3154
     - ``closure.rst``
   * - t8
     - tile
     - whole sign-off, PASS
     - +25.8
     - 0
     - +8.4
     - 1 track on 1 edge, none short
     - 0
     - 3021
     - ``closure.rst``
   * - w9
     - top
     - whole sign-off, PASS
     - +89.1
     - 0
     - +6.4
     - 22 tracks on 22 edges, none short
     - 0
     - 3081
     - ``closure.rst``
   * - w10
     - top
     - GDS and views, not kept
     - +24.7 (router)
     - 0
     - +8.6 (router)
     - not kept
     - not kept
     - not recorded
     - ``closure.rst``
   * - r1
     - tile
     - release run on ``3d16b96``, record failed, stopped in the top's sign-off
     - +25.8
     - 0
     - +8.4
     - 1 track on 1 edge, none short
     - 0
     - 3021
     - ``release.rst``
   * - r2
     - tile
     - release run on ``87b8ec2``, PASS
     - +25.8
     - 0
     - +8.4
     - 1 track on 1 edge, none short
     - 0
     - 3021
     - ``release.rst``
   * - r2
     - top
     - release run on ``87b8ec2``, PASS
     - +89.1
     - 0
     - +6.4
     - 22 tracks on 22 edges, none short
     - 0
     - 3081
     - ``release.rst``
   * - e1
     - top, release 1.1
     - functional ECO, not kept
     - +1.8 (router)
     - 0
     - +8.6 (router)
     - not reported
     - 0
     - not recorded
     - ``eco_1_1.rst``
   * - e2
     - top, release 1.1
     - functional ECO, not kept
     - -1.9 (router)
     - not recorded
     - +8.6 (router)
     - not reported
     - 0
     - not recorded
     - ``eco_1_1.rst``
   * - e3
     - top, release 1.1
     - functional ECO, whole sign-off
     - +30.4
     - 0
     - +6.4
     - not reported
     - 0
     - 3095
     - ``eco_1_1.rst``
   * - r3
     - tile and top, release 1.1
     - release run on ``2271514``, PASS
     - +30.4
     - 0
     - +6.4
     - not reported
     - 0
     - 3095
     - ``release.rst``
   * - c1
     - top, release 2.0
     - GDS and views
     - +66.2 (router)
     - 0
     - +8.6 (router)
     - 0
     - 0
     - not recorded
     - ``compact_2_0.rst``
   * - c2
     - top, release 2.0
     - global route, failed
     - not reached
     -
     -
     - 54,184
     -
     - not recorded
     - ``compact_2_0.rst``
   * - c3
     - top, release 2.0
     - global route, failed
     - not reached
     -
     -
     - 54,184
     -
     - not recorded
     - ``compact_2_0.rst``
   * - c4
     - top, release 2.0
     - global route, failed
     - not reached
     -
     -
     - 24,525
     -
     - not recorded
     - ``compact_2_0.rst``
   * - c5
     - top, release 2.0
     - whole sign-off, FAIL
     - +113.9
     - 0
     - -3.3
     - 0
     - 0
     - 3056
     - ``compact_2_0.rst``
   * - c6
     - top, release 2.0
     - slack, FAIL
     - +113.9
     - 0
     - -3.3
     - 0
     - 0
     - not recorded
     - ``compact_2_0.rst``
   * - c7
     - top, release 2.0
     - slack, FAIL
     - +51.0
     - 0
     - -3.2 (shift)
     - 0
     - 0
     - not recorded
     - ``compact_2_0.rst``
   * - c8
     - top, release 2.0
     - whole sign-off, PASS
     - +39.4
     - 0
     - +7.8
     - 0
     - 0
     - 3057
     - ``compact_2_0.rst``
   * - r4
     - tile and top, release 2.0
     - release run on ``621f460``, PASS
     - +39.4
     - 0
     - +7.8
     - 0
     - 0
     - 3057
     - ``release.rst``
   * - r5
     - tile and top, release 2.0
     - release run on ``69aaf3b``, PASS
     - +39.4
     - 0
     - +7.8
     - 0
     - 0
     - 3057
     - ``release.rst``
   * - r6
     - tile and top, release 1.1
     - ``make signoff-1.1`` on ``69aaf3b``, PASS
     - +30.4
     - 0
     - +6.4
     - not reported
     - 0
     - 3095
     - ``release.rst``
   * - r7
     - top, release 1.0
     - ``make signoff-1.0`` on ``69aaf3b``, PASS
     - +89.1
     - 0
     - +6.4
     - not reported
     - 0
     - 3081
     - ``release.rst``
   * - g1
     - tile, release 3.0
     - sign-off timing
     - +11.7
     - 0
     - +8.1
     - 1
     - 0
     - not recorded
     - ``grade_3_0.rst``
   * - g2
     - tile, release 3.0
     - whole sign-off, PASS
     - +14.8
     - 0
     - +8.1
     - 1
     - 0
     - 3024
     - ``grade_3_0.rst``
   * - g3
     - tile, release 3.0
     - placement
     - +32.3 (router)
     - 0
     - not timed
     - not routed
     - not routed
     - 3039 (placed)
     - ``grade_3_0.rst``
   * - g4
     - tile, release 3.0
     - whole sign-off, PASS
     - +11.8
     - 0
     - +8.1
     - 1
     - 0
     - 3027
     - ``grade_3_0.rst``
   * - h1
     - top, release 3.0
     - sign-off timing
     - +38.4
     - 0
     - +8.0
     - 1
     - 0
     - not recorded
     - ``grade_3_0.rst``
   * - h2
     - top, release 3.0
     - sign-off timing
     - +15.1
     - 0
     - +6.7
     - not recorded
     - 0
     - not recorded
     - ``grade_3_0.rst``
   * - h3
     - top, release 3.0
     - whole sign-off, PASS
     - +29.6
     - 0
     - +7.1
     - 1
     - 0
     - 3097
     - ``grade_3_0.rst``
   * - p1
     - tile, release 3.1
     - whole sign-off, PASS
     - +12.3
     - 0
     - +8.1
     - 1
     - 0
     - 3041
     - ``spares_3_1.rst``
   * - q1
     - top, release 3.1
     - GDS and views
     - +16.0 (router)
     - 0
     - +8.6 (router)
     - not recorded
     - 0
     - not recorded
     - ``spares_3_1.rst``
   * - q2
     - top, release 3.1
     - whole sign-off, PASS
     - +45.2
     - 0
     - +7.0
     - 2
     - 0
     - 3166
     - ``spares_3_1.rst``
   * - v1
     - top, release 3.2
     - metal-only change, GDS and views
     - +36.2 (router)
     - 0
     - +8.1 (router)
     - 0
     - 0
     - 3166
     - ``revision_3_2.rst``
   * - s1
     - top, release 3.2 (v1)
     - whole sign-off, all but ``record`` (no row yet)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - 3166
     - ``revision_3_2.rst``
   * - s2
     - top, release 3.2 (v1)
     - whole sign-off, PASS
     - +44.5
     - 0
     - +7.1
     - 0
     - 0
     - 3166
     - ``revision_3_2.rst``
   * - x1
     - top, release 3.2.1
     - GDS and views (4 threads), not kept
     - +14.4 (router)
     - 0
     - +8.6 (router)
     - 0
     - 0
     - not recorded
     - ``repair_3_2_1.rst``
   * - x2
     - top, release 3.2.1
     - GDS and views (4 threads), with a 45 ps setup margin in the timing ECO
     - +41.8 (router)
     - 0
     - +8.6 (router)
     - 0
     - 0
     - 3161
     - ``repair_3_2_1.rst``
   * - s3
     - top, release 3.2.1 (x2)
     - whole sign-off, FAIL (bench of 13 runs, ``record``)
     - +46.3
     - 0
     - +6.6
     - 0
     - 0
     - 3161
     - ``repair_3_2_1.rst``
   * - s4
     - top, release 3.2.1 (x2)
     - whole sign-off with ``--record``, PASS
     - +46.3
     - 0
     - +6.6
     - 0
     - 0
     - 3161
     - ``repair_3_2_1.rst``
   * - s5
     - top, release 3.2.1 (x2), sources of ``9b534cb``
     - whole sign-off with ``--release``, PASS
     - +46.3
     - 0
     - +6.6
     - 0
     - 0
     - 3161
     - ``repair_3_2_1.rst``

DRC counts the router's markers after detailed routing. The whole
sign-off runs of the tile also found no marker in the KLayout deck. Run
t5 is t4's layout rebuilt on the RTL in which the assertions wait for the
first reset: synthesis gave the same netlist, and the whole sign-off
passed, gate-level runs and mutants included.

Runs c1 to c8 build release 2.0's compact top on release 1.1's netlist
(``compact_2_0.rst``). Runs c2 to c4 held registers in placement regions
and stopped at global routing with the overflow given.

Runs g1 to g4 and h1 to h3 build release 3.0's tile and top at 800 ps
on commits ``c99d986`` to ``d71e709`` (``grade_3_0.rst``). Run g3 was
judged at placement only. The WNS of every other run is sign-off's at
800 ps, from a run with ``--only timing,frozen`` or a whole one.

Runs p1, q1 and q2 build release 3.1's tile and top with spare groups on
commits ``b0b7bd4`` and ``a977e42`` on 4 threads (``spares_3_1.rst``).
Run q1 was stopped before its sign-off ended; its figures are the
router's own timing of the extracted layout.

Run v1 is release 3.2's metal-only change on q2 at commit ``2caa82c`` on 4
threads, and s1 and s2 are its whole sign-off runs on 8 threads, s2 with
``--record`` (``revision_3_2.rst``). Its overflow is that of the global
routing of the 28 changed nets, with every other net held as special
wiring.

Runs x1 and x2 lay out release 3.2.1's top from synthesis with release
3.1's flow on release 3.1's tile, on 4 threads, x1 with the sources
committed in ``566b6c7`` and x2 with the timing ECO's 45 ps setup margin
as well (``1179d83``). s3 to s5 are whole sign-off runs of x2 on 10
threads: s3 before the bench patch, s4 with ``--record``, and s5 with
``--release`` on the sources of ``9b534cb`` (``repair_3_2_1.rst``).

Runs e1 to e3 are release 1.1's functional ECO on r2's top
(``eco_1_1.rst``). The ECO routes only the touched nets incrementally
and reports no overflow, and its own timing repair and sign-off cover
the top alone.

Overflow is the router's count at the end of global routing. For t6 and
w7 the router gave it as tracks on gcell edges and reported no edge short
of tracks. Detailed routing left no violation in either.

The whole sign-off of w5 failed the KLayout deck on the top's power grid
(6,412 V6 spacing markers and 25 M7 width markers), where M6 and M8, both
horizontal, were joined directly, and static drop (2.70% on VDD and 3.36%
on VSS, against 2.5%). Run w6 adds M7 straps between them and halves the
strip's M5 strap pitch. It passed the deck with no marker, and the drop
fell to 0.92% (6.4 mV). Setup lost 33 ps to the denser straps, and hold
at FF is +3.8 ps, under the 6 ps margin, because the router's own
timing read +6.1 ps and the ECO stage did not run.
