Top: routing into the tiles and SRAM pins
=========================================

The first top run (w1) ended global routing with overflow on M7, all of
it on two nets::

   violation type: Vertical congestion
           srcs: net:net610
           comment: capacity:0 usage:1 congestion:1
           bbox = (8.5500, 161.3100) - (9.1200, 161.8800) on Layer -

Both nets run from a buffer just below tile 0 to a chain input on the
tile's west edge, and the router took them straight up over the tile on
M7. Above each M6 supply strap of the tile, the vias from the tile's
straps to the M8 mesh leave no M7 track free, so such a wire cannot
pass. Widening the west margin from 6.0 to 8.0 um (w2) moved the
overflow by 2 um and left one net.

The detailed route of w2 stopped before its first pass::

   [ERROR DRT-0073] No access point for u_output.g_bank\[1\].u_bank.u_macro/rd_out[0] (fakeram7_64x256). 3676 pins have none

The floorplan had set the tiles and SRAMs at snapped coordinates with
``setLocation``, which put their pins between the M4 and M5 tracks of
the top (a tile at y = 63.72 um, where the tracks lie on multiples of
0.048 um). The floorplan now places them with ``place_macro``, which
moves each macro by less than one track pitch so that its pins lie on
tracks. The tiles then stand at y = 63.744 um with channels of
4.968 um, and w3 routed with no violation.

The global-route stage now covers each tile with an M7 obstruction
before routing (w4), so wires to tile 0's west pins climb in the west
margin. Global routing then ends with no gcell over its real capacity,
and setup improved, because those wires no longer detour around the
blocked rows.

Hold after routing was +0.5 ps at the router and +0.7 ps at sign-off,
under the 6 ps margin that the block keeps. The ECO stage now runs
whenever hold is under that margin, not only when it misses. In w5 it
added 756 hold cells and brought sign-off's hold to +8.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - w1
     - w2
     - w3
     - w4
     - w5
   * - global route overflow
     - 10 tracks
     - 5 tracks
     - 5 tracks
     - 0
     - 0
   * - router violations
     - not routed
     - pin access failed
     - 0
     - 0
     - 0
   * - setup slack at SS
     - +12.5 ps (global route)
     - +20.9 ps (global route)
     - +34.4 ps (router)
     - +68.2 ps (sign-off)
     - +68.4 ps (sign-off)
   * - hold slack
     - +7.0 ps (global route)
     - +6.7 ps (global route)
     - +0.6 ps (router)
     - +0.7 ps (sign-off)
     - +8.9 ps (sign-off)
   * - hold cells, share of cell area
     - not recorded
     - not recorded
     - 4.7%
     - not recorded
     - 6.0%

Hold cells take 6.0% of the strip's cell area, under the 8% limit but
more than the tile's 1.5%. Most sit in front of registers of the output
buffer (722 after w3) and the deskew lanes (350), and that spread was not
yet traced to its cause.
