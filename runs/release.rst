Release runs (r1 to r21)
========================

Runs r1 and r2 are release 1.0's, r3 is release 1.1's, r4 and r5 are
release 2.0's, r8 is release 3.0's, r12 release 3.1's and r15, r17 and
r18 release 3.2's, and r20 and r21 release 3.2.1's (see the sections at
the end). Runs r6 and r7 rebuild
releases 1.1 and 1.0 from release 2.0's sources, r9 to r11 rebuild
releases 2.0, 1.1 and 1.0 from release 3.0's, r13 and r14 rebuild
release 3.0 from release 3.1's, and r16 and r19 rebuild release 3.1 from
release 3.2's.

The release run is ``make signoff THREADS=8`` on a fresh clone with an
empty ``build/`` (a link to a new folder under ``/var/cache``) and the
locked limits beside the clone. It builds both levels to GDS and views,
runs ``signoff run --release`` on the tile and then the top, proves the
routed netlists against the RTL, runs ``make checks`` and then
``make views``.

First attempt (r1, commit ``3d16b96``)
--------------------------------------

The tile rebuilt to the same figures as t8, but its sign-off failed the
record check::

   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 88988, recorded as 82231 (within 1.64e+03)
   SIGNOFF FAIL westbury_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The clone predated ``fc0a084``, which renewed ``runs/signoff.csv`` from
t8 and w9, so the record still held t6's figures. The closure
changes lengthened the tile's wiring by 8%, more than the record's
tolerance.
The run was stopped during the top's sign-off and started again on a
commit that holds the renewed record.

Second attempt (r2, commit ``87b8ec2``)
---------------------------------------

The run passed every step in 47 min 45 s on 8 threads (the flow of both
levels took 289 s of it). CI ran beside it on 4 threads for its first
17 minutes::

   SIGNOFF PASS westbury_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS westbury: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [equiv] westbury_tile: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 15 s, peak 533 MB
   [equiv] westbury: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 14 s, peak 562 MB
   PASS flat timing SS: setup 25.6 ps, hold 8.5 ps, chain setup 466.7 ps, chain hold 182.8 ps, insertion 321.8 ps, skew 54.9 ps
   PASS flat timing FF: setup 231.9 ps, hold 3.4 ps, chain setup 667.4 ps, chain hold 73.9 ps, insertion 187.0 ps, skew 34.5 ps
   PASS cell mix: tile SLVT 0.0%, hold 0.98%, utilization 60.5%; top SLVT 4.8%, hold 2.01%
   PASS tile array: widest channel 5.064 um, longest chain wire 5.088 um
   PASS xprop: 415 cycles, no unknown control output
   PASS scan shift westbury_tile: 2 chains, 98 bits
   PASS scan shift westbury: 21 chains, 3664 bits
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.348 ps
   wrote build/views/westbury_tile/manifest.tsv: 12 files, 131773543 bytes
   wrote build/views/westbury/manifest.tsv: 12 files, 260261999 bytes

The record check compared both levels with ``runs/signoff.csv`` and
passed (16 of 16 figures at the top). Every figure equals that of t8 and
w9, so the README's figures stand unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - t8, w9
     - release run
   * - tile setup, hold (ps)
     - +25.8, +8.4
     - +25.8, +8.4
   * - top setup, hold (ps)
     - +89.1, +6.4
     - +89.1, +6.4
   * - flat SS setup, hold (ps)
     - +25.6, +8.5
     - +25.6, +8.5
   * - flat FF setup, hold (ps)
     - +231.9, +3.4
     - +231.9, +3.4
   * - cell area, tile and top (um2)
     - 3,021.2, 3,081.2
     - 3,021.2, 3,081.2
   * - power at TT, tile and top (mW)
     - 10.31, 137.16
     - 10.31, 137.16
   * - wire length, tile and top (um)
     - 88,988, 209,710
     - 88,988, 209,710

Hand-off timing
---------------

``make views`` timed each level's final netlist with its SPEF and its
self-contained SDC in a plain OpenSTA session, at SS and FF in both
modes, and compared the worst slacks with sign-off's (ps):

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
   * - westbury_tile, func, SS
     - 25.678
     - 25.782
     - 21.348
     - 21.347
   * - westbury_tile, func, FF
     - 132.192
     - 132.513
     - 8.409
     - 8.409
   * - westbury_tile, shift, SS
     - 1102.072
     - 1101.917
     - 21.348
     - 21.347
   * - westbury_tile, shift, FF
     - 1160.192
     - 1160.513
     - 8.409
     - 8.409
   * - westbury, func, SS
     - 89.158
     - 89.077
     - 22.482
     - 22.598
   * - westbury, func, FF
     - 225.569
     - 225.222
     - 6.353
     - 6.353
   * - westbury, shift, SS
     - 1498.267
     - 1498.258
     - 22.482
     - 22.598
   * - westbury, shift, FF
     - 2218.174
     - 2217.826
     - 6.353
     - 6.353

The largest difference is 0.348 ps, at the top's FF setup. The SDC names
one reference register for each clock, nearest the mean arrival at SS
and FF, where sign-off places the budgets on the mean arrival of each
corner's own session.

Hand-off folder
---------------

Each level's folder holds twelve files and ``manifest.tsv``: 131,773,543
bytes for the tile and 260,261,999 for the top, 392,035,542 in all. The
manifest of the top:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``westbury.gds``
     - 104,947,046
   * - ``westbury.v``
     - 27,977,959
   * - ``westbury.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - 40,652,869 each
   * - ``westbury_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,567,508, 1,558,194, 1,648,428
   * - ``westbury.func.sdc``, ``westbury.shift.sdc``
     - 240,778, 241,902
   * - ``westbury.lef``, ``westbury.pins``
     - 90,490, 31,087

Against the views of the closure build, the netlists, Liberty files,
LEF, pin lists and SDC files of both levels have the same SHA-256. The
SPEF files differ only in their ``*DATE`` line. The GDS files have the
same records, and the only records that differ are the library's and
each structure's header, which carry the date (260 of the top's
10,718,645 records and 164 of the tile's 3,235,569).

Not run: the release run compares SS and FF in the hand-off timing
check, not TT, and sign-off's DRC deck ran on 36 of the tile's 66 and
157 of the top's 782 windows, as its sampling draws them.

Release run of 1.1 (r3, commit ``2271514``)
-------------------------------------------

For release 1.1, ``make signoff THREADS=8`` on a fresh clone with an
empty ``build/`` rebuilds release 1.0 at both levels, applies the
patches of ``eco/westbury_1_1/`` to a copy under ``build/``, runs the
ECO on release 1.0's routed top, signs off the tile and the revised top
(``signoff/westbury_1_1.toml``) with ``--release``, runs ``make
equiv-final-tile equiv-rev equiv-rev-start``, ``make rev-checks`` and
``make rev-views-manifest``. The run on commit ``2271514`` passed every
step in 60 min 56 s (3,656 s). The ECO stage took 39 s, and the
revision's stages from synthesis to its views 83 s. CI started three
minutes before it on 4 threads and took 17 min 43 s beside it::

   expected: 406 cells added, 233 cells removed, 0 cells moved, 869 nets rerouted (412 new, 236 gone, 221 with other pins)
   final: func_SS counter inputs setup 16.28 ps, hold 95.50 ps
   SIGNOFF PASS westbury_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS westbury_1_1: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 15 s, peak 566 MB
   [equiv] westbury_1_1: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 14 s, peak 511 MB
   [equiv] release 1.0 against westbury_1_1: NOT-EQUIVALENT (exit 1), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 82 s, peak 860 MB
   [equiv] release 1.0 against westbury_1_1 with u_regs.killed_pixels u_regs.groups cut: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 14 s, peak 513 MB
   PASS flat timing SS: setup 25.6 ps, hold 9.6 ps, chain setup 466.7 ps, chain hold 182.8 ps, insertion 321.9 ps, skew 54.9 ps
   PASS flat timing FF: setup 231.1 ps, hold 2.6 ps, chain setup 667.4 ps, chain hold 73.9 ps, insertion 187.0 ps, skew 34.6 ps
   PASS cell mix: tile SLVT 0.0%, hold 0.98%, utilization 60.5%; top SLVT 4.8%, hold 2.00%
   PASS tile array: widest channel 5.064 um, longest chain wire 5.088 um
   PASS xprop: 415 cycles, no unknown control output
   PASS scan shift westbury_tile: 2 chains, 98 bits
   PASS scan shift westbury: 21 chains, 3664 bits
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.330 ps
   wrote build/views_westbury_1_1/westbury_tile/manifest.tsv: 12 files, 131773543 bytes
   wrote build/views_westbury_1_1/westbury/manifest.tsv: 12 files, 263427157 bytes

The tile's sign-off compared its figures with ``runs/signoff.csv`` and
passed (15 of 15), as did the revised top's (16 of 16 against the rows
of run e3). The revised top's frozen check found no change of ports,
pins, pin order, outline or clock tree, and no placement change beyond
the 233 cells of its ``except`` list, every one of which matched a
removed cell. Its goals:

::

   pass cells_added: 415 (at most 426)
   pass cells_removed: 233 (at most 233)
   pass cells_moved: 0 (at most 0)
   pass cells_resized: 0 (at most 0)
   pass nets_rerouted: 907 (at most 912)
   pass setup/func/SS: 0.030384 ns (at least 0), u_regs.group_event$_SDFF_PP0_/QN to u_regs.killed_pixels[28]$_SDFFE_PP0P_/D

Every figure equals that of runs t8 and e3.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

``make rev-views-manifest`` compared each view with release run r2's,
leaving out the date stamps of the GDS and SPEF files. Every view of the
tile is the same. Of the top, the LEF and the pin list are the same,
and the GDS, netlist, SPEF, Liberty and both SDC files changed (the SDC
files only in the reference register that each port delay names; the
budgets are the same numbers).

The release 1.0 top that the run rebuilt, which is the ECO's start, was
compared with r2's views the same way after the run: its GDS, netlist,
LEF, pin list and three Liberty files are the same as r2's. Its SPEF
comes only from a sign-off of that top, which ``make signoff`` no longer
runs, so release 1.0's own configuration was run on it after the release
run, in the same build (``signoff run signoff/westbury.toml --release -j
8``, its own ``--out``, 34 min 53 s)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its three SPEF files are the same as r2's without the date line. Release
1.0's top therefore still rebuilds to r2's figures and signs off with
its own configuration at commit ``2271514``.

Not run: as in r2, TT is left out of the hand-off timing check, and
sign-off's DRC deck ran on 157 of the revised top's 782 windows, as its
sampling draws them.

Release 2.0 (r4, commit ``621f460``)
------------------------------------

``make signoff THREADS=8`` on a fresh clone of ``621f460``, with an
empty ``build/`` and the locked limits beside the clone, built the tile
(128 s of flow) and the compact top (170 s), signed off both with the
release bars, proved both routed netlists, ran ``make checks-2.0`` and
collected the views, in 55 min 49 s. CI ran beside it on 4 threads for
its first 18 minutes::

   SIGNOFF PASS westbury_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_2_0: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 14 s, peak 531 MB
   [equiv] westbury_2_0: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 18 s, peak 541 MB
   PASS flat timing SS: setup 25.5 ps, hold 17.6 ps, chain setup 459.5 ps, chain hold 179.8 ps, insertion 307.4 ps, skew 49.3 ps, neighbour skew 17.1 ps
   PASS flat timing FF: setup 254.1 ps, hold 5.1 ps, chain setup 661.5 ps, chain hold 72.8 ps, insertion 185.3 ps, skew 39.2 ps, neighbour skew 13.7 ps
   PASS cell mix: tile SLVT 0.0%, hold 0.98%, utilization 60.5%; top SLVT 3.6%, hold 1.71%
   PASS tile array: widest channel 2.040 um, longest chain wire 2.064 um
   PASS xprop: 415 cycles, no unknown control output
   PASS scan shift westbury_tile: 2 chains, 98 bits
   PASS scan shift westbury: 21 chains, 3664 bits
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.473 ps

The record check compared the compact top with run c8's row of
``runs/signoff.csv`` (16 of 16 figures), and its final DEF is c8's, byte
for byte, so the figures of ``compact_2_0.rst`` stand. Every view of the
tile equals release 1.0's of r2 (date stamps aside), and every view of
the top differs from release 1.1's of r3, as the new outline makes it::

   views of build/views_westbury_2_0/westbury_tile against runs/manifests/release_1_0_westbury_tile.tsv, without date stamps
     westbury_tile.gds            same
     westbury_tile.lef            same
     westbury_tile_slow.lib       same
     westbury_tile.v              same
   views of build/views_westbury_2_0/westbury against runs/manifests/release_1_1_westbury.tsv, without date stamps
     westbury.gds                 changed
     westbury.lef                 changed
     westbury.pins                changed

(four of the tile's twelve lines and three of the top's are shown).

CI on a fresh clone of ``621f460`` with an empty ``HOME`` and 4 threads
passed 7 of 7 steps in 18 min 21 s, beside this run. Each sign-off run
of step 3 passed ``lock`` against the locked limits and bench beside the
clone.

An earlier start of this run on ``81872cd`` was stopped during the tile's
sign-off, because ``checks/flat_timing.tcl`` of that commit failed its
bad case for a timing-library error (STA-0132) and not for its hold
miss; ``621f460`` mends that.

Release 2.0 again (r5, commit ``69aaf3b``)
------------------------------------------

r5 repeats r4 on a new machine session, on a fresh clone of ``69aaf3b``
(r4's sources with records and documents added), with an empty
``build/`` and the locked limits beside the clone: ``make signoff
THREADS=8`` took 54 min 28 s, with release 1.1's and release 1.0's
builds (below) running beside it on 4 threads::

   SIGNOFF PASS westbury_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_2_0: 31 passed; not applicable: antenna, rebuilt, faults
   figures: bench_pixels_per_kclock=500 synth_cells=12700 die_area_um2=69107 core_area_um2=23395 cell_area_um2=3057.4 wire_length_um=1.8678e+05 power_mw=136.57 period_ns=0.888 setup_slack_ns=0.039377 hold_slack_ns=0.007808 timed_endpoints=30858 exceptions=5 excepted_endpoints=11204 max_delays_ns=5.888
   [equiv] westbury_tile: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 15 s, peak 551 MB
   [equiv] westbury_2_0: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 22 s, peak 638 MB
   PASS flat timing SS: setup 25.5 ps, hold 17.6 ps, chain setup 459.5 ps, chain hold 179.8 ps, insertion 307.4 ps, skew 49.3 ps, neighbour skew 17.1 ps
   PASS flat timing FF: setup 254.1 ps, hold 5.1 ps, chain setup 661.5 ps, chain hold 72.8 ps, insertion 185.3 ps, skew 39.2 ps, neighbour skew 13.7 ps
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.473 ps

The cell mix, tile array, four-state and scan-shift checks gave r4's
lines as well (not repeated here). Every figure equals r4's, and every view of the tile again equals
release 1.0's of r2 (date stamps aside). The digests of release 2.0's
top views from this run are now committed as
``manifests/release_2_0_westbury.tsv``, and its die area, macros and pins
as ``manifests/release_2_0_westbury_pins.def``, as references for a
later release.

CI on a fresh clone of ``adbb1f0`` (r5's sources with this record) with
an empty ``HOME`` and 4 threads passed 7 of 7 steps in 17 min 45 s, after
r5 and beside the builds below. Each sign-off run of step 3 passed
``lock`` against the locked limits and bench beside the clone.

Releases 1.1 and 1.0 on the same sources (r6, r7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a second fresh clone of ``69aaf3b``, with its own empty ``build/`` and
the locked limits beside it, ``make signoff-1.1 THREADS=4`` (r6, 102 min 34 s,
tile included) and then ``make signoff-1.0 THREADS=4`` (r7, 97 min 15 s,
on the same tile) ran beside r5::

   SIGNOFF PASS westbury_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_1_1: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_1_1: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 18 s, peak 380 MB
   PASS flat timing SS: setup 25.6 ps, hold 9.6 ps, chain setup 466.7 ps, chain hold 182.8 ps, insertion 321.9 ps, skew 54.9 ps, neighbour skew 14.9 ps
   PASS flat timing FF: setup 231.1 ps, hold 2.6 ps, chain setup 667.4 ps, chain hold 73.9 ps, insertion 187.0 ps, skew 34.6 ps, neighbour skew 12.3 ps
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.330 ps

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [equiv] westbury: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 18 s, peak 417 MB
   PASS flat timing SS: setup 25.6 ps, hold 8.5 ps, chain setup 466.7 ps, chain hold 182.8 ps, insertion 321.8 ps, skew 54.9 ps, neighbour skew 14.9 ps
   PASS flat timing FF: setup 231.9 ps, hold 3.4 ps, chain setup 667.4 ps, chain hold 73.9 ps, insertion 187.0 ps, skew 34.5 ps, neighbour skew 12.3 ps
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.348 ps

Release 1.1's sign-off gave setup +30.4 ps and hold +6.4 ps, and release
1.0's +89.1 ps and +6.4 ps, their recorded figures. The twelve hand-off
views of release 1.1's top equal ``manifests/release_1_1_westbury.tsv``
(r3), and the twelve of release 1.0's tile and of its top equal
``manifests/release_1_0_westbury_tile.tsv`` and
``manifests/release_1_0_westbury.tsv`` (r2), date stamps aside
(``eco/view_digest.py --against``). The other project checks of both
passed as in r3 and r2.

Release 3.0 (r8, commit ``f743633``)
------------------------------------

``make signoff THREADS=4`` on a fresh clone of ``f743633`` with an empty
``build/`` and the locked limits beside the clone took 116 min 17 s,
beside r9 to r11 (four builds of 4 threads on 15 cores). It built
release 2.0's routed tile and top for the ``[frozen]`` starts, then
release 3.0's tile and top, and passed every step::

   SIGNOFF PASS westbury_tile_3_0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_3_0: 31 passed; not applicable: antenna, rebuilt, faults
   figures: bench_pixels_per_kclock=500 synth_cells=12725 die_area_um2=69107 core_area_um2=23395 cell_area_um2=3097.5 wire_length_um=1.9051e+05 power_mw=152.12 period_ns=0.8 setup_slack_ns=0.029623 hold_slack_ns=0.007129 timed_endpoints=30858 exceptions=5 excepted_endpoints=11204 max_delays_ns=5.8
   [equiv] westbury_tile_3_0: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 19 s, peak 477 MB
   [equiv] westbury_3_0: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 21 s, peak 340 MB
   PASS flat timing SS: setup 15.5 ps, hold 19.8 ps, chain setup 381.6 ps, chain hold 176.8 ps, insertion 318.3 ps, skew 37.6 ps, neighbour skew 3.1 ps
   PASS flat timing FF: setup 187.1 ps, hold 3.9 ps, chain setup 586.6 ps, chain hold 78.4 ps, insertion 187.6 ps, skew 28.5 ps, neighbour skew 3.0 ps
   PASS cell mix: tile SLVT 5.8%, hold 0.93%, utilization 60.7%; top SLVT 4.5%, hold 2.54%
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.000 ps
   PASS footprint: size and pins equal
   [release 3.0] footprints and pins as release 2.0's, netlists, GDS, Liberty, SPEF and SDC new

The tile's record check compared 15 of 15 figures with runs/signoff.csv.
Every figure equals runs g4 and h3, and the 32 hand-off views of both
levels equal those of the build that made g4 and h3, date stamps aside.
Their digests are committed as ``manifests/release_3_0_westbury.tsv`` and
``manifests/release_3_0_westbury_tile.tsv``.

Releases 2.0, 1.1 and 1.0 on release 3.0's sources (r9 to r11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last flow change (``f743633``), ``make signoff-2.0`` (r9),
``make signoff-1.1`` (r10) and ``make signoff-1.0`` (r11) ran once each,
every one on its own fresh clone with its own empty ``build/``, side by
side with r8 at 4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - target
     - time
     - verdicts
     - views against the release run
   * - r9
     - ``signoff-2.0``
     - 107 min 7 s
     - SIGNOFF PASS ``westbury_tile`` (28) and ``westbury_2_0`` (31,
       record 16 of 16), setup +39.4 ps, hold +7.8 ps; proofs,
       flat timing, cell mix, array, four-state, scan shift and hand-off
       timing (0.473 ps) as r4
     - top 12 of 12 equal r5's digests, tile 12 of 12 equal r2's
   * - r10
     - ``signoff-1.1``
     - 117 min 41 s
     - SIGNOFF PASS ``westbury_tile`` (28) and ``westbury_1_1`` (31,
       record 16 of 16), setup +30.4 ps, hold +6.4 ps; the three proofs
       as r3 (release 1.0's top refuted, and equal with the 64 counter
       registers cut); checks and hand-off timing (0.330 ps) as r3
     - top 12 of 12 equal r3's digests
   * - r11
     - ``signoff-1.0``
     - 112 min 10 s
     - SIGNOFF PASS ``westbury_tile`` (28) and ``westbury`` (30, record 16
       of 16), setup +89.1 ps, hold +6.4 ps; proofs, checks and hand-off
       timing (0.348 ps) as r2
     - tile and top 12 of 12 each equal r2's digests

Views were compared with ``eco/view_digest.py --against`` and the
manifests of ``runs/manifests/``, date stamps aside.

CI on a fresh clone of ``f743633`` with an empty ``HOME`` and 4 threads
passed 7 of 7 steps in 19 min 50 s, beside r8 and r9. Each sign-off run
of step 3 (release 1.0's top, release 3.0's tile and top) passed
``lock`` against the locked limits and bench beside the clone.

Release 3.1 (r12, commit ``e354a7f``)
-------------------------------------

``make signoff THREADS=4`` on a fresh clone of ``e354a7f`` with an empty
``build/`` and the locked limits beside the clone took 104 min 34 s,
beside r13, r14 and CI. It built release 3.0's routed tile and top for
the ``[frozen]`` starts, then release 3.1's tile and top, and passed
every step::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS westbury_tile_3_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_3_1: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile_3_1: EQUIVALENT (exit 0), compare points 207 of the RTL and 12911 of the netlist, 0 box pins, 0 open, 5 s, peak 631 MB
   [equiv]   cut out 692 spare cells, 48 chain nets held at 0
   [equiv] westbury_3_1: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 10 s, peak 552 MB
   PASS flat timing SS: setup 12.3 ps, hold 7.3 ps, chain setup 398.3 ps, chain hold 175.2 ps, insertion 337.4 ps, skew 61.3 ps, neighbour skew 4.8 ps
   PASS flat timing FF: setup 205.8 ps, hold 1.5 ps, chain setup 591.3 ps, chain hold 75.5 ps, insertion 196.0 ps, skew 33.0 ps, neighbour skew 3.4 ps
   PASS cell mix: tile SLVT 8.0%, hold 1.07%, utilization 60.9%; top SLVT 7.9%, hold 2.15%
   PASS scan shift westbury: 21 chains, 3654 bits
   PASS spares westbury_tile_3_1: 18 groups, 234 cells
   PASS spares westbury_3_1: 54 groups, 692 cells
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.001 ps
   PASS footprint: size and pins equal
   [release 3.1] footprints and pins as release 3.0's, netlists, GDS, Liberty and SPEF changed, SDC changed

The timing reports of ``make checks-3.1`` (settling, flat classes,
references, control reserve, spare fix) passed with the figures of
``runs/spares_3_1.rst``. Every figure equals runs p1 and q2, and the 32
hand-off views of both levels equal those of the build that made p1 and
q2, date stamps aside. Their digests are committed as
``manifests/release_3_1_westbury.tsv`` and
``manifests/release_3_1_westbury_tile.tsv``.

Release 3.0 on release 3.1's sources (r13, r14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-3.0 THREADS=4`` ran on a fresh clone of ``506954d`` (r13),
after release 3.0's make file, stage scripts and checks had last changed,
and again on a fresh clone of ``094c23a`` (r14), after the last flow
change of all (``e354a7f``, which also changed the proof targets'
netlist step in ``tools/equiv.mk``). Each had its own empty ``build/``
and ran side by side with r12. r13 took 102 min 48 s and r14 101 min
49 s, and both passed every step with the same lines; r14's::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS westbury_tile_3_0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_3_0: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile_3_0: EQUIVALENT (exit 0), compare points 207 of the RTL and 12839 of the netlist, 0 box pins, 0 open, 18 s, peak 463 MB
   [equiv] westbury_3_0: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 21 s, peak 386 MB
   PASS flat timing SS: setup 15.5 ps, hold 19.8 ps, chain setup 381.6 ps, chain hold 176.8 ps, insertion 318.3 ps, skew 37.6 ps, neighbour skew 3.1 ps
   PASS flat timing FF: setup 187.1 ps, hold 3.9 ps, chain setup 586.6 ps, chain hold 78.4 ps, insertion 187.6 ps, skew 28.5 ps, neighbour skew 3.0 ps
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.000 ps
   [release 3.0] footprints and pins as release 2.0's, netlists, GDS, Liberty and SPEF changed, SDC new

In both runs all 32 hand-off views (16 of each level) equal r8's digests in
``manifests/release_3_0_westbury.tsv`` and
``manifests/release_3_0_westbury_tile.tsv``, date stamps aside.

Releases 2.0, 1.1 and 1.0 were not run again. Of the files that they
read, only the Makefile's level macro (a scan-swap script variable whose
default is the old script, so every stage names the same files) and
``tools/equiv.mk`` (a netlist script variable whose default is the old
script) changed. In the working build, ``make gds-tile views-tile gds-2.0
views-2.0`` rebuilt none of their stages after these changes.

CI on a fresh clone of ``e354a7f`` with an empty ``HOME`` and 4 threads
passed 7 of 7 steps in 19 min 54 s, beside r12 and r13. Each sign-off
run of steps 3 and 6 (release 1.0's top, release 3.1's tile and top)
passed ``lock``::

   1 model unit tests                                   PASS     11 s
   2 fma32 testbench                                    PASS      4 s
   3 sign-off of the sources                            PASS    699 s
   4 release 3.1's tile flow to the scan stitch and its gate PASS     28 s
   5 equivalence of release 3.1's stitched tile         PASS     30 s
   6 early sign-off of both levels of release 3.1       PASS    374 s
   7 floorplan and spare checks of release 3.1          PASS     42 s

Release 3.2 (r15, r17, r18)
---------------------------

First attempt (r15, commit ``10e33ee``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=4`` on a fresh clone built release 3.0's and 3.1's
layouts and the change, and passed the tile's sign-off, but the top's
sign-off could not start its ``equiv``, ``gatesim`` and ``size`` checks:
``files.synth`` of ``signoff/westbury_3_2.toml`` names the patched RTL's
synthesis (``build/westbury_3_2/synth/synth.v``), which the working build
held from run v1 and the release target did not build. The run was
stopped. Commit ``3f8e284`` makes ``make signoff`` build that synthesis
first.

Second attempt (r17, commit ``3f8e284``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a fresh clone, beside CI, the run took 99 min 29 s. It passed both
sign-off runs with the release bars (``westbury_tile_3_1``, 29 checks,
and ``westbury_3_2``, 31 checks, record 16 of 16), ``make equiv-final``
with each verdict as expected, the project's checks, the spare comparison
and its bad copy, and the hand-off timing (8 cases, 0.001 ps), and
stopped at ``views-3.2-manifest``: the footprint comparison reads release
3.1's top LEF (``build/westbury_3_1/views/westbury.lef``), which only
``make signoff-3.1`` had built. Commit ``d1f78d3`` makes the manifest
target build it. With that commit pulled into the same clone,
``make views-3.2-manifest`` passed: the tile's 16 views equal r12's
digests, the top's LEF and pin list are release 3.1's, and its netlist,
GDS and SPEF changed. The top's digests from this run are committed as
``manifests/release_3_2_westbury.tsv``.

Release run (r18, commit ``d1f78d3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=4`` on a fresh clone of ``d1f78d3`` with an empty
``build/`` and the locked limits beside the clone passed every step in
92 min 43 s (5,563 s), beside the two CI runs below for most of its
first 44 minutes and beside r19 for its last 45. It built release 3.0's
routed tile and top, release 3.1's tile and top on them, and release
3.2's change on release 3.1's top::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS westbury_tile_3_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  frozen       27 of 27 items passed, 187 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pixels_per_kclock=500 synth_cells=12725 die_area_um2=69107 core_area_um2=23395 cell_area_um2=3165.8 wire_length_um=1.9516e+05 power_mw=151.67 period_ns=0.8 setup_slack_ns=0.044478 hold_slack_ns=0.007089 timed_endpoints=31023 exceptions=5 excepted_endpoints=11314 max_delays_ns=5.8
   SIGNOFF PASS westbury_3_2: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile_3_1: EQUIVALENT (exit 0), compare points 207 of the RTL and 12911 of the netlist, 0 box pins, 0 open, 7 s, peak 658 MB
   [equiv] westbury_3_2: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23686 of the netlist, 1876 box pins, 0 open, 20 s, peak 536 MB
   [equiv] release 3.1 against the RTL of release 3.2: NOT-EQUIVALENT (exit 1), compare points 2426 of the RTL and 23686 of the netlist, 1876 box pins, 0 open, 31 s, peak 472 MB
   PASS flat timing SS: setup 12.3 ps, hold 6.4 ps, chain setup 398.3 ps, chain hold 175.2 ps, insertion 337.4 ps, skew 61.3 ps, neighbour skew 4.8 ps
   PASS flat timing FF: setup 205.7 ps, hold 1.4 ps, chain setup 591.3 ps, chain hold 75.5 ps, insertion 196.0 ps, skew 33.0 ps, neighbour skew 3.4 ps
   PASS cell mix: tile SLVT 8.0%, hold 1.07%, utilization 60.9%; top SLVT 7.9%, hold 2.15%
   PASS tile array: widest channel 2.040 um, longest chain wire 2.064 um
   PASS xprop: 415 cycles, no unknown control output
   PASS scan shift westbury_tile: 2 chains, 98 bits
   PASS scan shift westbury: 21 chains, 3654 bits
   PASS spares westbury_3_2: 54 groups, 692 cells
   FAIL spares: spare_g00_nor2_0 A net:_04874_: is on net _13236_, not on _04874_ as the change list says
   [case] the check failed as expected
   PASS flat classes SS: 8 classes, worst setup 12.3 ps (tile internal), worst hold 6.4 ps (from input ports)
   PASS flat classes FF: 8 classes, worst setup 205.7 ps (from input ports), worst hold 1.4 ps (from input ports)
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.001 ps
   PASS footprint: size and pins equal
   [release 3.2] tile views and the top's footprint and pins as release 3.1's; netlist, GDS and SPEF changed

The ``FAIL`` line is the spare comparison's bad copy (a used spare's
input moved to another net), which must fail. The control reserve of
``make reports-3.2``, router's timer and sign-off's::

   level  class                     reserve  sign-off  target  over target  failing
   tile   group state               192.5    193.0     45.0    +147.5       0
   tile   divide sequencing         216.0    216.7     45.0    +171.0       0
   top    feeder                    109.1    109.2     45.0    +64.1        0
   top    queue and output control  73.6     73.5      45.0    +28.6        0
   top    register port             43.8     44.5      45.0    -1.2         0

The register port's 45 ps is a planning aim, not a limit (release 3.1
kept 45.2 ps); its worst path, ``killed_pixels[0]`` to
``killed_pixels[31]``, passes through no changed net.

Every figure equals runs v1 and s2 (``revision_3_2.rst``). The tile's 16
hand-off views equal r12's digests in
``manifests/release_3_1_westbury_tile.tsv``, and the top's 16 equal r17's
in ``manifests/release_3_2_westbury.tsv``, date stamps aside (the LEF and
pin list are also r12's). The top's Liberty views changed because they
are timed from the changed netlist and extraction, and its six hand-off
SDC because sign-off's port budget references moved.

Release 3.1 on release 3.2's sources (r16, r19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-3.1 THREADS=4`` ran on a fresh clone of ``10e33ee`` (r16),
after release 3.1's own targets had last changed, and again on a fresh
clone of ``d1f78d3`` (r19), after the last flow change of all (the two
commits between them change only release 3.2's targets in
``release_3_2.mk``). r16 took 91 min 57 s and passed every step:
SIGNOFF PASS ``westbury_tile_3_1`` (29 checks, record 15 of 15) and
``westbury_3_1`` (31, record 16 of 16), both proofs EQUIVALENT, and all
32 views equal to r12's digests. r19 took 86 min 31 s (5,191 s), beside
r18 for its first 45 minutes, and passed every step with the same
lines::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS westbury_tile_3_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS westbury_3_1: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile_3_1: EQUIVALENT (exit 0), compare points 207 of the RTL and 12911 of the netlist, 0 box pins, 0 open, 6 s, peak 631 MB
   [equiv] westbury_3_1: EQUIVALENT (exit 0), compare points 2426 of the RTL and 23466 of the netlist, 1876 box pins, 0 open, 13 s, peak 510 MB
   PASS flat timing SS: setup 12.3 ps, hold 7.3 ps, chain setup 398.3 ps, chain hold 175.2 ps, insertion 337.4 ps, skew 61.3 ps, neighbour skew 4.8 ps
   PASS flat timing FF: setup 205.8 ps, hold 1.5 ps, chain setup 591.3 ps, chain hold 75.5 ps, insertion 196.0 ps, skew 33.0 ps, neighbour skew 3.4 ps
   PASS spares westbury_tile_3_1: 18 groups, 234 cells
   PASS spares westbury_3_1: 54 groups, 692 cells
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.001 ps
   PASS footprint: size and pins equal

All 32 of its hand-off views (16 of each level) equal r12's digests in
``manifests/release_3_1_westbury.tsv`` and
``manifests/release_3_1_westbury_tile.tsv``, date stamps aside.

Releases 3.0, 2.0, 1.1 and 1.0 were not run again. Of the files that
they read, release 3.2 changed the Makefile (new includes,
``checks/clock.mk`` and ``release_3_2.mk``), ``ci.mk`` (new CI steps),
``tools/equiv.mk`` (new proof targets; release 3.1's moved to
``equiv-final-3.1``), and ``checks/spares.py`` and ``checks/spares.mk``
(a change list option and its bad case, default off). None of these
changes a recipe or a script that their builds run. In the working build
that made release 3.2, ``make`` of release 3.0's, 2.0's
and 1.0's GDS and views rebuilt nothing; release 1.1's stages ran again
because their inputs' dates had changed, and gave a netlist and GDS
equal to r3's digests.

CI
~~

CI on a fresh clone of ``d1f78d3`` with an empty ``HOME`` and 4 threads
passed 7 of 7 steps in 20 min 7 s (ci18, beside r18, without the locked
limits beside the clone, so ``lock`` was not applicable), and again in
18 min 18 s (ci19, beside r18, with the locked limits: every one of the
seven sign-off runs of steps 3 and 6 passed ``lock``)::

   1 model unit tests                                   PASS     16 s
   2 fma32 testbench                                    PASS      4 s
   3 sign-off of the sources                            PASS    723 s
   4 release 3.1's tile flow to the scan stitch and its gate PASS     19 s
   5 equivalence of release 3.1's stitched tile         PASS     23 s
   6 early sign-off of release 3.1's levels and release 3.2's top PASS    279 s
   7 floorplan and spare checks of release 3.1          PASS     30 s
   total                                                      1094 s

A CI run on a fresh clone of ``3f8e284`` beside r17, with two sign-off
jobs in step 3 in place of the default three, took 25 min 34 s.

Release 3.2.1 (r20, r21)
------------------------

First attempt (r20, commit ``3bd6a32``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=4`` on a fresh clone was stopped while it built
release 3.0's layouts, together with a CI run beside it: the clone lacked
the sign-off record of run s4, which the working tree held and
``a916ffb`` committed, so the top's ``record`` check would have failed on
release 3.2's wire length.

Second attempt (r21, commit ``a916ffb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a fresh clone, beside CI, the run passed every step in 52 min 16 s
(3,136 s): release 3.0's and 3.1's layouts, release 3.2.1's top, sign-off
with the release bars, the proofs, the project's checks and the views::

   SIGNOFF PASS westbury_tile_3_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS westbury_3_2: 31 passed; not applicable: antenna, rebuilt, faults
   [equiv] westbury_tile_3_1: EQUIVALENT (exit 0), compare points 207 of the RTL ... 0 open, 4 s
   [equiv] westbury_3_2: EQUIVALENT (exit 0), compare points 2426 of the RTL ... 0 open, 7 s
   [equiv] release 3.1 against the RTL of release 3.2.1: NOT-EQUIVALENT (exit 1) ...
   PASS flat timing SS: setup 12.3 ps, hold 5.3 ps, chain setup 391.8 ps, chain hold 165.7 ps, insertion 333.3 ps, skew 55.8 ps, neighbour skew 11.9 ps
   PASS flat timing FF: setup 200.2 ps, hold 1.9 ps, chain setup 590.2 ps, chain hold 70.2 ps, insertion 199.9 ps, skew 38.1 ps, neighbour skew 8.2 ps
   PASS spares westbury_3_2: 54 groups, 692 cells
   [feeder] two-pipeline netlists with and without the feeder's change are the same file
   PASS hand-off timing: 8 cases within 1.0 ps of sign-off, largest difference 0.001 ps
   [release 3.2.1] tile views and the top's footprint and pins as release 3.2's; netlist, GDS, Liberty and SPEF changed

Both sign-off runs passed ``record`` (15 of 15 and 16 of 16), and the
figures equal run s5's. The tile's 16 views equal release run r12's
digests, and the top's 16 views equal those of the working build's run
x2, date stamps aside; they are committed as
``runs/manifests/release_3_2_1_westbury.tsv``. Releases 3.1, 3.0, 2.0,
1.1 and 1.0 were not run whole again. Of the files that their builds
read, release 3.2.1 changed ``flow/eco_3_0.tcl`` (a setup margin that
only release 3.2.1's top sets) and comments of their sign-off
configurations; r21 rebuilt release 3.0's and 3.1's layouts with the
changed script, and release 3.1's tile views came out equal to r12's.

CI
~~

CI on a fresh clone of ``a916ffb`` with an empty ``HOME``, the locked
limits beside the clone and 4 threads passed 8 of 8 steps in 13 min 56 s
(ci21, beside r21; every sign-off run of steps 3 and 6 passed
``lock``)::

   1 model unit tests                                   PASS     10 s
   2 fma32 testbench                                    PASS      2 s
   3 sign-off of the sources                            PASS    573 s
   4 release 3.1's tile flow to the scan stitch and its gate PASS     11 s
   5 equivalence of release 3.1's stitched tile         PASS     15 s
   6 early sign-off of release 3.1's levels and release 3.2.1's top PASS    173 s
   7 floorplan and spare checks of releases 3.1 and 3.2.1 PASS     39 s
   8 release 3.2.1's feeder netlist and bench with one and two pipelines PASS     10 s
   total                                                        833 s
