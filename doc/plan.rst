Westbury-BCI plan
=================

Westbury-BCI interpolates perspective-correct FP32 attributes for eight
pixels at a time in a GPU's pixel front end. Eight identical tiles, one
pixel each, sit in a row above a strip that holds the quad queue, the
coefficient store, the feeder, the result deskew, the output buffer and
the register port. The feeder streams 96-bit coefficient rows west to
east through the tiles, one row per clock. Each tile evaluates its
pixel's three planes, kills the pixel if 1/w is unusable, forms the
barycentrics with one shared FMA and computes every attribute component
with two chained FMAs. The results drop into the strip, are deskewed into
one 256-bit row per component and written to the output buffer, which
drains to the shader input.

The block is built on ASAP7 for a core clock of 1.125 GHz (888 ps) at
SS, 0.63 V, 100 C. The ports, registers and arithmetic are specified in
the Westbury-BCI interface document; this plan gives the structure and
timing behind them.

Levels and configuration
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``westbury``
     - 1
     - 16,000 own
   * - tile
     - ``westbury_tile``
     - ``u_tile0`` to ``u_tile7``
     - 28,000 estimated; about 20,000 at the first synthesis with two
       attribute pipelines (see `Size`_)

The tile is hardened once and placed eight times. It is instantiated
without parameter overrides, so its defaults are the built
configuration. The constants that the tile and the strip share stand in
``rtl/westbury_defs.vh``.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``ATTR_PIPES``
     - 2 (range 1 to 2)
     - attribute FMA pipelines per tile
   * - ``FMA_STAGES``
     - 5
     - pipeline stages of ``fma32``; a result issued in clock t is an
       operand in clock t + 5
   * - ``PLANE_TO_COMPONENT`` (D)
     - 41
     - least clocks from a group's edge plane 0 to its first component row
   * - ``FRAME``
     - 12
     - feeder frame, and the divide path's period
   * - ``TILE_GROUPS``
     - 6
     - groups between plane issue and last component issue
   * - ``OUT_GROUPS``
     - 8
     - groups between plane issue and drain
   * - ``OUT_ROWS``
     - 128
     - output buffer rows (credits)
   * - ``RESULT_LATENCY``
     - 11
     - clocks from a component row in a tile's west register to its
       result on ``result_*``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - ``clk``
     - 0.888 ns
     - 5.0 ns
   * - ``cfg_clk``
     - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 5.0 ns

Every clock has 27 ps of setup and 8 ps of hold uncertainty, and
sign-off applies 5% OCV. Setup and hold are closed at SS and FF. In
``shift``, ``scan_en`` is 1 and both clocks run at 200 MHz.

Data flow
---------

Coefficient store and setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six 256x32 SRAMs (``fakeram7_256x32`` behind ``coef_ram``) form two sets
of three. ``slot[3]`` selects the set, SRAM k of a set holds word k of
every row, and the address is ``slot[2:0]`` x 32 + row. The macros are
single-port, and the feeder's reads go first.

A setup write is taken into a two-entry stage, so ``setup_ready`` is a
register and one write can be accepted every clock. The staged write at
the head lands in the first clock in which no queued or in-flight group
names its slot and the feeder does not read its set. The strip keeps a
count of queued and in-flight groups for each of the 16 slots, raised
when a group is accepted and lowered when the feeder reads the group's
last row. While any write is staged, ``quad_ready`` is low. Each slot's
component count C lives in a register beside the SRAMs and is updated
when the write lands, so it follows the rows.

Quad queue
~~~~~~~~~~

A 16-entry FIFO of 68-bit groups (coordinates, coverage and slot).
``quad_ready`` is registered: it is 1 when the queue will have a free
entry in the next clock, no setup write is staged and the block is out of
reset. Storage entries are clock-gated by their write enables.

Feeder
~~~~~~

The feeder runs a free 12-clock frame. In clock 0 of a frame it issues
the group at the head of the quad queue when all of these hold:

* ``FEED_ENABLE`` is 1 and the queue holds a group;
* the output credit counter holds at least the group's C;
* fewer than ``OUT_GROUPS`` groups are issued and not yet drained;
* fewer than ``TILE_GROUPS`` groups are issued and still have
  component rows to send.

An issued group's three plane rows are read in clocks 0, 1 and 2 of the
frame, and its slot's C is taken at that moment. A group whose slot has
C = 0 is removed from the queue in clock 0 without any read.

The credit counter starts at 128, is debited by C when a group issues
and gets one back for each row taken at the attribute port.

Component rows fill the other clocks. In each clock that carries no
plane row, the feeder reads the next component row of the oldest issued
group that has rows left, provided that its edge plane 0 was read at
least D = 41 clocks earlier. With one attribute pipeline, a component
row's second FMA takes the pipeline ``FMA_STAGES`` (5) clocks after the
row, so the feeder never reads component rows in two consecutive clocks.
The first row after a gap falls in an odd clock of the frame (clock 3
after the planes, clock 5 when a group turns eligible), so any two rows
lie an even number of clocks apart and none meets a second FMA. A
sustained stream of groups takes max(12, C + 3) clocks each with two
pipelines and max(12, 2C + 2) with one, inside the required
max(12, 2C + 3).

Chain
~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - row present
   * - ``kind``
     - 2
     - edge plane 0, edge plane 1, 1/w plane, component
   * - ``last``
     - 1
     - last component of the group
   * - ``pos``
     - 28
     - on edge plane 0, quad 0's {y, x}; on edge plane 1, quad 1's
   * - ``data``
     - 96
     - the row

A row's SRAM read issues in clock 0 (address at the macro), the feeder
registers the read data in clock 1, and the launch register beside tile
0's west edge holds it in clock 2. Each tile registers the chain at its
west edge and again at its east edge, so tile k's west register holds
the row in clock 3 + 2k. Tile 7 takes it in clock 17, within the limit
of 19 clocks. An assertion in the top's RTL checks this for every row.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``divide_engine``
     - one ``fma32`` that runs the 12 divide-path operations of each
       group from a modulo-12 slot table; plane rows and results held in
       two register sets that alternate between groups
   * - ``reciprocal_seed``
     - 256-entry table, registered output
   * - ``group_state``
     - FIFO of (b1, b2, kill), ``TILE_GROUPS`` deep
   * - ``attribute_engine``
     - ``ATTR_PIPES`` ``fma32`` pipelines computing
       fma(b2, d2, fma(b1, d1, v0))
   * - ``fma32``
     - pipelined FP32 FMA, 5 stages, flush to zero, round to nearest even

``fma32`` splits its work into five stages of about equal depth:
unpacking and four 24 x 6 partial products (narrow, because the stage
also carries the caller's operand selection); their sum and the addend's
alignment; the wide addition; leading-zero count and normalization; and
rounding, flushing and packing. Each stage's registers are clock-gated
by that stage's valid bit.

Divide engine slot table
^^^^^^^^^^^^^^^^^^^^^^^^

Times count from the clock in which edge plane 0 is in the west register
(clock 0). Rows 1 and 2 follow in clocks 1 and 2. An operation issued
in clock t gives its result as an operand in clock t + 5.

.. list-table::
   :header-rows: 1

   * - clock
     - slot (mod 12)
     - operation
     - needs
   * - 3
     - 3
     - P2 = fma(a2, xc, c2)
     - row 2
   * - 4
     - 4
     - P1 = fma(a1, xc, c1)
     - row 1
   * - 8
     - 8
     - q = fma(b2, yc, P2)
     - P2 (8)
   * - 9
     - 9
     - E1 = fma(b1, yc, P1)
     - P1 (9)
   * - 13
     - 1
     - P0 = fma(a0, xc, c0)
     - row 0, held
   * - 14
     - 2
     - e = fma(-q, r0, 1.0)
     - q (13), seed r0 registered (14)
   * - 18
     - 6
     - E0 = fma(b0, yc, P0)
     - P0 (18)
   * - 19
     - 7
     - r1 = fma(r0, e, r0)
     - e (19)
   * - 24
     - 0
     - e' = fma(-q, r1, 1.0)
     - r1 (24)
   * - 29
     - 5
     - r2 = fma(r1, e', r1)
     - e' (29)
   * - 34
     - 10
     - b1 = fma(E0, r2, -0.0)
     - r2 (34), E0 (23)
   * - 35
     - 11
     - b2 = fma(E1, r2, -0.0)
     - r2 (34)

The twelve slots are all different modulo 12. Plane rows reach a tile
only in the first three clocks of a feeder frame, so two groups' edge
plane 0 rows are a multiple of 12 clocks apart and their operations
never meet. P0 waits until clock 13 because a tile of quad 1 learns its
pixel position only from edge plane 1 in clock 1, and slot 2 is taken by
the first Newton step. Row 0 is therefore held until clock 13. The kill
flag is formed from the stored q. b1, b2 and the kill flag are written
into ``group_state`` at the end of clock 40, so a component row may use
them from clock 41: that is D. Every value lives less than 24 clocks
(E1 from 14 to 35), so two register sets, selected by the group's
parity, hold them while the next group starts.

Attribute engine
^^^^^^^^^^^^^^^^

A component row in the west register in clock t issues
fma(b1, d1, v0) in clock t from the head of ``group_state``, and
fma(b2, d2, .) in clock t + 5. d2 and the last flag travel with the
first FMA; b2 and the kill flag are read from ``group_state`` at the
second FMA through a second read pointer, which frees the entry five
clocks after the last component row. The result is registered at the
south edge and appears on ``result_*`` in clock t + 11. With two
pipelines the first FMA runs on pipeline 0 and the second on pipeline 1.
With one, the second issues on the same pipeline five clocks later, in a
clock that the feeder keeps free of component rows, so a group takes 28
clocks at C = 13.

Deskew and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Tile i's results reach the strip 2i clocks after tile 0's, so lane i is
delayed by 2(7 - i) registers, which also pipeline the wire east along
the strip. Each lane stage's data registers are clock-gated by the
valid bit of the stage before.

The aligned row is written to two 64x256 SRAMs (``fakeram7_64x256``
behind ``out_ram``), entry e in bank e mod 2, 128 entries in all. A
group FIFO of ``OUT_GROUPS`` entries, written at issue, keeps each
group's slot, coverage and C. Before the write, a lane whose pixel is
uncovered or killed is set to +0.0, and the mask is coverage and not
kill. ``KILLED_PIXELS`` adds the covered and killed pixels of a group
when its component 0 row is written. Writes go first; the drain reads
entries in order into a small output queue in front of the ``attr_*``
registers, so one row can be written and one taken in every clock.

Register port
~~~~~~~~~~~~~

``reg_req`` is registered on ``cfg_clk`` and synchronized into ``clk``
by two flops. The address, write flag and data are held by the master
and registered on ``cfg_clk`` with the request; the ``clk`` domain takes
them when the synchronized request rises. The access is made in the
``clk`` domain, where all registers live, and sets an acknowledge flag
that falls when the synchronized request falls. That flag returns
through a two-flop synchronizer to ``cfg_clk``, and ``reg_rdata`` is
registered on ``cfg_clk`` when it rises while the request is up.
``cfg_rst_n`` resets only the ``cfg_clk`` side: the registered request,
``reg_ack`` and both stages of the acknowledge synchronizer
(``sync_2ff_clear``). The flag falls within four ``clk`` cycles of the
request, before the first ``cfg_clk`` edge after the reset samples it,
so an acknowledge sent before the reset never answers a later request,
and a request sampled at that edge is made at its own access edge.
``rst_n`` blocks the access but never clears the acknowledge flag, which
needs no reset because it follows the request, and it leaves the request
synchronizer alone, so a request held through it is made afterwards.

Reset
-----

``rst_n`` is sampled by a register at the top. The internal reset is
asserted from the next clock, is held for at least four clocks after
the last low sample, and is delivered through the same number of
register stages to the strip's logic and to every tile (the tile
registers its ``rst_n`` pin once), so the whole ``clk`` domain enters
and leaves reset at the same edge. The ready outputs, ``attr_valid`` and
the register access enable are also cleared straight from the sampled
``rst_n``, so nothing is accepted between the first low sample and the
delivered reset. They rise one clock after the delivered reset ends.
Clock gates are forced open during reset so that the synchronous reset
reaches every gated flop.

Clock gating and scan
---------------------

Clock gates (``clock_gate``, an ASAP7 ICG with its test enable on
``scan_en``) stop idle FMA stages, deskew lanes and queue storage.
Flip-flops are swapped to ASAP7 ``SDFH*`` scan flops after the floorplan
and stitched by location after a first global placement, one clock
domain for each chain. The tile has two chains. The top has 21 chains.
It brings the sixteen tile chains out as chains 0 to 15 (chain k runs
through tile k/2), and it puts the strip's ``clk`` registers on chains 16
to 19 and its ``cfg_clk`` registers on chain 20.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - level
     - outline (estimate)
     - routing
     - contents
   * - tile
     - 50.76 x 100.98 um die (core 50.22 x 100.44 um), sized from the
       scan netlist to land at 60%
     - M1 to M6, supply pins on M6
     - chain pins at the same heights on the west and east edges, divide
       engine above, attribute engine below near the south pins
   * - top
     - 452.63 x 168.21 um: 8.0 um west margin, eight tiles and seven 5 um
       channels, 3.5 um east margin; 3.5 um south margin, a 55 um strip,
       a 5 um gap, the tile row and a 3.5 um north margin
     - M1 to M7, power on M8 and M9
     - tiles in one row along the north edge, all R0, 5 um channels,
       strip below

From west to east the strip holds the register port and scan logic, the
six coefficient SRAMs with the setup stage under tiles 0 and 1, the quad
queue and the feeder with the chain launch register at tile 0's west
pins, the deskew lanes, and the two output SRAMs with the drain logic
under tiles 6 and 7. Every SRAM faces its pins (left edge, M4) to the
logic that it serves.

Release 2.0 floorplan
---------------------

Release 2.0 keeps release 1.1's netlist, tile and pin order, and fits the
top into at most 70,000 um2. The tile row sets the width and the tile's
height most of the height, so the area comes back from the channels, the
strip and the gap. Each figure below is set from what its region must
carry, measured on release 1.1's layout (global route of run w9, which
release 1.1's ECO left as it was) with ``make report-route``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
     - what sets it
   * - channel
     - 5.06 um
     - 1.99 um
     - 128 chain nets each, straight on their M4 pins, no cells
   * - strip, die edge to the SRAMs' top
     - 60.1 um
     - 52.5 um
     - tallest SRAM (46.8 um) and the band below it
   * - band above the SRAMs
     - 3.6 um
     - 3.1 um
     - the tiles' south pins turning over the output SRAMs
   * - margins
     - 8.0 um west, 3.5 um elsewhere
     - unchanged
     - register port pins and the chain nets' climb to tile 0
   * - die
     - 452.63 x 168.21 um, 76,137 um2
     - 431.62 x 160.11 um, 69,107 um2
     - width 8.0 + 8 x 50.76 + 7 x 2.0 + 3.5, height 3.5 + 49 + 3 + 100.98 + 3.5, snapped to the site and row

The settings are in ``flow/settings/westbury_2_0.tcl`` (channel 2.0,
strip 49, gap 3.0 and band 3.0 um), which extends release 1.1's.

Output SRAMs
~~~~~~~~~~~~

In release 1.1 both output SRAMs are R0 with their pins on the west face,
so the 256-bit write register drives bank 1 across bank 0, and bank 1's
read data returns across it. At bank 0's pin face the global route counts
642 nets crossing against 1,573 free horizontal tracks. Over the SRAM,
where only M6 passes, 413 nets use 635 tracks (0.65), and this is where
the 22 tracks of overflow lay. In release 2.0 bank 0 is mirrored (MY)
under the west side of tile 6 with its pins east, and bank 1 stays R0
under the east side of tile 7 with its pins west, so both faces look into
a 34 um column under the channel between the two tiles. Bank 1's read
data then ends in that column, and only the write data and the lanes
from the deskew cross bank 0. The expected demand at bank 0's face is
642 - 256 = 386 nets, and the global route of release 2.0 counts 379.

.. list-table:: Supply and demand of horizontal tracks at bank 0's pin face (global route, ``make report-route``)
   :header-rows: 1

   * - band
     - release 1.1 (x = 359.1 um)
     - release 2.0 (x = 359.1 um)
   * - below the SRAM
     - 728 tracks, 173 nets
     - 310 tracks, 99 nets
   * - over the SRAM (M6)
     - 635 tracks, 413 nets
     - 624 tracks, 264 nets
   * - above the SRAM
     - 210 tracks, 56 nets
     - 175 tracks, 16 nets
   * - whole cut
     - 1,573 tracks, 642 nets (0.41)
     - 1,109 tracks, 379 nets (0.34)

The write register itself is left where timing-driven placement puts it,
along the top of the strip west of bank 0. Holding it, or the read select
and output queue, in the column with a placement region cost 24,525 and
54,184 tracks of overflow, because the placer keeps all other cells out
of a region, the unnamed logic of those registers included
(``runs/compact_2_0.rst``, runs c2 to c4). Either way the 256 write nets
cross bank 0 once.

Strip height
~~~~~~~~~~~~

The strip must hold the 46.8 um SRAMs, keep their 1 um halo clear, join
their M4 supply pins to the M5 straps, and carry below them what M6 over
the SRAMs does not. At 49 um from the south margin, with the SRAMs' tops
at the strip's top, 5.7 um remain below the output SRAMs. That band gives
310 horizontal tracks at bank 0's face (about 57 a micron on M2, M4 and
M6), against 99 nets in release 2.0 and 173 in release 1.1's taller
band. A strip 2 um lower would leave about 200 tracks there for the same
demand and gain only 860 um2, which the area goal does not need, so the
plan's 49 um stands.

Band above the SRAMs
~~~~~~~~~~~~~~~~~~~~

Under tiles 6 and 7, 38 of each tile's 44 south pins (``clk`` among them)
sit over an output SRAM. Their M5 wires turn onto M4 or M6 in the band
between the SRAM's top and the tile row, or onto M6 over the SRAM. A
3.0 um band (3.12 um after snapping to rows) gives 175 horizontal tracks
at bank 0's face, against the 38 that one tile's pins can ask for at a
cut, and 16 in the global route. The gap to the tile row is the same
3 um.

West column and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The 8 um west margin carries the 128 chain nets from the launch register
in the strip up to tile 0's west pins, and the register port's pins. No
rows lie beside tile 0. A 6 um column overflowed in the first top runs,
so it stays 8 um: in release 2.0's global route its strip part uses 13.0%
of its tracks and its tile-row part 9.5%, with no overflow. The channels
carry only the chain nets, straight on M4 (8.0% of M4, 1.5% of all
layers), so 2 um serves, within the 8 um limit.

South ports
~~~~~~~~~~~

Pins keep their edges and order. The setup port sits under the
coefficient SRAMs (2% to 25% of the width), the quad port over the quad
queue (27% to 42%, ``clk`` and ``rst_n`` at its centre) and the
attribute port under the output SRAMs and the column between them (74% to
99%). The quad queue then settles over its pins, and the output
registers and the read select between the banks and under them.

Budgets
-------

Logic per stage
~~~~~~~~~~~~~~~

The clock is 888 ps. Setup uncertainty takes 27 ps, the scan flop's setup
about 30 ps and its clock-to-output about 50 ps at SS, and 5% OCV applies
to launch and data. The logic of one stage must therefore fit
(888 - 27 - 30) / 1.05 - 50, about 740 ps in a quiet placement, and about
680 ps once clock skew and wire load are allowed for. Long paths are
cut in the RTL to that depth.

Chain hold margin
~~~~~~~~~~~~~~~~~

A chain net runs from tile k's east register to tile k + 1's west
register across a 5 um channel, so its data delay is a clock-to-output
of about 20 ps at FF and a wire of a few picoseconds. The tiles' clock
subtrees are alike but fed from different points of the top's tree, and
the plan allows 40 ps of skew between neighbours. Hold at FF then needs
20 + 8 (uncertainty) + 40 (skew) plus the flop's hold, less the data
delay, so the tile pads each ``chain_in`` path by its own hold repair
against a minimum input delay that assumes the neighbour's clock 40 ps
early. The channels hold no cells.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The flat limits are 595 ps of insertion and 100 ps of skew. The tile's
subtree is given 250 ps and the top's tree 300 ps up to the tile pins,
550 ps in all, with 45 ps left. Skew is split as 40 ps inside a tile and
40 ps between the top's leaves. The strip's registers are balanced to
the tiles' total latency, and each SRAM is clocked about 50 ps ahead of
the registers that drive it, which meets its 50 ps hold without
buffers.

IR drop
~~~~~~~

The limit of 3% per rail is shared as 0.5% inside the tile, which is fed
over its whole M6 straps, and 2.5% in the top, which carries the long
feed from M9.

Throughput
~~~~~~~~~~

At C = 13 a group takes 3 plane and 13 component clocks, 16 in all,
which gives 8 pixels every 16 clocks, 500 per thousand clocks. Groups are
in flight for about D + C + 35 clocks from issue to drain, about 90 at
C = 13, so ``OUT_GROUPS`` of 8 and 128 credits keep the feeder busy.

Release 3.0 budgets
-------------------

Release 3.0 is a 1.25 GHz grade of release 2.0: the same function
(release 1.1's sources), the same tile and top outlines and the same
pins in the same places, closed at 800 ps at SS. Its levels are
``westbury_tile_3_0`` (module ``westbury_tile``, eight instances) and
``westbury_3_0`` (module ``westbury``). Everything else in the
requirements holds as for release 2.0. At 0.5 pixel per clock the block
delivers 625 million pixels a second instead of 562.5 million.

Logic per stage at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

With the same uncertainty, flop setup, clock-to-output and OCV as at
888 ps, a stage's logic must fit (800 - 27 - 30) / 1.05 - 50, about
658 ps, against 740 ps. A register-to-register path loses the whole
88 ps, and a port path only its inside share of it. The RTL does not
change, because a pipeline stage would move the divide engine's slot
table and the chain latency.

Release 2.0 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

The table gives release 2.0's routed tile and top timed at 800 ps before
any change, with release 2.0's own port budgets, by path class, and the
lever chosen for each class. The figures come from ``make
report-classes-gap`` on the layouts and extraction of release run r5
(the router's timer, one corner a session, setup at SS and hold at FF;
sign-off's own timer reads within 0.7 ps of it). Failing ends are in
parentheses.

.. list-table::
   :header-rows: 1

   * - path class
     - setup at 888 ps
     - setup at 800 ps
     - hold at FF
     - lever
   * - divide FMA stage 1 (``issue_e`` to ``s1_partials``)
     - +25.1
     - -62.9 (91)
     - +8.5
     - SLVT on the failing cone, then sizing
   * - divide FMA stages 2, 3, 4, 5
     - +64.8, +36.3, +85.7, +98.2
     - -23.2, -51.7, -2.3, +10.2
     - +9.8 or more
     - SLVT and sizing; shared trunk for the stage clock gates
   * - first attribute FMA stages 1 to 5
     - +35.2, +56.3, +27.0, +89.6, +130.6
     - -52.8, -31.7, -61.0, +1.6, +42.6
     - +9.1 or more
     - as the divide FMA
   * - second attribute FMA stages 1 to 5
     - +28.6, +57.5, +31.3, +86.5, +203.4
     - -59.4, -30.5, -56.7, -1.5, +115.4
     - +9.1 or more
     - as the divide FMA
   * - ``west_data`` to the first attribute FMA's ``s1_partials``
     - +42.2
     - -45.8 (54)
     - +51.7
     - SLVT and sizing
   * - ``chain_in`` to the west registers, 532.8 ps outside
     - +40.5
     - -47.5 (128)
     - +12.6
     - input budget derived again as 50% of the period (below)
   * - ``chain_out``
     - +58.6
     - +36.6
     - +19.3
     - none
   * - ``tile_index``, 50% outside
     - +25.5
     - -18.5 (43)
     - +26.0
     - SLVT and sizing; tied off at the top
   * - tile ``result_*``, 70% outside
     - +70.8
     - +44.4
     - +31.0
     - none
   * - tile ``rst_n``
     - +275.8
     - +231.8
     - +15.8
     - none
   * - top ``rst_n`` to ``u_output.attr_valid``, 40% outside
     - +39.7
     - -13.1 (1)
     - +136.5
     - hold repair at SS and FF together, no padding on ``rst_n``
   * - top ``quad_valid`` to the queue count, 40% outside
     - +65.5
     - +12.7
     - +43.4
     - repair with the rest of the top
   * - top ``setup_*``, ``attr_*`` inputs
     - +91.6, +116.0
     - +43.2, +72.0
     - +8.9, +12.0
     - none
   * - top internal, worst (``u_regs.groups``)
     - +113.9
     - +25.9
     - +18.0
     - none
   * - top to and from the SRAMs
     - +271.4, +417.9
     - +183.4, +329.9
     - +12.0, +168.8
     - none (typical views only)
   * - tile results to the deskew lanes, at the top
     - +504.5
     - +416.5
     - +7.8
     - none; watched at FF

The tile's worst path takes about 775 ps from its launch clock pin to D.
Its launch clock arrives 27 ps after the capture clock, but the two
branches part near the ``clk`` port, so about 13 ps of that is OCV
derate and only about 14 ps is skew that a better tree can remove.
Useful skew has no lender, because the neighbouring FMA stages fail as
well. At least 48 ps must therefore come from threshold voltage and
sizing in stages 1 to 3 of all three FMAs.

Levers
~~~~~~

The levers are used in this order:

1. SLVT on the failing cones only. RVT, LVT and SLVT cells share their
   footprints, so a swap costs no area. At SS, SLVT is about 16% faster
   than LVT, and at TT it leaks about ten times as much. The placement
   step runs a threshold-swap pass before any other setup repair
   (``flow/place_3_0.tcl``), and SLVT stays under the 28% limit of the
   cell count.
2. The clock. The five stage clock gates of each FMA are gathered at
   their centre before the tree is built (``flow/cts_3_0.tcl``), so that
   the tree builder hangs them on neighbouring leaves. The launch and
   capture clocks of a stage then share the trunk down to those leaves,
   and the pessimism removal takes back the derate on it. No useful skew
   is spent, on the chain registers or elsewhere, because their hold at
   FF sets the neighbour skew budget.
3. Sizing and buffering of what still misses, with area given back by
   the leakage recovery after closure.
4. Synthesis against 800 ps, only if its placed netlist is no larger
   than release 2.0's. It is not: placed, it took 3,039 um2 and 21,132
   cells against 3,003 um2 and 20,802 from the 888 ps netlist, so the
   tile keeps release 2.0's netlist.

After closure the timing ECO (``flow/eco_3_0.tcl``) returns to LVT every
SLVT cell whose paths keep 40 ps of setup slack at SS, in groups, and
takes a group back if the worst setup slack would fall under 10 ps or
the worst hold slack under its margin. Clock cells stay as they are.

Tile port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tile budget is a share of the period in ``func``. Release 2.0
gave ``chain_in`` 532.8 ps in nanoseconds (60% of 888 ps), which at
800 ps would leave the tile 267 ps.

.. list-table::
   :header-rows: 1

   * - port
     - release 2.0
     - release 3.0
     - reason
   * - ``chain_in_*``
     - 532.8 ps outside, -40 ps minimum
     - 50% outside (400 ps), -5% minimum (-40 ps)
     - The launching tile takes about 121 ps from its clock to
       ``chain_out`` and the channel is 2 um. A transfer has 733 ps after
       uncertainty and 40 ps of neighbour skew, and the two tiles' inside
       shares (25% and 50%) take 600 ps of it. The flat chain setup of
       release 2.0 was +459.5 ps.
   * - ``chain_out_*``
     - 75% outside
     - 75% outside (200 ps inside)
     - about 121 ps used
   * - ``result_*``
     - 70% outside
     - 70% outside (240 ps inside)
     - the strip's capture at about 60 um keeps 560 ps
   * - ``tile_index*``, ``rst_n``
     - 50% outside
     - 50% outside
     - ``tile_index`` is tied to a constant at every instance, and
       ``rst_n`` crosses up to 450 um from the strip

In ``shift`` the chain inputs keep 60% of the 5 ns period. The tile's
constraints are ``constraints/westbury_tile_3_0.sdc`` and the top's
``constraints/westbury_3_0.sdc``.

Tile area
~~~~~~~~~

The tile keeps its outline and 60% utilization. Its core is 50.22 x
100.44 um, 5,044 um2, so one point of utilization is about 50 um2.
Release 2.0's routed tile holds 3,021.2 um2 of cells and 32.6 um2 of
taps (1,118 cells), 3,053.8 um2 or 60.5% of the core, and its 344 hold
cells take 29.5 um2 of the cell area. Area can therefore grow only where
it is given back, so threshold swaps come first, sizing is followed by
the leakage recovery, and the hold cells count against the same budget.
Release 3.0's tile (run g4) holds 3,027.1 um2 of cells with the same
taps, 60.7%, and 328 hold cells of 28.2 um2.

Clock shares
~~~~~~~~~~~~

The tile's share of the flat limits stays 250 ps of insertion and 40 ps
of skew, as in `Clock insertion and skew`_.

Top
~~~

Release 2.0's ECO repaired hold at FF alone, in ``shift``, and spent
74 ps of SS setup. It put about 140 ps of hold cells on ``rst_n`` ahead
of ``u_output.attr_valid``, the one top path that fails at 800 ps.
Release 3.0's ECO repairs setup at SS and hold at SS and FF in one
session. Each corner's port budgets count from the register that
sign-off picks with that corner alone (``flow/budget_reference.tcl``
writes them from the routed layout), so that the repair sees the
budgets as sign-off does. Padding then goes on the fast path's own
branch, because the shared input path of ``rst_n`` carries setup paths
that the same session times.

Faster cells shorten the short paths at both levels, so the hold cells
at FF are watched against the 8% limit. Flat timing counts the port
budgets from the chip-wide mean clock arrival, which the tiles' trees
dominate, so the new tile tree moves every flat port budget. Power rises
about 11% with the clock. The register port's synchronizers have 800 ps
instead of 888 ps to settle, which is not measured.

Release 3.1 spare cells
-----------------------

Release 3.1 is release 3.0 with spare cells in its base layers, so that
a functional fix found late can be made in metal alone. The function
(release 1.1's sources), the clock, the outlines, the pins and their
order and every limit stay as in release 3.0. Its levels are
``westbury_tile_3_1`` (module ``westbury_tile``, eight instances) and
``westbury_3_1`` (module ``westbury``), with release 3.0's constraints.

Spare group
~~~~~~~~~~~

A group holds two ``INVx1``, one ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one
``SDFHx1`` scan flop and its own ``TIEHIx1`` and ``TIELOx1``, all SLVT.
The cells abut in one row, 5.292 um long, and take 1.429 um2. A
metal-only change can't swap a threshold or resize a cell, so the gates
are the fastest flavour at the smallest drive that the flow allows
(``BUFx2`` is the smallest buffer outside the barred ``xp`` sizes).
Inputs of ``NAND2`` and ``AOI22`` are tied high and the others low, so
that every idle output rests at a defined level. No gate output drives a
net.

The flop's ``D`` is on the group's tie-low, its ``SE`` on ``scan_en``,
its ``SI`` and ``QN`` on its level's scan chain and its ``CLK`` on an
ungated leaf of the tree. A new register in a later change then needs
only ``D`` and ``QN`` rewired, and scan shift tests the flop like any
other. Because ``SDFH`` has only ``QN``, a reused flop takes one of its
group's inverters.

Instances are named ``spare_<group>_<kind>_<n>`` and placed FIXED after
the floorplan and the scan swap, before global placement
(``flow/spares.tcl``). Gates, tie cells and tie nets are kept from every
repair from then on. The flops are kept from it once the chains and the
clock tree have connected them (``flow/cts_3_1.tcl``), and the size-down
and leakage recovery passes leave every ``spare_*`` cell alone by name.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The tile's core is 50.22 x 100.44 um, so 3 columns by 6 rows of groups
stand 16.74 um apart both ways, and no point of a row is more than
16.74 um (Manhattan) from a group's centre. The 18 groups take
25.7 um2, 0.85% of the tile's cell area.

The top's groups stand in three rows at 1/6, 1/2 and 5/6 of the strip's
height, in columns 23 um apart. The columns are counted from the middle
of the gap between the output SRAMs, so one column runs between them.
Each group takes the free run of sites nearest its grid point, clear of
the SRAM halos and the taps, within 9 um. Three points in the output
SRAMs have no room within that distance and are left out, so the top
has 53 groups. Columns 23 um apart and rows 18.4 um apart leave at most
11.5 + 9.2, about 21 um, to a group where the grid is whole. Where the
SRAMs cut it, the farthest points are 29.0 um from a group, in the
1.8 um band of rows above the coefficient SRAMs, and 33.8 um, in the
3.7 um strip east of the second output SRAM, which holds no logic
(``make spares-3.1``). Two further spare flops on
``cfg_clk``, with their own tie-low, stand near the register port's
flops at (6, 8) um and are stitched into chain 20. The top's spares take
76.5 um2, 2.4% of its own cell area.

Tile area
~~~~~~~~~

Release 3.0's tile holds 3,059.7 um2 of cells and taps (60.7%), and the
project's band stops at 61%, 3,076.8 um2. The spares alone would take
the tile to 3,085.4 um2, 61.2%. After the clock tree, cells that keep at
least 60 ps of setup slack are therefore sized down one drive step, in
groups taken back when the worst slack falls under 10 ps or a control
class under its floor, until cells and taps fill 60.40% of the core.
That leaves 0.6 point (about 30 um2) for the hold cells of the hold
stage and the ECO, which took 28.7 um2 in release 3.0.

Reserve for a metal fix
~~~~~~~~~~~~~~~~~~~~~~~

With the nearest group up to 16.7 um away, a one-gate fix adds about
3 fF of wire each way and an x1 gate, about 40 ps at SS with OCV. That is
more than the 15 to 20 ps that release 3.0 left in the FMA stages, so a
fix inside the FMA datapath needs new base layers. Metal fixes are
planned for the control logic instead, where release 3.1 aims at 45 ps
of setup at SS:

.. list-table::
   :header-rows: 1

   * - class
     - level
     - ends at
   * - group state
     - tile
     - ``u_groups.*``
   * - divide sequencing
     - tile
     - ``u_divide.phase*``, ``frame*``, ``issue_*``, ``kill_value*``
   * - feeder
     - top
     - ``u_feeder.*``
   * - queue and output control
     - top
     - ``u_queue.count*``, ``write_ptr*``, ``read_ptr*``, and
       ``u_output.*`` apart from its data stores
   * - register port
     - top
     - ``u_regs.*``

The classes are defined once, in ``checks/control_classes.tcl``, for
the flow and the reports. Leakage recovery and the size-down pass take
no class under 45 ps, nor under what it kept before the pass where that
is less. The reserve that each class keeps is reported from sign-off's
timing (``make report-control``).

Release 3.2 revision register
-----------------------------

Release 3.2 is the first metal-only change on release 3.1. The register
port gains ``REVISION`` at 0x10, a read-only register that reads
0x00000032 (release major 3 in bits 7:4, minor 2 in bits 3:0), so that a
driver can tell a metal revision from the base one. Every other register,
the protocol, the clocks and the limits are release 3.1's. The level is
``westbury_3_2`` (module ``westbury``). It has no tile of its own: its
macro is release 3.1's tile, whose views stay byte for byte.

The RTL change is one case item of ``u_regs``' read multiplexer, in
``eco/westbury_3_2/rtl.patch`` on release 1.1's patched sources, with the
model's and the bench's patches beside it. The gates come from release
3.1's spares, chosen from the spare table and the routed database:

- ``read_data`` has no reset and loads only on ``access``, so synthesis
  put the hold term ``~access & read_data[i]`` into the last stage before
  each D (an AO32 or AO332). The change replaces that term of bits 1, 4
  and 5 with ``access ? select : read_data[i]``, one OAI22, or an AOI22
  and an inverter, so the new term is qualified with ``access`` and the
  flops hold between accesses as the RTL does.
- The select ``cfg_addr == 0x10`` is five gates and an inverter. It taps
  the existing decode ``~cfg_addr[0] & ~cfg_addr[1] & ~cfg_addr[3]`` and
  the flops' own outputs and inverters.
- Group g00 (8.4, 9.3 um) gives the decode and bit 4's gate, and group
  g19 (5.8, 21.2 um) bits 1 and 5, because g00 has only one OAI22 and
  one AOI22. These are the two groups nearest ``read_data``.

Each bit's own setup slack at SS is over 200 ps (the worst start is
``ack_flag``), and the ``cfg_addr`` paths are held to one ``clk`` period
by the crossing's ``set_max_delay`` with over 340 ps to spare, so the
gates' 10 to 28 ps and their detours fit on every path.

The change is a script on release 3.1's routed top
(``flow/metal_eco.tcl``). It lifts dont_touch from exactly the used
spares and their groups' tie nets, rewires the pins of the committed
change list (``eco/westbury_3_2/changes.tsv``), sets dont_touch again,
and takes the wires off the 28 nets whose pins changed. A scratch session
from the DEF holds every other net as special wiring and routes those 28
nets, and their wires are then laid on the start database. No cell is
added, removed, moved or resized, and the fill stays. Sign-off's
``[frozen]`` holds the release to that, with the outline, ports, pins,
pin order, base layers and clock tree kept, every routing and cut layer
of the kit compared, and the 28 nets excepted by name.

Release 3.2.1
-------------

Release 3.2.1 is release 3.2's function with two changes to the RTL, laid
out again as a drop-in for release 3.2. Its level is ``westbury_3_2``
with release 3.2's locked limits, and its tile is release 3.1's, view for
view. ``REVISION`` reads 0x00000032, because it holds the major and minor
release only.

- ``cfg_rst_n`` clears the register port's acknowledge synchronizer
  (`Register port`_).
- With one attribute pipeline, the feeder spaces component rows by the
  pipeline's own rule (`Feeder`_). The change is a generate branch that
  the built configuration of two pipelines does not elaborate, and the
  top synthesized with and without it gives the same netlist file
  (``make check-feeder-3.2``).

The sources are release 3.2's patched copy with
``eco/westbury_3_2_1/rtl.patch`` and ``bench.patch`` applied by make.
The top is laid out from synthesis with release 3.1's flow, spares
included, on release 3.1's tile. Its timing ECO repairs setup at SS to a
margin of 45 ps at the router's own timing (``eco_setup_margin``), which
reads below sign-off's, so that the control paths keep the reserve that
lets a spare cell mend them in metal. Sign-off's ``[frozen]`` holds the
ports, pins, pin order and outline to release 3.1's routed top, which
release 3.2 kept. Release 3.2's metal change (``flow/metal_eco.tcl``,
``eco/westbury_3_2/changes.tsv`` and ``eco/westbury_3_2/metal_change.mk``)
stays in the tree outside the build.

Size
----

The requirements estimate 28,000 cells for a tile. The first synthesis
with two attribute pipelines, the most that the requirements allow, gave
19,776 cells (3,158 registers, 2,650 um2) before scan, and 16,212 with
one pipeline, so ``ATTR_PIPES`` is 2 and the planned tile size is about
20,000 cells before scan and about 23,000 placed. The strip synthesized
to 12,634 cells (5,254 registers, 80 clock gates) with the tiles as black
boxes. No logic is added to reach the estimate, and none is cut from the
function.

RTL freeze
----------

The RTL is frozen at commit ``94915f0``, once the benches covered more
than 90% of lines and branches at both levels and the tile signed off.
After the freeze an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

One change has followed. Commit ``b870692`` widened the top's
``scan_in`` and ``scan_out`` from 19 to 21 bits, because the scan-shift
check counted about 2,600 flops on each of the strip's two ``clk``
chains against 1,579 on a tile's, so the strip set the shift time. The
new bits are tied off in the RTL like the others, and no logic changed.

Verification
------------

A Python reference model (``model/``) computes every output row bit for
bit from the same rules, and writes the testbench's cases into
``tests/cases/``. The self-checking testbench (``tb/``) drives the ports
from those cases, checks every output bit and the protocol rules, and
measures the throughput. Its runs are listed in the Westbury-BCI design
review document with the cases that they cover.
