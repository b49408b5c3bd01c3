Release 3.0 at 800 ps (g1 to g4, h1 to h3)
==========================================

Release 3.0 closes release 2.0's tile and top at 800 ps with their
outlines and pins. Runs g1 to g4 build the tile (``make gds-tile-3.0
views-tile-3.0``) and h1 to h3 the top (``make gds-3.0 views-3.0``), each
from synthesis on 8 threads. A tile run takes about two minutes and a top
run about four. Each was judged at placement and global route, and
sign-off's timing (``signoff run ... --only timing,frozen``) was run on
every routed one. Runs g4 and h3 are the layouts that commit ``d71e709``
and later commits build. The figures of release 2.0 come from release
run r5's layouts.

Release 2.0 at 800 ps
---------------------

``make report-classes-gap`` times release 2.0's routed tile and top at
800 ps with release 2.0's budgets. The tile misses in stages 1 to 3 of
all three FMAs (by up to 62.9 ps, 369 ends in all), on ``west_data`` to
the first attribute FMA (-45.8 ps), on every chain input (-47.5 ps,
which the 532.8 ps input budget causes) and on ``tile_index``
(-18.5 ps). The top misses only ``rst_n`` to ``u_output.attr_valid``
(-13.1 ps), behind 140 ps of hold cells that release 2.0's ECO put on
``rst_n``. The table by class is in ``doc/plan.rst`` (section Release
2.0 at 800 ps).

Tile
----

Every tile run keeps release 2.0's netlist (synthesis against 888 ps),
outline and pins, swaps thresholds on the failing cones before any other
repair, and recovers leakage in the timing ECO. They differ in the clock
tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - global route WNS / hold (ps), overflow
     - sign-off setup / hold (ps)
     - insertion / skew at SS (ps)
     - pessimism removal, FMA stages 2 to 5 (ps)
     - result
   * - g1
     - release 2.0's tree settings
     - +32.2
     - +16.0 / +6.1, 1 track
     - +11.7 / +8.1
     - 141.5 / 15.8
     - not measured
     - passes; no shared trunk
   * - g2
     - each FMA's five stage clock gates moved onto one tree net after
       the tree was built, then the tree evened out
     - +32.2
     - +10.7 / +6.4, 1 track
     - +14.8 / +8.1
     - 150.4 / 33.6
     - 18.3 to 18.9
     - passes; the top built on it lost 23 ps (h2)
   * - g3
     - synthesis against 800 ps
     - +32.3
     - not routed
     -
     -
     -
     - placed netlist 3,039 um2 and 21,132 cells against g1's 3,003 um2
       and 20,802, so not kept
   * - g4
     - each FMA's stage clock gates gathered at their centre before the
       tree is built
     - +32.2
     - +8.9 / +6.3, 1 track
     - +11.8 / +8.1
     - 142.1 / 14.3
     - 5.1 to 14.9
     - kept

In g2 the moved gates took their common net's arrival, and evening out
the tree did not bring back the skew (33.6 ps against 15.8). The tile's
clock pin then reached its registers over a wider spread, the top's tree
balanced its strip registers to it, and the top's insertion grew from
308 to 354 ps. In g4 the builder keeps the tree balanced and hangs each
FMA's gates on three or four neighbouring leaves, so part of the trunk
is shared. Against release 2.0, whose FMA stage paths got back 0 to
12.8 ps, g4's get back 5.1 to 14.9 ps.

The placement stage is the same in every run but g3. The timing-driven
global placement, which may resize cells, already left 11.3% of the
cells SLVT, and after the slew and load repair the worst slack was
-13.7 ps. The threshold-swap pass brought it to -1.7 ps with 9.7% SLVT,
and the full repair to +32.2 ps with 13.4% SLVT and 8 um2 more cell
area (3,003 um2 placed).

The tile's worst path at sign-off is ``tile_index`` into
``u_divide.centre_y`` at +11.8 ps, with its 50% input budget. At the top
``tile_index`` is tied to a constant. The ECO of g4 found 14.2 ps of
setup and 5.9 ps of hold after routing, repaired hold on 18 nets to
8.6 ps, and returned 1,517 of 1,757 candidate SLVT cells to LVT, which
left the router's setup at 10.3 ps and SLVT at 5.8% of the cells.

Top
---

Each top run is built on the tile run of the same letter in the table,
with the ECO that repairs setup at SS and hold at SS and FF together,
each corner's budgets counted from the register that sign-off picks with
that corner alone.

.. list-table::
   :header-rows: 1

   * - run
     - tile
     - global route WNS / hold (ps), overflow
     - routed setup / hold, after ECO (ps)
     - sign-off setup / hold (ps)
     - insertion / skew at SS (ps)
   * - h1
     - g1
     - +10.7 / +6.1, 1 track
     - +33.8 / -0.5, +33.8 / +8.6 (210 nets)
     - +38.4 / +8.0
     - 307.9 / 71.1
   * - h2
     - g2
     - not recorded
     - +11.5 / +5.1, +11.5 / +8.6 (44 nets)
     - +15.1 / +6.7
     - 354.0 / 45.3
   * - h3
     - g4
     - +8.2 / +6.4, 1 track
     - +24.5 / -11.2, +24.5 / +8.7 (380 nets)
     - +29.6 / +7.1
     - 298.1 / 30.8

In h3 the ECO's references were ``u_queue.g_entry[11].data[53]`` at SS
(mean arrival 297.95 ps over 5,191 registers) and
``u_queue.g_entry[15].data[24]`` at FF (174.26 ps). Sign-off, with its
own extraction, picked other registers at the same mean
(``u_queue.g_entry[12].data[35]`` and
``u_deskew.g_lane[0].g_stage[14].data[6]``), and their arrival against
the ECO's references was not measured. The ECO left setup at SS where
routing had left it, so hold repair at both corners cost no setup. In
release 2.0, ``rst_n`` passed an HB1xp67 hold cell and a buffer before
its first branch. In h3 it passes only its input buffer, and the
``rst_n`` to ``u_output.attr_valid`` path went from -13.1 ps (release
2.0 at 800 ps) to +140.1 ps, its hold at FF from +136.5 to +67.9 ps.

Failed on the way
-----------------

- The tile's ``[frozen]`` start was first a DEF of release 2.0's pins
  and rows alone. Sign-off refused it (``start.v holds no cell in
  westbury_tile``), so both levels are held against release 2.0's routed
  layouts, which ``make signoff`` builds first.
- The first g1 stopped at fill (DPL-0050, no filler for SLVT rows) until
  the SLVT filler cells joined the fill list.
- The first budget reference stage of the top stopped on a list of two
  clocks (STA-2204), and was mended before h1.
- The first leakage recovery of g1 pushed setup to 5 ps and lowered
  hold, because it also swapped clock cells and took no account of the
  registers' hold times. It now leaves clock cells alone, keeps setup at
  10 ps and hold at its margin.

Release 3.0 against release 2.0
-------------------------------

Release 2.0's figures come from release run r5 (setup by class at
800 ps from ``make report-classes-gap``), release 3.0's from runs g4 and
h3 with their whole sign-off runs (``--record``), ``make checks-3.0``,
``make report-classes-3.0`` and ``make report-leakage-3.0``. Setup is at
SS, hold at FF, power at TT on the bench's workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - tile setup at sign-off (800 ps for release 2.0 by class)
     - +25.8 ps at 888 ps, -62.9 ps at 800 ps
     - +11.8 ps (``tile_index``)
   * - tile FMA stages 1 to 5, worst of the three FMAs, at 800 ps
     - -62.9, -31.7, -61.0, -2.3, +10.2 ps
     - +18.1, +19.9, +16.2, +15.5, +16.3 ps
   * - tile chain inputs, ``west_data`` to the first FMA, at 800 ps
     - -47.5, -45.8 ps
     - +83.1, +18.2 ps
   * - tile hold at sign-off
     - +8.4 ps
     - +8.1 ps
   * - top setup at sign-off (``rst_n`` path at 800 ps for release 2.0)
     - +39.4 ps at 888 ps, -13.1 ps at 800 ps
     - +29.6 ps (``u_regs.groups``)
   * - top hold at sign-off
     - +7.8 ps
     - +7.1 ps
   * - tile results to the deskew lanes, hold at FF (top with the tile's
       view)
     - +7.8 ps
     - +7.1 ps
   * - flat timing at SS, setup and hold
     - +25.5, +17.6 ps
     - +15.5, +19.8 ps
   * - flat timing at FF, setup and hold
     - +254.1, +5.1 ps
     - +187.1, +3.9 ps (``attr_ready`` to ``u_output.read_ptr``)
   * - chain paths, setup at SS and hold at FF
     - +459.5, +72.8 ps
     - +381.6, +78.4 ps
   * - SLVT cells of the tile, share
     - 0, 0.0%
     - 1,235, 5.8%
   * - SLVT share of the top's own cells
     - 3.6%
     - 4.5%
   * - tile leakage at TT and SS
     - 10.0, 102.9 uW
     - 25.4, 198.0 uW
   * - top leakage at TT and SS, its cells and SRAMs
     - 1,044, 1,138 uW
     - 1,050, 1,176 uW
   * - power at TT on the workload, tile and whole block
     - 10.31, 136.6 mW
     - 11.74, 152.1 mW
   * - energy per pixel at 0.5 pixel per clock
     - 242.8 pJ (136.6 mW at 562.5 Mpixel/s)
     - 243.4 pJ (152.1 mW at 625 Mpixel/s)
   * - hold-buffer share of the cell area, tile and top
     - 0.98%, 1.71%
     - 0.93%, 2.54%
   * - tile utilization, cell area at sign-off
     - 60.5%, 3,021.2 um2
     - 60.7%, 3,027.1 um2
   * - tile insertion and skew at SS, alone
     - 132.2, 15.0 ps
     - 142.1, 14.3 ps
   * - insertion and skew across the hierarchy at SS
     - 307.4, 49.3 ps
     - 318.3, 37.6 ps
   * - neighbour skew between tiles, SS and FF
     - 17.1, 13.7 ps
     - 3.1, 3.0 ps
   * - static IR drop, tile and top
     - 0.331%, 0.923%
     - 0.272%, 0.994%

The tile's SLVT cells by unit (``checks/vt_by_unit.py`` on g4's final
netlist, a gate counting for the unit whose registers it feeds):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
   * - divide FMA (``u_divide.u_fma``)
     - 5,840
     - 584
     - 10.0%
   * - rest of the divide engine
     - 2,929
     - 178
     - 6.1%
   * - first attribute FMA
     - 5,164
     - 217
     - 4.2%
   * - second attribute FMA
     - 4,739
     - 208
     - 4.4%
   * - group state (``u_groups``)
     - 1,260
     - 12
     - 1.0%
   * - rest of the tile
     - 1,269
     - 36
     - 2.8%
   * - tile
     - 21,201
     - 1,235
     - 5.8%

Not checked: the flat FF hold of the tile results into the deskew lanes
on its own (the flat check reports the worst path of all, +3.9 ps at
``attr_ready``), and the settling time of the register port's
synchronizers at 800 ps.
