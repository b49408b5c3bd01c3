Release 1.0
===========

Release 1.0 of Westbury-BCI is the commit from which ``make signoff``
rebuilds both levels from the RTL, signs them off with the release bars,
proves the routed netlists against the RTL, runs the project's own
checks and collects the hand-off views. The release run on a fresh clone
of commit ``87b8ec2`` gave the figures below (record
``runs/release.rst``). Later commits change only documents and records.

Contents
--------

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
-------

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
------------------

- The SRAMs have only a typical Liberty view (0.7 V, 25 C), which every
  corner uses. Timing of the paths that touch an SRAM, the SRAMs' power
  (127 mW of the block's 137 mW) and their share of the IR drop are
  estimates.
- Sign-off's ``rtl`` check rests 394 of the tile's 9,636 compare points
  on random cycles. The routed netlists of both levels are proved equal
  to the RTL by ``make equiv-final`` with no open point, with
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
----------

Clone the repository, link ``build`` to an empty folder outside it, and
run sign-off with a pinned thread count::

   git clone <repository> westbury && cd westbury
   mkdir -p /var/cache/westbury-build && ln -s /var/cache/westbury-build build
   make signoff THREADS=8

The run needs the tools named in ``tools/README.rst``, the ``signoff``
command and the ASAP7 platform under ``$FLOW_HOME``. It took 47 min 45 s on 8
threads. Results are the same at the same thread count. The views are
then in ``build/views/``.
