Functional ECO of release 1.1 (e1 to e3)
========================================

Release 1.1 changes the register port so that a counter written in the
clock of a count keeps that count (``eco/westbury_1_1/rtl.patch``). The
change is made as an ECO on release 1.0's routed top, which ``make``
rebuilds from the committed flow, and the tile is used as release 1.0
builds it. Each run below is ``make rev-gds rev-views`` on the build of
release 1.0 that reproduces run r2, with 8 threads. The ECO stage itself
takes under a minute.

.. figure:: ../doc/images/westbury_1_1_eco.png

   Release 1.1's ECO: the 406 new cells, highlighted, among release
   1.0's cells at the west end of the strip (``make rev-picture``)

Expected difference
-------------------

The difference was written by ``make rev-expected`` before the ECO ran
(``build/westbury_1_1/eco/expected.txt``), from the synthesized patched
top and release 1.0's ``final.odb``:

::

   expected: 406 cells added, 233 cells removed, 0 cells moved, 869 nets rerouted (412 new, 236 gone, 221 with other pins)
   registers changed: 64, cone cells kept for other loads: 131

Synthesis of the patched top gives 406 cells in the fan-in cones of the
64 counter registers, cut at registers (``eco/cone_patch.py``). All 115
leaves of the cones are register outputs. In release 1.0's layout the
old cones hold 364 cells, of which 131 also drive other logic (mostly the
buffers after the access registers) and stay, and 233 are removed. The
233 names are the ``except`` list of ``[frozen]`` in
``signoff/westbury_1_1.toml``, and the goals there were set from this
difference before run e3's sign-off: the expected figures, with 5% more
for added cells and rerouted nets to allow for the timing repair's
buffers and the router's neighbours.

Directed test on both RTLs
--------------------------

The bench patch adds twelve collision trials to the ``regs`` run
(``doc/verification.rst``, section Release 1.1). It was run once on each
RTL with the patched bench and model, by ``signoff run
signoff/westbury_1_1.toml --only design,bench``, the first time on a copy
whose ``rtl.patch`` was left out. On release 1.0's RTL the run fails at
the four trials at offset 0::

   [clock 7418] collide: killed pixels counted 83 clocks after acceptance
   [clock 8211] collide: trial 1, KILLED_PIXELS written with fffffffe at edge 8099, count of 5 at offset 0: reads fffffffe, expected 00000003
   BENCH FAIL: collide: KILLED_PIXELS written with fffffffe, count of 5 at offset 0: reads fffffffe, expected 00000003
   BENCH FAIL: collide: KILLED_PIXELS written with 00000000, count of 5 at offset 0: reads 00000000, expected 00000005
   BENCH FAIL: collide: GROUPS written with ffffffff, count of 1 at offset 0: reads ffffffff, expected 00000000
   BENCH FAIL: collide: GROUPS written with 00000000, count of 1 at offset 0: reads 00000000, expected 00000001
   BENCH FAIL: collide: 4 of 12 counter writes read back wrong (clock 10396)

On the patched RTL every trial passes::

   [clock 10182] collide: trial 10, GROUPS written with 00000000 at edge 10070, count of 1 at offset 0: reads 00000001, expected 00000001
   [clock 10396] collide: 12 counter writes as expected, 40 cfg_clk edges skipped next to a clk edge
   BENCH PASS

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL of the counters
     - setup margin of the repair
     - cells added, removed
     - counter inputs, setup at SS after the patch
     - after the repair
   * - e1
     - the written value or the count selected first, then one adder
     - 0 ps
     - 396, 233
     - -183.0 ps
     - +1.8 ps
   * - e2
     - an adder on the written value and one on the count, then the
       select, as release 1.0
     - 0 ps
     - 406, 233
     - -134.6 ps
     - -1.9 ps
   * - e3
     - as e2
     - 20 ps
     - 406 + 9, 233
     - -134.6 ps
     - +16.3 ps

Slack here is the router's own timing of the extracted layout, over the
64 counter data pins. Before the ECO those pins had +87.6 ps of setup
and +80.7 ps of hold at SS, and +34.2 ps of hold at FF.

In e1 the select stands in front of the 32-bit adder, so the write
decode (``cfg_write``, ``cfg_addr`` and the synchronized request) is in
series with the carry chain, and the repair could not take the path
beyond +1.8 ps with only the new cells free. e2 writes the RTL as
release 1.0 does, with the adder on the written value beside the
counter's own adder. Synthesis still shares one adder between the two,
since only one of them is used in a clock, but its inputs now come
straight from the registers. The repair stopped at -1.9 ps with its
margin at 0. e3 gives the repair a margin of 20 ps, because the router
read 7.9 ps less setup than sign-off on release 1.0 (+81.2 against
+89.1 ps), and was kept.

Run e3
------

The ECO report (``build/westbury_1_1/eco/found.txt``)::

   added 406 cells and 412 nets
   legalised 406 new cells: median move 1.62 um, largest 6.61 um
   joined 22 new pins to nearer buffered copies of their leaf signals
   patch: routing 635 nets again
   patched: func_SS counter inputs setup -134.64 ps, hold 95.48 ps
   patched: func_FF counter inputs setup 356.59 ps, hold 41.39 ps
   repair: routing 229 nets again
   final: func_SS counter inputs setup 16.28 ps, hold 95.50 ps
   final: func_FF counter inputs setup 411.00 ps, hold 41.45 ps
   final: whole layout setup 16.28 ps, hold 8.60 ps

No cell of the start moved or changed size (the script stops if one
does). The repair added 9 buffers and resized only new cells. Detailed
routing of the touched nets ended with no violation, and the router's
check after fill and the antenna check found nothing.

``eco/net_changes.py`` compares the nets of release 1.0's and e3's DEF:
421 new, 236 gone, 223 with other pins, and 28 with the same pins and
other wires. The 28 are neighbours that the router moved while it
cleared its violations, six of them clock nets.

.. list-table::
   :header-rows: 1

   * - frozen figure
     - expected
     - goal
     - found (sign-off)
   * - cells added
     - 406
     - 426
     - 415
   * - cells removed
     - 233
     - 233
     - 233
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - nets rerouted
     - 869
     - 912
     - 907

Timing of the top before and after, from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (w9, r2)
     - release 1.1 (e3)
   * - setup at SS
     - +89.1 ps
     - +30.4 ps, ``u_regs.group_event`` to ``u_regs.killed_pixels[28]``
   * - hold (worst of SS, TT, FF)
     - +6.4 ps
     - +6.4 ps, ``u_tile2/result_data[31]`` into the deskew at FF
   * - cells
     - 18,365
     - 18,547
   * - cell area
     - 3,081.2 um2
     - 3,094.5 um2
   * - power at TT on the workload
     - 137.16 mW
     - 137.16 mW
   * - static IR drop
     - 0.916%
     - 0.916%

The new logic sets the top's setup slack, which fell from +89.1 to
+30.4 ps. The rest of the layout is unchanged, so hold, power and drop
are release 1.0's.
