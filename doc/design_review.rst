Westbury-BCI design review
==========================

The plan was reviewed before design work against the requirements alone.
Each finding below was worked through as a concrete case, and the plan
was corrected where the case failed. The last column names the bench
run, assertion or layout run that covers the case. Bench runs are the
``+test=`` runs of ``tb/westbury_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - A global component count sampled at issue gives queued groups of
       the old triangle the new C; with 16 groups of C = 13 queued and C
       changed to 4, 120 pixels lose nine components and ``attr_last``
       moves.
     - serious
     - C is kept for each slot and updated when the write lands.
     - ``test=mixed`` (triangles of different C back to back)
   * - R2
     - A one-entry setup stage with a registered empty flag takes a
       write only every other clock, so one-group triangles reach 0.25
       pixel per clock.
     - serious
     - Two-entry stage, one write per clock.
     - ``test=mixed``, assertion on back-to-back setup writes
   * - R3
     - Blocking writes for a whole set while any group of that set is in
       flight limits one- and two-group triangles at C = 13 to 0.22 to
       0.38 pixel per clock.
     - serious
     - Ownership for each slot; a write lands in any clock in which the
       feeder does not read its set.
     - ``test=mixed`` (one- and two-group triangles alternating sets,
       interval measured)
   * - R4
     - 740 ps of logic a stage leaves out OCV and the scan flop, so every
       FMA stage misses by 20 to 60 ps.
     - serious
     - About 680 ps of logic a stage; five FMA stages; D is a constant
       shared by feeder and tile.
     - placed timing at SS with scan flops, OCV and uncertainty, both
       levels (runs/)
   * - R5
     - Issuing when "C entries are free" counts rows not yet written: at
       C = 29 with ``attr_ready`` low, six groups (174 rows) enter 128
       entries; at C = 1 the group FIFO would need 128 entries.
     - serious
     - Credit counter debited by C at issue; group FIFO of eight in the
       issue condition.
     - ``test=backpressure`` (C = 1 and C = 29, ``attr_ready`` low for
       long)
   * - R6
     - Ready outputs taken from queue state are high during reset and in
       its last cycle, so transfers are accepted and then discarded.
     - serious
     - Ready flops low in reset, rising one clock after it ends.
     - ``test=reset`` (sources hold valid through reset; access in the
       first cycle after)
   * - R7
     - ``rst_n`` alone during a register read clears the acknowledge
       while ``reg_req`` is high and repeats the read, so a later access
       receives the wrong acknowledge and data.
     - serious
     - The handshake is kept out of ``rst_n``.
     - ``test=regs`` (``rst_n`` mid-handshake, read and write)
   * - R8
     - A one-clock ``rst_n`` pulse resets the strip one clock before the
       tiles, so a result enters the freshly reset buffer and every later
       group is paired with the wrong rows.
     - serious
     - Reset stretched to at least four clocks and delivered with equal
       depth to strip and tiles.
     - ``test=reset`` (one-clock pulse in mid-traffic)
   * - R9
     - 28,000 cells with about 2,000 scan flops need about 3,770 um2, 75%
       of a 50 x 100 um tile.
     - serious
     - Outline set from the first synthesis with scan flops and the
       growth seen at placement.
     - first synthesis and placement, utilization check (runs/)
   * - R10
     - 780 SRAM inputs with 50 ps hold need 1,200 to 2,300 hold buffers,
       over the top's 8% cap.
     - serious
     - SRAMs clocked about 50 ps ahead of their drivers.
     - hold-buffer area check at the top after routing
   * - R11
     - Tiles cannot zero uncovered pixels, since the chain carries no
       coverage, and the killed count would include uncovered pixels.
     - minor
     - Lanes zeroed in the strip from the group FIFO's coverage; only
       covered kills counted.
     - ``test=kill`` (partly covered quads)
   * - R12
     - With one attribute pipeline and a four-stage FMA, each second FMA
       lands on a later component's first FMA.
     - minor
     - Five-stage FMA puts the second FMA on an odd offset. With one
       pipeline, component rows never go out in consecutive clocks and
       always start on an odd clock of the frame, so any two are an even
       number of clocks apart.
     - bench built with one pipeline (``make test-one-pipe``, ``make
       test-pipes-3.2``), and the attribute engine's assertion
   * - R13
     - A fixed schedule collides across groups unless all twelve
       operations take distinct slots modulo 12, and plane operands must
       outlive the next group's rows.
     - minor
     - Modulo-12 slot table; two register sets alternate between groups.
     - ``test=minimum``, assertion in ``divide_engine``
   * - S1
     - After a one-clock ``rst_n`` pulse with the block idle, the first
       write after reset is accepted at edge 1 and erased by the
       delivered reset at edge 2, with no sign of the loss.
     - serious
     - Ready outputs, ``attr_valid`` and register access are cleared
       from the sampled ``rst_n`` and held until the delivered reset
       ends.
     - ``test=reset`` (transfer offered through and right after a
       one-clock pulse)
   * - S2
     - FP32 flush and NaN rules allow two readings: rounding into the
       subnormal range before flushing gives 0x00800000 where rounding
       to 24 bits first gives 0; NaN sign and flushed-zero sign are
       open.
     - serious
     - Flush after rounding with an unbounded exponent, flushed zeros
       keep their sign, every NaN is 0x7FC00000.
     - model tests, ``tests/fma32_tb.sv``, ``test=kill``

Release 2.0 review
------------------

The plan of release 2.0 (``doc/plan.rst``, section Release 2.0
floorplan) was reviewed against release 1.1's layout before the compact
outline was built. Runs c1 to c8 are recorded in
``runs/compact_2_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - C1
     - Both output SRAMs are R0 with west-face pins and one 256-bit write
       register drives both, so about 620 nets cross bank 0's cut, where
       only M6 passes over the macro. A lower strip narrows the bands
       beside it at the pin face that already left 22 tracks of
       overflow.
     - serious
     - The banks face each other (bank 0 MY, pins east; bank 1 R0, pins
       west) across a 34 um column, and the strip's height was fixed
       after a global route of release 1.1's netlist on that floorplan.
     - ``make report-route`` on w9 and c8: 642 nets on 1,573 tracks
       at bank 0's pin face before, 379 on 1,109 after; global routes
       of c1, c5 and c8 end with no overflow; congestion maps in
       ``runs/images``
   * - C2
     - The flow and the floorplan check select the top's steps by the
       level name ``westbury``, so ``westbury_2_0`` loses the SRAM tap
       halos, runs ``make_tracks`` twice, links the wrong module and
       skips the top's check items.
     - minor
     - Steps and check items follow the level's settings
       (``level_kind``, ``top_module``).
     - ``make check-floorplan-2.0``: every item passes on c8's placed
       top; ``make check-floorplan-2.0-bad`` fails a bad copy of it on
       outline, channels, pin span and SRAM orientation (both in CI)
   * - C3
     - The plan gave the chain launch registers as the reason for the
       8 um west margin, but they sit in the strip; the column carries
       the 128 chain nets up to tile 0's west pins.
     - minor
     - Reason corrected in the plan; the margin stays 8 um.
     - global route of c8: the west column uses 13.0% of its tracks
       beside the strip and 9.5% beside tile 0, with no overflow
   * - C4
     - A 3 um gap with the SRAMs' top set 1.5 um into it leaves 1.8 um
       above the output SRAMs, where 38 of each of tiles 6 and 7's south
       pins turn.
     - minor
     - The SRAMs' top is set by a band of its own (3.0 um, 3.12 um
       after snapping), counted in C1's track budget.
     - c8: 175 tracks above bank 0 for 16 nets in the global route;
       detailed route and ECO with no violation; sign-off ``routing``
       and ``drc`` pass
   * - C5
     - Suspected: the rebuilt clock tree moves the mean arrival from
       which flat timing counts the port budgets, so flat FF hold at
       ``attr_ready`` to ``u_output.attr_valid`` (+3.4 ps in release
       1.0) could fall below zero.
     - not shown
     - None needed.
     - ``make checks-2.0`` on c8: +9.2 ps (release 1.1: +2.6 ps); the
       worst flat FF hold is +5.1 ps on ``quad_slot[0]``

Release 3.0 review
------------------

The plan of release 3.0 (``doc/plan.rst``, section Release 3.0 budgets)
was reviewed against the requirements, release 2.0's documents and
release 2.0's layouts timed at 800 ps, for budgets and limits that fail
at 800 ps and at mode changes. Runs g1 to g4 and h1 to h3 are recorded
in ``runs/grade_3_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - D1
     - The tile keeps release 2.0's outline at 60% utilization (3,021 um2
       of cells in 5,044 um2). One point is about 50 um2 and the hold
       cells alone take 29.5 um2, so a synthesis against 800 ps, which
       grows a netlist by more than that, breaks the utilization target.
     - serious
     - Threshold swaps first, sizing with area given back by the leakage
       recovery, synthesis against 800 ps only if its placed netlist is
       no larger, hold cells counted against the same budget.
     - g3: synthesis against 800 ps placed at 3,039 um2 against 3,003,
       not kept; g4's sign-off cell area 3,027.1 um2 (release 2.0: 3,021.2); ``make checks-3.0``
       cell mix tile utilization 60.7%, hold cells 0.93% of the area, SLVT 5.8%
   * - D2
     - The tile's ``chain_in`` budget is 532.8 ps in nanoseconds, so at
       800 ps the tile keeps 267 ps and its chain input paths, padded for
       hold at FF, miss by 47 ps.
     - serious
     - The tile's budgets are shares of the period, ``chain_in`` 50%
       outside, derived from the flat chain paths (``doc/plan.rst``,
       section Tile port budgets at 800 ps).
     - g4's sign-off: chain inputs +83.1 ps setup and
       +10.5 ps hold; ``make checks-3.0``: flat chain setup
       +381.6 ps at SS and hold at FF +78.4 ps (896 paths)
   * - D3
     - The worst tile path's launch clock is 27 ps late against its
       capture clock, but the branches part at the ``clk`` port, so
       about 13 ps is OCV derate, and no neighbouring FMA stage has slack
       to lend. At least 48 ps must come from threshold voltage and
       sizing in FMA stages 1 to 3.
     - minor
     - SLVT swaps first on the failing cones, and each FMA's stage clock
       gates gathered before the tree is built so that launch and capture
       share trunk; no useful skew.
     - ``make report-classes-3.0``: every FMA stage meets 800 ps (worst
       +15.5 ps, divide FMA stage 4), pessimism removal 5.1 to 14.9 ps on g4's worst stage
       paths against 0 to 12.8 ps in release 2.0; SLVT by unit in
       ``runs/grade_3_0.rst``
   * - D4
     - The top's one failure at 800 ps is ``rst_n`` to
       ``u_output.attr_valid`` (-13.1 ps), which carries 140 ps of hold
       cells put there by release 2.0's FF-only ECO.
     - minor
     - Hold repair at SS and FF together with setup, each corner's port
       budgets counted from sign-off's reference, so that no padding
       goes on a shared input such as ``rst_n``.
     - h3's sign-off: ``rst_n`` to ``u_output.attr_valid`` +140.1 ps setup at
       800 ps (release 2.0: -13.1 ps), hold at FF +67.9 ps (+136.5 ps),
       no hold cell between ``rst_n`` and its first branch (release 2.0:
       one); setup +29.6 ps, hold +7.1 ps, SIGNOFF PASS
   * - D5
     - "An integrator exchanges only the timing views and the SDC" is
       false: the netlist, GDS and SPEF change too, and the hand-off
       SDC's budget reference register can move.
     - minor
     - The plan and the integration notes say which views change; only
       the footprint and pins stay.
     - ``make views-3.0-manifest``: LEF size and 302 tile and 577 top pins equal to
       release 2.0's, pin lists the same file; netlist, GDS, Liberty and
       SPEF of both levels changed, and the SDC new, one file for each
       mode and corner (``doc/integration.rst``, section Release 3.0)
   * - D6
     - Suspected: a changed tile clock tree moves the chip-wide mean
       arrival from which flat timing counts the port budgets.
     - not shown
     - None needed.
     - h3's sign-off: the top's mean arrival at SS moved from 289.9
       to 298.1 ps and the tile's from 132.2 to 142.1 ps; ``make
       checks-3.0``, which counts the flat budgets from the chip-wide
       mean, gives flat FF hold +3.9 ps (release 2.0: +5.1 ps)
   * - D7
     - Suspected: the tile's port-budget reference sits behind an FMA
       clock gate, so reshaping the gated leaves moves every tile budget.
     - minor
     - None in the design: the budgets follow the register that sign-off
       picks at each corner, and the hand-off SDC names it.
     - shown in release 2.0: sign-off's tile reference at SS was
       ``u_divide.u_fma.s1_partials[111]``, behind the divide FMA's
       stage 1 gate. In g4 it is ``u_groups.b2_entry[3]`` at SS and
       ``u_divide.centre_y[1]`` at FF, both ungated, and the tile's
       budgets pass at sign-off
   * - D8
     - Suspected: the top's worst hold at FF (tile result to deskew lane,
       +7.8 ps) depends on the new tile's fast clock-to-result.
     - not shown
     - None needed.
     - ``make report-classes-3.0``: tile results to the deskew
       lanes +7.1 ps at FF (release 2.0: +7.8 ps), timed with the tile's
       fast view; not broken out of flat timing, whose worst FF hold is
       +3.9 ps elsewhere
   * - D9
     - Suspected: the register port synchronizers' settling time at
       1.25 GHz is not evaluated.
     - minor
     - Release 3.1 measures it from sign-off's timing at SS; no failure
       rate is computed, because the kit gives no metastability
       constants.
     - ``make report-settling``: 632.5 ps left on ``cfg_clk`` to ``clk``
       and 4,786.5 ps on ``clk`` to ``cfg_clk`` in release 3.0
       (``doc/integration.rst``, section Release 3.1, for release
       3.1's figures)

Release 3.1 review
------------------

The plan of release 3.1 (``doc/plan.rst``, section Release 3.1 spare
cells) was reviewed against budgets, limits and mode changes. Runs p1,
q1 and q2 are recorded in ``runs/spares_3_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - E1
     - The spare flop can't be kept from every repair and still be
       stitched and put on the tree, since the stitch and the tree
       builder must connect it. A free flop with no timing path is the
       first that recovery or a size-down pass would take, and a check
       at placement would not see a later change.
     - serious
     - Gates, tie cells and tie nets are kept from repair from insertion
       on, the flops once the tree has connected them
       (``flow/cts_3_1.tcl``), and the size-down and leakage recovery
       passes skip every ``spare_*`` cell by name. ``checks/spares.py``
       compares every spare's master, place and connections in the final
       DEF with the insertion list, in ``make signoff``.
     - ``make spares-3.1``: 234 tile and 692 top spares as inserted;
       ``check-spares-bad`` fails a moved, a resized, a loaded and a
       lost spare on both placed and final layouts (CI step 7 on the
       placed ones)
   * - E2
     - "Every spare input tied and no output driving a net" contradicts a
       stitched flop, whose ``QN`` drives the chain and whose ``SI``,
       ``SE`` and ``CLK`` are live; a tied ``SE`` would make every bit
       shifted through it a constant.
     - serious
     - The flop's connections are stated exactly (``D`` on the group's
       tie-low, ``SE`` on ``scan_en``, ``SI`` and ``QN`` on the chain,
       ``CLK`` on an ungated leaf) and checked as such; "tied and
       unloaded" is for gates only. A reused flop takes one of its
       group's inverters.
     - ``make spares-3.1`` checks each pin's role, the ``CLK`` traced to
       its clock port through buffers and inverters only; ``make
       checks-3.1`` shifts through every chain with the spare flops in it
   * - E3
     - A one-gate metal fix 16.7 um from its group costs about 42 ps at
       SS with x1 cells, more than the 15 to 20 ps left in the FMA
       stages.
     - serious
     - x1 SLVT spare gates; metal fixes planned for the control logic,
       where recovery and size-down keep 45 ps; each class's reserve and
       the cost of a one-gate fix reported, and the hand-off notes say
       that an FMA datapath fix needs new base layers.
     - ``make report-control`` and ``make report-spare-fix``: one-gate
       fixes cost 9.2 to 36.1 ps on the control classes and 41.8 ps on
       the divide FMA's stage 1, which then fails by 33.3 ps
       (``doc/integration.rst``, section Release 3.1)
   * - E4
     - Keeping spares out of the deskew lanes and the column between the
       output SRAMs leaves points there 26 to 52 um from a group, in the
       block's tightest FF hold region.
     - minor
     - Columns of groups are anchored on the gap between the output
       SRAMs, and the grid runs through the lanes.
     - ``make spares-3.1``: 3 groups between the output SRAMs, and 24,
       18, 9, 6, 3, 3 and 1 within the extents of deskew lanes 0 to 6
   * - E5
     - With every spare flop on ``clk``, a state bit added to the
       register port's ``cfg_clk`` side would move a sink between trees
       and sit on a ``clk`` chain.
     - minor
     - Two spare flops on ``cfg_clk`` near ``u_regs``, stitched into
       chain 20.
     - ``make spares-3.1`` checks both on ``cfg_clk`` and on chain 20,
       which holds 79 flops (release 3.0: 77)

Release 3.2 review
------------------

The plan of release 3.2 (``doc/plan.rst``, section Release 3.2 revision
register) was reviewed across operation, mode changes and budgets. The
change and its sign-off runs are recorded in ``runs/revision_3_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - F1
     - ``[frozen] layers`` names the layers whose wires must stay, not
       the layers of the new wires. Naming only the new layers fails a
       correct change, and leaving ``layers`` out passes one that moved
       a clock wire or a power via.
     - serious
     - ``layers`` names every routing and cut layer of the kit (V0, M1
       to M9, V1 to V9, Pad), and ``except`` names exactly the 28 nets
       whose wires change.
     - Sign-off's ``frozen`` on ``westbury_3_2``: 27 of 27 items, cells
       added, removed, resized and moved 0, 28 nets rerouted, changes on
       M1 to M6 and V1 to V5 only; ``flow/metal_eco.tcl`` held every
       other net as special wiring while routing
   * - F2
     - ``read_data`` loads only on ``access``, behind a hold multiplexer.
       An OR of the select at the last stage loads 1s between accesses
       while ``cfg_addr`` follows ``reg_addr``.
     - serious
     - The new term replaces the hold term of each last stage with
       ``access ? select : read_data[i]`` (an OAI22 or AOI22 on
       ``access``), so it is qualified with ``access``.
     - Sign-off's ``equiv`` and ``make equiv-final`` prove the routed top
       against the patched RTL (EQUIVALENT, 0 open); the bench holds
       0x10 on ``reg_addr`` for 8 ``cfg_clk`` cycles after a counter
       read before the request. The ports can't show the hold itself,
       which only the proofs cover.
   * - F3
     - Release 3.1's 36 ps fix cost and 45.2 ps reserve were measured at
       ``killed_pixels`` from group g19, not at ``read_data[1,4,5]``.
     - minor
     - Each bit's own slack and the chosen gates' cost timed from their
       real groups before the change list was committed.
     - ``make eco-patch-3.2``: own setup slack at SS 248.2, 229.8 and
       250.5 ps (sign-off's 257.5, 244.0, 258.7), gate delays 10 to 28
       ps, estimated cost 17 to 20 ps
   * - F4
     - Reads of 0x11, 0x14 and 0x90 leave four address bits untested,
       and the bench read 0 at 0x10.
     - minor
     - The bench reads 0x32 at 0x10 and every address one bit away
       (0x00, 0x11, 0x12, 0x14, 0x18, 0x30, 0x50, 0x90).
     - Sign-off's ``bench`` on release 3.2's sources; the bench fails on
       release 3.1's register port and on a decode that ignores bit 5
   * - F5
     - Every spare gate and its tie nets are dont_touch, so disconnecting
       a used input fails (ODB-0370, ODB-0372).
     - minor
     - The change lifts dont_touch from exactly the ten used spares and
       the four tie nets of g00 and g19, rewires, and sets it again.
     - ``flow/metal_eco.tcl`` checks that each used spare and tie net is
       dont_touch before it lifts it, and writes the list to
       ``build/westbury_3_2/eco/final.txt``
