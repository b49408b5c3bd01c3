Westbury-BCI integration notes
==============================

These notes are for the engineer who places ``westbury`` in the pixel
front end. The ports and their behaviour are specified in the
Westbury-BCI interface document; the structure and budgets are in the
Westbury-BCI plan.

Hand-off views
--------------

``make views`` builds the views of both levels and collects them under
``build/views/westbury_tile`` and ``build/views/westbury``. It takes the
SPEF files from sign-off's extraction, so run ``make signoff`` first.
The table gives where each view is built.

.. list-table::
   :header-rows: 1

   * - view
     - tile (``westbury_tile``)
     - top (``westbury``)
   * - GDS
     - ``build/westbury_tile/final/final.gds``
     - ``build/westbury/final/final.gds``
   * - LEF
     - ``build/westbury_tile/views/westbury_tile.lef``
     - ``build/westbury/views/westbury.lef``
   * - Liberty (slow, typical, fast)
     - ``build/westbury_tile/views/westbury_tile_*.lib``
     - ``build/westbury/views/westbury_*.lib``
   * - netlist
     - ``build/westbury_tile/final/final.v``
     - ``build/westbury/final/final.v``
   * - SPEF
     - ``build/signoff/westbury_tile/parasitics/``
     - ``build/signoff/westbury/parasitics/``
   * - SDC
     - ``constraints/westbury_tile.sdc``
     - ``constraints/westbury.sdc``

Clocks and budgets
------------------

``clk`` runs at 888 ps and ``cfg_clk`` at 5 ns, asynchronous to each
other. The block assumes that the outside uses 45% of the ``clk`` period
on the setup port, 40% on the quad port and 50% on the attribute port,
counted from the mean clock arrival at the block's port registers, and
40% of the ``cfg_clk`` period on the register port. Minimum input and
output delays are 0.

Pins
----

The setup, quad and attribute buses leave the south edge from west to
east, each in the bit order of the unit that it faces. The register port,
``cfg_clk``, ``cfg_rst_n`` and the scan ports are on the west edge.
``clk`` and ``rst_n`` are at the centre of the south edge. Signals route
on M1 to M7, and M8 and M9 carry power.

Scan
----

``scan_en`` must be 0 in functional operation. The block has 19 chains:
chains 0 to 15 run through the tiles (chain k through tile k/2), 16 and
17 through the strip's ``clk`` registers and 18 through its ``cfg_clk``
registers. Scan flops have an inverting output, so a chain inverts at
every flop; the chain lengths are listed in the build's scan report.

SRAM views
----------

The SRAMs (``fakeram7_256x32`` and ``fakeram7_64x256``) come with one
Liberty view, characterized at 0.7 V and 25 C, which every corner uses.
Timing of the paths that start or end at an SRAM, and the SRAMs' share of
power and static IR drop, are therefore estimates. The top's power
assumes 1.5 mW for each 256x32 macro and 5 mW for each 64x256 macro.
