Westbury-BCI integration notes
==============================

``westbury`` is a hard block of 431.622 x 160.110 um (releases 2.0 and 3.0) on ASAP7 that
interpolates perspective-correct FP32 attributes for eight pixels at a
time. Eight identical ``westbury_tile`` macros stand in one row along its
north edge, above a strip that holds the quad queue, six 256x32
coefficient SRAMs, the feeder, the result deskew, two 64x256 output SRAMs
and the register port. The core clock ``clk`` runs at 888 ps (1.125 GHz at
SS, 0.63 V, 100 C), 800 ps in release 3.0, and the register port runs on a separate clock,
``cfg_clk``.
The ports and the protocol are specified in ``doc/interface.rst``.

Release 1.0 is the tile of run t8 and the top of run w9, both built from
the flow and RTL of commit ``3d16b96``. Whole sign-off runs gave SIGNOFF
PASS for both layouts, and the project checks passed on them (see
``runs/closure.rst``). Release 1.1 is the same tile and the top of run
e3, which is w9 after a functional ECO of the register port (see
`Release 1.1`_). Release 2.0 is release 1.1's function on a smaller top,
run c8 (see `Release 2.0`_). Every figure below names the run that made
it, and figures of the top are release 1.0's unless those sections change
them. Release 3.0 is release 2.0 at 800 ps (see `Release 3.0`_), and
release 3.1 is release 3.0 with spare cells for metal-only changes (see
`Release 3.1`_). Release 3.2 is release 3.1 with a read-only revision
register made from those spares in metal only (see `Release 3.2`_), and
release 3.2.1 is release 3.2's function with two faults mended, laid out
again (see `Release 3.2.1`_).

Release 3.2.1
-------------

Release 3.2.1 is a drop-in for release 3.2: the same ports, pins, pin
order, outline, clocks, constraints, register map and ``REVISION`` value
(0x00000032), on release 3.1's tile. Its top is laid out again from
synthesis with release 3.1's flow and spare groups, so every cell of the
top may differ from release 3.2's.

What you change from release 3.2:

- The top's netlist, GDS, SPEF, Liberty and hand-off SDC. The LEF and the
  pin list are the same files, and so is every view of the tile (``make
  views-3.2-manifest``, against release run r18's digests).
- Nothing in a driver. ``cfg_rst_n`` now behaves as ``doc/interface.rst``
  states for every pulse length and phase (`Resets`_), so a driver needs
  no longer pulse or quiet handshake around it.
- The spare table is ``doc/spares/westbury_3_2_1.rst``. The 54 groups sit
  where release 3.1 put them, and none is used.

With one attribute pipeline, which this release does not build, a group
takes max(12, 2C + 2) clocks, and a ``KILLED_PIXELS`` count comes 76 to
87 clocks after acceptance at C = 1 on an idle block, as with two.

Figures come from layout run x2 and its sign-off run s5
(``runs/repair_3_2_1.rst``), with release 3.1's tile (run p1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2
     - release 3.2.1
   * - setup and hold at 800 ps, top (sign-off)
     - +44.5, +7.1 ps
     - +46.3, +6.6 ps
   * - flat timing with eight tiles: SS setup and hold, FF hold
     - +12.3, +6.4, +1.4 ps
     - +12.3, +5.3, +1.9 ps
   * - chain setup at SS, chain hold at FF
     - +398.3, +75.5 ps
     - +391.8, +70.2 ps
   * - insertion and skew across the hierarchy at SS
     - 337.4, 61.3 ps
     - 333.3, 55.8 ps
   * - setup reserve at SS: feeder, queue and output control, register
       port
     - 109.2, 73.5, 44.5 ps
     - 75.3, 46.1, 53.0 ps
   * - settling at SS: ``u_req_sync``, ``u_ack_sync``
     - 626.7, 4,764.4 ps
     - 618.1, 4,805.6 ps
   * - static IR drop, power at TT on the workload
     - 0.993%, 151.7 mW
     - 0.990%, 151.4 mW

Every control class of the top keeps the 45 ps reserve, because the
timing ECO of release 3.2.1 repairs setup to a 45 ps margin at the
router's timing. The one-gate fix costs of `Release 3.1`_ (one NAND2 of
the nearest group, 20 to 40 ps) were not measured again on this layout.

Release 3.2
-----------

Release 3.2 is release 3.1 with one metal-only change: the register port
gains ``REVISION`` at 0x10, which reads 0x00000032 (``doc/interface.rst``,
Register map). Every cell of release 3.1's top stays in its place with
its size, the fill stays, and the tile is release 3.1's, view for view.
The change uses ten spares of groups g00 and g19, rewires 40 pins and
reroutes 28 nets on M1 to M6.

What you change from release 3.1:

- The top's netlist, GDS, SPEF, Liberty and hand-off SDC. The LEF and the
  pin list are the same files, and so is every view of the tile
  (``make views-3.2-manifest``, against release run r12's digests).
- A driver may read 0x10 to tell release 3.2 (0x32) from earlier
  releases, which read 0 there.
- Nothing else: ports, protocol, resets, clocks, scan chains and the
  other registers are release 3.1's.

Spares used
~~~~~~~~~~~

The change list is ``eco/westbury_3_2/changes.tsv``. Each row names one
pin, the net it leaves and the net it joins, and the logic it forms.
``a`` below is ``cfg_addr``, ``access`` is the register port's access
strobe (net ``net5676``, or ``net1764`` before its buffer) and ``hold`` is
its complement (``net1576``).

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - output net
   * - ``spare_g00_nor2_0``
     - ``~(~a[4] | a[5])``
     - ``revision_a4_a5``
   * - ``spare_g00_nor2_1``
     - ``~(a[6] | a[7])``
     - ``revision_a6_a7``
   * - ``spare_g00_nand2_0``
     - ``~(_11853_ & ~a[2])``, where ``_11853_`` is
       ``~a[0] & ~a[1] & ~a[3]``
     - ``revision_low_n``
   * - ``spare_g00_nand2_1``
     - ``~(revision_a4_a5 & revision_a6_a7)``
     - ``revision_high_n``
   * - ``spare_g00_aoi22_0``
     - NOR of ``revision_high_n`` and ``revision_low_n`` (A2 and B2 stay on
       the tie-high), so ``a == 0x10``
     - ``revision_select``
   * - ``spare_g00_inv_0``
     - ``~revision_select``
     - ``revision_select_n``
   * - ``spare_g00_oai22_0``
     - ``~((access | ~read_data[4]) & (hold | revision_select_n))``
     - ``revision_hold4``, to both C pins of ``_19300_``
   * - ``spare_g19_oai22_0``
     - the same for ``read_data[1]``
     - ``revision_hold1``, to both B pins of ``_19284_``
   * - ``spare_g19_aoi22_0``
     - ``~(hold & read_data[5] | access & revision_select)``
     - ``revision_hold5_n``
   * - ``spare_g19_inv_0``
     - ``~revision_hold5_n``
     - ``revision_hold5``, to both B pins of ``_19304_``

Each ``revision_hold`` net is ``access ? revision_select :
read_data[i]``. It replaces the hold term of the last stage before the
flop (an AO32 for bits 1 and 5, an AO332 for bit 4), so the select only
enters with ``access`` and the flops hold their value between accesses,
as the RTL does. The unused inputs of the two AOI22 and all other spares
of the two groups stay on their tie cells. ``doc/spares/westbury_3_2.rst``
(``make spare-tables-3.2``) is the spare table with a column of the
spares used, and ``doc/images/westbury_3_2.png`` shows them and the
rerouted nets.

.. figure:: images/westbury_3_2.png

   Used spares of groups g19 (top row) and g00 (middle row) and the 28
   rerouted nets in green; the three changed last stages in yellow.

The next metal-only change has 51 of the top's 53 groups and the
``cfg_clk`` pair untouched, and the
rest of g00 (an inverter, the buffer, the XOR2 and the flop) and g19 (an
inverter, the buffer, both NAND2, both NOR2, the XOR2 and the flop).
Set dont_touch again on any spare you use, as ``flow/metal_eco.tcl``
does.

Masks and nets
~~~~~~~~~~~~~~

Sign-off's ``frozen`` check compares every routing and cut layer of the
kit with release 3.1's routed top and allows changes only on the 28 nets
of the change. The changes it allowed lie on M1 to M6 and V1 to V5, so
those 11 masks change. Sign-off counted 25 on M1 and V1, 28 on M2, 23 on
V2 and M3, 20 on V3 and M4, 10 on V4 and M5, and 1 on V5 and M6. V0, M7 to M9, V6 to
V9, every base layer and the clock tree are unchanged, with 0 cells
added, removed, resized or moved.

The rerouted nets are the 10 new ``revision_*`` nets, the four tie nets
of g00 and g19, the tapped address nets ``_04872_``, ``_04874_``,
``_11853_``, ``_13236_``, ``_13238_`` and ``_13240_``, the flops'
outputs ``_04456_``, ``_04459_``, ``_11782_``, ``_11788_`` and
``_11790_``, and ``net1576``, ``net1764`` and ``net5676``. The
extraction of 540 other nets changed through coupling to those wires,
15 clock nets near ``u_regs`` among them, although none of their shapes
moved.

Timing after the change
~~~~~~~~~~~~~~~~~~~~~~~

The changed paths keep a wide margin. Sign-off's slack at the data pins
(``make report-revision-paths``), release 3.1 against release 3.2:

.. list-table::
   :header-rows: 1

   * - end
     - setup at SS, 3.1 / 3.2
     - hold at FF, 3.1 / 3.2
   * - ``read_data[1]``
     - 257.5 / 231.3 ps
     - 45.2 / 62.6 ps
   * - ``read_data[4]``
     - 244.0 / 205.1 ps
     - 46.5 / 52.8 ps
   * - ``read_data[5]``
     - 258.7 / 233.5 ps
     - 45.2 / 68.5 ps

The worst setup start of each is ``ack_flag``, through ``access`` and the
new gate. The router's timer estimated 210.0 to 233.2 ps on placement
parasitics before routing and gave 195.3 to 225.2 ps on its own
extraction after, 8 to 10 ps below sign-off's figures. The reserve of
each control class at SS after the change (``make reports-3.2``,
sign-off's timing) is release 3.1's but for the register port:

.. list-table::
   :header-rows: 1

   * - class
     - release 3.1
     - release 3.2
   * - group state, divide sequencing (tile)
     - 193.0, 216.7 ps
     - 193.0, 216.7 ps
   * - feeder
     - 109.2 ps
     - 109.2 ps
   * - queue and output control
     - 73.5 ps
     - 73.5 ps
   * - register port
     - 45.2 ps
     - 44.5 ps

The register port's worst path, ``killed_pixels[0]`` to
``killed_pixels[31]``, passes through no changed net. It lost 0.7 ps to
the changed extraction of its neighbourhood. At 44.5 ps a one-gate fix
there still fits (release 3.1's estimate was 36.1 ps).

Clock skew across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 keeps release 3.1's tree, so its skew across the hierarchy
stays 61.3 ps at SS (37.6 ps in release 3.0). The rise came from release
3.1's top tree, which put the coefficient store's three clock gates
(``u_store.g_stage[0]``, ``g_stage[1]`` and ``u_wd_gate``) on one slow
branch, ``clkbuf_3_5_0_clk``. Their 306 registers moved from 293.4 to
309.1 ps to 334.9 to 337.4 ps and became the latest sinks (+19.1 ps),
while the earliest tile registers came 4.6 ps earlier, because the
rebuilt tile's own insertion is 17 ps shorter even though the top clocks
the tile pins 12.5 ps later. Figures are from ``make
report-clock-branches`` (``checks/clock_branches.tcl`` on sign-off's
netlists and SPEF of releases 3.0 and 3.1, flat with the eight tiles).

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS
     - release 3.0
     - release 3.1
   * - insertion, earliest sink, skew
     - 318.3, 280.7, 37.6 ps
     - 337.4, 276.1, 61.3 ps
   * - the same at FF
     - 187.6, 159.1, 28.5 ps
     - 196.0, 162.9, 33.0 ps
   * - coefficient store's gated registers
     - 293.4 to 309.1 ps
     - 334.9 to 337.4 ps
   * - input of its ``g_stage`` gates
     - 224.7 ps, each on its own leaf
     - 280.9 ps, all three on ``clkbuf_leaf_42_clk``
   * - tile clock pins, insertion inside the tile
     - 143.0 to 146.6, 137.6 to 149.5 ps
     - 155.6 to 161.7, 119.3 to 135.2 ps
   * - sinks seen by the tree builder, leaves of the main tree
     - 5,191, 110
     - 5,244, 122
   * - spare flops on ``clk`` (top, inside the tiles)
     - none
     - 53 on 33 leaves, 144

The gate input is 56.2 ps later: 8.9 ps on the wire from the port to a
root placed about 35 um further away, 8.4 ps down the trunk, and 38.9 ps in the
last two stages, where ``clkbuf_4_3__f_clk`` also drives four of the
coefficient SRAMs' clock buffers (hung on after the tree is balanced)
and ``clkbuf_leaf_42_clk`` also feeds a leaf of five spare flops and
seven registers. The spare flops changed the builder's clustering rather
than adding levels. A trial of the clock tree stage on release 3.1's
placed top, outside the build and on placement parasitics, gave an
estimated skew of 52.6 ps with the spare flops kept off the builder and
joined to the nearest flop leaf afterwards (71.8 ps as built, 54.2 ps for
release 3.0 as built), and 66.3 ps with 44 ordinary flops kept off
instead, so the builder reacts to any change in its sinks.

A base-layer release would rebuild the top's tree with the spare flops
off the builder's sinks, joined to nearby flop leaves afterwards as the
SRAMs are, give the five spares that lie more than 50 um from such a leaf
a leaf buffer of their own, and check the skew across the hierarchy with
the tile's insertion at the tree stage. That trial was not taken past the
tree stage, so its hold, routing and sign-off are not known. A
metal-only release can't move the tree.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers, so that
a functional fix found late can be made in metal alone. Its tile (run
p1) and top (run q2) keep release 3.0's outlines, pins, pin order and
ports, its clocks, constraints, function, register map and protocol.
``make signoff`` collects its views in ``build/views_westbury_3_1/``.
The LEF files and pin lists equal release 3.0's. The netlists, GDS,
Liberty, SPEF and the hand-off SDC of every mode and corner change, and
each SDC timed alone gives sign-off's worst setup and hold at SS and FF
to within 0.001 ps (``make views-3.1-manifest``).

What you change from release 3.0:

- Every view but the footprint, as above.
- The scan chains' lengths and the polarity at ``scan_out`` (see `Scan
  chains of release 3.1`_), because every spare flop sits on a chain.
- Nothing else: the register map, protocol, resets and clocks stay.

.. list-table:: Figures of release 3.1 (runs p1 and q2)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - setup and hold slack at sign-off, tile
     - +11.8, +8.1 ps
     - +12.3, +8.1 ps
   * - setup and hold slack at sign-off, top
     - +29.6, +7.1 ps
     - +45.2, +7.0 ps
   * - flat timing with eight tiles, SS: setup, hold
     - +15.5, +19.8 ps
     - +12.3, +7.3 ps
   * - flat timing with eight tiles, FF: setup, hold
     - +187.1, +3.9 ps
     - +205.8, +1.5 ps
   * - clock insertion across the hierarchy, SS and FF
     - 318.3, 187.6 ps
     - 337.4, 196.0 ps
   * - clock skew across the hierarchy, SS and FF
     - 37.6, 28.5 ps
     - 61.3, 33.0 ps
   * - difference of the mean ``clk`` arrival at neighbouring tiles,
       SS and FF
     - 3.1, 3.0 ps
     - 4.8, 3.4 ps
   * - static IR drop, worst rail, tile and top
     - 0.272%, 0.994%
     - 0.336%, 0.993%
   * - power at TT on the workload, tile and top
     - 11.74, 152.1 mW
     - 11.64, 151.7 mW
   * - leakage of the tile at TT and SS
     - 25.4, 198.0 uW
     - 28.4, 215.6 uW
   * - SLVT share of cells, tile and top (spares included)
     - 5.8%, 4.5%
     - 8.0%, 7.9%

The skew across the hierarchy grew because the strip's latest register
(``u_store.g_stage[0].data[63]``, 337.4 ps at SS) now sits 61.3 ps after
the earliest tile register, within the 100 ps limit. The worst flat hold
at FF, +1.5 ps, is a ``quad_y1`` input into the quad queue, timed from
the chip-wide mean arrival; sign-off's own top timing gives that path
+7.0 ps.

Spare groups
~~~~~~~~~~~~

Each group holds the cells below, all SLVT, abutting in one row (the
order of the table from west to east), 5.292 um long. The tile has 18
groups on a 3 by 6 grid, 16.74 um apart, and no point of a row is more
than 16.74 um (Manhattan) from a group's centre. The top has 53 groups
in three rows along the strip, in columns 23 um apart counted from the
gap between the output SRAMs, and a further pair of flops on
``cfg_clk``. Three groups stand between the output SRAMs and at least
one within the extent of each deskew lane. Row points of the top lie at
most 29.0 um from a group where a group fits (above the coefficient
SRAMs), and 33.8 um in the 3.7 um strip east of the second output SRAM,
which holds no logic.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - what it offers a fix
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's constant levels; every idle gate input is on one of
       them (``NAND2`` and ``AOI22`` high, the others low)
   * - ``INVx1``
     - 2
     - an inversion, or the inverter that a reused flop needs
   * - ``BUFx2``
     - 1
     - a buffer, to split a net or add delay on a hold path
   * - ``NAND2x1``
     - 2
     - a 2-input NAND, or an AND with an inverter
   * - ``NOR2x1``
     - 2
     - a 2-input NOR, or an OR with an inverter
   * - ``AOI22x1``
     - 1
     - AND-OR-invert of two pairs, a 2:1 select with one inverter
   * - ``OAI22x1``
     - 1
     - OR-AND-invert of two pairs
   * - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``SDFHx1``
     - 1
     - a register bit, already on its level's scan chain and clock

Instances are named ``spare_<group>_<cell>_<n>`` (for example
``spare_g07_nand2_1``), the two ``cfg_clk`` flops
``spare_cfg_sdfh_0`` and ``spare_cfg_sdfh_1``, and the tie nets
``spare_<group>_high`` and ``spare_<group>_low``. Every spare is FIXED.
The groups and their centres are listed in the generated tables
``doc/spares/westbury_tile_3_1.rst`` and ``doc/spares/westbury_3_1.rst``
(``make spare-tables``), and pictured in ``doc/images/westbury_3_1.png``
and ``doc/images/westbury_tile_3_1.png``.

A spare flop is connected as follows. To reuse it, rewire ``D`` and take
``QN`` through one of the group's inverters where the true value is
needed; leave ``SE``, ``SI`` and ``CLK`` as they are.

.. list-table::
   :header-rows: 1

   * - pin
     - connection
   * - ``D``
     - the group's ``TIELOx1``
   * - ``SE``
     - ``scan_en``, through its buffers
   * - ``SI``, ``QN``
     - the scan chain, between two other flops or a scan port
   * - ``CLK``
     - an ungated leaf of ``clk``'s tree (of ``cfg_clk``'s for the two
       ``spare_cfg`` flops)

Setup reserve of the control logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix is planned for the control logic, where leakage
recovery and the size-down pass keep 45 ps of setup at SS. The table
gives each class's worst setup slack in sign-off's timing at SS (``make
report-control``) and the cost of one worked fix: the nearest group's
``NAND2x1`` put in front of the class's worst end, timed by the router's
timer on global routing (``make report-spare-fix``). Wire delay is
small because the detour's load shows in the driving cell's delay.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - reserve
     - worked fix: end, group, distance
     - cost (NAND2 delay)
     - largest fix it can take
   * - group state
     - tile
     - 193.0 ps
     - ``u_groups.b1_entry[5][1]``, g11, 5.7 um
     - 15.0 ps (20.5 ps)
     - several gates from the nearest group
   * - divide sequencing
     - tile
     - 216.7 ps
     - ``u_divide.issue_parity``, g10, 6.7 um
     - 9.2 ps (11.0 ps)
     - several gates from the nearest group
   * - feeder
     - top
     - 109.2 ps
     - ``u_feeder.chain_pos[13]``, g39, 21.1 um
     - 36.1 ps (32.7 ps)
     - two gates from a group within 21 um
   * - queue and output control
     - top
     - 73.5 ps
     - ``u_output.attr_valid``, g14, 8.7 um
     - 26.5 ps (19.4 ps)
     - two gates from the nearest group
   * - register port
     - top
     - 45.2 ps
     - ``u_regs.killed_pixels[31]``, g19, 3.4 um
     - 36.1 ps (17.1 ps)
     - one gate from the nearest group, with about 9 ps left
   * - divide FMA, stage 1 (datapath)
     - tile
     - 21.8 ps at that end
     - ``u_divide.u_fma.s1_partials[116]``, g17, 9.2 um
     - 41.8 ps, which leaves -33.3 ps
     - none

Part of the cost at the feeder and the register port (about 13 ps) is
the flop's setup time, which differs between the rising and the falling
data that the inverting gate swaps. A fix inside an FMA datapath (every
``u_divide.u_fma`` and ``u_attribute`` stage), where stages 1 to 4 of
release 3.1 keep 15.8 to 34.6 ps (``make report-classes`` on run p1),
can't close at 800 ps in metal alone and needs new base layers.

Layers of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may rewire the metal and via layers: M1 to M6 with
V1 to V5 in the tile, and M1 to M7 with V1 to V6 at the top, where M8
and M9 carry only the power grid. It must keep every layer below M1
(fins, active, gate, local interconnect and V0), the cells' own M1
shapes, the power grid, the pins and the outline. Sign-off checks such
a change with ``[frozen]``, ``start`` set to release 3.1's final DEF and
``keep`` including ``base_layers``, ``pins``, ``pin_order`` and
``outline``.

Scan chains of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare flop is stitched by location like any other flop, so chain
lengths grow, and a chain of odd length inverts its data at
``scan_out``. Lengths and polarity below were traced through the final
netlists by ``make checks-3.1`` (``checks/scan_shift.py``), which
shifted a pattern through all 21 chains with no wrong bit.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - release 3.0 flops, ``scan_out``
     - release 3.1 flops, ``scan_out``
   * - 0 to 15 (two a tile)
     - ``clk``
     - 1,579, inverted
     - 1,588, not inverted
   * - 16 to 18
     - ``clk``
     - 1,296, not inverted
     - 1,309, inverted
   * - 19
     - ``clk``
     - 1,295, inverted
     - 1,309, inverted
   * - 20
     - ``cfg_clk``
     - 77, inverted
     - 79, inverted

Register port synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settling time of a two-flop synchronizer is the setup slack that
sign-off's timing at SS leaves on the path from its first flop to its
second (``make report-settling``). No failure rate is computed from it,
because the kit gives no metastability constants.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - crossing
     - period
     - settling time, release 3.0
     - settling time, release 3.1
   * - ``u_regs.u_req_sync``
     - ``cfg_clk`` to ``clk``
     - 800 ps
     - 632.5 ps
     - 626.7 ps
   * - ``u_regs.u_ack_sync``
     - ``clk`` to ``cfg_clk``
     - 5,000 ps
     - 4,786.5 ps
     - 4,764.4 ps

Budget references of the layout ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout ECO counts each corner's port budgets from the register that
``flow/budget_reference.tcl`` picks on the router's extraction. Sign-off
picks its own, near the same mean arrival. Timed in sign-off's timing
(``make report-references``), the two differ by at most 0.77 ps in
release 3.1 and 0.91 ps in release 3.0.

.. list-table::
   :header-rows: 1

   * - level, clock, corner
     - ECO's reference
     - sign-off's reference
     - difference (3.1)
     - difference (3.0)
   * - tile, ``clk``, SS
     - ``east_pos[19]``
     - ``u_divide.row_2[44]``
     - +0.36 ps
     - -0.76 ps
   * - tile, ``clk``, FF
     - ``u_divide.e1_value[1][31]``
     - ``east_data[46]``
     - -0.46 ps
     - -0.52 ps
   * - top, ``clk``, SS
     - ``u_queue.g_entry[7].data[59]``
     - ``u_queue.g_entry[2].data[42]``
     - +0.33 ps
     - -0.91 ps
   * - top, ``clk``, FF
     - ``u_output.g_queue[1].data[237]``
     - ``u_deskew.g_lane[2].g_stage[10].data[26]``
     - -0.67 ps
     - -0.74 ps
   * - top, ``cfg_clk``, SS
     - ``u_regs.cfg_wdata[27]``
     - ``u_regs.cfg_wdata[27]``
     - 0.00 ps
     - -0.03 ps
   * - top, ``cfg_clk``, FF
     - ``u_regs.u_ack_sync.meta``
     - ``u_regs.reg_rdata[3]``
     - +0.77 ps
     - +0.04 ps

Flat hold by path class
~~~~~~~~~~~~~~~~~~~~~~~

Flat timing with all eight tiles (``make report-flat-classes``) gives
the worst hold of each path class:

.. list-table::
   :header-rows: 1

   * - class
     - hold at SS, 3.0 / 3.1
     - hold at FF, 3.0 / 3.1
   * - chain, tile to tile
     - 176.8 / 175.2 ps
     - 78.4 / 75.5 ps
   * - tile result to deskew lane
     - 24.0 / 22.1 ps
     - 5.5 / 7.6 ps
   * - strip internal
     - 27.2 / 23.5 ps
     - 7.5 / 7.1 ps
   * - tile internal
     - 21.8 / 21.5 ps
     - 8.1 / 7.1 ps
   * - from input ports
     - 19.8 / 7.3 ps
     - 3.9 / 1.5 ps
   * - to output ports
     - 78.7 / 103.2 ps
     - 28.8 / 44.3 ps
   * - to the SRAMs
     - 92.0 / 62.9 ps
     - 18.7 / 8.1 ps
   * - from the SRAMs
     - 134.9 / 156.6 ps
     - 157.7 / 166.4 ps

Release 3.0
-----------

Release 3.0 is a 1.25 GHz grade of release 2.0. Its tile (run g4) and
top (run h3) keep release 2.0's outlines, 431.622 x 160.110 um and 50.76
x 100.98 um, and every pin in its place, layer and order, so the block
is a drop-in for release 2.0's footprint. ``clk`` is 800 ps in ``func``
at SS, and everything else is release 2.0's: ``cfg_clk`` and ``shift``
at 5 ns, the port budgets as shares of the period, the function, the
register map, the protocol and the resets. At 0.5 pixel per clock the
block delivers 625 million pixels a second instead of 562.5 million.

What you change from release 2.0:

- Every view but the footprint. ``make signoff`` collects the views in
  ``build/views_westbury_3_0/westbury/`` and
  ``build/views_westbury_3_0/westbury_tile/``. The LEF's size and pins
  and the pin list equal release 2.0's (``eco/lef_footprint.py``), and
  the netlist, GDS, Liberty and SPEF of both levels are new.
- The hand-off SDC. Sign-off counts each corner's port budgets from the
  register nearest that corner's mean clock arrival, and at the top no
  single register lies within 1 ps of both the SS and the FF reference
  (1.1 ps at best, which put the FF setup 1.09 ps off sign-off's).
  Release 3.0 therefore gives one SDC for each mode and corner,
  ``LEVEL.MODE.CORNER.sdc`` (``func`` and ``shift``; SS, TT and FF),
  each naming its corner's reference register, in place of release
  2.0's ``LEVEL.MODE.sdc``. Use the file of the corner you time. Timed
  alone with the netlist, SPEF and Liberty of the views, each file gives
  sign-off's worst setup and hold at SS and FF to 0.000 ps; TT was not
  compared.
- The clock period of ``clk`` in your own constraints, and the pixel
  rate.

.. list-table:: Figures of release 3.0 (runs g4 and h3)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - setup and hold slack at sign-off, tile
     - +25.8, +8.4 ps at 888 ps
     - +11.8, +8.1 ps at 800 ps
   * - setup and hold slack at sign-off, top
     - +39.4, +7.8 ps at 888 ps
     - +29.6, +7.1 ps at 800 ps
   * - clock insertion across the hierarchy, SS and FF
     - 307.4, 185.3 ps
     - 318.3, 187.6 ps
   * - clock skew across the hierarchy, SS and FF
     - 49.3, 39.2 ps
     - 37.6, 28.5 ps
   * - difference of the mean ``clk`` arrival at the registers of
       neighbouring tiles, SS and FF
     - 17.1, 13.7 ps
     - 3.1, 3.0 ps
   * - static IR drop, worst rail
     - 0.923%
     - 0.994%
   * - power at TT on the workload
     - 136.6 mW
     - 152.1 mW
   * - SLVT share of the tile's cells, and of the top's own
     - 0.0%, 3.6%
     - 5.8%, 4.5%

The register port's synchronizers now have 800 ps of ``clk`` instead of
888 ps to settle between their two flops. That settling time was not
measured for either release, and ASAP7 gives no metastability data.
The handshake itself does not change, so the access latencies in
`Resets`_ and ``doc/interface.rst`` hold in ``clk`` and ``cfg_clk``
cycles.

Release 2.0
-----------

Release 2.0's top is 431.622 x 160.110 um (69,107 um2), against
452.628 x 168.21 um. Its function, register map, handshake, clocks,
resets, port budgets and tile are those of release 1.1, and its pins
keep their edges, layers and order, but every pin has moved along its
edge. ``make signoff`` collects its views in
``build/views_westbury_2_0/westbury/`` and
``build/views_westbury_2_0/westbury_tile/`` with the files and manifest
of `Views`_, checks that each file of the tile equals release 1.0's
(date stamps aside) and lists which of the top's differ from release
1.1's. All of the top's files differ.

.. list-table:: Pins of release 2.0 (run c8)
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``setup_*``, in release 1.1's order
     - south
     - M5
     - x 9.1 to 107.4
   * - ``quad_*``, with ``clk`` and ``rst_n`` between ``quad_x1[0]`` and
       ``quad_x1[1]``
     - south
     - M5
     - x 117.0 to 180.8, ``clk`` at 148.5 and ``rst_n`` at 149.3
   * - ``attr_*``, in release 1.1's order
     - south
     - M5
     - x 319.6 to 427.1
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - west
     - M4
     - y 2.2 to 30.7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y 31.1 to 46.8
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 22 straps each over the whole height, 20 um apart

The quad port's pins now lie over the quad queue, west of the middle of
the edge, so ``clk`` enters 148.5 um from the west corner. The top's
clock tree was rebuilt for the new tile positions. Figures of run c8
(``runs/compact_2_0.rst``) that an integrator reads:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (e3)
     - release 2.0 (c8)
   * - clock insertion across the hierarchy, SS and FF
     - 321.9, 187.0 ps
     - 307.4, 185.3 ps
   * - clock skew across the hierarchy, SS and FF
     - 54.9, 34.6 ps
     - 49.3, 39.2 ps
   * - difference of the mean ``clk`` arrival at the registers of
       neighbouring tiles, SS and FF
     - 14.9, 12.3 ps
     - 17.1, 13.7 ps
   * - setup and hold slack at sign-off
     - +30.4, +6.4 ps
     - +39.4, +7.8 ps
   * - hand-off timing against sign-off
     - 0.33 ps
     - 0.47 ps
   * - static IR drop, worst rail
     - 0.916%
     - 0.923%
   * - power at TT on the workload
     - 137.2 mW
     - 136.6 mW

The hand-off SDC of release 2.0 names, for each clock, the register
nearest the arrivals of the registers that sign-off counted its budgets
from at SS and FF. The rest of these notes describe release 1.0 and hold
for release 2.0 where no figure is given, with the outline above in
place of the one in `Physical`_.

Release 1.1
-----------

Release 1.1 changes what a counter write does when a count of that
counter lands at the same ``clk`` edge (``doc/interface.rst``, section
Counter writes and counts):

.. list-table::
   :header-rows: 1

   * - register
     - release 1.0
     - release 1.1
   * - ``KILLED_PIXELS`` (0x08)
     - the written value; the group's killed pixels are lost
     - the written value plus the group's killed pixels
   * - ``GROUPS`` (0x0C)
     - the written value; the group is lost
     - the written value plus 1

A driver that clears a counter while traffic runs therefore loses no
event with release 1.1, unless ``cfg_rst_n`` meets the write and it is
made twice, which overwrites the counts between its two accesses. Both
revisions wrap at 2^32. Nothing else of
the register map, the handshake or the resets changes, and the ports,
pins, outline, power grid and clock tree of the top are those of release
1.0.

``make signoff`` collects the views of release 1.1 in
``build/views_westbury_1_1/westbury/`` and
``build/views_westbury_1_1/westbury_tile/``, with the same files and
manifest as release 1.0's (see `Views`_). It then compares each file
with release 1.0's, from digests in ``runs/manifests/`` that leave out
the date stamps of the GDS and SPEF files (``eco/view_digest.py``), and
fails if any file of the tile differs. In the release run:

.. list-table::
   :header-rows: 1

   * - view
     - tile
     - top
   * - GDS
     - same
     - changed
   * - LEF and pin list
     - same
     - same
   * - Liberty, SS, TT and FF
     - same
     - changed
   * - netlist
     - same
     - changed
   * - SPEF, SS, TT and FF
     - same
     - changed
   * - SDC, ``func`` and ``shift``
     - same
     - changed: only the reference register of each clock, the
       budgets are the same numbers

Replace the top's GDS, netlist, SPEF, Liberty and SDC. The tile's files
and the top's abstract are release 1.0's. The top's timing changes only
in the new counter logic, which now sets the top's worst setup slack:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, top alone)
     - release 1.0 (w9)
     - release 1.1 (e3)
   * - setup at SS
     - +89.1 ps
     - +30.4 ps, ``u_regs.group_event`` to ``u_regs.killed_pixels[28]``
   * - hold, worst of SS, TT and FF
     - +6.4 ps
     - +6.4 ps
   * - cells, cell area
     - 18,365, 3,081.2 um2
     - 18,547, 3,094.5 um2
   * - power at TT on the workload, static IR drop
     - 137.16 mW, 0.916%
     - 137.16 mW, 0.916%

Flat timing with all eight tiles gave setup +25.6 ps and hold +9.6 ps
at SS, and setup +231.1 ps and hold +2.6 ps at FF (e3, ``make
rev-checks``). Hand-off timing of the views matched sign-off within
0.33 ps.

Views
-----

``make views`` collects the hand-off files of each level in
``build/views/westbury/`` and ``build/views/westbury_tile/``. It takes the
SPEF files from the extraction of sign-off, so it runs after sign-off,
and ``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
     - corners and modes
   * - ``LEVEL.gds``
     - streamed by KLayout from the final DEF, with the GDS of the cells and,
       at the top, the tile's GDS. The SRAMs are drawn from their LEF
       (pins and obstructions only), because the platform has no layout
       for them.
     - none
   * - ``LEVEL.lef``
     - abstract of the final database, with each layer that the block
       uses obstructed over the whole outline
     - none
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the routed block with the extraction of the flow,
       one corner a session, from the constraints without their driving
       cells (a driver on the clock port would add its delay to every arc)
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, mode ``func``
   * - ``LEVEL.v``
     - final netlist, with scan flops, clock tree, hold buffers, taps and
       fill
     - none
   * - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - sign-off's extraction of the final layout
     - SS, TT, FF. ASAP7 has one set of extraction rules, so the three
       files are identical and the corners differ only in their Liberty.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - written by ``flow/handoff_sdc.tcl`` from the final database with
       the SS and FF extraction of sign-off loaded. Every budget is
       resolved to a number, in ps and fF, and each port delay names its
       reference register (``-reference_pin``), the register whose early
       and late clock arrival stay nearest the mean at SS and FF. The
       files source nothing else.
     - ``func`` and ``shift``, for on-chip-variation timing at any corner
   * - ``LEVEL.pins``
     - all pin shapes of the final database (see `Pins`_)
     - none
   * - ``manifest.tsv``
     - one row per file with its size in bytes and its SHA-256
     - none

The SRAMs (``fakeram7_256x32`` and ``fakeram7_64x256``) have a single
Liberty view, characterized at 0.7 V and 25 C, and all corners use it
with a 10% early and late derate on the macros. The figures that rest on
it are estimates: the timing of paths that start or end at an SRAM, the
SRAMs' power, and their share of the top's IR drop. The tile contains no
SRAM, so none of its figures depend on that view.

To time the block in your chip, read either its Liberty view of the
corner, or its netlist with the SPEF and the SDC of the mode, the kit's
RVT, LVT and SLVT libraries of the corner, the SRAMs' Liberty and the
tile's Liberty of the same corner. ``make views`` times each level from
these files at SS and FF in both modes before it writes the
manifest, and fails if the worst setup or hold slack is more than 1 ps
from that of sign-off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty (setup, hold)
   * - ``clk``
     - 888 ps
     - 5 ns
     - 27 ps, 8 ps
   * - ``cfg_clk``
     - 5 ns, asynchronous to ``clk``
     - 5 ns
     - 27 ps, 8 ps

Timing uses 5% on-chip variation on cells and nets. A path between the
two clocks is bounded to one ``clk`` period without clock latency and
has no hold check, because the register port passes its request and
acknowledge through two-flop synchronizers and holds the other fields
stable meanwhile.

The table gives the insertion delay from each clock pin to the
registers. For ``clk`` it covers the standard-cell registers of the strip
and of the eight tiles, taken flat. The arrival at a register is the mean
of its early and late arrival. The SRAM clock pins are left out, because
the SRAMs are clocked about 50 ps early on purpose.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, latest
     - earliest
     - skew
     - mean arrival at the registers of the top
   * - ``clk``
     - SS
     - 321.8 ps
     - 266.9 ps
     - 54.9 ps
     - 296.1 ps
   * - ``clk``
     - FF
     - 187.0 ps
     - 152.5 ps
     - 34.5 ps
     - 175.1 ps
   * - ``cfg_clk``
     - SS
     - 62.9 ps
     - 62.4 ps
     - 0.5 ps
     - 62.6 ps
   * - ``cfg_clk``
     - FF
     - 37.4 ps
     - 36.7 ps
     - 0.6 ps
     - 37.1 ps

The insertion, earliest arrival and skew come from the flat timing check
(``make check-flat``) of w9 with t8 in all eight tile positions, over 30,447
``clk`` and 77 ``cfg_clk`` registers. The flat limits are 595 ps of
insertion and 100 ps of skew. The mean arrival is the figure of sign-off
over the registers of the top alone (w9). Of the flat insertion, the
clock tree of the tile takes 132.2 ps at SS and 76.1 ps at FF, as the
mean arrival from its ``clk`` pin (t8).

The port budgets count from the mean clock arrival at the registers of
the top, not from the clock pin, in sign-off and in the hand-off SDC
alike. In the SDC of w9 the ``clk`` budgets count from
``u_store.ram_addr[1][2]$_DFFE_PP_/CLK`` and the ``cfg_clk`` budgets from
``u_regs.cfg_wdata[27]$_DFFE_PP_/CLK``. An input budget of 45% therefore
means that the chip may take 45% of the period after that arrival and the
block keeps the rest, and an output budget of 45% means that the output
is valid at the pin by 55% of the period after it. Clock the chip's
registers that face the block near that arrival, or count the difference
into your own budget. All minimum delays are 0. Inputs are timed with a
``BUFx8_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - port group
     - ports
     - clock
     - share of the period outside, ``func``
     - share, ``shift``
   * - setup write
     - ``setup_valid``, ``setup_slot``, ``setup_row``, ``setup_data``,
       ``setup_ready``
     - ``clk``
     - 45% (399.6 ps)
     - 45%
   * - quad
     - ``quad_valid``, ``quad_x0``, ``quad_y0``, ``quad_cov0``,
       ``quad_x1``, ``quad_y1``, ``quad_cov1``, ``quad_slot``,
       ``quad_ready``
     - ``clk``
     - 40% (355.2 ps)
     - 40%
   * - attribute
     - ``attr_ready``, ``attr_valid``, ``attr_data``, ``attr_mask``,
       ``attr_slot``, ``attr_comp``, ``attr_last``
     - ``clk``
     - 50% (444.0 ps)
     - 50%
   * - core reset
     - ``rst_n``
     - ``clk``
     - 40% (355.2 ps)
     - 40%
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``cfg_rst_n``, ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 40% (2,000 ps)
     - 40%
   * - scan, chains 0 to 19
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 10% (88.8 ps)
     - 40% (2,000 ps)
   * - scan, chain 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``cfg_clk``
     - 10% (500 ps)
     - 40% (2,000 ps)
   * - scan enable
     - ``scan_en``
     - ``clk`` and ``cfg_clk``
     - held at 0
     - 40% (2,000 ps)

The budgets of the tile matter only if you time a tile alone. They are
60% on ``chain_in_*`` (with a minimum of -40 ps, the skew allowed
between neighbouring tiles), 75% on ``chain_out_*``, 70% on ``result_*``,
50% on ``tile_index`` and ``rst_n``, and the same scan shares as the top.

Resets
------

Both resets are synchronous and active low, and each needs its clock
running. Either may be asserted alone, at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - what it resets
     - what it keeps
     - shortest pulse
   * - ``rst_n``
     - ``clk``
     - the whole ``clk`` domain: quad queue, setup stage, groups in
       flight, output buffer pointers and group records, ``CONTROL``,
       the counters and every slot's C. Accepted transfers that have not
       left are discarded.
     - the coefficient rows in the SRAMs, and the register port's
       handshake, so an acknowledged access stays acknowledged
     - one ``clk`` cycle (one low sample)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the ``cfg_clk`` side of the handshake: the registered request,
       ``reg_ack`` and, from release 3.2.1, both stages of the acknowledge
       synchronizer. ``reg_ack`` falls and ``reg_req`` is ignored while it
       is low.
     - ``reg_rdata``, the registers, traffic and the whole ``clk`` domain
     - one ``cfg_clk`` cycle

From the first edge that samples ``rst_n`` low, ``setup_ready``,
``quad_ready`` and ``attr_valid`` are 0 and no register access is made.
The internal reset is stretched to at least four clocks and reaches the
strip and all eight tiles through the same number of register stages, so
the whole ``clk`` domain leaves it at the same edge. Clock gates are
forced open during reset.

The table counts clocks from the first rising edge that samples the reset
high (edge 0). The ``clk`` figures were read from the RTL
(``reset_control.v``, ``coef_store.v``, ``quad_queue.v`` and
``reg_port.v``) and hold for any pulse length. The testbench agrees: in
its ``reset`` test of w9's sign-off, the ready outputs rose 6 clocks after
``rst_n`` rose, after a pulse of 30 clocks and after one of a single
clock. ``doc/interface.rst`` guarantees the looser bound of 12 clocks.

.. list-table::
   :header-rows: 1

   * - port
     - after ``rst_n``
     - after ``cfg_rst_n``
   * - setup write
     - ``setup_ready`` is 1 after edge 5, so the first write can be taken
       at edge 6
     - not affected
   * - quad
     - ``quad_ready`` is 1 after edge 5, so the first group can be taken
       at edge 6
     - not affected
   * - attribute
     - ``attr_valid`` stays 0 until the first group accepted after the
       reset has passed through the tiles and the output buffer
     - not affected
   * - register port
     - a request that waited through the reset is made at ``clk`` edge 5,
       and ``reg_ack`` rises about three ``cfg_clk`` cycles later, once
       the acknowledge has passed its synchronizer
     - ``reg_req`` is sampled from edge 0 on, so a request raised in the
       first cycle after the release is served normally. ``reg_ack``
       then rises 4 to 12 ``cfg_clk`` cycles after ``reg_req``.

At power-up, assert both resets with both clocks running. In
``reg_port.v``, ``cfg_rst_n`` is the only reset of the request and
acknowledge registers on the ``cfg_clk`` side and of the acknowledge
synchronizer, and the acknowledge flag on the ``clk`` side follows the
request. The flag falls within four ``clk`` cycles of the request, so at
the specified clocks it is 0 by the first ``cfg_clk`` edge after the
reset, and no acknowledge sent before the reset reaches a request
sampled after it. A request held high through ``cfg_rst_n`` is served
again after it as a new access, so a held write is made once or twice
with the same data.

Releases 3.2 and earlier have no reset on the acknowledge synchronizer.
There, a ``cfg_rst_n`` pulse of one cycle whose low sample falls on the
first or second ``cfg_clk`` edge after a request was registered leaves
that access's acknowledge in the synchronizer, where it answers the next
request: ``reg_ack`` rises one cycle after that request, falls and rises
again while ``reg_req`` is low, and the read that follows is taken as
acknowledged at once with the data of the access before it. A pulse of two cycles there delays the next access by
one ``cfg_clk`` cycle, so it is made 5 or 6 ``clk`` edges after its
access edge. To avoid both, hold ``cfg_rst_n`` low for three cycles or
more, or assert it only while ``reg_req`` and ``reg_ack`` are 0.

Pins
----

Every signal pin of the top sits on the south or west edge, and the north
and east edges have none. Pin shapes are 0.024 um wide and reach 0.084 um
into the block, on the routing tracks of their layer (0.048 um pitch on
M4 and M5). On the south edge the lowest bit of each bus is to the west,
and on the west edge it is to the south.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
     - order
   * - ``setup_valid``, ``setup_ready``, ``setup_slot``, ``setup_row``,
       ``setup_data``
     - south
     - M5
     - x 9.7 to 144.2
     - as listed, ``setup_data`` word 0 westmost
   * - ``quad_valid``, ``quad_ready``, ``quad_x0``, ``quad_y0``,
       ``quad_cov0``, ``quad_x1``, ``quad_y1``, ``quad_cov1``,
       ``quad_slot``
     - south
     - M5
     - x 163.8 to 288.8
     - as listed
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x 225.4 and 227.2
     - between ``quad_x1[0]`` and ``quad_x1[1]``, at the centre of the edge
   * - ``attr_valid``, ``attr_ready``, ``attr_mask``, ``attr_slot``,
       ``attr_comp``, ``attr_last``, ``attr_data``
     - south
     - M5
     - x 308.0 to 443.3
     - as listed, ``attr_data`` lane 0 westmost, so the lanes run west to
       east as the tiles stand
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_ack``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - west
     - M4
     - y 2.2 to 34.5
     - as listed, from the south
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y 34.9 to 52.8
     - as listed, from the south
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - whole height
     - see `Power`_

The pin file ``LEVEL.pins`` is plain text. Its first line is the header
``pin direction layer x_min y_min x_max y_max``, and each further line
gives one pin shape: the port name with its bit index, ``input``,
``output`` or ``inout``, the layer, and the shape's corners in um from
the lower left corner of the outline. The lines are sorted by name in
dictionary order (``reg_wdata[2]`` before ``reg_wdata[10]``), and a supply
net has one line for each of its straps. For example::

   pin direction layer x_min y_min x_max y_max
   clk input M5 225.408 0.000 225.432 0.084
   reg_addr[0] input M4 0.000 4.320 0.084 4.344

The chain pins of the tile are on M4, each ``chain_in`` pin on the west
edge at the same height as its ``chain_out`` partner on the east edge,
from ``chain_in_data[0]`` at the south through ``kind``, ``last`` and
``pos`` to ``valid`` at the north. The other tile pins are on M5 in the
middle half of its south edge.

Scan
----

Every flop of both levels is an ASAP7 ``SDFH`` scan flop with its scan
enable on ``scan_en``, and each clock gate takes ``scan_en`` as its test
enable, so all gated flops shift. ``scan_en`` must be 0 in functional
operation, where the constraints hold it at 0. In mode ``shift``
``scan_en`` is 1 and both clocks run at 200 MHz. ``scan_en`` is timed
only against these 200 MHz clocks.

Each chain belongs to one clock. The tile stitches its flops by location
into two chains, the west half and the east half. The top brings the
sixteen tile chains out as chains 0 to 15, so chain k runs through tile
k/2. It splits the strip's ``clk`` flops by x into chains 16 to 19, from
west to east, and puts its ``cfg_clk`` flops on chain 20. The lengths
were written by ``flow/scan_stitch.tcl`` in ``scan_chains.rpt`` of the
tile's run t8 and the top's run w9.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
     - part
     - bit at ``scan_out``
   * - 0
     - ``clk``
     - 1,579
     - ``scan_in[0]``, ``scan_out[0]``
     - ``u_tile0``, its chain 0 (west half)
     - inverted
   * - 1
     - ``clk``
     - 1,579
     - ``scan_in[1]``, ``scan_out[1]``
     - ``u_tile0``, its chain 1 (east half)
     - inverted
   * - 2
     - ``clk``
     - 1,579
     - ``scan_in[2]``, ``scan_out[2]``
     - ``u_tile1``, its chain 0 (west half)
     - inverted
   * - 3
     - ``clk``
     - 1,579
     - ``scan_in[3]``, ``scan_out[3]``
     - ``u_tile1``, its chain 1 (east half)
     - inverted
   * - 4
     - ``clk``
     - 1,579
     - ``scan_in[4]``, ``scan_out[4]``
     - ``u_tile2``, its chain 0 (west half)
     - inverted
   * - 5
     - ``clk``
     - 1,579
     - ``scan_in[5]``, ``scan_out[5]``
     - ``u_tile2``, its chain 1 (east half)
     - inverted
   * - 6
     - ``clk``
     - 1,579
     - ``scan_in[6]``, ``scan_out[6]``
     - ``u_tile3``, its chain 0 (west half)
     - inverted
   * - 7
     - ``clk``
     - 1,579
     - ``scan_in[7]``, ``scan_out[7]``
     - ``u_tile3``, its chain 1 (east half)
     - inverted
   * - 8
     - ``clk``
     - 1,579
     - ``scan_in[8]``, ``scan_out[8]``
     - ``u_tile4``, its chain 0 (west half)
     - inverted
   * - 9
     - ``clk``
     - 1,579
     - ``scan_in[9]``, ``scan_out[9]``
     - ``u_tile4``, its chain 1 (east half)
     - inverted
   * - 10
     - ``clk``
     - 1,579
     - ``scan_in[10]``, ``scan_out[10]``
     - ``u_tile5``, its chain 0 (west half)
     - inverted
   * - 11
     - ``clk``
     - 1,579
     - ``scan_in[11]``, ``scan_out[11]``
     - ``u_tile5``, its chain 1 (east half)
     - inverted
   * - 12
     - ``clk``
     - 1,579
     - ``scan_in[12]``, ``scan_out[12]``
     - ``u_tile6``, its chain 0 (west half)
     - inverted
   * - 13
     - ``clk``
     - 1,579
     - ``scan_in[13]``, ``scan_out[13]``
     - ``u_tile6``, its chain 1 (east half)
     - inverted
   * - 14
     - ``clk``
     - 1,579
     - ``scan_in[14]``, ``scan_out[14]``
     - ``u_tile7``, its chain 0 (west half)
     - inverted
   * - 15
     - ``clk``
     - 1,579
     - ``scan_in[15]``, ``scan_out[15]``
     - ``u_tile7``, its chain 1 (east half)
     - inverted
   * - 16
     - ``clk``
     - 1,296
     - ``scan_in[16]``, ``scan_out[16]``
     - west part of the strip, with the coefficient store and setup
       stage, the feeder, the ``clk`` side of the register port and the
       western deskew lanes
     - not inverted
   * - 17
     - ``clk``
     - 1,296
     - ``scan_in[17]``, ``scan_out[17]``
     - quad queue and deskew lanes
     - not inverted
   * - 18
     - ``clk``
     - 1,296
     - ``scan_in[18]``, ``scan_out[18]``
     - deskew lanes, the rest of the quad queue and the input side of
       the output buffer
     - not inverted
   * - 19
     - ``clk``
     - 1,295
     - ``scan_in[19]``, ``scan_out[19]``
     - east part of the strip, with the output buffer, the drain and the
       eastern deskew lanes
     - inverted
   * - 20
     - ``cfg_clk``
     - 77
     - ``scan_in[20]``, ``scan_out[20]``
     - the ``cfg_clk`` side of the register port
     - inverted

``SDFH`` has only an inverting output, and each flop's ``QN`` drives the
next ``SI``, so the data inverts at every flop. A bit therefore leaves a
chain inverted when the chain holds an odd number of flops. The
scan-shift check (``make check-scan``) traced each chain of t8 and w9
through the final netlists, found the lengths and the polarity of the
table, and shifted a pattern through all 21 chains with no wrong bit.
Loading the longest chain takes 1,579 shift clocks, 7.9 us at 200 MHz.

Power
-----

Power is the figure of sign-off at TT on the workload run of the testbench
(``test=workload``, C = 13 with ``attr_ready`` held high), with ``clk``
at 888 ps and ``cfg_clk`` at 5 ns, on the final netlists with their
extracted parasitics. Activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
     - run
   * - one tile
     - 10.31 mW
     - t8
   * - eight tiles
     - 82.50 mW
     - t8 figure, counted eight times in w9
   * - strip, standard cells
     - 10.20 mW
     - w9
   * - six 256x32 SRAMs
     - 28.01 mW (estimate), 19.01 mW from their Liberty and 1.5 mW
       assumed for each
     - w9
   * - two 64x256 SRAMs
     - 16.46 mW (estimate), 6.46 mW from their Liberty and 5 mW assumed
       for each
     - w9
   * - strip in all
     - 54.67 mW (estimate)
     - w9
   * - block
     - 137.16 mW (estimate)
     - w9

.. list-table::
   :header-rows: 1

   * - level
     - supply pins
     - layer
     - straps
   * - top
     - ``VDD`` and ``VSS``, 23 straps each
     - M9
     - vertical, 1.6 um wide over the whole height, 20 um apart for each
       net. The first ``VSS`` strap starts at x = 1.47 um and the first
       ``VDD`` strap at x = 4.07 um.
   * - tile
     - ``VDD`` and ``VSS``, 19 straps each
     - M6
     - horizontal, 0.288 um wide over the whole width, 5.4 um apart for
       each net

Inside the top, M1 and M2 rails feed the cells, with straps on M5 (2.7 um
pitch), M6 (5.4 um) and M7 (10.8 um) and a mesh on M8 and M9 (20 um) over
the whole die. The M7 straps join the mesh to the tiles' M6 pins. Connect
your grid to all M9 straps of both nets.

The static drop is computed with all supply pins held at the ideal
supply, the tile's from its M6 straps and the top's from its M9 straps.
The limit of 3% a rail is shared as 0.5% inside the tile and 2.5% in the
top. Added, the two figures come to 1.24% on ``VDD`` and 1.23% on
``VSS``. The drop in your grid up to the M9 straps comes on top of them.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - share of the limit
     - worst place
     - run
   * - tile
     - 0.326% (2.28 mV)
     - 0.331% (2.31 mV)
     - 0.5%
     - 65% and 66%
     - a clock buffer at (3.7, 78.8) um
     - t8
   * - top
     - 0.916% (6.41 mV), estimate
     - 0.897% (6.28 mV), estimate
     - 2.5%
     - 37% and 36%
     - the coefficient SRAM ``u_store.u_set1_word1``
     - w9

Physical
--------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - layers used
     - layers left free over the block
   * - top (``westbury``)
     - 452.628 x 168.21 um (76,136.6 um2), run w9
     - M1 to M9, with signals on M2 to M7, supply rails on M1 and M2,
       straps on M5 to M9 and pins on M4, M5 and M9
     - none below the Pad layer
   * - tile (``westbury_tile``)
     - 50.76 x 100.98 um (5,125.7 um2), core 50.22 x 100.44 um, run t8
     - M1 to M6, with signals on M2 to M6, supply rails on M1 and M2,
       straps on M5 and M6 and pins on M4, M5 and M6
     - M7 to M9, which the top uses for its supply straps and mesh

The abstract of each level obstructs all layers that it uses over the
whole outline, so nothing of yours may be routed over the top on M1 to
M9. Reach the signal pins from outside the outline, on M5 along the south
edge and on M4 along the west edge. The LEF declares no halo. Inside the
top, a placement blockage covers the tile row and its channels, which
hold no cells, and each SRAM keeps a 1 um halo.

Known limits
------------

Release 1.0 leaves these points unproved or estimated.

* The SRAMs have only a typical Liberty view, so the timing of paths that
  touch an SRAM, the SRAMs' power and their share of IR drop are
  estimates. The power assumes 1.5 mW for each 256x32 macro and 5 mW
  for each 64x256 macro on top of what their Liberty gives.
* The GDS holds the SRAMs as their LEF abstracts. The DRC and LVS of
  sign-off take them as black boxes with only their pins.
* The DRC deck of sign-off ran on a sample of windows, 36 of the tile's
  66 (t8) and 157 of the top's 782 (w9). It does not judge the markers in
  rules that stock blocks break too (11,743 in the tile and 98,294 in the
  top). ASAP7 has no LVS deck, so LVS traces the metal and vias of the
  GDS to the pins of the cells and extracts no device. At the top it
  traces the tiles only to their pins.
* The top is timed by the tile's Liberty views. Flat timing across the
  eight tiles (``make check-flat``) is run in mode ``func`` at SS and FF
  only, so mode ``shift`` is not timed flat.
* Flat timing at FF reads a hold slack of +3.4 ps from ``attr_ready`` to
  ``u_output.attr_valid`` (w9), where the top alone reads more than its
  worst hold of +6.4 ps. The flat check counts the port budgets from the
  mean arrival over all 30,447 ``clk`` registers, tiles included, so the
  reference of the port moves.
* The hand-off SDC names one reference register for each clock, so its
  budgets can differ from sign-off's by a fraction of a picosecond
  (0.35 ps at most on t8 and w9). ``make views`` compares SS and FF, not
  TT.
* Each of the eight tiles is counted at the power of tile 0 on the
  workload. Power is given at TT only. The IR check is static and does
  not judge current density.
* The equivalence check that sign-off runs on the tile is not a full
  proof. In t8, 394 of its 9,636 compare points (partial-product
  registers of the first attribute FMA among them) rest on 64 random runs
  of 20,000 cycles, which found no difference. ``make equiv-final-1.0``
  proves the routed netlists of t8 and w9 against the RTL with no open
  point, and ``make equiv-final`` those of t8 and e3.
* Equivalence at both levels compares with ``scan_en`` at 0 and leaves
  the scan outputs out. The scan-shift check covers the chains instead.
* The top's equivalence proof takes each tile as equal to its RTL and
  does not check glitches on clocks and resets or clock-domain crossings.
  Sign-off checks the crossings by their structure only.
* Mutants that survive the testbench are listed in the Westbury-BCI
  verification document with the reason that each is judged
  unobservable (tile 1 and 30, top 11, 26 and 105).
* The testbench cannot see at which clock a staged setup write lands, and
  it does not check that coefficient rows survive ``rst_n``.
