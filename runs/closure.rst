Closure: ports in view, hold buffers, scan balance (t7, t8, w8 to w10)
======================================================================

The layouts t6 and w7 passed sign-off, but three weaknesses stood in
their placement and repair. Both global placements ran with
``-skip_io``, so the registers that the plan puts at the ports were held
there by nothing. The top spent 5.2% of its cell area on hold buffers
against the tile's 1.5%, and the cause was not known. The strip's two
``clk`` scan chains held about 2,600 flops each against the tiles'
1,580, so the strip set the shift time. The runs below fix each at its
cause. The RTL is the frozen ``94915f0`` apart from the top's scan port
width (``b870692``). All runs use 8 threads. Figures of the before
layouts come from the release build of ``c40028b``, which equals t6 and
w7, measured with ``make report-ports`` and ``make report-hold``.

Ports in view (t7, w8)
----------------------

Taking ``-skip_io`` off both placements let the placer see the pins. The
tile's placed setup slack rose from +7.4 ps to +11.5 ps and the top's
routed setup from +37.8 ps to +72.7 ps. The placer alone still left the
tile's chain registers far from their edges, though: ``west_*`` sat
14.6 um from their ``chain_in`` pins on average (35.8 um at most) and
``east_*`` 22.3 um from their ``chain_out`` pins (61.2 um at most, more
than the tile's width of 50.8 um). Their D and scan nets pull them
toward the logic that they feed, and one pin net cannot hold them.

Chain registers in edge bands (t8)
----------------------------------

``flow/global_place.tcl`` now puts the 128 ``west_*`` and 128 ``east_*``
scan flops in inclusive regions 3 um wide along the west and east core
edges, before the first global placement. Other cells may use the bands
too. The registers then sat 3.3 um (in) and 3.9 um (out) from their pins
on average. The tile's placed setup slack rose to +22.0 ps and its
sign-off setup slack from +15.6 ps (t6) to +25.8 ps.

The chain inputs still need hold buffers, by design. The tile's SDC
gives them a minimum input delay of minus the 40 ps neighbour skew, so
at FF a chain input needs 59.5 ps of data delay (median) and the path
from pin to register has 11.5 ps. With the register at the pin the
buffers are fewer and smaller, 260 (24.6 um2) against 411 (31.3 um2) in
t6, because the repair no longer pads them after global routing.

The top's port registers were not given bands. In w10 the feeder's 128
chain launch registers were put in a region 60 x 6 um at the strip's
top edge under tile 0's west pins, as the plan's floorplan describes.
Their mean distance to tile 0's ``chain_in`` pins fell from 127 um to
80 um, but the region took the rows of the register port's logic, and
the top's routed setup slack fell from +81.2 ps to +24.7 ps
(``u_regs.groups[1]`` to ``u_regs.groups[31]``). Those chain paths
already had over 89 ps of slack, so w9, without the region, is kept.
The top's south ports are not at a band either. Their registers are the
first of two-stage input pipelines that feed the SRAMs and the queue,
and their worst port path (``attr_ready`` to
``u_output.drain_group[3]``) had +89.1 ps of setup slack in w9, against
+41.3 ps in w7.

.. list-table:: Port reach at the final stage (mean and largest distance from pin to register in um, and mean cells between them, hold buffers included)
   :header-rows: 1

   * - group
     - pins
     - t6, w7
     - t7, w8
     - t8, w9
   * - tile ``chain_in``
     - 128
     - 13.0, 32.2; 3.41
     - 14.6, 35.8; 3.65
     - 3.3, 23.2; 3.03
   * - tile ``chain_out``
     - 128
     - 22.6, 59.3; 1.00
     - 22.3, 61.2; 1.00
     - 3.9, 24.5; 1.00
   * - tile ``result_*``
     - 34
     - 1.9, 7.9; 1.00
     - 1.7, 4.5; 1.00
     - 1.8, 6.9; 1.00
   * - top ``setup_*``
     - 107
     - 13.1, 105.0; 4.02
     - 23.3, 89.3; 3.62
     - 25.3, 93.9; 2.56
   * - top ``quad_*``
     - 70
     - 54.5, 188.5; 4.19
     - 62.4, 210.2; 3.36
     - 63.0, 199.2; 2.73
   * - top ``attr_*``
     - 276
     - 9.2, 151.9; 1.70
     - 8.8, 94.3; 2.04
     - 9.5, 228.7; 2.04
   * - top ``reg_*``
     - 76
     - 4.0, 32.0; 1.97
     - 6.4, 31.0; 2.13
     - 7.8, 29.6; 2.17
   * - tile results into the strip
     - 272
     - 11.1, 433.6; 2.51
     - 37.6, 411.8; 2.05
     - 41.5, 295.0; 1.49

With the ports in view the strip's registers spread between the tile
row and the south pins, so the tile results travel further into the
strip and the south inputs reach their first registers a little later.
Both gained timing: those paths are no longer the top's worst.

Hold buffers (t8, w9)
---------------------

``make report-hold`` groups every hold buffer by the endpoints that it
serves and names the stage that added it. In w7 the three largest
groups were scan-in pins (1,051 buffers), tile results entering the
strip (629) and the setup ports' registers in ``u_store`` (561). The
stage column showed the cause. Hold repair after global routing added
1,296 buffers and the ECO 583, although both started from a positive
worst hold slack (+1.9 ps with 24 ends under the 6 ps margin, and
+1.5 ps with 4). By default the repair also pads ends that already meet
the margin. At FF only 210 of 841 scan-in ends and 36 of 264 tile-result
ends would miss hold without their buffers.

The repair after global routing and in the ECO now mends only the ends
under the margin (an option of the layout tool, set in
``tools/pnr_hooks.tcl``). The hold stage after the clock tree keeps its
padding, because it works on placement estimates. The groups that
remain have a cause in the constraints:

- The setup and quad inputs are launched at the mean clock arrival
  (early, 151 ps at FF) and captured late (177 ps), with 15 ps of data
  delay from pin to register. The 5% derate on a 170 ps tree and the
  8 ps hold uncertainty make the gap, so these buffers are needed.
- The tile results leave the tile 90 ps after the tile's clock pin,
  which sits high in the top's tree (98 ps at FF against 186 ps at the
  strip's registers). The tile's own tree of about 85 ps covers most of
  that, and 127 buffers remain, against 629.
- The tile's chain inputs follow from the neighbour skew (see above).

.. list-table:: Worst FF hold path into each endpoint, medians of the three largest groups at the top (ps)
   :header-rows: 1

   * - group, layout
     - launch clock
     - capture clock
     - data without hold buffers
     - data needed
     - ends short
   * - scan-in pins, w7
     - 153.7
     - 178.1
     - 36.8
     - 28.4
     - 210 of 841
   * - scan-in pins, w9
     - 160.5
     - 185.3
     - 36.1
     - 31.3
     - 228 of 290
   * - tile results, w7
     - 87.5
     - 175.3
     - 111.3
     - 99.3
     - 36 of 264
   * - tile results, w9
     - 87.1
     - 194.5
     - 106.5
     - 114.4
     - 86 of 104
   * - setup ports (``u_store``), w7
     - 151.1
     - 176.8
     - 15.1
     - 38.7
     - 208 of 302
   * - setup ports (``u_store``), w9
     - 165.1
     - 185.4
     - 17.1
     - 30.6
     - 209 of 294

A tile launches at its clock pin, so its data delay includes the tile's
own tree and clock-to-output. The w7 figures are from its final stage
with sign-off's extraction, the w9 figures from its ``11_eco`` stage
with the flow's extraction. Only endpoints that have a hold buffer are
counted. In w9 most of the remaining buffers in each group serve an end
that would miss without them, where in w7 most did not.

.. list-table:: Hold buffers by group (buffers, area in um2)
   :header-rows: 1

   * - level, group
     - t6, w7
     - t8, w9
   * - tile, chain inputs
     - 411, 31.30
     - 260, 24.55
   * - tile, scan
     - 222, 13.02
     - 85, 5.03
   * - tile, all
     - 637, 44.56 (1.47%)
     - 346, 29.66 (0.98%)
   * - top, scan
     - 1,051, 62.02
     - 300, 17.88
   * - top, tile results
     - 629, 36.76
     - 127, 8.57
   * - top, setup ports (``u_store``)
     - 561, 38.81
     - 295, 21.30
   * - top, quad ports (``u_queue``)
     - 202, 14.27
     - 103, 7.32
   * - top, deskew lanes
     - 78, 4.56
     - 81, 4.72
   * - top, output buffer
     - 37, 2.25
     - 37, 2.17
   * - top, SRAM pins
     - 79, 4.93
     - 0, 0
   * - top, all
     - 2,649, 164.33 (5.22%)
     - 949, 62.39 (2.02%)

The top's figures after the change are from ``make report-hold
REPORT_STAGE=11_eco`` on w9, the tile's from its final stage. The report
counts input buffers that repair resized to a hold cell, so its shares
are a little above ``check-mix``'s.

The ECO's hold margin is now its own setting, 8.5 ps. Across the runs
the router's hold after the ECO read up to 2.3 ps more than sign-off's:

.. list-table::
   :header-rows: 1

   * - run
     - router's hold (ps)
     - sign-off's hold (ps)
     - gap (ps)
   * - w6
     - see ``top_routing.rst``
     -
     - 2.3
   * - t6
     - +7.8
     - +7.7
     - 0.1
   * - w7
     - +10.0
     - +10.4
     - -0.4
   * - t8
     - +8.8
     - +8.4
     - 0.4
   * - w9
     - +8.6
     - +6.4
     - 2.2

The 6 ps margin of placement plus the largest gap, rounded up, gives
8.5 ps, so that a layout that sign-off would read under 6 ps is always
repaired. In t8 and w9 the ECO ran (routed hold +5.3 ps and +5.7 ps),
added 8 and 38 buffers and rerouted 18 and 86 nets.

Scan chains (w8, w9)
--------------------

The strip's ``clk`` flops now go to four chains (``scan_in[16]`` to
``scan_in[19]``), and the ``cfg_clk`` chain moved to ``scan_in[20]``.
The stitch report of w9 gives 1,296, 1,296, 1,296 and 1,295 flops and
77 on ``cfg_clk``, below the tiles' two chains, so a tile chain now
sets the shift time.

Sign-off
--------

Both kept layouts went through a whole sign-off with ``--record``,
which renewed ``runs/signoff.csv``: setup, hold, cells, area and power
all moved with the changes above. Then ``make equiv-final``, ``make
checks`` and ``make views`` ran on the same layouts::

   SIGNOFF PASS westbury_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS westbury: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   [equiv] westbury_tile: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 22 s, peak 476 MB
   [equiv] westbury: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 22 s, peak 387 MB
   PASS flat timing SS: setup 25.6 ps, hold 8.5 ps, chain setup 466.7 ps, chain hold 182.8 ps, insertion 321.8 ps, skew 54.9 ps
   PASS flat timing FF: setup 231.9 ps, hold 3.4 ps, chain setup 667.4 ps, chain hold 73.9 ps, insertion 187.0 ps, skew 34.5 ps
   PASS cell mix: tile SLVT 0.0%, hold 0.98%, utilization 60.5%; top SLVT 4.8%, hold 2.01%
   PASS tile array: widest channel 5.064 um, longest chain wire 5.088 um
   PASS scan shift westbury: 21 chains, 3664 bits
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.348 ps

.. list-table:: Before and after (sign-off and project checks)
   :header-rows: 1

   * - figure
     - t6, w7
     - t8, w9
   * - tile setup, hold (ps)
     - +15.6, +7.7
     - +25.8, +8.4
   * - top setup, hold (ps)
     - +41.3, +10.4
     - +89.1, +6.4
   * - flat SS setup, hold (ps)
     - +28.2, +24.0
     - +25.6, +8.5
   * - flat FF setup, hold (ps)
     - +221.5, +7.7
     - +231.9, +3.4
   * - chain paths, SS setup worst and mean (ps)
     - +424.3, +483.6
     - +466.7, +499.1
   * - chain paths, FF hold worst and mean (ps)
     - +87.5, +105.8
     - +73.9, +95.3
   * - clock insertion and skew, SS (ps)
     - 298.4, 40.9
     - 321.8, 54.9
   * - cells, tile and top
     - 21,167, 19,402
     - 21,123, 18,365
   * - cell area, tile and top (um2)
     - 3,031.3, 3,148.0
     - 3,021.2, 3,081.2
   * - hold-buffer share, tile and top (``check-mix``)
     - 1.25%, 5.18%
     - 0.98%, 2.01%
   * - static drop, tile and top
     - 0.230%, 0.919%
     - 0.331%, 0.916%
   * - power at TT, tile and top (mW)
     - 10.34, 137.1
     - 10.31, 137.2
   * - global-route overflow, tile and top (tracks)
     - 8, 3
     - 1, 22
   * - outline goals, tile and top (um2)
     - 5,125.7, 76,137
     - 5,125.7, 76,137

Chain path slack is the flat check's, over all 896 tile-to-tile paths,
so the setup figure gives the delay. With the registers at the edges a
chain path at SS now takes about 335 ps of the 861 ps left after
uncertainty, against 360 ps before (mean).

Two figures fell and are watched. The flat FF hold of +3.4 ps is at
``attr_ready`` into ``u_output.attr_valid``, a port path of the strip
that the top alone reads above its worst hold of +6.4 ps. Flat timing places the port budgets
on the mean clock arrival of all 30,447 registers of the chip, the
tiles' included, where the top alone counts its own, so the port's
reference moves. The tile's static drop rose from 0.230% to 0.331% of
its 0.5% limit. Its worst point is now at x = 3.7 um, y = 78.8 um, in
the west band, where the chain registers and their leaf clock buffer
sit together at the core's edge.

Not run: shift-mode hold in the hold-buffer report (the report times
mode ``func``), and the top's band for its south port registers, for
the reasons above.
