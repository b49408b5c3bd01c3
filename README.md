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

This is release 1.1 (`doc/release.rst`): release 1.0 with one change of
the register port, made as a functional ECO on release 1.0's routed top.
A counter written in the clock of a count now takes the written value
plus that count (`doc/interface.rst`, section Counter writes and
counts). The change lives in `eco/westbury_1_1/` as patches of the RTL,
the model and the bench, which make applies to a copy under `build/`,
so the checkout keeps release 1.0's sources. `make signoff` on a fresh
clone of commit `2271514` (release run r3, `runs/release.rst`) rebuilt
release 1.0 at both levels, ran the ECO on its top, gave SIGNOFF PASS
with the release bars for `westbury_tile` (28 checks) and for the
revised top `westbury_1_1` (31 checks, frozen layout and its goals
included), proved the routed netlists, passed every project check on
the revised top and wrote its views, in 60 min 56 s on 8 threads. Its
figures equal those of runs t8 and e3, which the tables give. Later
commits add documents, records, a bad case for the view comparison, the
ECO's picture and the name `equiv-final` for the proofs that `make
signoff` runs.

![Release 1.1's ECO: the 406 new cells, highlighted, among release 1.0's cells at the west end of the strip](doc/images/westbury_1_1_eco.png)

Release 1.1 signed off the tile of release 1.0 (run t8, unchanged) and
the revised top of run e3 (`runs/eco_1_1.rst`): `signoff run` gave
SIGNOFF PASS for `westbury_tile` and for `westbury_1_1` (whole run with
`--record`), the ECO's frozen figures met their goals (415 cells added,
233 removed, none moved or resized, 907 nets rerouted), the revised
top's routed netlist was proved equal to the patched RTL, and release
1.0's routed top was proved to differ from the patched RTL only in the
next state of the two counters (`make equiv-rev equiv-rev-start`).

Release 1.0 (`make signoff-1.0`) stays as it was. In r3's build its
rebuilt top had r2's GDS, netlist, LEF, Liberty and SPEF (date stamps
aside), and `signoff run signoff/westbury.toml --release` gave SIGNOFF
PASS (30 checks, record 16 of 16). `make signoff` on a
fresh clone of commit `87b8ec2` (release run r2, `runs/release.rst`)
rebuilt both levels, gave SIGNOFF PASS with the release bars at both
levels and passed every project check in 47 min 45 s on 8 threads, from
the layouts of runs t8 (tile) and w9 (top) in `runs/runs.rst`. The RTL
of release 1.0 is frozen at commit `94915f0` (see `doc/plan.rst`,
section RTL freeze), apart from the top's scan port width, which
`b870692` took from 19 to 21 chains. Nothing stands in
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
  `doc/design_review.rst`);
- placement with the ports in view and the tile's chain registers in
  bands at their edges, hold repair that pads no end that meets its
  margin (the top's hold buffers fell from 5.18% to 2.01% of cell area),
  an ECO hold margin set from the gap between the router's hold and
  sign-off's, four strip `clk` scan chains, proofs of both routed
  netlists against the RTL, and hand-off views with a self-contained SDC
  for each mode (`runs/closure.rst`).
- release 1.0: the hand-off views of both levels with a manifest, a
  self-contained SDC timed alone against sign-off, the integration notes
  and the release run (`doc/release.rst`, `runs/release.rst`).
- release 1.1: the register-port patch with its model and bench
  patches, directed collision trials that fail on release 1.0's RTL and
  pass on the patched RTL, the functional ECO stage on release 1.0's
  routed top, the revision's sign-off configuration with a frozen table
  and goals, the difference proofs, and the revision's views compared
  with release 1.0's (`runs/eco_1_1.rst`, `doc/verification.rst`).

Open and noted:

- Release 1.1's new counter logic sets the top's setup slack, +30.4 ps
  against release 1.0's +89.1 ps. Synthesis shares one adder between the
  written value and the count, and the ECO's repair may change only the
  new cells and the nets whose pins changed, so the buffers after the
  event registers stay as release 1.0 sized them (`runs/eco_1_1.rst`).
- The ECO rerouted 28 nets whose pins did not change (six of them clock
  nets), which the router moved while it cleared its violations. The
  goals allow 5% over the expected difference for those and for the
  repair's buffers.
- The collision trials place the `KILLED_PIXELS` count by a search with
  reads and rely on every group being accepted at the same point of the
  feeder's 12-clock issue cycle. At clock periods where `cfg_clk` is a
  whole multiple of `clk` with a factor in common with 12 they can't be
  placed and the run fails. No mutant of sign-off's draw falls on the
  changed lines of the register port.
- Sign-off's own `rtl` check of the tile rests 394 of its 9,636 compare
  points on 20,000 random cycles. `make equiv-final` proves the routed
  netlists of the tile and of release 1.1's top against the RTL with no
  open point (`make equiv-final-1.0` proves release 1.0's), with
  `scan_en` at 0 and the scan outputs left out (the scan-shift check
  covers the chains). The top's proof takes each tile as a box and
  checks no glitch or clock crossing (see `doc/verification.rst`).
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
- Flat FF hold is +2.6 ps on release 1.1 (+3.4 ps on release 1.0), at
  the port path `attr_ready` to `u_output.attr_valid`, because flat
  timing counts the port budgets from the mean arrival of every register
  of the chip, and the register nearest that mean moved with the ECO. The top's global route
  left 22 tracks of overflow, which detailed routing cleared.
- The hand-off SDC names one reference register for each clock, nearest
  the mean arrival at SS and FF, so its budgets can differ from
  sign-off's by a fraction of a picosecond (0.35 ps at most on t8 and
  w9). TT is not compared.

Targets and results
-------------------

Figures come from runs t8 (tile) and e3 (release 1.1's top), from the
sign-off run unless the source column names one of the project's checks
(`make rev-checks` on the same layouts). Where the top's figure of
release 1.0 (w9) differs, it is given in parentheses. Estimates rest on
the SRAMs' typical-only view (see `doc/integration.rst`).

| target (requirements) | limit | tile | top | source |
| --- | --- | --- | --- | --- |
| setup at SS, 888 ps, 27 ps uncertainty, 5% OCV | slack >= 0 | +25.8 ps | +30.4 ps (+89.1 ps) | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps | +6.4 ps | sign-off `slack` |
| flat timing of the top with eight tiles, SS | slack >= 0 | | setup +25.6 ps, hold +9.6 ps (+8.5 ps) | `check-flat-ss` |
| flat timing of the top with eight tiles, FF | slack >= 0 | | setup +231.1 ps (+231.9 ps), hold +2.6 ps (+3.4 ps) | `check-flat-ff` |
| tile-to-tile chain paths (896), SS and FF | slack >= 0 | | setup +466.7 ps, hold +73.9 ps (worst of both) | `check-flat` |
| clock insertion across the hierarchy | <= 595 ps | | 321.9 ps at SS | `check-flat-ss` |
| clock skew across the hierarchy | <= 100 ps | | 54.9 ps at SS | `check-flat-ss` |
| throughput at C = 13 | >= 500 pixels per 1,000 clocks | | 500 | sign-off `bench`, `FIGURE pixels_per_kclock` |
| tile outline and utilization | about 1:2, 60% | 50.76 x 100.98 um (5,125.7 um2, goal 5,180), 60.5% | | `check-mix`, sign-off `goals` |
| top outline | | | 452.63 x 168.21 um (76,137 um2, goal 76,900) | sign-off `size`, `goals` |
| cells at first synthesis | 28,000 a tile, 16,000 the top (estimates) | 19,776 | 12,700 (12,658) | synthesis |
| SLVT share of cells | <= 28% | 0.0% | 4.8% | `check-mix` |
| hold-buffer share of cell area | < 8% | 0.98% | 2.00% (2.01%) | `check-mix` |
| static IR drop per rail, 3% shared | tile 0.5%, top 2.5% | 0.331% | 0.916% (estimate) | sign-off `ir` |
| channels between tiles | <= 8 um | | 5.064 um | `check-array` |
| tile-to-tile nets straight, channel + 2 um | straight, <= channel + 2 um | | 896 of 896 straight, longest 5.088 um | `check-array` |
| routing layers | tile M1 to M6; top M1 to M7, power M8 and M9 | pass | pass | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| line and branch coverage | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| routed netlist equal to the RTL | proof, no open point | equivalent | equivalent to the patched RTL | `equiv-final-tile`, `equiv-rev` |
| release 1.0's top against the patched RTL | differs only at the two counters | | differs; equal with the 64 counter inputs cut | `equiv-rev-start` |
| ECO frozen figures | goals from the expected difference | | 415 added (goal 426), 233 removed (233), 0 moved, 0 resized, 907 nets rerouted (912) | sign-off `frozen`, `goals` |
| no unknown control output after reset | | | pass, 415 cycles | `check-xprop` |
| scan shift through every chain | | 2 chains of 1,579, pass | 21 chains, longest 1,579, pass | `check-scan` |
| power at TT on the workload | | 10.31 mW | 137.2 mW (estimate) | sign-off `power` |
| CI time | about 20 minutes | | 16 min 58 s on a fresh clone of `d6d0f81`, alone (17 min 43 s on `2271514` beside the release run), 4 threads | `.ci/run` |

Building and testing
--------------------

The test command is `make ci`. It applies release 1.1's patches to a
copy under `build/`, and runs the model's unit tests (release 1.0's and
the patched model's), the `fma32` unit bench, the sign-off checks of the
sources (lock, design, bench, coverage, mutants) of the tile, of release
1.0's top and of release 1.1's patched top, the tile's flow through
global placement and scan stitching with a gate on its constraints,
macros and supplies, equivalence of that netlist to the RTL, early
sign-off of both levels and the floorplan check. It took 16 min 58 s (7 of 7 steps passed) on a fresh
clone of commit `d6d0f81` with an empty `HOME` and 4 threads, and
17 min 43 s on commit `2271514` beside the release run of release 1.1 on 8.

| command | what it does |
| --- | --- |
| `make` | both levels through placement and their floorplan checks |
| `make final-tile final-top` | both levels through routing, ECO, GDS and views |
| `make signoff` | release 1.1 from a clean checkout: release 1.0 at both levels to GDS, the ECO on its top, `signoff run --release` on the tile and the revised top, the routed-netlist and difference proofs, the project's checks on the revised top, and its views compared with release 1.0's |
| `make signoff-1.0` | release 1.0 as it was released: both levels, `signoff run --release` on the tile and the top, proofs, checks and views |
| `make rev-sources`, `rev-synth`, `rev-expected`, `rev-eco`, `rev-gds`, `rev-views` | release 1.1 step by step: the patched copy, its synthesis, the expected difference, the ECO, GDS and views (see `flow/README.rst`) |
| `make equiv-rev equiv-rev-start` | the revised top against the patched RTL, and release 1.0's top against it, whole and with the counters cut (both part of `equiv-final`) |
| `make rev-checks rev-views-manifest` | the project's checks on the revised top, and its hand-off views with a manifest compared with release 1.0's |
| `make views` | release 1.0's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC by mode, pins) with a manifest, timed alone against sign-off |
| `make equiv-final` | proofs of the tile's and the revised top's routed netlists against their RTL, and the difference proofs of release 1.0's top (`equiv-final-1.0`: release 1.0's levels) |
| `make report-ports report-hold` | port reach by port group and hold buffers by endpoint group |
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
| `doc/integration.rst` | notes for chip integration: views, clocks, resets, pins, scan, power, physical, known limits |
| `doc/release.rst` | releases 1.1 and 1.0: contents, targets, open points, how to rebuild |
| `eco/westbury_1_1/` | release 1.1's patches of the register port, the model and the bench |
| `runs/eco_1_1.rst` | the functional ECO: expected and found difference, runs e1 to e3 |
| `runs/runs.rst` | the table of layout runs and their records |
| `flow/README.rst` | the physical flow, stage by stage |
| `checks/README.rst` | the project's own checks |
