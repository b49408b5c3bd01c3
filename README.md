Westbury-BCI
============

Westbury-BCI is a perspective-correct FP32 attribute interpolator for a
GPU pixel front end, hardened on ASAP7 at 1.25 GHz (800 ps at SS,
0.63 V, 100 C) in releases 3.0 to 3.2.1 and at 1.125 GHz (888 ps) in the
releases before them. Eight identical tiles, one pixel each, sit in a
row above a strip that holds the quad queue, six 256x32 coefficient
SRAMs, the feeder, the result deskew, two 64x256 output SRAMs and the
register port. The feeder streams coefficient rows west to east through
the tiles; each tile evaluates its pixel's planes, forms the
barycentrics with one shared FMA and computes every attribute component
with two chained FMAs.

![Release 3.2.1's routed top: the eight tiles in a row above the strip, the six coefficient SRAMs and two output SRAMs in the strip, and the 54 spare groups in green](doc/images/westbury_3_2_1.png)

Status
------

This is release 3.2.1 (`doc/release.rst`), release 3.2's function with
two faults of its RTL mended and the top laid out again as a drop-in for
release 3.2: `cfg_rst_n` clears the register port's acknowledge
synchronizer, so a reset pulse of any length during an access leaves no
acknowledge to answer the next request, and with one attribute pipeline
a group takes max(12, 2C + 2) clocks, within the required
max(12, 2C + 3). `REVISION` still reads 0x00000032. The tile is release
3.1's, view for view; the top's LEF and pin list are release 3.2's
files. Figures come from layout run x2 with its sign-off run s5
(`runs/repair_3_2_1.rst`, sources of commit `9b534cb`, flow of
`1179d83`), with release 3.1's tile (run p1). Release run r21 (`make
signoff THREADS=4` on a fresh clone of `a916ffb`, 52 min 16 s) repeated
every figure, with release 3.1's tile views and views of the top equal,
date stamps aside, to those of run x2 (`runs/release.rst`).

Closed in release 3.2.1:

- the register port's acknowledge synchronizer cleared by `cfg_rst_n`
  (`sync_2ff_clear`), with a bench sweep of one- and two-cycle pulses at
  every edge from a request's registration to its acknowledge, for reads
  and writes, held and dropped requests, at four clock phases, with
  `GROUPS` counting around each due access edge (160 of 240 cases fail
  on release 3.2, all pass now);
- the one-pipeline feeder, with a bench test of the interval for every C
  from 1 to 29 in both configurations (fails on release 3.2 from C = 5),
  and the two-pipeline netlist shown to be the same file with and without
  the change (`make check-feeder-3.2`);
- the bench's held-read case after `cfg_rst_n` held to 4 to 12 cycles,
  as locked;
- crossing reasons that hold with `cfg_rst_n`, and notes beside the
  untrue reason of releases 1.0 to 3.1 (`doc/release.rst`, Known faults
  of releases 1.0 to 3.2);
- a new layout of the top with release 3.1's flow and spares, and a
  45 ps setup margin in its timing ECO so that every control class keeps
  the planned reserve; SIGNOFF PASS of `westbury_3_2` with the release
  bars, `[frozen]` ports, pins, pin order and outline against release
  3.1's routed top (which release 3.2 kept);
- the whole routed top proved against its RTL, the project's checks, the
  spare comparison and the views against release 3.2's;
- the interface and integration notes on `reg_rdata` under `cfg_rst_n`,
  the count window for each configuration, how handshake cycles are
  counted, what `STATUS` reflects, when a request that met `rst_n` is
  made, a stopped `cfg_clk`, a counter clear met by `cfg_rst_n`, and the
  rate of one-group triangles.

Open and noted:

- Release 3.2's metal-only change (`flow/metal_eco.tcl`,
  `eco/westbury_3_2/changes.tsv`, `eco/westbury_3_2/metal_change.mk`)
  is out of the build and CI; it runs at commit `b843f40`. Release 1.1's
  functional ECO still builds with `make signoff-1.1`, outside `make
  signoff` and CI.
- The mend assumes that the `clk` side drops its acknowledge within one
  `cfg_clk` cycle, which the specified clocks give with about 1.4 ns to
  spare.
- The worst flat hold from input ports is +5.3 ps at SS and +1.9 ps at
  FF (release 3.2: +6.4, +1.4).
- The one-gate fix costs of release 3.1's spares were not measured again
  on the new layout.
- Mutants that survive the bench: tile 1 and 30, top 12, 27 and 105
  (`doc/verification.rst`), the same mutants as release 3.2's.
- Releases 3.1, 3.0, 2.0, 1.1 and 1.0 were not rebuilt here: the one
  script they share that changed, `flow/eco_3_0.tcl`, repairs to 0 ps
  where no margin is set, and release 3.1's tile ECO gave the same
  database after the change.

Targets and results
-------------------

Figures come from run x2 with sign-off run s5, from the sign-off run
unless the source names one of the project's checks (`make checks-3.2`).
The tile's figures are release 3.1's (run p1). Where release 3.2's figure
of the top differs, it is in parentheses.

| target (requirements) | limit | tile | top | source |
| --- | --- | --- | --- | --- |
| setup at SS, 800 ps, 27 ps uncertainty, 5% OCV | slack >= 0 | +12.3 ps | +46.3 ps (+44.5) | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.1 ps | +6.6 ps (+7.1) | sign-off `slack` |
| flat timing with eight tiles, SS | slack >= 0 | | setup +12.3 ps, hold +5.3 ps (+6.4) | `check-flat-ss` |
| flat timing with eight tiles, FF | slack >= 0 | | setup +200.2 ps (+205.7), hold +1.9 ps (+1.4) | `check-flat-ff` |
| tile-to-tile chain paths (896), SS and FF | slack >= 0 | | setup +391.8 ps (+398.3), hold +70.2 ps (+75.5) | `check-flat` |
| clock insertion across the hierarchy | <= 595 ps | | 333.3 ps at SS (337.4) | `check-flat-ss` |
| clock skew across the hierarchy | <= 100 ps | | 55.8 ps at SS (61.3) | `check-flat-ss` |
| throughput at C = 13 | >= 500 pixels per 1,000 clocks | 500 | 500 | sign-off `bench`, `FIGURE pixels_per_kclock` |
| group interval with one attribute pipeline | max(12, 2C + 3) | | max(12, 2C + 2) (2C + 4 from C = 5) | `make test-pipes-3.2` |
| outlines, pins, pin order | release 3.2's | same views | 431.62 x 160.11 um, same pins | sign-off `frozen`, `make views-3.2-manifest` |
| tile utilization | 60% (59 to 61%) | 60.9% | | `check-mix` |
| SLVT share of cells | <= 28% at each level | 8.0% | 6.9% (7.9%) | `check-mix` |
| hold-buffer share of cell area | < 8% | 1.07% | 2.21% (2.15%) | `check-mix` |
| static IR drop per rail, 3% shared | tile 0.5%, top 2.5% | 0.336% | 0.990% (0.993%, estimate) | sign-off `ir` |
| spares as inserted | every one | 234 cells | 692 cells, none used | `make spares-3.2` |
| control classes' setup reserve at SS | 45 ps planned | 193.0, 216.7 ps | 75.3, 46.1, 53.0 ps (109.2, 73.5, 44.5) | `make reports-3.2` |
| channels between tiles | <= 8 um | | 2.040 um | `check-array` |
| routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | pass | pass | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| routed netlist equal to the RTL | proof, no open point | equivalent | equivalent, whole netlist | `make equiv-final` |
| no unknown control output after reset | | | pass, 415 cycles | `check-xprop` |
| scan shift through every chain | | 2 chains of 1,588 | 21 chains, pass | `check-scan` |
| power at TT on the workload | | 11.64 mW | 151.4 mW (151.7, estimate) | sign-off `power` |
| CI time | about 20 minutes | | 13 min 56 s (ci21 on `a916ffb`, 4 threads, beside release run r21) | `.ci/run` |

Building and testing
--------------------

The test command is `make ci`. It applies release 1.1's patches, and
release 3.2's and 3.2.1's on top of them, to copies under `build/`, and
runs the model's unit tests (release 1.0's and both patched models), the
`fma32` unit bench, the sign-off checks of the sources (lock, design,
bench, coverage, mutants) of release 1.0's top, release 3.1's tile and
top and release 3.2.1's top, release 3.1's tile flow at 800 ps through
spare insertion, global placement and scan stitching with a gate on its
constraints, macros and supplies, equivalence of that netlist to the RTL,
early sign-off of release 3.1's tile and top and of release 3.2.1's top
on their placed layouts, the floorplan checks of the placed layouts with
a bad layout, the spare comparison of the placed layouts with a moved, a
resized, a loaded and a lost spare that must fail, and release 3.2.1's
feeder netlist comparison and bench with one and two attribute
pipelines. The source checks of releases 1.1, 2.0 and 3.0 and of release
1.0's tile are not run, because release 3.1's levels read the same RTL
and bench (release 1.0's tile the same tile RTL); release 1.0's top keeps
its own, with release 1.0's bench.

| command | what it does |
| --- | --- |
| `make signoff` | release 3.2.1 from a clean checkout: release 3.0's routed tile and top, release 3.1's tile and top on them, then release 3.2.1's top on release 3.1's tile; `signoff run --release` on release 3.1's tile and release 3.2.1's top, the proofs, the project's checks with the spare comparison, the feeder's netlist, both pipeline configurations and the timing reports, and the views compared with release 3.2's |
| `make signoff-3.1`, `signoff-3.0`, `signoff-2.0`, `signoff-1.1`, `signoff-1.0` | the earlier releases as they were released; release 3.2's metal-only change is `make signoff` at commit `b843f40` |
| `make synth-3.2` to `final-3.2`, `gds-3.2`, `views-3.2` | release 3.2.1's top stage by stage (`flow/README.rst`) |
| `make checks-3.2` | flat timing with all eight tiles at 800 ps, cell mix, tile array, four-state simulation, scan shift, `spares-3.2`, `check-feeder-3.2`, `test-pipes-3.2` and `reports-3.2` |
| `make equiv-final` | proofs of release 3.1's routed tile and release 3.2.1's routed top, and the refutation of release 3.1's top against release 3.2.1's RTL (`equiv-final-3.1` for release 3.1) |
| `make spare-tables-3.2`, `picture-3.2` | the spare table and the picture of release 3.2.1's top under `doc/` |
| `make checks-3.1`, `spares-3.1`, `reports-3.1`, `spare-tables`, `picture-3.1` | the same for release 3.1 |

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
| `doc/release.rst` | releases 3.2.1, 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0: contents, targets, known faults, how to rebuild |
| `doc/spares/` | generated tables of the spare groups of release 3.1, of release 3.2's top with the spares that it uses, and of release 3.2.1's top |
| `runs/runs.rst` | the table of layout runs and their records (`repair_3_2_1.rst`, `revision_3_2.rst`, `spares_3_1.rst`, `grade_3_0.rst`, `compact_2_0.rst`, `eco_1_1.rst`, `closure.rst`, `release.rst`) |
| `flow/README.rst`, `checks/README.rst` | the physical flow stage by stage, and the project's own checks |
