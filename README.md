Westbury-BCI
============

Westbury-BCI is a perspective-correct FP32 attribute interpolator for a
GPU pixel front end, hardened on ASAP7 at 1.125 GHz (888 ps at SS,
0.63 V, 100 C). Eight identical tiles, one pixel each, sit in a row
above a strip that holds the quad queue, six 256x32 coefficient SRAMs,
the feeder, the result deskew, two 64x256 output SRAMs and the register
port. The feeder streams coefficient rows west to east through the
tiles; each tile evaluates its pixel's planes, forms the barycentrics
with one shared FMA and computes every attribute component with two
chained FMAs.

![Routed top level: eight tiles above the strip](doc/images/westbury.png)

Status
------

Both levels are signed off. On the layouts built from a clean checkout of
commit `aaf4499` (runs t6 and w7 in `runs/runs.rst`), `signoff run`
gave SIGNOFF PASS for `westbury_tile` and for `westbury` (the top's
second run, after the first failed only its record of older figures;
see `runs/signoff_rebuild.rst`), and the
project's own checks (`make checks`) passed, flat timing of the top with
all eight tiles at SS and FF included. `make signoff` on a fresh clone of
commit `c40028b` then rebuilt both levels and gave the same figures,
with SIGNOFF PASS at both levels and every check passing, in 46 min 31 s. The RTL is frozen at commit
`94915f0` (see `doc/plan.rst`, section RTL freeze). Nothing stands in
`signoff/pending`.

Closed:

- specification, interface and review table, reference model, RTL of
  both levels, the self-checking testbench, constraints by mode and the
  flow through placement, with CI;
- full scan at both levels, clock trees, routing, ECO, GDS, LEF and
  Liberty views, whole sign-off at both levels, flat timing, cell mix,
  tile array, four-state and scan-shift checks, coverage and the RTL
  freeze;
- the two cases of the second review of the plan (S1 and S2 in
  `doc/design_review.rst`).

Open and noted:

- The tile's sign-off equivalence rests 397 of its 9,636 compare points
  (partial-product registers of the first attribute FMA among them) on
  20,000 random cycles, so it is not a full proof. Equivalence at both
  levels compares with `scan_en` at 0 and leaves the scan outputs out,
  which the scan-shift check covers instead.
- Mutants that survive the bench are listed with the reason they are
  judged unobservable in `doc/verification.rst`: tile 1 and 30, top 11,
  26 and 105.
- The SRAMs have only a typical Liberty view (0.7 V, 25 C), which
  sign-off uses at every corner. Timing of paths that touch an SRAM, and
  the SRAMs' share of power and IR drop, are estimates.
- The locked cell limits (56,000 a tile, 32,000 the top) are looser than
  the requirements' estimates. A tile synthesizes to 19,776 cells with
  two attribute pipelines, the most allowed, and the plan gives that
  size. No logic is added to reach the estimate.

Targets and results
-------------------

Figures come from runs t6 (tile) and w7 (top) on commit `aaf4499`,
from the sign-off run unless the source column names one of the
project's checks (`make checks` on the same layouts). Estimates rest on
the SRAMs' typical-only view (see `doc/integration.rst`).

| target (requirements) | limit | tile | top | source |
| --- | --- | --- | --- | --- |
| setup at SS, 888 ps, 27 ps uncertainty, 5% OCV | slack >= 0 | +15.6 ps | +41.3 ps | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +7.7 ps | +10.4 ps | sign-off `slack` |
| flat timing of the top with eight tiles, SS | slack >= 0 | | setup +28.2 ps, hold +24.0 ps | `check-flat-ss` |
| flat timing of the top with eight tiles, FF | slack >= 0 | | setup +221.5 ps, hold +7.7 ps | `check-flat-ff` |
| tile-to-tile chain paths (896), SS and FF | slack >= 0 | | setup +424.3 ps, hold +87.5 ps (worst of both) | `check-flat` |
| clock insertion across the hierarchy | <= 595 ps | | 298.4 ps at SS | `check-flat-ss` |
| clock skew across the hierarchy | <= 100 ps | | 40.9 ps at SS | `check-flat-ss` |
| throughput at C = 13 | >= 500 pixels per 1,000 clocks | | 500 | sign-off `bench`, `FIGURE pixels_per_kclock` |
| tile outline and utilization | about 1:2, 60% | 50.76 x 100.98 um (5,125.7 um2), 60.7% | | `check-mix` |
| top outline | | | 452.63 x 168.21 um (76,137 um2) | sign-off `size` |
| cells at first synthesis | 28,000 a tile, 16,000 the top (estimates) | 19,776 | 12,646 | synthesis |
| SLVT share of cells | <= 28% | 0.0% | 3.8% | `check-mix` |
| hold-buffer share of cell area | < 8% | 1.25% | 5.18% | `check-mix` |
| static IR drop per rail, 3% shared | tile 0.5%, top 2.5% | 0.230% | 0.919% VDD, 0.899% VSS (estimate) | sign-off `ir` |
| channels between tiles | <= 8 um | | 5.064 um | `check-array` |
| tile-to-tile nets straight, channel + 2 um | straight, <= channel + 2 um | | 896 of 896 straight, longest 5.088 um | `check-array` |
| routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | pass | pass | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| no unknown control output after reset | | | pass, 415 cycles | `check-xprop` |
| scan shift through every chain | | 2 chains, pass | 19 chains, 19,655 bits, pass | `check-scan` |
| power at TT on the workload | | 10.34 mW | 137.1 mW (estimate) | sign-off `power` |
| CI time | about 20 minutes | | 15 min 57 s on a fresh clone of `01ac376` | `.ci/run` |

Building and testing
--------------------

The test command is `make ci`. It runs the model's unit tests, the
`fma32` unit bench, the sign-off checks of the sources (lock, design,
bench, coverage, mutants) at both levels, the tile's flow through global
placement and scan stitching with a gate on its constraints, macros and
supplies, equivalence of that netlist to the RTL, early sign-off of both
levels and the floorplan check. It took 15 min 57 s on a fresh clone
of commit `01ac376` with an empty `HOME` and 8 threads.

| command | what it does |
| --- | --- |
| `make` | both levels through placement and their floorplan checks |
| `make final-tile final-top` | both levels through routing, ECO, GDS and views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on the tile and the top, then the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make checks` | flat timing of the top with all eight tiles, cell mix, tile array, four-state simulation, scan shift |
| `make test-one-pipe` | the bench built with one attribute pipeline |
| `make pictures` | the layout pictures in `doc/images` from the routed tile and top |

Results go to `build/`, which should be a link to a folder outside the
checkout (for example under `/var/cache`).

Required tools
--------------

`signoff` is the project's sign-off command and is required: only its
SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence use the tools listed in `tools/README.rst`,
with OpenROAD, KLayout, Yosys and Verilator for pictures, the GDS merge
and what the sign-off command runs. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

Documents
---------

| document | contents |
| --- | --- |
| `doc/plan.rst` | the specification: structure, pipeline, floorplan, clocking and budgets |
| `doc/interface.rst` | ports, registers, arithmetic and ordering rules |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/verification.rst` | bench runs, tests and mutant survivors |
| `doc/integration.rst` | notes for chip integration |
| `runs/runs.rst` | the table of layout runs and their records |
| `flow/README.rst` | the physical flow, stage by stage |
| `checks/README.rst` | the project's own checks |
