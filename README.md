Westbury-BCI
============

Westbury-BCI is a perspective-correct FP32 attribute interpolator for a
GPU pixel front end, hardened on ASAP7 at 1.25 GHz (800 ps at SS,
0.63 V, 100 C) in release 3.0 and at 1.125 GHz (888 ps) in the releases
before it. Eight identical tiles, one pixel each, sit in a row above a
strip that holds the quad queue, six 256x32 coefficient SRAMs, the
feeder, the result deskew, two 64x256 output SRAMs and the register
port. The feeder streams coefficient rows west to east through the
tiles; each tile evaluates its pixel's planes, forms the barycentrics
with one shared FMA and computes every attribute component with two
chained FMAs.

![Release 3.0's routed top, 431.6 x 160.1 um: eight tiles above the strip](doc/images/westbury_3_0.png)

Status
------

This is release 3.0 (`doc/release.rst`), a 1.25 GHz grade of release
2.0: release 1.1's function with release 2.0's tile and top outlines and
pins, closed at 800 ps. At 0.5 pixel per clock it delivers 625 million
pixels a second instead of 562.5 million. The tile keeps release 2.0's
netlist and is laid out again with SLVT on its failing cones, each FMA's
stage clock gates gathered before the clock tree and leakage given back
after closure; the top is laid out again with hold repaired at SS and FF
together (`doc/plan.rst`, section Release 3.0 budgets). The figures
below come from runs g4 (tile) and h3 (top) of `runs/grade_3_0.rst`,
built by commit `d71e709` and every later commit. `make signoff` on a
fresh clone of `f743633` (release run r8, `runs/release.rst`) built release 2.0's layouts and both levels of
release 3.0, gave SIGNOFF PASS with the release bars for
`westbury_tile_3_0` (29 checks) and `westbury_3_0` (31 checks), proved
both routed netlists, passed every project check and collected the
views, in 116 min 17 s on 4 threads beside three other builds, with the
figures below. Later commits add documents and records only.

Closed in release 3.0:

- the gap of release 2.0 at 800 ps by path class, and the tile's port
  budgets derived again as shares of the period;
- the tile at 800 ps in release 2.0's outline and pins, 5.8% SLVT,
  60.7% utilization, with the FMA stage paths getting back 5.1 to 14.9 ps
  of pessimism through shared clock trunk;
- the top at 800 ps in release 2.0's outline and pins, with no hold cell
  on `rst_n` ahead of its first branch;
- SIGNOFF PASS of `westbury_tile_3_0` and `westbury_3_0` (28 and 30
  checks when recorded in `runs/signoff.csv`, 29 and 31 with the release
  bars in r8), both routed netlists
  proved against release 1.1's RTL, flat timing with all eight tiles and
  the project's checks at 800 ps;
- hand-off views with a manifest against release 2.0's (same footprint
  and pins, every other view new) and an SDC for each mode and corner
  that times to sign-off's figures;
- review findings D1 to D9 (`doc/design_review.rst`).

Open and noted:

- The tile's worst path is its `tile_index` input (+11.8 ps), which
  the top ties to a constant.
- Each FMA's stage clock gates sit on three or four neighbouring leaves,
  not one: one net (run g2) doubled the tile's skew and cost the top
  23 ps.
- The register port's synchronizers have 800 ps to settle, which is not
  measured, and the SRAMs' typical Liberty serves every corner.
- Mutants that survive the bench: tile 1 and 30, top 11, 26 and 105
  (`doc/verification.rst`).
- Releases 2.0, 1.1 and 1.0 stay buildable (`make signoff-2.0`,
  `signoff-1.1`, `signoff-1.0`). After the last flow change they ran once
  each on fresh clones of `f743633` (r9 to r11), gave SIGNOFF PASS with
  their recorded figures, and every hand-off view equalled its release
  run's.

Targets and results
-------------------

Figures come from runs g4 and h3, from the sign-off run unless the
source names one of the project's checks (`make checks-3.0`). Where
release 2.0's figure (runs t8 and c8) differs, it is in parentheses.

| target (requirements) | limit | tile | top | source |
| --- | --- | --- | --- | --- |
| setup at SS, 800 ps (888 ps), 27 ps uncertainty, 5% OCV | slack >= 0 | +11.8 ps (+25.8 at 888) | +29.6 ps (+39.4 at 888) | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.1 ps (+8.4) | +7.1 ps (+7.8) | sign-off `slack` |
| flat timing with eight tiles, SS | slack >= 0 | | setup +15.5 ps (+25.5), hold +19.8 ps (+17.6) | `check-flat-ss` |
| flat timing with eight tiles, FF | slack >= 0 | | setup +187.1 ps (+254.1), hold +3.9 ps (+5.1) | `check-flat-ff` |
| tile-to-tile chain paths (896), SS and FF | slack >= 0 | | setup +381.6 ps (+459.5), hold +78.4 ps (+72.8) | `check-flat` |
| clock insertion across the hierarchy | <= 595 ps | | 318.3 ps at SS (307.4) | `check-flat-ss` |
| clock skew across the hierarchy | <= 100 ps | | 37.6 ps at SS (49.3) | `check-flat-ss` |
| throughput at C = 13 | >= 500 pixels per 1,000 clocks | 500 | 500 | sign-off `bench`, `FIGURE pixels_per_kclock` |
| outlines and pins | release 2.0's | 50.76 x 100.98 um, same pins | 431.62 x 160.11 um, same pins | sign-off `frozen`, `goals` |
| tile utilization | 60% | 60.7% (60.5%) | | `check-mix` |
| SLVT share of cells | <= 28% at each level | 5.8% (0.0%) | 4.5% (3.6%) | `check-mix` |
| hold-buffer share of cell area | < 8% | 0.93% (0.98%) | 2.54% (1.71%) | `check-mix` |
| static IR drop per rail, 3% shared | tile 0.5%, top 2.5% | 0.272% (0.331%) | 0.994% (0.923%, estimate) | sign-off `ir` |
| channels between tiles | <= 8 um | | 2.040 um | `check-array` |
| routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | pass | pass | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| routed netlist equal to the RTL | proof, no open point | equivalent | equivalent to release 1.1's RTL | `make equiv-final` |
| no unknown control output after reset | | | pass, 415 cycles | `check-xprop` |
| scan shift through every chain | | pass | 21 chains, pass | `check-scan` |
| power at TT on the workload | | 11.74 mW (10.31) | 152.1 mW (136.6, estimate) | sign-off `power` |
| CI time | about 20 minutes | | 19 min 50 s, 7 of 7 steps, on a fresh clone of `f743633`, 4 threads, beside r8 and r9 (17 min 45 s for release 2.0) | `.ci/run` |

Building and testing
--------------------

The test command is `make ci`. It applies release 1.1's patches to a
copy under `build/`, and runs the model's unit tests (release 1.0's and
the patched model's), the `fma32` unit bench, the sign-off checks of the
sources (lock, design, bench, coverage, mutants) of release 1.0's top
and of release 3.0's tile and top, release 3.0's tile flow at 800 ps
through global placement and scan stitching with a gate on its
constraints, macros and supplies, equivalence of that netlist to the
RTL, early sign-off of release 3.0's tile and top on their placed
layouts, and the floorplan checks of release 3.0's tile and top, each
with its bad layout. The source checks of releases 1.1 and 2.0
and of release 1.0's tile are not run, because release 3.0's levels
read the same RTL and bench (release 1.0's tile the same tile RTL);
release 1.0's top keeps its own, with release 1.0's bench.

| command | what it does |
| --- | --- |
| `make signoff` | release 3.0 from a clean checkout: release 2.0's routed tile and top (whose outlines and pins it keeps), then release 3.0's tile and top to GDS, `signoff run --release` on both, the proofs, the project's checks at 800 ps and the views compared with release 2.0's |
| `make signoff-2.0`, `signoff-1.1`, `signoff-1.0` | the earlier releases as they were released |
| `make place-tile-3.0`, `gds-tile-3.0`, `place-3.0`, `gds-3.0`, `views-3.0` | release 3.0's tile and top stage by stage (`flow/README.rst`) |
| `make report-classes-gap`, `report-classes-3.0` | timing by path class of release 2.0 at 800 ps and of release 3.0 |
| `make report-leakage-3.0` | leakage of each level at TT and SS, releases 2.0 and 3.0 |
| `make checks-3.0` | flat timing with all eight tiles at 800 ps, cell mix, tile array, four-state simulation, scan shift |
| `make equiv-final` | proofs of release 3.0's routed tile and top against release 1.1's RTL |
| `make check-floorplan-3.0 check-floorplan-3.0-bad` | the floorplan check on release 3.0's placed top and on a bad copy |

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
| `doc/plan.rst` | the specification: structure, pipeline, floorplan of each release, clocking and budgets |
| `doc/interface.rst` | ports, registers, arithmetic and ordering rules |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/verification.rst` | bench runs, tests and mutant survivors |
| `doc/integration.rst` | notes for chip integration: views, clocks, resets, pins, scan, power, physical, known limits |
| `doc/release.rst` | releases 3.0, 2.0, 1.1 and 1.0: contents, targets, open points, how to rebuild |
| `runs/runs.rst` | the table of layout runs and their records (`grade_3_0.rst`, `compact_2_0.rst`, `eco_1_1.rst`, `closure.rst`, `release.rst`) |
| `flow/README.rst`, `checks/README.rst` | the physical flow stage by stage, and the project's own checks |
