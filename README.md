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

![Release 2.0's routed top, 431.6 x 160.1 um: eight tiles above the strip](doc/images/westbury_2_0.png)

Status
------

This is release 2.0 (`doc/release.rst`): release 1.1's function and
release 1.0's tile on a compact top of 431.62 x 160.11 um (69,107 um2,
goal 70,000), with the same pins in the same order on the same edges.
The two output SRAMs face each other, the channels are 2 um, the strip
49 um and the gap 3 um (`doc/plan.rst`, section Release 2.0 floorplan).
`make signoff` on a fresh clone of commit `621f460` (release run r4,
`runs/release.rst`) built the tile and the compact top, gave SIGNOFF
PASS with the release bars for `westbury_tile` (28 checks) and
`westbury_2_0` (31 checks, outline goal and pin order included), proved
both routed netlists, passed every project check and collected the
views, in 55 min 49 s on 8 threads. Its layout and figures are those of
runs t8 and c8 (`runs/compact_2_0.rst`), which the tables give. Later
commits add documents and records only. Release run r5 repeated it on a
fresh clone of `69aaf3b` with the same figures (54 min 28 s), and
`make signoff-1.1` and `make signoff-1.0` on a fresh clone of the same
commit signed off the earlier releases again, each view equal to its release
run's (`runs/release.rst`, runs r5 to r7).

Closed in release 2.0:

- the compact outline from the routing demand measured on release 1.1's
  layout (`make report-route`), with no global-route overflow (release
  1.1 left 22 tracks) and no routing violation;
- the top's flow and floorplan check chosen by settings of the level,
  with a bad case on release 2.0's outline;
- south port groups over their first registers: the farthest `quad_*`
  register 88 um from its pin (release 1.0: 199 um), `attr_*` 115 um
  (229 um);
- the top's clock tree rebuilt for the new tile positions, and the timing
  ECO that repairs port hold as sign-off counts it;
- sign-off of the tile and the compact top with the release bars, the
  proof of the routed netlist against release 1.1's RTL, flat timing with
  all eight tiles, the project's checks, hand-off views compared with
  release 1.1's, and CI;
- the review findings C1 to C4 and the suspected case
  (`doc/design_review.rst`); records in `runs/compact_2_0.rst`.

Open and noted:

- The output buffer's write register sits west of output bank 0, not
  between the banks as the plan first put it: a placement region pushed
  the output queue out and global routing overflowed (runs c2 to c4).
- The ECO of the compact top repairs hold at FF alone, which took setup
  at SS from +113.9 to +39.4 ps.
- The SRAMs have only a typical Liberty view, which sign-off uses at
  every corner, so timing through them and their power and drop are
  estimates.
- Sign-off's `rtl` check of the tile rests 394 of 9,636 compare points
  on random cycles; `make equiv-final` proves both routed netlists with
  no open point, with `scan_en` at 0 and each tile as a box in the top.
- Mutants that survive the bench: tile 1 and 30, top 11, 26 and 105
  (`doc/verification.rst`).
- The locked cell limits (56,000 a tile, 32,000 the top) are looser than
  the requirements' estimates, which the design does not pad to reach.
- Release 1.1's open points stand (`doc/release.rst`).

Targets and results
-------------------

Figures come from runs t8 (tile) and c8 (release 2.0's top), from the
sign-off run unless the source names one of the project's checks (`make
checks-2.0`). Where release 1.1's top (run e3) differs, its figure is in
parentheses.

| target (requirements) | limit | tile | top | source |
| --- | --- | --- | --- | --- |
| setup at SS, 888 ps, 27 ps uncertainty, 5% OCV | slack >= 0 | +25.8 ps | +39.4 ps (+30.4 ps) | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps | +7.8 ps (+6.4 ps) | sign-off `slack` |
| flat timing with eight tiles, SS | slack >= 0 | | setup +25.5 ps (+25.6), hold +17.6 ps (+9.6) | `check-flat-ss` |
| flat timing with eight tiles, FF | slack >= 0 | | setup +254.1 ps (+231.1), hold +5.1 ps (+2.6) | `check-flat-ff` |
| tile-to-tile chain paths (896), SS and FF | slack >= 0 | | setup +459.5 ps (+466.7), hold +72.8 ps (+73.9) | `check-flat` |
| clock insertion across the hierarchy | <= 595 ps | | 307.4 ps at SS (321.9) | `check-flat-ss` |
| clock skew across the hierarchy | <= 100 ps | | 49.3 ps at SS (54.9) | `check-flat-ss` |
| throughput at C = 13 | >= 500 pixels per 1,000 clocks | 500 | 500 | sign-off `bench`, `FIGURE pixels_per_kclock` |
| top outline | <= 70,000 um2 | 50.76 x 100.98 um, 60.5% | 431.62 x 160.11 um, 69,107 um2 (452.63 x 168.21, 76,137) | sign-off `goals` |
| pins | release 1.1's, same edges and order | | same | sign-off `frozen` |
| cells at first synthesis | 28,000 a tile, 16,000 the top (estimates) | 19,776 | 12,700 | synthesis |
| SLVT share of cells | <= 28% | 0.0% | 3.6% (4.8%) | `check-mix` |
| hold-buffer share of cell area | < 8% | 0.98% | 1.71% (2.00%) | `check-mix` |
| static IR drop per rail, 3% shared | tile 0.5%, top 2.5% | 0.331% | 0.923% (0.916%, estimate) | sign-off `ir` |
| channels between tiles | <= 8 um | | 2.040 um (5.064) | `check-array` |
| tile-to-tile nets straight, channel + 2 um | | | 896 of 896 straight, longest 2.064 um | `check-array` |
| routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | pass | pass | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| routed netlist equal to the RTL | proof, no open point | equivalent | equivalent to release 1.1's RTL | `make equiv-final` |
| no unknown control output after reset | | | pass, 415 cycles | `check-xprop` |
| scan shift through every chain | | pass | 21 chains, pass | `check-scan` |
| power at TT on the workload | | 10.31 mW | 136.6 mW (137.2, estimate) | sign-off `power` |
| CI time | about 20 minutes | | 17 min 45 s, 7 of 7 steps, on a fresh clone of `adbb1f0`, 4 threads (18 min 21 s on `621f460` beside r4) | `.ci/run` |

Building and testing
--------------------

The test command is `make ci`. It applies release 1.1's patches to a
copy under `build/`, and runs the model's unit tests (release 1.0's and
the patched model's), the `fma32` unit bench, the sign-off checks of the
sources (lock, design, bench, coverage, mutants) of the tile, of release
1.0's top and of release 2.0's top, the tile's flow through global
placement and scan stitching with a gate on its constraints, macros and
supplies, equivalence of that netlist to the RTL, early sign-off of
release 2.0's tile and top on their placed layouts, and the floorplan
checks of the tile and of release 2.0's top, each with its bad layout.
Release 1.1's source checks are not run, because release 1.1 reads the
same design, RTL and bench as release 2.0.

| command | what it does |
| --- | --- |
| `make signoff` | release 2.0 from a clean checkout: the tile and the compact top to GDS, `signoff run --release` on both, the proofs, the project's checks and the views compared with release 1.1's |
| `make signoff-1.1`, `make signoff-1.0` | the earlier releases as they were released |
| `make place-2.0`, `global-route-2.0`, `gds-2.0`, `views-2.0` | release 2.0's top stage by stage (`flow/README.rst`) |
| `make report-route ROUTE_LEVEL=westbury_2_0 ROUTE_STAGE=8_hold` | global-route usage by region and layer, tracks at vertical cuts and a congestion map |
| `make report-ports-2.0 report-hold-2.0` | port reach by port group and hold buffers by endpoint group |
| `make checks-2.0` | flat timing with all eight tiles, cell mix, tile array, four-state simulation, scan shift |
| `make equiv-final` | proofs of the routed tile and compact top against their RTL |
| `make check-floorplan-2.0 check-floorplan-2.0-bad` | the floorplan check on release 2.0's placed top and on a bad copy |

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
| `doc/release.rst` | releases 2.0, 1.1 and 1.0: contents, targets, open points, how to rebuild |
| `runs/runs.rst` | the table of layout runs and their records (`compact_2_0.rst`, `eco_1_1.rst`, `closure.rst`, `release.rst`) |
| `flow/README.rst`, `checks/README.rst` | the physical flow stage by stage, and the project's own checks |
