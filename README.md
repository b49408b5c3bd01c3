Westbury-BCI
============

Westbury-BCI is a perspective-correct FP32 attribute interpolator for a
GPU pixel front end, hardened on ASAP7 at 1.25 GHz (800 ps at SS,
0.63 V, 100 C) in releases 3.0 and 3.1 and at 1.125 GHz (888 ps) in the
releases before them. Eight identical tiles, one pixel each, sit in a
row above a strip that holds the quad queue, six 256x32 coefficient
SRAMs, the feeder, the result deskew, two 64x256 output SRAMs and the
register port. The feeder streams coefficient rows west to east through
the tiles; each tile evaluates its pixel's planes, forms the
barycentrics with one shared FMA and computes every attribute component
with two chained FMAs.

![Release 3.1's routed top, 431.6 x 160.1 um, with its 53 spare groups and the register port's spare flops marked in green](doc/images/westbury_3_1.png)

Status
------

This is release 3.1 (`doc/release.rst`), release 3.0 with spare cells
in its base layers for metal-only changes: 18 spare groups in each tile,
53 in the strip and two spare flops on `cfg_clk` by the register port.
Each group holds x1 SLVT gates, an `SDFH` scan flop and its own tie
cells, placed FIXED by the flow before global placement and kept from
every repair (`doc/plan.rst`, section Release 3.1 spare cells). The
function, clock, outlines, pins and limits are release 3.0's. The
figures below come from runs p1 (tile) and q2 (top) of
`runs/spares_3_1.rst`, built by commit `a977e42` and every later commit,
with their whole sign-off runs recorded in `runs/signoff.csv` (commit
`afb6707`). `make signoff` on a fresh clone of `e354a7f` (release run r12,
`runs/release.rst`) built release 3.0's layouts and both levels of
release 3.1, gave SIGNOFF PASS with the release bars for
`westbury_tile_3_1` (29 checks) and `westbury_3_1`
(31 checks), proved both routed netlists, passed every project check and
the spare comparison and collected the views, in 104 min 34 s on 4
threads beside other builds, with the figures below. Later commits add
documents, records, pictures and the tile's picture target only.

Closed in release 3.1:

- spare groups in the tile (3 by 6 grid, 16.7 um apart) and the top (23 um
  columns anchored between the output SRAMs, groups on every deskew
  lane, two `cfg_clk` flops on chain 20), 25.7 and 76.5 um2;
- a comparison of every spare's master, place and connections with the
  insertion list in `make signoff`, which fails a moved, resized, loaded
  or lost spare (CI runs it on the placed layouts);
- both levels closed at 800 ps in release 3.0's outlines and pins, the
  tile at 60.9% after the size-down pass;
- SIGNOFF PASS of `westbury_tile_3_1` and `westbury_3_1` (28 and 30
  checks recorded), both routed netlists proved against release 1.1's
  RTL, flat timing with all eight tiles and the project's checks;
- the setup reserve of each control class and the cost of a one-gate
  spare fix, the synchronizers' settling time, the flat hold by path
  class and the layout ECO's budget references against sign-off's
  (`doc/integration.rst`, section Release 3.1);
- hand-off views with a manifest against release 3.0's and an SDC for
  each mode and corner that times to sign-off's figures;
- review findings E1 to E5 (`doc/design_review.rst`).

Open and noted:

- The top's proof in `make equiv-final` leaves the spare cells out of its
  copy of the netlist, because on the whole netlist the proof stayed
  undecided, the spare flops pairing with no register of the RTL;
  sign-off's own proof passed on both whole netlists.
- The register port keeps 45.2 ps, so one gate is the largest fix it can
  take; a fix inside an FMA datapath needs new base layers.
- The top's farthest row points are 29.0 and 33.8 um from a group, next
  to the SRAMs, against about 20 um elsewhere.
- Skew across the hierarchy is 61.3 ps (37.6 in release 3.0), and the
  worst flat hold at FF +1.5 ps.
- Release 3.0 is `make signoff-3.0`. After the last flow change it ran
  on a fresh clone of `094c23a` (r14), gave SIGNOFF PASS with its
  recorded figures, and all 32 hand-off views equalled release run r8's.
  Releases 2.0, 1.1 and 1.0 were not run again, because no stage script,
  setting or check that they read changed (`runs/release.rst`).
- Mutants that survive the bench: tile 1 and 30, top 11, 26 and 105
  (`doc/verification.rst`).

Targets and results
-------------------

Figures come from runs p1 and q2, from the sign-off run unless the
source names one of the project's checks (`make checks-3.1`). Where
release 3.0's figure (runs g4 and h3) differs, it is in parentheses.

| target (requirements) | limit | tile | top | source |
| --- | --- | --- | --- | --- |
| setup at SS, 800 ps, 27 ps uncertainty, 5% OCV | slack >= 0 | +12.3 ps (+11.8) | +45.2 ps (+29.6) | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.1 ps | +7.0 ps (+7.1) | sign-off `slack` |
| flat timing with eight tiles, SS | slack >= 0 | | setup +12.3 ps (+15.5), hold +7.3 ps (+19.8) | `check-flat-ss` |
| flat timing with eight tiles, FF | slack >= 0 | | setup +205.8 ps (+187.1), hold +1.5 ps (+3.9) | `check-flat-ff` |
| tile-to-tile chain paths (896), SS and FF | slack >= 0 | | setup +398.3 ps (+381.6), hold +75.5 ps (+78.4) | `check-flat` |
| clock insertion across the hierarchy | <= 595 ps | | 337.4 ps at SS (318.3) | `check-flat-ss` |
| clock skew across the hierarchy | <= 100 ps | | 61.3 ps at SS (37.6) | `check-flat-ss` |
| throughput at C = 13 | >= 500 pixels per 1,000 clocks | 500 | 500 | sign-off `bench`, `FIGURE pixels_per_kclock` |
| outlines and pins | release 3.0's | 50.76 x 100.98 um, same pins | 431.62 x 160.11 um, same pins | sign-off `frozen` |
| tile utilization | 60% (59 to 61%) | 60.9% (60.7%) | | `check-mix` |
| SLVT share of cells | <= 28% at each level | 8.0% (5.8%) | 7.9% (4.5%) | `check-mix` |
| hold-buffer share of cell area | < 8% | 1.07% (0.93%) | 2.15% (2.54%) | `check-mix` |
| static IR drop per rail, 3% shared | tile 0.5%, top 2.5% | 0.336% (0.272%) | 0.993% (0.994%, estimate) | sign-off `ir` |
| spares as inserted | every one | 234 cells, 18 groups | 692 cells, 53 groups and the `cfg_clk` pair | `make spares-3.1` |
| control classes' setup reserve at SS | 45 ps planned | 193.0, 216.7 ps | 109.2, 73.5, 45.2 ps | `make report-control` |
| channels between tiles | <= 8 um | | 2.040 um | `check-array` |
| routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | pass | pass | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| routed netlist equal to the RTL | proof, no open point | equivalent | equivalent to release 1.1's RTL, spares cut out | `make equiv-final` |
| no unknown control output after reset | | | pass, 415 cycles | `check-xprop` |
| scan shift through every chain | | 2 chains of 1,588 | 21 chains, pass | `check-scan` |
| power at TT on the workload | | 11.64 mW (11.74) | 151.7 mW (152.1, estimate) | sign-off `power` |
| CI time | about 20 minutes | | 19 min 54 s, 7 of 7 steps, on a fresh clone of `e354a7f`, 4 threads, beside r12 (19 min 50 s for release 3.0) | `.ci/run` |

Building and testing
--------------------

The test command is `make ci`. It applies release 1.1's patches to a
copy under `build/`, and runs the model's unit tests (release 1.0's and
the patched model's), the `fma32` unit bench, the sign-off checks of the
sources (lock, design, bench, coverage, mutants) of release 1.0's top
and of release 3.1's tile and top, release 3.1's tile flow at 800 ps
through spare insertion, global placement and scan stitching with a gate
on its constraints, macros and supplies, equivalence of that netlist to
the RTL, early sign-off of release 3.1's tile and top on their placed
layouts, the floorplan checks of both placed layouts with a bad layout,
and the spare comparison of both placed layouts with a moved, a resized,
a loaded and a lost spare that must fail. The source checks of releases
1.1, 2.0 and 3.0 and of release 1.0's tile are not run, because release
3.1's levels read the same RTL and bench (release 1.0's tile the same
tile RTL); release 1.0's top keeps its own, with release 1.0's bench.

| command | what it does |
| --- | --- |
| `make signoff` | release 3.1 from a clean checkout: release 3.0's routed tile and top (whose outlines and pins it keeps), then release 3.1's tile and top to GDS, `signoff run --release` on both, the proofs, the project's checks with the spare comparison and the timing reports, and the views compared with release 3.0's |
| `make signoff-3.0`, `signoff-2.0`, `signoff-1.1`, `signoff-1.0` | the earlier releases as they were released |
| `make place-tile-3.1`, `gds-tile-3.1`, `place-3.1`, `gds-3.1`, `views-3.1` | release 3.1's tile and top stage by stage (`flow/README.rst`) |
| `make checks-3.1` | flat timing with all eight tiles at 800 ps, cell mix, tile array, four-state simulation, scan shift, `spares-3.1` and `reports-3.1` |
| `make spares-3.1`, `check-spares-bad LEVEL=... DEF=...` | the spare comparison of both final layouts, and its four bad copies |
| `make reports-3.1` | settling time, flat hold by path class, budget references, control reserve and the cost of a spare fix |
| `make report-leakage-3.1`, `report-classes LEVEL=... OUT=... SDC=... NAME=...` | leakage of releases 3.0 and 3.1 at TT and SS, and timing by path class |
| `make equiv-final` | proofs of release 3.1's routed tile and top against release 1.1's RTL (`equiv-final-3.0` for release 3.0) |
| `make spare-tables`, `picture-3.1` | the generated tables of the spare groups and the pictures under `doc/` |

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
| `doc/release.rst` | releases 3.1, 3.0, 2.0, 1.1 and 1.0: contents, targets, open points, how to rebuild |
| `doc/spares/` | generated tables of the spare groups of release 3.1 |
| `runs/runs.rst` | the table of layout runs and their records (`spares_3_1.rst`, `grade_3_0.rst`, `compact_2_0.rst`, `eco_1_1.rst`, `closure.rst`, `release.rst`) |
| `flow/README.rst`, `checks/README.rst` | the physical flow stage by stage, and the project's own checks |
