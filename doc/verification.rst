Westbury-BCI verification
=========================

The block is verified against a reference model written from the
Westbury-BCI interface document. ``model/westbury_model.py`` computes
every output row bit for bit, and ``model/gen_cases.py`` writes the cases
that the testbench replays into ``tests/cases/`` (the format is in
``tests/cases/README.rst``). The testbench, ``tb/westbury_tb.sv``, drives
the setup and quad ports from two independent threads that honour each
record's dependency, checks every bit of every ``attr_*`` transfer in
order, and reads the counters through the register port at the end of a
case.

Bench runs
----------

Each run is one ``+test=`` plusarg. All runs together take about two
seconds in Verilator once built.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``workload``
     - workload
     - C = 13 sustained with ``attr_ready`` high; prints
       ``FIGURE pixels_per_kclock`` over 228 groups in steady state and
       asserts at least 500; gives the activity for power
   * - ``mixed``
     - mixed
     - triangles of different C back to back (R1), back-to-back setup
       writes that can land find ``setup_ready`` high (R2), one- and
       two-group triangles alternating sets (R3)
   * - ``sizes``
     - sizes
     - group interval max(12, C + 3) at C = 1, 9, 13 and 29
   * - ``backpressure``
     - sizes
     - ``attr_ready`` low for 2,000 clocks inside the C = 1 and C = 29
       streams, then random (R5)
   * - ``kill``
     - kill
     - every kill case of 1/w, partly and fully uncovered quads (R11),
       arithmetic corners, random ``attr_ready``
   * - ``edge``
     - edge
     - slots with C = 0, a quad and a write at the same edge, rewrites
       while groups are queued, coordinates at the 14-bit limit
   * - ``reset``
     - workload, reset_after
     - ``rst_n`` for 30 clocks in mid-traffic with valid held (R6), a
       one-clock pulse in mid-traffic (R8), then a complete case whose
       first write is offered in the first cycle after ready rises (S1)
   * - ``regs``
     - reset_after
     - reset values, unmapped addresses, counter wrap, ``FEED_ENABLE``,
       ``rst_n`` mid-handshake for a read and a write (R7),
       ``cfg_rst_n`` mid-handshake, an access in the first cycle after
       each reset, handshake timing bounds; from release 3.2.1 also the
       ``cfg_reset`` sweep (`Release 3.2.1`_)
   * - ``minimum``
     - minimum
     - groups every 12 clocks exactly (R13)
   * - ``random``, seeds 1 and 2
     - random
     - random triangles, C, slots, coverage, gaps and ``attr_ready``,
       counters read in mid-traffic, ``cfg_rst_n`` pulses under traffic
   * - ``arith``
     - arith
     - a rewrite of slot 4 staged behind a full queue of its groups with
       ``attr_ready`` held low (``STATUS`` read there), then random
       ``attr_ready``, planes that cancel to a few bits at a pixel,
       components that leave the low bits of b1 x d1, and zero partial
       sums with an exact tie in b2 x d2

Every run also checks the valid/ready hold rule at the attribute port,
that no output is unknown once out of reset, that ready and valid are 0
from the first edge that samples ``rst_n`` low, and the handshake rules.

Project tests outside sign-off
------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - command
     - what it checks
   * - model unit tests
     - ``python3 -m pytest model/``
     - the arithmetic corners of the interface document, and the seed
       table's endpoints
   * - ``fma32`` unit bench
     - ``make test-fma``
     - 4,000 model vectors through ``fma32``, every result bit, one
       result per clock
   * - one-pipeline build
     - ``make test-one-pipe``
     - the bench built with ``WESTBURY_ATTR_PIPES`` = 1 (R12), on
       release 1.0's RTL
   * - both configurations, release 3.2.1
     - ``make test-pipes-3.2``
     - ``intervals`` with one and two pipelines, and the one-pipeline
       ``workload``, ``mixed``, ``sizes`` and ``minimum`` runs
   * - two-pipeline netlist
     - ``make check-feeder-3.2``
     - the top synthesized with release 3.2's feeder and with release
       3.2.1's gives the same netlist file

Assertions in the RTL check that a row reaches tile 7's west register 17
clocks after its SRAM read (the limit is 19), that two divide operations
never issue in one clock, and that no queue, stage or buffer overflows.

What the bench cannot see
-------------------------

The exact clock at which a staged write lands or the internal reset
ends is not visible at the ports, so the back-to-back write check (R2)
covers only writes that are known to be able to land. That coefficient
rows survive ``rst_n`` is not checked. ``KILLED_PIXELS`` is checked at the
end of a case, so counting at another row of the same group would not
be seen. Scan, clock gating and timing are covered by the layout checks,
not by the bench.

Mutants
-------

The sign-off mutant check is run on the tile (``signoff/westbury_tile.toml``,
with the mutants placed in tile 0, so only lane 0 can show them) and on the
top. With the ``arith`` run both levels pass:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - tile
     - 28 of 30 (25 without ``arith``)
     - 20 of 20
     - 2
   * - top
     - 28 of 30 (27 without ``arith``)
     - 19 of 20
     - 3

``arith`` catches four mutants that the other runs miss: the carry-in of
the first attribute FMA's subtraction with its sticky bit inverted, the
second attribute FMA's sticky bit taken for a zero addend, one pair of the
divide FMA's leading-zero tree stuck at nonzero (magnitude bits 13 and 12,
so a result whose leading one lies below bit 12 becomes zero), and bit 4 of
slot 4's group count stuck at 0. None of the survivors below can change
an output, for the reasons given.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why it survives
   * - tile
     - ``issue_b2`` stuck at 1 in the divide FMA's issue valid
       (``divide_engine``)
     - The FMA then also runs in idle clocks, on all-zero operands. Every
       result is taken exactly five clocks after its operation issues, so
       the extra results are never read, and the FMA's output valid only
       feeds an assertion. The stage clocks no longer stop, which changes
       power only.
   * - tile
     - lost reset of ``issue_p1`` (``divide_engine``)
     - Without the reset the flag can be set only in the first clock of a
       reset, from the schedule state before it. The top holds the
       internal reset for at least four clocks, the reset schedule clears
       the flag in the second, and the FMA's valid bits are held at 0
       meanwhile, so no operation comes out of the reset.
   * - top
     - bit 4 of the ``group_state`` write pointer inverted in tile 2
     - The bit then toggles in every clock without a write. Every group is
       written in clock 40 of its schedule, and schedules start a multiple
       of 12 clocks after the end of reset, so each write falls on an even
       clock count, where the pointer is still one-hot. No write reaches a
       second entry.
   * - top
     - bit 0 of the addend field's padding set in ``fma32``
     - The bit is in the field only when the addend is not shifted, that
       is when it dominates. Its extra LSB can change the rounding only
       through a carry across the bits below the guard bit, which needs a
       product of exactly 1 LSB, while a nonzero product of two normalized
       significands is at least 2^46. The result is the same for every
       input.
   * - top
     - a deskew stage's valid bit stuck at 1 (lane 0, stage 9)
     - The valid bit only gates the next stage's data clock, so data still
       moves one stage per clock. The mutant changes power, not function.

Equivalence
-----------

The equivalence checker proves gate netlists of both levels equal to the
RTL. Its jobs and the make targets that run them are in ``tools/`` (see
``tools/README.rst``). Every job holds ``scan_en`` at 0 and leaves the
scan outputs out of both designs, because the RTL ties them off. The
scan chains are covered by the scan-shift check instead. Registers of
the netlist need not pair one to one with the RTL's, and every power-up
state of the netlist must act as some power-up state of the RTL.

``make equiv-tile``, which CI runs, proves the scan-stitched tile
(``5_scan_stitch.odb``) with the stages of a second synthesis as hints.

Routed netlists
~~~~~~~~~~~~~~~

``make equiv-final-1.0`` proves the final netlist of each level of
release 1.0 against its RTL. It runs ``equiv-final-tile`` and
``equiv-final-top``. For release 1.1, ``make equiv-final`` runs
``equiv-final-tile`` and the targets of section Release 1.1. Each writes
the netlist from the level's ``final/final.odb`` under ``$(BUILD)``, so
the clock tree, the timing repair and the ECO stage's hold buffers are
all in it. Tap and fill cells have no signal pin and are left out. The
targets read only the final database and the RTL and never rebuild the
layout, so you build it first (``make final-tile final-top``, or
``make signoff``) from the RTL of your checkout. A layout whose ports
differ from the RTL's is refused. A missing database, a refused input,
an undecided result, a run over its budget of 900 s and a difference
all fail the target. The work folders are ``$(BUILD)/equiv/final/<level>``, with the
checker's log in ``run.log``.

.. list-table::
   :header-rows: 1

   * - setting
     - tile
     - top
   * - netlist
     - ``westbury_tile/final/final.odb``
     - ``westbury/final/final.odb``
   * - RTL
     - the files of ``designs/westbury_tile.json``
     - the files of ``design.json``
   * - clocks
     - ``clk``
     - ``clk`` and ``cfg_clk``
   * - inputs held
     - ``scan_en`` = 0
     - ``scan_en`` = 0
   * - outputs left out
     - ``scan_out``
     - ``scan_out``
   * - boxes, compared at their pins
     - none
     - 8 ``westbury_tile``, 6 ``fakeram7_256x32``, 2 ``fakeram7_64x256``
   * - glitch and crossing guard
     - on
     - off

The tile is a box in both designs of the top, so the top's proof takes
each tile as equal to its RTL and relies on ``equiv-final-tile`` for
that. The SRAMs, which only the top holds, are boxes in both designs
too, and their contents are not modelled. The checker's guard against glitches on
clocks and resets and against clock-domain crossings cannot be used with
two clocks, so it is off at the top. Glitches and crossings at the top
are not checked by this proof.

The first runs were made with ``THREADS=4`` on the t6 and w7 layouts
(as rebuilt by the release run of commit ``c40028b``) against the
frozen RTL of ``94915f0``, and the second on the kept layouts t8 and w9
against the RTL with 21 scan ports. The top's netlist of w7 includes the
580 hold buffers of its ECO stage, and that of w9 the 38 of its own.
Time and peak memory are the checker's own figures. Repeated runs of
each proof differed from these by up to 2 s and 15 MB.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - cells
     - compare points (RTL, netlist)
     - box pins
     - open points
     - result
     - time
     - peak memory
   * - tile
     - t6
     - 21,167
     - 207, 12,839
     - 0
     - 0
     - equivalent
     - 15 s
     - 421 MB
   * - top
     - w7
     - 19,402
     - 2,426, 23,466
     - 1,876
     - 0
     - equivalent
     - 12 s
     - 371 MB
   * - tile
     - t8
     - 21,123
     - 207, 12,839
     - 0
     - 0
     - equivalent
     - 22 s
     - 476 MB
   * - top
     - w9
     - 18,365
     - 2,426, 23,466
     - 1,876
     - 0
     - equivalent
     - 22 s
     - 387 MB

Both proofs were decided at the first attempt and need no hints. With
the staged synthesis as hints the tile took 6 s instead of 13 s, which
does not pay for a second synthesis in the target.

``make equiv-final-bad`` checks that a wrong netlist fails. It turns
the first AND2 of the routed tile into an OR2 (instance ``_20721_`` in
t6) and passes only if the checker finds a difference. On t6 it did, at
``result_data[0]``, in 36 s. By hand, an OR2 in place of an AND2 in the
top and two swapped ``chain_in_data`` pins of ``u_tile1`` were also
found to differ.

Release 1.1
-----------

Release 1.1 keeps a counter write in the clock of a count (see the
interface document, section Counter writes and counts). Its RTL, model
and bench are release 1.0's with the patches of ``eco/westbury_1_1/``
applied to a copy under ``build/westbury_1_1/src/`` (``make
rev-sources``), and ``signoff/westbury_1_1.toml`` judges that copy.

The model patch adds ``counter_write``, which gives the written value
plus the count that lands at the access edge, modulo 2^32, and the case
``collide``: slot 5 with C = 1, one group with all eight pixels covered
and five of them killed, and a table of twelve trials in
``collide.trials``. Each trial names a counter, a written value (a
clear, 0xFFFFFFFE for ``KILLED_PIXELS`` and 0xFFFFFFFF for ``GROUPS``,
so that the sum wraps), the count edge one clock before, at or one clock
after the access edge, and the value that ``counter_write`` gives.
``model/test_counters.py`` adds 18 unit tests of the rule.

The bench patch adds the trials to the ``regs`` run, so the bench still
has twelve runs. The bench measures both clocks and predicts the access
edge of each request from the rule of the interface document, skipping
any ``cfg_clk`` edge with a ``clk`` edge within 50 ps. It finds the
clock of the ``KILLED_PIXELS`` count after a group's acceptance by a
binary search with reads, accepting every group at the same point of the
feeder's 12-clock issue cycle, and then checks with reads on both sides
of the found edge that the count lands there again. The ``GROUPS`` count
is placed by the clock at which the bench takes the group's last row.
Each trial writes the counter, reads it back and compares the value with
the case's. The ``regs`` run grew from 4,900 to 10,400 clocks, and the
twelve runs from 2.1 s to 2.4 s of simulation.

The trials were run once on each RTL, with the patched bench and model:

.. list-table::
   :header-rows: 1

   * - RTL
     - result of ``+test=regs``
   * - release 1.0 (``rtl/reg_port.v``)
     - fails the four trials at offset 0, for example ``BENCH FAIL:
       collide: KILLED_PIXELS written with 00000000, count of 5 at offset
       0: reads 00000000, expected 00000005``; the eight trials at
       offsets -1 and +1 pass
   * - release 1.1 (patched)
     - all twelve trials pass, then ``BENCH PASS``

Only the trials at offset 0 tell the releases apart, since a count one
clock before the write is overwritten and one clock after it adds to the
written value in both. The search relies on the bench accepting every
group at the same point of the issue cycle, which holds while no
``rst_n`` falls between the search and the trials. Where ``cfg_clk`` is
a whole multiple of ``clk`` with a factor in common with 12, no trial
can be placed and the run fails with ``no cfg_clk edge gives an access
edge``. Sign-off runs the bench at 0.888 ns only.

The source checks of ``signoff/westbury_1_1.toml`` (``--only
function``) passed on the patched sources: 12 bench runs, gate
simulation of the synthesized and the routed netlist (24 items), line
coverage 100% (674 lines) and branch coverage 100% (304 branches), and
mutants 28 of 30 and 19 of 20 in control logic caught. The survivors
are release 1.0's top survivors 11, 26 and 105, for the reasons given
above. No mutant of the draw falls on the changed lines of
``reg_port.v``, which the collision trials cover.

The revision's equivalence targets are in ``tools/equiv.mk``:

.. list-table::
   :header-rows: 1

   * - target
     - netlist, reference
     - expected and found
   * - ``equiv-rev``
     - release 1.1's routed top, patched RTL
     - equivalent, 0 open points
   * - ``equiv-rev-start``
     - release 1.0's routed top, patched RTL
     - not equivalent (a witness of 1,772 frames reads ``reg_rdata[0]``)
   * - ``equiv-rev-start``
     - the same, with the data inputs of ``u_regs.killed_pixels`` and
       ``u_regs.groups`` driven from new ports in both
     - equivalent, 0 open points
   * - ``equiv-rev-start-bad``
     - the same, with only ``u_regs.killed_pixels`` cut
     - not equivalent

Together the second and third rows show that the patch changed the next
state of the two counters and nothing else. The first three rows ran on
the layout of run e3 (``runs/eco_1_1.rst``).

Release 2.0
-----------

Release 2.0 runs release 1.1's RTL, model and bench unchanged on a new
top layout, so its function is verified as release 1.1's. The bench is
the locked one (``signoff lock`` compares it). What is new is the layout,
and it is covered by:

- sign-off of ``signoff/westbury_2_0.toml`` on run c8, whose bench,
  gate-level, coverage and mutant runs use the compact top's netlist
  (SIGNOFF PASS, 30 checks, ``runs/compact_2_0.rst``);
- ``make equiv-2.0``, part of ``equiv-final-2.0`` (``equiv-final``
  until release 3.0): the compact top's routed
  netlist against the patched RTL, with the same settings as the top's
  proof above (EQUIVALENT, 0 open points on c8);
- ``make checks-2.0``: flat timing with all eight tiles at SS and FF,
  cell mix, tile array, four-state simulation and scan shift through the
  21 chains on the compact top;
- ``make check-floorplan-2.0`` and its bad copy, in CI.

Mutant survivors are release 1.1's (top 11, 26 and 105), since the RTL
and bench are the same.

Release 3.0
-----------

Release 3.0 runs release 1.1's RTL, model and locked bench at 800 ps.
Its design descriptions (``make design-3.0``) give ``clk`` 0.8 ns, so
sign-off's bench, gate-level and mutant runs use that period. The new
layouts are covered by:

- sign-off of ``signoff/westbury_tile_3_0.toml`` on run g4 and
  ``signoff/westbury_3_0.toml`` on run h3 (SIGNOFF PASS, 28 and 30
  checks, ``runs/grade_3_0.rst``), each with ``[frozen]`` holding the
  outline and pins to release 2.0's routed layout;
- ``make equiv-final``: release 3.0's routed tile against the tile
  files of the patched copy (EQUIVALENT, 207 RTL compare points, 0 open)
  and its routed top against the patched RTL with the tiles and SRAMs as
  boxes (EQUIVALENT, 2,426 RTL compare points, 0 open);
- ``make checks-3.0``: flat timing with all eight tiles at 800 ps at SS
  and FF, with every chain path, cell mix, tile array, four-state
  simulation and scan shift through the 21 chains;
- ``make equiv-tile EQUIV_TILE_LEVEL=westbury_tile_3_0``, the stitched
  tile of release 3.0 against the RTL, and the floorplan checks of both
  levels with the top's bad copy, in CI.

Mutant survivors are release 1.1's (top 11, 26 and 105), and the tile's
1 and 30, since the RTL and bench are the same.

Release 3.1
-----------

Release 3.1 runs release 3.0's RTL, model, bench and constraints on
layouts with spare cells. Its new layouts are covered by:

- sign-off of ``signoff/westbury_tile_3_1.toml`` on run p1 and
  ``signoff/westbury_3_1.toml`` on run q2 (SIGNOFF PASS, 28 and 30
  checks with ``--record``, ``runs/spares_3_1.rst``), with ``[frozen]``
  holding the outline, pins and pin order (and the top's ports) to
  release 3.0's routed layouts. Sign-off's own proof passed on both full
  netlists, spares included, with the scan ``[[inserted]]`` entry of
  release 3.0 and no entry for the spares;
- ``make equiv-final``: the routed tile against the patched tile files
  (EQUIVALENT, 207 RTL compare points, 0 open) and the routed top against
  the patched RTL with the tiles and SRAMs as boxes (EQUIVALENT, 2,426
  RTL compare points, 0 open). Both take synthesis's stages as hints,
  which the checker follows but does not believe. On the whole routed
  netlists both proofs stayed undecided, because the spare flops pair
  with no register of the RTL. The tile then proved with the hints. The top's copy of the netlist leaves the 692
  spare cells out and holds the 48 chain nets that spare flops drove at
  0. With ``scan_en`` held at 0 those nets reach only unselected scan
  inputs, which the spare comparison checks;
- ``make spares-3.1``: every spare's master, place, orientation, FIXED
  status and connections in both final layouts against the insertion
  lists, and ``check-spares-bad``, which must fail a moved, a resized, a
  loaded and a lost spare (run on the placed and the final layouts, and
  in CI on the placed ones);
- ``make checks-3.1``: flat timing with all eight tiles at SS and FF
  with every chain path, cell mix, tile array, four-state simulation and
  scan shift through the 21 chains, 55 spare flops of the top and 18 of
  each tile among them, and the timing reports (settling time, flat
  hold by class, budget references, control reserve, the cost of a
  spare fix);
- the bad cases of the reports (``make reports-bad``,
  ``report-spare-fix-bad``), each failing with its expected line.

Sign-off's structure check reports no constant output at the spare
flops, since each ``QN`` follows ``SI`` in shift, and an ``[[allow]]``
that names them fails as matching no finding, so none is listed. Mutant
survivors are release 3.0's, since the RTL and bench are the same.

Release 3.2
-----------

Release 3.2 adds ``REVISION`` at 0x10 (0x32) to release 1.1's sources by
the patches in ``eco/westbury_3_2/``, which make applies to a copy under
``build/westbury_3_2/src``. The model gains ``register_read`` and
``register_write`` with their unit tests (``model/test_registers.py`` in
the copy), and the bench's ``regs`` run gains ``regs_revision``:

- 0x10 reads 0x32 at reset, after writes of all ones and all zeros to it,
  after writes of both counters, and between and after reads of every
  other register;
- each address one bit away from 0x10 (0x00, 0x11, 0x12, 0x14, 0x18,
  0x30, 0x50, 0x90) reads its own value, each between two reads of 0x10;
- a write to 0x10 is acknowledged and changes no register;
- after a read of ``KILLED_PIXELS`` (bit 1 at 0), 0x10 waits on
  ``reg_addr`` for 8 ``cfg_clk`` cycles with ``reg_req`` low, and
  ``reg_ack`` and ``reg_rdata`` must not move before the read of 0x10.

On the patched sources sign-off's ``design``, ``bench`` (16 items),
``coverage`` (100% of 675 lines and 305 branches) and ``mutants`` (28 of
30, 19 of 20 in control logic) pass, with release 3.1's survivors (top
11, 26 and 105). The draw of mutants did not touch the new case item, so
it was mutated by hand in a scratch copy and ``regs`` run on each: all 32
single-bit changes of the value, all 8 of the address, the item removed,
and 0x32 as the default were caught. Two hand mutants survive, because
the ports can't show them: one that loads ``read_data`` whenever 0x10
sits on the address, and one that clears it on a write to 0x10. The
first is the hazard of review finding F2, which only the proofs see, and
``reg_rdata`` after a write is not specified. The bench fails, as it
must, on release 3.1's register port (``REVISION reset value: register
0x10 reads 00000000``) and on a decode that ignores ``cfg_addr[5]``
(``address 0x30 ... reads 00000032``).

The changed layout is covered by:

- sign-off of ``signoff/westbury_3_2.toml`` (SIGNOFF PASS, 30 checks with
  ``--record``, run s2 in ``runs/revision_3_2.rst``), with ``[frozen]`` on
  every routing and cut layer and the 28 changed nets excepted, and its
  ``equiv`` of the routed netlist against the patched RTL's synthesis;
- ``make equiv-final``: release 3.1's tile against release 1.1's tile
  files, release 3.2's whole routed top against the patched RTL
  (EQUIVALENT, 2,426 RTL compare points, 0 open, with synthesis's stages
  as hints), and release 3.1's routed top against the same RTL, which must
  be refuted (NOT-EQUIVALENT, first at ``reg_rdata[1]``);
- ``make spares-3.2``: every unused spare as inserted and every used one
  on the nets that the change list gives, with ``spares-bad-3.2``, which
  moves one used input onto another net and must fail;
- ``make checks-3.2``: flat timing with all eight tiles at SS and FF,
  cell mix, tile array, four-state simulation, scan shift through the 21
  chains, and the timing reports.

Unlike release 3.1's, the whole routed top proved with its spares in it,
in about 20 s. Release 3.1's whole routed top, tried again with its hints
in a scratch folder, also proved in about 20 s, where the attempt of
release 3.1 had stayed undecided; ``equiv-3.1`` is left as it was, with
the spares cut out of its copy.

Release 3.2.1
-------------

Release 3.2.1 applies ``eco/westbury_3_2_1/rtl.patch`` and
``bench.patch`` on top of release 3.2's patches. The bench gains two
tests, each making its own traffic:

- ``cfg_reset``, which the ``regs`` run also runs after a reset of its
  own, so that sign-off runs it within its 12 runs. R is the ``cfg_clk``
  edge that registers a request, and an undisturbed access acknowledges
  at R + 3. ``cfg_rst_n`` pulses of one and of two cycles have their
  first low sample at R, R + 1, R + 2, R + 3 and R + 4 (where ``reg_ack``
  is already 1), for a read and for a write of ``GROUPS``, with the
  request held through the reset, dropped and raised again as
  ``cfg_rst_n`` rises, or dropped and raised one cycle later. Each case
  then reads ``CONTROL`` and ``GROUPS``. The 60 cases run at four phases
  of ``cfg_clk`` against ``clk`` (R 0.087 to 0.687 ns before a ``clk``
  edge), 240 in all. Every acknowledge must rise 4 to 12 cycles after its
  own request and fall 3 to 8 cycles after the drop, and ``reg_ack`` must
  stay 0 through the reset and any gap after it. With ``attr_ready``
  opened around the due access edge, ``GROUPS`` counts at every one of
  the six ``clk`` edges around it, so each read must return the count
  just before its due access edge and each write of W must end as W plus
  the counts from that edge on.
- ``intervals``, for every C from 1 to 29: the slot's setup, 68 groups
  back to back with ``attr_ready`` high, and the mean interval over
  groups 20 to 56, which must not exceed max(12, C + 3) with two
  pipelines or max(12, 2C + 3) with one, with no slack. The window spans
  three repeats of the frame pattern, so its mean is the interval
  exactly. It runs in ``make test-pipes-3.2`` with both configurations,
  beside the one-pipeline ``workload``, ``mixed``, ``sizes`` and
  ``minimum`` runs.

On release 3.2's sources ``cfg_reset`` fails 160 of its 240 cases (early
acknowledges, and reads and writes made 6 to 12 or more clocks after
their due edge), and ``intervals`` with one pipeline fails for every C
from 5 to 29 (14.00 clocks at C = 5 against 13). On release 3.2.1's
sources both pass. The measured intervals are 12 clocks up to C = 5 and
2C + 2 from C = 6 with one pipeline, and 12 up to C = 9 and C + 3 from
C = 10 with two. Every other bench run passes with both configurations.

On the patched sources sign-off's ``design``, ``bench`` (16 items),
``coverage`` (100% of 682 lines and 307 branches) and ``mutants`` (28 of
30, 19 of 20 in control logic) pass, with the survivors above. The draw
did not reach the new logic, and the one-pipeline branch is not built
with two pipelines, so it was mutated by hand in scratch copies: the
synchronizer with only its first stage cleared, or only its second, each
fails ``cfg_reset``; the clear removed is release 3.2's register port;
and a feeder that spaces no component rows trips the attribute engine's
assertion that a first and a second FMA never share a clock.
