Releases
========

Release 3.2.1
-------------

Release 3.2.1 is release 3.2's function with two faults of its RTL
mended, laid out again as a drop-in for release 3.2 (``doc/plan.rst``,
section Release 3.2.1; ``runs/repair_3_2_1.rst``):

- ``cfg_rst_n`` clears the register port's acknowledge synchronizer, so
  a pulse of any length during an access leaves no acknowledge to answer
  the next request, and a request sampled after the reset is made at its
  own access edge.
- With one attribute pipeline (``WESTBURY_ATTR_PIPES`` = 1), a group
  takes max(12, 2C + 2) clocks, within the required max(12, 2C + 3). The
  built configuration of two pipelines synthesizes to the same netlist
  file with and without this change.

``REVISION`` still reads 0x00000032, and the ports, protocol, clocks,
constraints, outline, pins, pin order and limits are release 3.2's. The
tile is release 3.1's, view for view. The top is a new layout: every cell
may differ from release 3.2's, and its netlist, GDS, SPEF, Liberty and
hand-off SDC change, while its LEF and pin list stay the same files
(``make views-3.2-manifest``).

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - function
     - ``eco/westbury_3_2_1/rtl.patch`` and ``bench.patch`` on release
       3.2's patched sources
   * - layout, with release 3.1's flow and a 45 ps setup margin in the
       timing ECO
     - ``release_3_2.mk``, ``flow/settings/westbury_3_2.tcl``,
       ``flow/eco_3_0.tcl``
   * - sign-off configuration, with release 3.2's locked limits
     - ``signoff/westbury_3_2.toml`` and its ``.limits.toml``
   * - records
     - ``runs/repair_3_2_1.rst``, ``runs/release.rst``

Figures of release 3.2.1 come from layout run x2 and sign-off run s5
(commit ``9b534cb``'s sources, ``runs/repair_3_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.2
     - release 3.2.1
   * - setup at SS and hold, top
     - slack >= 0
     - +44.5, +7.1 ps
     - +46.3, +6.6 ps
   * - flat timing with eight tiles, SS setup and hold, FF hold
     - slack >= 0
     - +12.3, +6.4, +1.4 ps
     - +12.3, +5.3, +1.9 ps
   * - clock insertion and skew across the hierarchy, SS
     - 595 ps, 100 ps
     - 337.4, 61.3 ps
     - 333.3, 55.8 ps
   * - control classes' setup reserve at SS: feeder, queue and output
       control, register port
     - 45 ps planned
     - 109.2, 73.5, 44.5 ps
     - 75.3, 46.1, 53.0 ps
   * - routed top equal to the RTL
     - proof, no open point
     - equivalent, whole netlist
     - equivalent, whole netlist (2,426 points)
   * - line and branch coverage, mutants of the top
     - 90%, 85%
     - 100%, 100%, 28 of 30
     - 100% of 682, 100% of 307, 28 of 30
   * - static IR drop, power at TT, top
     - 2.5%
     - 0.993%, 151.7 mW
     - 0.990%, 151.4 mW
   * - SLVT share and hold-buffer share of the top
     - 28%, 8%
     - 7.9%, 2.15%
     - 6.9%, 2.21%

``make signoff`` builds release 3.0's routed tile and top, release 3.1's
tile and top on them, and then release 3.2.1's top on release 3.1's
tile. It signs off release 3.1's tile and release 3.2.1's top with the
release bars, proves the routed netlists (``make equiv-final``), runs the
project's checks with the spare comparison, the feeder's netlist
comparison, the bench in both configurations and the timing reports
(``make checks-3.2``), and compares the views with release 3.2's. Release
3.2's metal-only change is not part of the build any more: its script,
change list and make rules (``flow/metal_eco.tcl``,
``eco/westbury_3_2/changes.tsv``, ``eco/westbury_3_2/metal_change.mk``)
stay in the tree and run as ``make signoff`` at commit ``b843f40``.
Releases 3.1, 3.0, 2.0, 1.1 and 1.0 build as before with ``make
signoff-3.1`` and the others. The one flow script shared with them that
changed, ``flow/eco_3_0.tcl``, repairs setup to 0 ps as before where a
level sets no margin, and release 3.1's tile ECO gave the same database
after the change.

The release run (r21, ``runs/release.rst``) is ``make signoff
THREADS=4`` on a fresh clone of commit ``a916ffb``. It gave SIGNOFF PASS
with the release bars for ``westbury_tile_3_1`` (29 checks, record 15 of
15) and ``westbury_3_2`` (31 checks, record 16 of 16), the three proof
verdicts as expected, every project check and the views against release
3.2's, in 52 min 16 s beside CI. Its top's views equal run x2's, and the
tile's equal release run r12's.

Known faults of releases 1.0 to 3.2
-----------------------------------

These releases have no reset on the register port's acknowledge
synchronizer. A ``cfg_rst_n`` pulse of one cycle whose low sample falls
on the first or second ``cfg_clk`` edge after a request was registered
leaves that access's acknowledge in the synchronizer, where it answers
the next request with the wrong data, and a pulse of two cycles delays
the next access by one ``cfg_clk`` cycle (``doc/integration.rst``,
Resets). Their sign-off configurations keep the crossing reason that
``reg_rdata`` loads only on the synchronized acknowledge, which fails
after such a pulse, and say so beside it. With one attribute pipeline,
which none of them builds, they give a group every 2C + 4 clocks from
C = 5 on.

Release 3.2
-----------

Release 3.2 is release 3.1 with a read-only ``REVISION`` register at
0x10 that reads 0x00000032, made from ten of release 3.1's spare cells
and routed in metal only on release 3.1's routed top. Every cell keeps
its master and place, the fill and the clock tree stay, and the tile is
release 3.1's, view for view. The function is otherwise release 3.1's,
and so are the clocks, constraints, outlines, pins and limits
(``doc/plan.rst``, section Release 3.2 revision register;
``runs/revision_3_2.rst``).

``make signoff`` builds release 3.0's routed tile and top, release 3.1's
tile and top on them, and then the change on release 3.1's top. It signs
off release 3.1's tile and release 3.2's top with the release bars
(``signoff/westbury_tile_3_1.toml``, ``signoff/westbury_3_2.toml``),
proves the routed netlists (``make equiv-final``), runs the project's
checks, the spare comparison and the timing reports (``make
checks-3.2``), and compares the views with release 3.1's (``make
views-3.2-manifest``). Release 3.1's own build is now ``make
signoff-3.1``.

The release run (r18, ``runs/release.rst``) is ``make signoff
THREADS=4`` on a fresh clone of commit ``d1f78d3``. It gave SIGNOFF PASS
with the release bars for ``westbury_tile_3_1`` (29 checks, record 15
of 15) and ``westbury_3_2`` (31 checks, record 16 of 16), the three
proof verdicts as expected, every project check, the spare comparison
and its bad copy, and the views against release 3.1's, in 92 min 43 s
beside other builds. Its layouts are runs p1 and v1. ``make
signoff-3.1`` ran on fresh clones of ``10e33ee`` (r16) and ``d1f78d3``
(r19, 86 min 31 s), each passing every step with all 32 views equal to
release run r12's. Releases 3.0, 2.0, 1.1 and 1.0 were not run again: the
shared files that release 3.2 changed add targets and names but no
recipe or script that their builds run (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - function
     - ``eco/westbury_3_2/rtl.patch``, ``model.patch`` and
       ``bench.patch`` on release 1.1's patched sources
   * - change list
     - ``eco/westbury_3_2/changes.tsv``
   * - layout change and its settings
     - ``flow/metal_eco.tcl``, ``flow/settings/westbury_3_2.tcl``,
       ``release_3_2.mk``
   * - sign-off configuration, with the locked limits
     - ``signoff/westbury_3_2.toml`` and its ``.limits.toml``
   * - records
     - ``runs/revision_3_2.rst``, ``runs/release.rst``

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.1
     - release 3.2
   * - setup at SS and hold, top
     - slack >= 0
     - +45.2, +7.0 ps
     - +44.5, +7.1 ps
   * - flat timing with eight tiles, SS and FF hold
     - slack >= 0
     - +7.3, +1.5 ps
     - +6.4, +1.4 ps
   * - clock insertion and skew across the hierarchy, SS
     - 595 ps, 100 ps
     - 337.4, 61.3 ps
     - the same
   * - cells added, removed, resized, moved
     - 0
     -
     - 0, 0, 0, 0 (sign-off ``frozen``)
   * - nets rerouted, masks changed
     -
     -
     - 28; M1 to M6 and V1 to V5
   * - register port's setup reserve at SS
     - 45 ps planned
     - 45.2 ps
     - 44.5 ps
   * - routed top equal to the RTL
     - proof, no open point
     - equivalent, spares cut out of the copy
     - equivalent, whole netlist
   * - tile views
     - release 3.1's
     -
     - all 16 the same files
   * - static IR drop, power at TT, top
     - 2.5%
     - 0.993%, 151.7 mW
     - 0.993%, 151.7 mW

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers, so that
a functional fix found late can be made in metal alone: 18 spare groups
in each tile and 53 in the strip, with two more spare flops on
``cfg_clk`` by the register port. A group holds x1 SLVT gates (two
inverters, a buffer, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2),
an ``SDFH`` scan flop and its own tie cells. The function (release 1.1's
sources), the clock (800 ps at SS), the outlines, pins, pin order and
ports, the constraints and every limit stay as in release 3.0. Spares
are placed FIXED by the flow before global placement and kept from every
repair, and a script compares each one with its insertion list in the
final layouts (``doc/plan.rst``, section Release 3.1 spare cells;
``runs/spares_3_1.rst``).

``make signoff`` builds release 3.0's routed tile and top, which hold
release 3.1's outlines and pins, then release 3.1's two levels. It signs
both off with the release bars (``signoff/westbury_tile_3_1.toml``,
``signoff/westbury_3_1.toml``), proves the routed netlists against
release 1.1's RTL (``make equiv-final``), runs the project's checks, the
spare comparison and the timing reports (``make checks-3.1``) and
collects the views with a manifest against release 3.0's (``make
views-3.1-manifest``). Release 3.0's own build is ``make signoff-3.0``;
after the last flow change it ran on a fresh clone (r14) with every view
equal to release run r8's. Releases 2.0, 1.1 and 1.0 read no changed
stage script, setting or check, and were not run again.
The release run (r12, ``runs/release.rst``) is ``make signoff
THREADS=4`` on a fresh clone of commit ``e354a7f``. It gave SIGNOFF PASS
with the release bars for ``westbury_tile_3_1`` (29 checks, record 15
of 15) and ``westbury_3_1`` (31 checks, record 16 of 16), proved both
routed netlists, passed every project check and the spare comparison,
and collected the views, in 104 min 34 s beside other builds. Its
layouts are runs p1 and q2.

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - levels and settings of the release
     - ``release_3_1.mk``, ``flow/settings/*_3_1.tcl``, with release
       3.0's ``constraints/*_3_0.sdc``
   * - stage scripts of the release
     - ``flow/scan_swap_3_1.tcl`` and ``flow/spares.tcl`` (insertion),
       ``flow/cts_3_1.tcl`` (size-down), ``flow/eco_3_1.tcl`` (leakage
       recovery), ``flow/reserve.tcl``, ``checks/control_classes.tcl``
   * - sign-off configurations, with the locked limits of release 3.1
     - ``signoff/westbury_tile_3_1.toml``, ``signoff/westbury_3_1.toml``
       and their ``.limits.toml``
   * - spare comparison, reports and their make targets
     - ``checks/spares.py``, ``checks/spares.mk``, ``checks/reports.mk``
   * - records
     - ``runs/spares_3_1.rst``, ``runs/release.rst``

The figures come from runs p1 and q2 with their whole sign-off runs,
``make checks-3.1`` and the reports named there. Where release 3.0's
figure differs, it is given beside.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 3.0
     - release 3.1
   * - setup at SS, tile and top
     - slack >= 0
     - +11.8, +29.6 ps
     - +12.3, +45.2 ps
   * - hold at SS, TT and FF, tile and top
     - slack >= 0
     - +8.1, +7.1 ps
     - +8.1, +7.0 ps
   * - flat timing with eight tiles, SS
     - slack >= 0
     - setup +15.5 ps, hold +19.8 ps
     - setup +12.3 ps, hold +7.3 ps
   * - flat timing with eight tiles, FF
     - slack >= 0
     - setup +187.1 ps, hold +3.9 ps
     - setup +205.8 ps, hold +1.5 ps
   * - chain paths (896), setup at SS and hold at FF
     - slack >= 0
     - +381.6, +78.4 ps
     - +398.3, +75.5 ps
   * - clock insertion and skew across the hierarchy, SS
     - 595 ps, 100 ps
     - 318.3, 37.6 ps
     - 337.4, 61.3 ps
   * - SLVT share of cells, tile and top
     - 28% at each level
     - 5.8%, 4.5%
     - 8.0%, 7.9% (spares 1.1% and 3.6% of the cells)
   * - hold-buffer share of the cell area, tile and top
     - 8%
     - 0.93%, 2.54%
     - 1.07%, 2.15%
   * - tile utilization
     - 60%, within 59 to 61%
     - 60.7%
     - 60.9%
   * - static IR drop, tile and top
     - 0.5%, 2.5%
     - 0.272%, 0.994%
     - 0.336%, 0.993%
   * - outlines, pins and pin order
     - release 3.0's
     -
     - same, sign-off ``frozen`` at both levels
   * - power at TT on the workload, tile and top
     -
     - 11.74, 152.1 mW
     - 11.64, 151.7 mW
   * - leakage of the tile at TT and SS
     -
     - 25.4, 198.0 uW
     - 28.4, 215.6 uW
   * - scan chains, flops
     -
     - tile 1,579 each; top 1,296 to 1,295, 77
     - tile 1,588 each; top 1,309 (16 to 19), 79 (20)
   * - spares as inserted
     - every one
     -
     - 234 tile and 692 top cells, ``make spares-3.1``
   * - routed netlists equal to the RTL
     - proof, no open point
     - equivalent
     - equivalent (tile 207, top 2,426 RTL compare points)
   * - hand-off timing against sign-off
     - 1 ps
     - 0.000 ps
     - 0.001 ps, one SDC for each mode and corner

The tile's area, release 3.0 against release 3.1:

.. list-table::
   :header-rows: 1

   * - um2 (cells)
     - release 3.0 (g4)
     - release 3.1 (p1)
   * - logic cells
     - 2,999.0 (20,873)
     - 2,982.5 (20,876)
   * - spares
     - 0
     - 25.7 (234)
   * - hold buffers
     - 28.2 (328)
     - 32.4 (404)
   * - taps
     - 32.6
     - 32.6
   * - cells and taps, of a 5,044.1 um2 core
     - 3,059.7 (60.7%)
     - 3,073.2 (60.9%)

The size-down pass after the clock tree gave back 8.2 um2 from 512
cells, and the logic cells end 16.5 um2 under release 3.0's, so that
the spares and 4.2 um2 more of hold buffers fit within the band.

What an integrator must change from release 3.0:

- Every view but the footprint: the netlist, GDS, Liberty, SPEF and
  hand-off SDC of both levels change. The LEF files and pin lists equal
  release 3.0's, which ``make views-3.1-manifest`` checks.
- The scan chains' lengths and their polarity at ``scan_out``
  (``doc/integration.rst``, section Release 3.1).

For the next metal-only change, ``doc/integration.rst`` (section Release
3.1) lists where the groups stand, what each cell offers, the flops'
connections, the reserve of each control class with the largest fix it
can take, and the layers that the change may touch. A fix inside an FMA
datapath can't close at 800 ps in metal alone and needs new base layers.

Open in release 3.1, beside release 3.0's points:

- The top's proof in ``make equiv-final`` leaves the spare cells out of
  its copy of the netlist, with the chain nets that spare flops drove
  held at 0; on the whole netlist the proof stayed undecided.
  Sign-off's own proof passed on both whole netlists.
- The register port keeps 45.2 ps at sign-off, just over the 45 ps
  reserve (the router's timer reads 44.5 ps), so one gate from the
  nearest group is the largest fix that it can take.
- The top's row points lie up to 29.0 um from a group above the
  coefficient SRAMs and 33.8 um in the strip east of the second output
  SRAM, against about 20 um elsewhere.
- Skew across the hierarchy rose from 37.6 to 61.3 ps at SS, and the
  worst flat hold at FF fell from +3.9 to +1.5 ps (a ``quad_y1`` input).
- The cost of a spare fix was timed at SS in mode ``func`` only, with
  global-routing parasitics; hold after a fix and routability were not
  checked.
- The size-down pass and leakage recovery judge the control classes with
  the router's timer, which reads some complex cells (AO332, OA332) up to
  15 ps slower than sign-off's.

Release 3.0
-----------

Release 3.0 is a 1.25 GHz grade of release 2.0: the same function
(release 1.1's sources), the same tile and top outlines and the same
pins in the same places, closed at 800 ps at SS (0.63 V, 100 C). At 0.5
pixel per clock the block delivers 625 million pixels a second instead
of 562.5 million. Every other target of the requirements holds as for
release 2.0. The tile keeps release 2.0's netlist and is laid out again
at 800 ps with SLVT on its failing cones, each FMA's stage clock gates
gathered before the clock tree, and the leakage of cells with ample
slack given back. The top is laid out again on the new tile, with hold
repaired at SS and FF together (``doc/plan.rst``, section Release 3.0
budgets; ``runs/grade_3_0.rst``).

``make signoff`` builds release 2.0's routed tile and top, which hold
release 3.0's outlines and pins, then release 3.0's two levels. It signs
both off with the release bars (``signoff/westbury_tile_3_0.toml``,
``signoff/westbury_3_0.toml``), proves the routed netlists against
release 1.1's RTL (``make equiv-final``), runs the project's checks at
800 ps (``make checks-3.0``) and collects the views with a manifest
against release 2.0's (``make views-3.0-manifest``). The release run (r8,
``runs/release.rst``) is ``make signoff THREADS=4`` on a fresh clone of
commit ``f743633``. It gave SIGNOFF PASS with the release bars for
``westbury_tile_3_0`` (29 checks, record 15 of 15) and ``westbury_3_0``
(31 checks, record 16 of 16), proved both routed netlists, passed every
project check and the footprint comparison, and collected the views, in
116 min 17 s beside the rebuilds of releases 2.0, 1.1 and 1.0. Its
layouts are runs g4 and h3 (``runs/grade_3_0.rst``).

Releases 2.0, 1.1 and 1.0 stay buildable with ``make signoff-2.0``,
``make signoff-1.1`` and ``make signoff-1.0``. After the last flow
change each ran once on a fresh clone of ``f743633`` (r9 to r11), gave
SIGNOFF PASS with its recorded figures, and every hand-off view came out
equal to its release run's, date stamps aside.

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - levels, constraints and settings of the grade
     - ``release_3_0.mk``, ``constraints/*_3_0.sdc``,
       ``flow/settings/*_3_0.tcl``
   * - stage scripts of the grade
     - ``flow/place_3_0.tcl``, ``flow/cts_3_0.tcl``,
       ``flow/budget_reference.tcl``, ``flow/eco_3_0.tcl``
   * - sign-off configurations, with the locked limits of release 3.0
     - ``signoff/westbury_tile_3_0.toml``, ``signoff/westbury_3_0.toml``
       and their ``.limits.toml``
   * - records of the layout runs and of the release run
     - ``runs/grade_3_0.rst``, ``runs/release.rst``

The figures of release 3.0 come from runs g4 and h3
(``runs/grade_3_0.rst``), with their whole sign-off runs, ``make
checks-3.0`` and the reports there. Where release 2.0's figure differs,
it is given beside.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
     - release 3.0
   * - clock ``clk`` at SS, ``func``
     - 800 ps
     - 888 ps
     - 800 ps
   * - setup at SS, tile and top
     - slack >= 0
     - +25.8, +39.4 ps at 888 ps
     - +11.8, +29.6 ps
   * - hold at SS, TT and FF, tile and top
     - slack >= 0
     - +8.4, +7.8 ps
     - +8.1, +7.1 ps
   * - flat timing with eight tiles, SS
     - slack >= 0
     - setup +25.5 ps, hold +17.6 ps
     - setup +15.5 ps, hold +19.8 ps
   * - flat timing with eight tiles, FF
     - slack >= 0
     - setup +254.1 ps, hold +5.1 ps
     - setup +187.1 ps, hold +3.9 ps
   * - chain paths (896), setup at SS and hold at FF
     - slack >= 0
     - +459.5, +72.8 ps
     - +381.6, +78.4 ps
   * - clock insertion and skew across the hierarchy, SS
     - 595 ps, 100 ps
     - 307.4, 49.3 ps
     - 318.3, 37.6 ps
   * - SLVT share of cells, tile and top
     - 28% at each level
     - 0.0%, 3.6%
     - 5.8%, 4.5%
   * - hold-buffer share of the cell area, tile and top
     - 8%
     - 0.98%, 1.71%
     - 0.93%, 2.54%
   * - tile utilization
     - 60%
     - 60.5%
     - 60.7%
   * - static IR drop, tile and top
     - 0.5%, 2.5%
     - 0.331%, 0.923%
     - 0.272%, 0.994%
   * - outlines and pins
     - release 2.0's
     -
     - same, sign-off ``frozen`` at both levels
   * - power at TT on the workload
     -
     - 136.6 mW
     - 152.1 mW
   * - routed netlists equal to the RTL
     - proof, no open point
     - equivalent
     - equivalent (tile 207, top 2,426 RTL compare points)
   * - hand-off timing against sign-off
     - 1 ps
     - 0.47 ps
     - 0.000 ps, one SDC for each mode and corner

What an integrator must change from release 2.0:

- The clock: ``clk`` is 800 ps in ``func``. ``cfg_clk`` and ``shift``
  stay at 5 ns.
- Every view but the footprint: the netlist, GDS, Liberty, SPEF and
  hand-off SDC of both levels are new files. The LEF's size and pins and
  the pin list equal release 2.0's, which ``make views-3.0-manifest``
  checks. The hand-off SDC's budget reference register has moved.
- The pixel rate: 625 million pixels a second at 0.5 pixel per clock.
- Nothing changes in the register map, the protocol or the resets. The
  register port's synchronizers have 800 ps instead of 888 ps of
  ``clk`` to settle, which is not measured.

Open in release 3.0, beside release 2.0's points:

- The tile's worst path at sign-off is its ``tile_index`` input
  (+11.8 ps), which keeps 50% of the period outside although the top
  ties ``tile_index`` to a constant.
- Each FMA's stage clock gates hang on three or four neighbouring leaves
  of the tile's tree, not on one: moving them onto one net (run g2)
  doubled the tile's skew and cost the top 23 ps of setup. Their stage
  paths get back 5.1 to 14.9 ps of pessimism.
- The top's ECO picks its budget references from the router's
  extraction. Sign-off picked other registers at the same mean arrival,
  and the difference between them was not measured.
- The register port's synchronizers have 800 ps to settle, which is not
  measured.
- The SRAMs' typical Liberty serves every corner, so their paths, power
  and drop stay estimates, as in release 2.0.
- Release 2.0's and release 1.0's tile source checks left CI, since
  release 3.0's tile reads the same tile RTL with release 1.1's bench.

Release 2.0
-----------

Release 2.0 is release 1.1 on a smaller top outline: 431.62 x 160.11 um
(69,107 um2) in place of 452.63 x 168.21 um (76,137 um2). Its RTL, model,
bench, register map, ports, pin order, timing budgets and throughput are
those of release 1.1, and its tile is release 1.0's, whose views are
unchanged (date stamps aside). The top is placed and routed afresh with
2 um channels, a 49 um strip and a 3 um gap, and with the two output
SRAMs facing each other (``doc/plan.rst``, section Release 2.0
floorplan).

``make signoff-2.0`` (``make signoff`` until release 3.0) builds the
tile and the compact top from a clean checkout, signs both off with the
release bars
(``signoff/westbury_tile.toml``, ``signoff/westbury_2_0.toml``), proves
the routed netlists against the RTL (``make equiv-final``), runs the
project's checks on the compact top (``make checks-2.0``) and collects
its views with a manifest (``make views-2.0-manifest``). The release run
(r4, ``runs/release.rst``) is ``make signoff THREADS=8`` on a fresh clone
of commit ``621f460``. It gave SIGNOFF PASS with the release bars for
``westbury_tile`` (28 checks) and ``westbury_2_0`` (31 checks, record 16
of 16), proved both routed netlists, passed every project check and
collected the views, in 55 min 49 s. Its layout is run c8's
(``runs/compact_2_0.rst``).

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - settings of the compact top, beside release 1.1's
     - ``flow/settings/westbury_2_0.tcl``
   * - sign-off configuration, with the locked limits of release 2.0
     - ``signoff/westbury_2_0.toml``, ``signoff/westbury_2_0.limits.toml``
   * - release 1.1's pins and views, for comparison
     - ``runs/manifests/``
   * - records of the layout runs and of the release run
     - ``runs/compact_2_0.rst``, ``runs/release.rst``

The figures of release 2.0 that differ from release 1.1's are those of
the top (runs e3 and c8, whose figures r3 and r4 repeat):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - release 2.0
   * - top outline
     - 70,000 um2
     - 452.63 x 168.21 um, 76,137 um2
     - 431.62 x 160.11 um, 69,107 um2
   * - setup at SS, 888 ps
     - slack >= 0
     - +30.4 ps
     - +39.4 ps
   * - hold at SS, TT and FF
     - slack >= 0
     - +6.4 ps
     - +7.8 ps
   * - flat timing with eight tiles, SS
     - slack >= 0
     - setup +25.6 ps, hold +9.6 ps
     - setup +25.5 ps, hold +17.6 ps
   * - flat timing with eight tiles, FF
     - slack >= 0
     - setup +231.1 ps, hold +2.6 ps
     - setup +254.1 ps, hold +5.1 ps
   * - clock insertion and skew across the hierarchy, SS
     - 595 ps, 100 ps
     - 321.9 ps, 54.9 ps
     - 307.4 ps, 49.3 ps
   * - channels between tiles
     - 8 um
     - 5.064 um
     - 2.040 um
   * - global-route overflow
     -
     - 22 tracks
     - 0
   * - static IR drop, worst rail
     - 2.5%
     - 0.916%
     - 0.923%
   * - power at TT on the workload
     -
     - 137.2 mW
     - 136.6 mW
   * - hold-buffer share of the top's cell area
     - 8%
     - 2.00%
     - 1.71%
   * - cells, cell area of the top
     -
     - 18,547, 3,094.5 um2
     - 17,934, 3,057.4 um2
   * - hand-off timing against sign-off
     - 1 ps
     - 0.33 ps
     - 0.47 ps

What an integrator must change from release 1.1:

- The abstract (``westbury.lef``) is 431.622 x 160.110 um. Every pin has
  moved along its edge, so take the positions from the new LEF or
  ``westbury.pins``. Every pin keeps its edge, layer and place in the
  order of its edge, which sign-off checked against release 1.1's pins
  (``[frozen]`` with ``pin_order``).
- The supply pins on M9 follow the new width. The Liberty views, the
  netlist, the SPEF and the hand-off SDC are new files, with the same
  ports and the same budgets.
- Nothing changes in the register map, the protocol, the clocks or the
  resets.

Open in release 2.0, beside release 1.1's points:

- The output buffer's write register lies west of bank 0 along the top
  of the strip, not between the banks as the plan first put it. A
  placement region held it there only by pushing the output queue out of
  the column, and global routing overflowed (``runs/compact_2_0.rst``).
- The timing ECO of the compact top repairs hold at FF alone, so setup at
  SS fell from +113.9 to +39.4 ps while it mended three port paths of the
  quad port. The other levels keep the two-corner ECO.
- Release 1.1's source checks left CI, since release 2.0 reads the same
  sources. Release 1.0's top keeps its own.

To rebuild release 2.0, clone the repository, link ``build`` to an empty
folder outside it, and run ``make signoff-2.0 THREADS=8``, as under
`Rebuilding`_ for release 1.0. The views are then in
``build/views_westbury_2_0/``.

Release 1.1 stays buildable with ``make signoff-1.1`` and release 1.0
with ``make signoff-1.0``. Their flows are the ones of r3 and r2: the
top's steps now follow settings of the level instead of its name, and
the tile and release 1.0's top rebuilt to the same DEF, netlist, LEF and
Liberty with those scripts, and release 1.1's top to the same DEF and
netlist. Beside release run r5, ``make signoff-1.1`` (r6) and then ``make
signoff-1.0`` (r7) on a fresh clone of ``69aaf3b`` gave SIGNOFF PASS for
``westbury_1_1`` (31 checks) and ``westbury`` (30 checks) with their
recorded figures, proved their routed netlists and passed the project's
checks, and every hand-off view of both came out equal to that of its
release run, r3 or r2, date stamps aside (``runs/release.rst``).

Release 1.1
-----------

Release 1.1 is release 1.0 with one change of the register port: a
counter written in the clock of a count takes the written value plus
that count, wrapping at 2^32, where release 1.0 kept the written value
and lost the count (``doc/interface.rst``, section Counter writes and
counts). Ports, register map, handshake, resets, throughput, timing
budgets and the tile are those of release 1.0.

The change is an ECO on release 1.0's routed top. ``make signoff-1.1``
(``make signoff`` until release 2.0) rebuilds release 1.0 at both levels, applies the patches of
``eco/westbury_1_1/`` to a copy of the sources under ``build/``,
synthesizes the patched top, replaces the counters' next-state logic in
the routed top (``flow/functional_eco.tcl``), signs off the tile and the
revised top with the release bars, proves the routed netlists, runs the
project's checks on the revised top and collects its views.

The release run of release 1.1 (r3, ``runs/release.rst``) is ``make
signoff THREADS=8`` on a fresh clone of commit ``2271514``, where that
target built release 1.1. It gave
SIGNOFF PASS with the release bars for ``westbury_tile`` (28 checks)
and ``westbury_1_1`` (31 checks), proved the routed netlists, passed
every project check on the revised top and collected its views, in 60
min 56 s. Its figures equal those of runs t8 and e3. Later commits add
documents, records, a bad case for the view comparison
(``rev-views-bad``), the ECO's picture (``rev-picture``) and the name
``equiv-final`` for the three proofs that ``make signoff`` runs, and
change no file that the run builds.

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - the patches of the register port, the model and the bench
     - ``eco/westbury_1_1/``
   * - the ECO stage and its make rules
     - ``flow/functional_eco.tcl``, ``flow/settings/westbury_1_1.tcl``,
       ``eco/eco.mk``, ``eco/*.py``
   * - the revision's sign-off configuration, with the locked limits
     - ``signoff/westbury_1_1.toml``
   * - records of the ECO and of the release run
     - ``runs/eco_1_1.rst``, ``runs/release.rst``

The figures of release 1.1 that differ from release 1.0's are those of
the top:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0 (r2)
     - release 1.1 (r3)
   * - setup at SS, 888 ps
     - slack >= 0
     - +89.1 ps
     - +30.4 ps
   * - hold at SS, TT and FF
     - slack >= 0
     - +6.4 ps
     - +6.4 ps
   * - flat timing with eight tiles, SS
     - slack >= 0
     - setup +25.6 ps, hold +8.5 ps
     - setup +25.6 ps, hold +9.6 ps
   * - flat timing with eight tiles, FF
     - slack >= 0
     - setup +231.9 ps, hold +3.4 ps
     - setup +231.1 ps, hold +2.6 ps
   * - cells, cell area of the top
     -
     - 18,365, 3,081.2 um2
     - 18,547, 3,094.5 um2
   * - hold-buffer share of the top's cell area
     - 8%
     - 2.01%
     - 2.00%
   * - routed top against its RTL
     - proof, no open point
     - equivalent
     - equivalent to the patched RTL
   * - ECO against release 1.0's top
     - goals from the expected difference
     -
     - 415 cells added (goal 426), 233 removed (233), none moved or
       resized, 907 nets rerouted (912)
   * - hand-off timing against sign-off
     - 1 ps
     - 0.35 ps
     - 0.33 ps

Every other figure of the release 1.0 table below stands for release
1.1: the tile, its views and its sign-off are unchanged.

Open in release 1.1, beside release 1.0's points:

- The new counter logic sets the top's setup slack (+30.4 ps). The ECO
  repaired only the new cells and the nets whose pins changed.
- The router moved 28 nets whose pins did not change, six of them clock
  nets. The goals allow 5% over the expected difference for those and
  for the repair's buffers.
- The collision trials of the bench rely on groups being accepted at the
  same point of the feeder's issue cycle, and can't be placed at clock
  periods where ``cfg_clk`` is a whole multiple of ``clk`` with a factor
  in common with 12.

Release 1.0 stays buildable: ``make signoff-1.0`` rebuilds it and signs
off its top with ``signoff/westbury.toml``. In r3's build, release 1.0's
top had the views of r2 (date stamps aside) and gave SIGNOFF PASS with
the release bars (30 checks). Its views keep the names of
release 1.0 in ``build/views/``, and release 1.1's are in
``build/views_westbury_1_1/``.

Release 1.0
-----------

Release 1.0 of Westbury-BCI is the commit from which ``make signoff``
(now ``make signoff-1.0``) rebuilds both levels from the RTL, signs them off with the release bars,
proves the routed netlists against the RTL, runs the project's own
checks and collects the hand-off views. The release run on a fresh clone
of commit ``87b8ec2`` gave the figures below (record
``runs/release.rst``). Later commits change only documents and records.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of both levels, frozen at ``94915f0`` with the top's scan
       ports widened to 21 chains in ``b870692``
     - ``rtl/``, ``design.json``, ``designs/westbury_tile.json``
   * - specification, interface, integration notes, verification
     - ``doc/``
   * - constraints by mode
     - ``constraints/``
   * - synthesis, floorplan, power grid, scan, placement, clock tree,
       routing, ECO and view scripts
     - ``flow/``, ``tools/``
   * - sign-off configuration and locked limits
     - ``signoff/``
   * - testbench, reference model and project checks
     - ``tb/``, ``model/``, ``tests/``, ``checks/``
   * - run records
     - ``runs/``

The views are built, not committed. ``make views`` writes twelve files
for each level to ``build/views/<level>/`` with a ``manifest.tsv`` of
file, size and SHA-256:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``<level>.gds``
   * - abstract and pins
     - ``<level>.lef``, ``<level>.pins``
   * - timing models
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
   * - netlist
     - ``<level>.v``
   * - parasitics
     - ``<level>.SS.spef``, ``<level>.TT.spef``, ``<level>.FF.spef``
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``

``doc/integration.rst`` describes each view and how it was made.

Targets
~~~~~~~

All figures are from the release run (r2). Estimates rest on the SRAMs'
typical-only view.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - tile
     - top
   * - setup at SS, 888 ps
     - slack >= 0
     - +25.8 ps
     - +89.1 ps
   * - hold at SS, TT and FF
     - slack >= 0
     - +8.4 ps
     - +6.4 ps
   * - flat timing with eight tiles, SS
     - slack >= 0
     -
     - setup +25.6 ps, hold +8.5 ps
   * - flat timing with eight tiles, FF
     - slack >= 0
     -
     - setup +231.9 ps, hold +3.4 ps
   * - clock insertion and skew across the hierarchy, SS
     - 595 ps, 100 ps
     -
     - 321.8 ps, 54.9 ps
   * - throughput at C = 13
     - 500 pixels per 1,000 clocks
     -
     - 500
   * - outline
     - goals 5,180 and 76,900 um2
     - 50.76 x 100.98 um (5,125.7 um2)
     - 452.63 x 168.21 um (76,137 um2)
   * - utilization of the tile
     - 60%
     - 60.5%
     -
   * - SLVT share of cells
     - 28%
     - 0.0%
     - 4.8%
   * - hold-buffer share of cell area
     - 8%
     - 0.98%
     - 2.01%
   * - static IR drop
     - 0.5% and 2.5%
     - 0.331%
     - 0.916% (estimate)
   * - channels and chain wires
     - 8 um, channel + 2 um
     -
     - 5.064 um, 5.088 um, all straight
   * - line and branch coverage
     - 90%
     - 100%, 100%
     - 100%, 100%
   * - routed netlist against the RTL
     - proof, no open point
     - equivalent
     - equivalent
   * - scan shift through every chain
     - every chain
     - 2 chains of 1,579
     - 21 chains, longest 1,579
   * - power at TT on the workload
     -
     - 10.31 mW
     - 137.16 mW (estimate)
   * - hand-off timing against sign-off
     - 1 ps
     - 0.32 ps
     - 0.35 ps
   * - DRC, LVS, routing layers
     - as sign-off
     - pass
     - pass

Open and estimated
~~~~~~~~~~~~~~~~~~

- The SRAMs have only a typical Liberty view (0.7 V, 25 C), which every
  corner uses. Timing of the paths that touch an SRAM, the SRAMs' power
  (127 mW of the block's 137 mW) and their share of the IR drop are
  estimates.
- Sign-off's ``rtl`` check rests 394 of the tile's 9,636 compare points
  on random cycles. The routed netlists of both levels are proved equal
  to the RTL by ``make equiv-final-1.0`` with no open point, with
  ``scan_en`` at 0 and the scan outputs left out. The top's proof takes
  each tile as a box and does not look for glitches or clock crossings.
- Five mutants survive the bench (tile 1 and 30, top 11, 26 and 105),
  each judged unobservable in ``doc/verification.rst``.
- The hand-off SDC names one reference register for each clock, so its
  budgets can differ from sign-off's by a fraction of a picosecond. TT is
  not compared.
- Flat FF hold is +3.4 ps, at ``attr_ready`` into
  ``u_output.attr_valid``. The top's global route left 22 tracks of
  overflow at the pin face of an output SRAM, which detailed routing
  cleared.
- The locked cell limits (56,000 a tile, 32,000 the top) are looser than
  the estimates of the requirements. The tile synthesizes to 19,776
  cells with two attribute pipelines, the most allowed.

Rebuilding
~~~~~~~~~~

Clone the repository, link ``build`` to an empty folder outside it, and
run sign-off with a pinned thread count::

   git clone <repository> westbury && cd westbury
   mkdir -p /var/cache/westbury-build && ln -s /var/cache/westbury-build build
   make signoff-1.0 THREADS=8

The run needs the tools named in ``tools/README.rst``, the ``signoff``
command and the ASAP7 platform under ``$FLOW_HOME``. At commit
``87b8ec2`` the same run was ``make signoff`` and took 47 min 45 s on 8
threads. Results are the same at the same thread count. The views are
then in ``build/views/``.
