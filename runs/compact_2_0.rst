Compact top of release 2.0 (c1 to c8)
======================================

Release 2.0 builds release 1.1's netlist on a smaller top outline, with
release 1.0's tile. Each run below is ``make gds-2.0 views-2.0`` (or
``global-route-2.0`` where it stopped) on 8 threads, after the tile was
rebuilt to the same DEF, netlist, LEF and Liberty as before the flow
changes. The layout stages of the top take under four minutes together.
Runs c1 to c7 were made on the way to commit ``61eeb20``, with the
settings that the table gives, and c8 is the layout that ``61eeb20`` and
later commits build. Release 1.1's figures are those of runs w9 and e3.

Outline
-------

The outline of ``doc/plan.rst`` (section Release 2.0 floorplan) was used
from c1 on and never missed: 431.622 x 160.110 um, 69,107 um2 against the
goal of 70,000. The runs differ in placement and in the timing ECO.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global-route overflow
     - setup (ps)
     - hold (ps)
     - result
   * - c1
     - plan outline, banks facing, quad pins at 34% to 52% of the width
     - 0
     - +66.2 (router)
     - +8.6 (router)
     - routed with no DRC marker; quad pins east of the queue
   * - c2
     - the quad queue's registers held over their pins, and the output
       buffer's write register, output queue and drain control between
       the banks, by placement regions
     - 54,184
     - not routed
     -
     - the placer keeps other cells out of a region
   * - c3
     - c2 with regions of the suggested type
     - 54,184
     - not routed
     -
     - same placement as c2
   * - c4
     - only the write register, its clock gate and ``row_taken``
       between the banks
     - 24,525
     - not routed
     -
     - output queue and output registers pushed west of bank 0
   * - c5
     - no regions, quad pins at 27% to 42%, over the queue
     - 0
     - +113.9
     - -3.3
     - hold missed at FF on ``quad_slot[0]``, see below
   * - c6
     - c5 with the ECO at FF alone, both modes
     - 0
     - +113.9
     - -3.3
     - no change at sign-off
   * - c7
     - ECO at FF alone, functional mode, parasitics extracted before
       the SDC
     - 0
     - +51.0
     - -3.2 (shift)
     - ``scan_en`` to the scan enable of feeder registers
   * - c8
     - as c7 in shift mode
     - 0
     - +39.4
     - +7.8
     - SIGNOFF PASS, 30 checks

Setup and hold are sign-off's (``--only slack,electrical`` or a whole
run) from c5 on, and the router's own timing of the extracted layout for
c1. Runs c2 to c4 stopped at global routing (GRT-0116).

Placement regions
~~~~~~~~~~~~~~~~~

The plan puts the output buffer's write register and read select in the
column between the facing banks. Regions made with ``odb::dbRegion_create``
hold the named registers, but the placer also keeps every other cell out
of a region, whatever its type, and the logic around those registers has
no hierarchical names. In c4 the column held only the write register,
and the output queue and output registers, which the banks' read data
feed, were placed west of bank 0 (``images/c4_place.png``). The router
then counted 1,390 nets to cross x = 358.5 um against 914 tracks::

   [WARNING GRT-1285] 1390 nets must cross the edge of the area from (0.0, 0.0) to (358.5, 160.1) um, but at these settings the router counts 914 tracks across it, so the route can't finish.

c2 held the output queue in the column too, with the read select outside
it, and counted 2,145 nets there. Without regions (c1, c5, c8) the output
queue and output registers settle between and under the banks, the write
register along the top of the strip west of bank 0, and the 256 write
nets cross bank 0 once either way (``images/c8_place.png``).

South ports
~~~~~~~~~~~

In c1 the quad pins lay east of the quad queue, which the placer pulls
toward the feeder, and the farthest first register (``accepted_slot``)
was 131 um from its pin. With the pins over the queue (c5 to c8) the
farthest is 88 um (``quad_valid`` to the queue's count). The attribute port's
pins lie under the banks and the column, and ``attr_ready`` reaches its
farthest register, in the drain control, over 115 um, against 229 um in
release 1.0.

Port budgets at FF
~~~~~~~~~~~~~~~~~~

The whole sign-off of c5 gave::

   fail hold/func/FF: -0.003349 ns (at least 0), quad_slot[0] to u_queue.g_entry[14].data[64]$_DFF_P_/D; 3 of 12426 endpoints miss, by 0.005245 ns in all

Port budgets count from the clock arrival of a reference register, which
``sdc.tcl`` picks at the mean arrival. The flow reads the SDC when it opens
a stage, before the routed parasitics are extracted, so at FF its
reference (``u_deskew.g_lane[6].g_stage[1].data[0]``) arrived at 167.5 ps,
against 157.8 ps for sign-off's. Its hold margin of 8.5 ps was then all
spent on these paths, whose data now runs only 37 ps from pin to queue.
c6 timed the ECO at FF alone and changed nothing for that reason. c7
loads one corner, extracts, and only then reads the SDC, so that its
reference lies within 1.3 ps of sign-off's. It repaired the functional
paths with 41 hold buffers, but functional mode holds ``scan_en`` at 0,
and shift mode then missed on ``scan_en``::

   fail hold/shift/FF: -0.003199 ns (at least 0), scan_en to u_feeder.chain_data[72]$_DFF_P_/SE; 5 of 17766 endpoints miss, by 0.01243 ns in all

c8 reads the SDC in shift mode, which leaves ``scan_en`` free and times
every functional hold path as well, and added 43 hold buffers::

   routed: setup 2276.10 ps, hold -2.93 ps
   [INFO RSZ-0046] Found 102 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   rerouting 106 nets

Setup at SS fell from +113.9 to +39.4 ps, since the ECO session holds the
fast corner alone. The settings are ``eco_corner FF`` and ``eco_mode
shift`` in ``flow/settings/westbury_2_0.tcl``, and the other levels keep
their two-corner ECO.

Sign-off of c8
--------------

``signoff run signoff/westbury_2_0.toml --record`` (38 min on 8
threads)::

   PASS  frozen       2 of 2 items passed, 152 s
   PASS  slack        36 of 36 items passed, 209 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pixels_per_kclock=500 synth_cells=12700 die_area_um2=69107 core_area_um2=23395 cell_area_um2=3057.4 wire_length_um=1.8678e+05 power_mw=136.57 period_ns=0.888 setup_slack_ns=0.039377 hold_slack_ns=0.007808 timed_endpoints=30858 exceptions=5 excepted_endpoints=11204 max_delays_ns=5.888
   SIGNOFF PASS westbury_2_0: 30 passed; not applicable: antenna, rebuilt, faults, record

``[frozen]`` holds the ports and the pin order (edge and sequence) to
release 1.1's routed top, read from ``manifests/release_1_1_westbury_pins.def``.
c5's run had given the start as pins alone, which sign-off refused
(``start.v holds no cell``), so the file also holds the 16 macros. The
same run failed ``levels`` because the tile's own sign-off folder was
being rewritten by a second run while it read it; c8's passed.

``make checks-2.0`` on c8 (the project's checks, with sign-off's
extraction):

::

   PASS flat timing SS: setup 25.5 ps, hold 17.6 ps, chain setup 459.5 ps, chain hold 179.8 ps, insertion 307.4 ps, skew 49.3 ps, neighbour skew 17.1 ps
   PASS flat timing FF: setup 254.1 ps, hold 5.1 ps, chain setup 661.5 ps, chain hold 72.8 ps, insertion 185.3 ps, skew 39.2 ps, neighbour skew 13.7 ps
   PASS cell mix: tile SLVT 0.0%, hold 0.98%, utilization 60.5%; top SLVT 3.6%, hold 1.71%
   PASS tile array: widest channel 2.040 um, longest chain wire 2.064 um
   PASS xprop: 415 cycles, no unknown control output
   PASS scan shift westbury: 21 chains, 3664 bits

``make equiv-2.0`` proved the routed netlist equal to the patched RTL
(2,426 compare points of the RTL, 0 open), with ``scan_en`` at 0 and the
tiles and SRAMs as boxes. The floorplan check passed every item on c8's
placed top, and its bad copy (``make check-floorplan-2.0-bad``) failed
with the five expected lines.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's flat figures were measured again with the same
``checks/flat_timing.tcl`` (``make check-flat
CHECK_TOP=build/signoff/westbury_1_1``), which now also gives the mean
clock arrival at each tile's registers, its difference between
neighbouring tiles, and the hold of ``attr_ready`` to
``u_output.attr_valid``. Port reach is release 1.0's (w9), which the ECO
of release 1.1 left as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - die
     - 452.63 x 168.21 um, 76,137 um2
     - 431.62 x 160.11 um, 69,107 um2
   * - strip, die edge to the tile row
     - 63.74 um
     - 55.63 um
   * - band above the SRAMs
     - 3.65 um
     - 3.12 um
   * - widest channel
     - 5.064 um
     - 2.040 um
   * - global-route overflow
     - 22 tracks on 22 edges
     - 0
   * - nets and tracks at bank 0's pin face
     - 642 of 1,573
     - 379 of 1,109
   * - setup at SS, sign-off
     - +30.4 ps
     - +39.4 ps
   * - hold, sign-off
     - +6.4 ps
     - +7.8 ps
   * - flat setup and hold, SS
     - +25.6, +9.6 ps
     - +25.5, +17.6 ps
   * - flat setup and hold, FF
     - +231.1, +2.6 ps
     - +254.1, +5.1 ps
   * - flat FF hold, ``attr_ready`` to ``u_output.attr_valid``
     - +2.6 ps
     - +9.2 ps
   * - clock insertion and skew, SS
     - 321.9, 54.9 ps
     - 307.4, 49.3 ps
   * - clock insertion and skew, FF
     - 187.0, 34.6 ps
     - 185.3, 39.2 ps
   * - neighbour skew between tiles, SS and FF
     - 14.9, 12.3 ps
     - 17.1, 13.7 ps
   * - chain hold at FF, worst of 896
     - +73.9 ps
     - +72.8 ps
   * - port reach ``setup_*``, mean and largest
     - 25.3, 93.9 um
     - 12.5, 85.5 um
   * - port reach ``quad_*``
     - 63.0, 199.2 um
     - 42.8, 88.3 um
   * - port reach ``attr_*``
     - 9.5, 228.7 um
     - 6.8, 114.6 um
   * - static IR drop, worst rail
     - 0.916%
     - 0.923%
   * - power at TT on the workload
     - 137.2 mW
     - 136.6 mW
   * - hold-buffer share of cell area
     - 2.00%
     - 1.71%
   * - cells, wire length
     - 18,547, 212,226 um
     - 17,934, 186,782 um

The worst flat FF hold of release 2.0 is ``quad_slot[0]`` to a quad
queue entry (+5.1 ps), a port path whose budget flat timing counts from
the mean arrival of every register of the chip. The suspected case of the
review, ``attr_ready`` to ``u_output.attr_valid``, rose from +2.6 to
+9.2 ps.

Congestion maps of the global route, usage over capacity of each gcell
on all layers (``make report-route``): release 1.1 in
``images/w9_route_map.png``, c1 in ``images/c1_route_map.png`` and c8 in
``images/c8_route_map.png``.

Not done
--------

- The write register was not placed between the banks, for the reasons
  above. Release 2.0 has no placement region.
- The routing-demand report measures only a route without overflow, so
  c2 to c4 have the router's own figures and a placement map but no
  congestion map.
- The SRAMs keep their typical-only timing view, so the figures of paths
  that touch them, and their power and drop, are estimates.
