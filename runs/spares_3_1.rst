Release 3.1 spare cells (p1, q1, q2)
====================================

Release 3.1 lays out release 3.0's tile and top again with spare groups
placed FIXED after the scan swap (``flow/spares.tcl``). Run p1 builds the
tile (``make gds-tile-3.1 views-tile-3.1``) and q1 and q2 the top
(``make gds-3.1 views-3.1``), each from synthesis on 4 threads, about four
minutes for the tile and ten for the top. Synthesis gives release 3.0's
netlists, so both floorplans come out with release 3.0's outlines. Runs
p1 and q2 are the layouts that commit ``a977e42`` and later commits
build. Release 3.0's figures come from runs g4 and h3.

Tile
----

Run p1 places 18 groups on a 3 by 6 grid, 234 cells of 25.7 um2. After the
clock tree the size-down pass found 759 cells that keep 60 ps or more,
and sized 512 of them down one step, 8.2 um2, before cells and taps
reached 60.40% of the core::

   cells and taps 3054.4 um2, 60.55% of the core; goal 3046.6 um2
   size-down: 759 cells keep 60 ps or more
   control class group state                1224 ends, worst setup 182.6 ps
   control class divide sequencing           105 ends, worst setup 207.8 ps
   size-down: 512 cells, cells and taps 3046.2 um2, 60.39% of the core, setup 13.31 ps

The hold stage added 385 cells of 31.3 um2. On the routed layout the ECO
added 9 hold cells, and leakage recovery returned 1,549 of the 1,709
SLVT cells with 40 ps or more to LVT, with both control classes far above
their 45 ps floor::

   routed: setup 12.06 ps, hold 6.56 ps
   repaired: setup 12.06 ps, hold 8.59 ps
   leakage recovery: 1549 cells back to LVT, setup 10.62 ps, hold 8.60 ps

The whole sign-off (``--record``) gave SIGNOFF PASS, 28 checks, setup
+12.3 ps, hold +8.1 ps, power 11.64 mW.

Top
---

Run q1 placed the top's groups in columns 24 um apart: 51 groups and
the register port's two flops. Routed timing was +16.0 ps setup and
-4.1 ps hold, and the ECO repaired hold to +8.6 ps. Its columns started
16.4 um from the west edge, so the rows beside the coefficient SRAMs'
west side were 33.9 um from a group (at 0.27, 54.41 um). Its sign-off
was stopped, because it had been started beside the tile's.

Run q2 sets the columns 23 um apart, which puts a column at the strip's
west end, and gives 53 groups. Three grid points inside the output SRAMs
have no room within 9 um and are left out::

   no room for a group near 352.0 27.4 um
   no room for a group near 400.0 27.4 um
   no room for a group near 424.0 27.4 um
   placed 53 spare groups, 3 grid points left out
   placed two spare flops on cfg_clk

Routed timing was +36.8 ps setup and -13.2 ps hold, and the ECO repaired
hold to +8.6 ps, setup untouched, rerouting 487 nets with no DRC marker.

The whole sign-off (``--record``) gave SIGNOFF PASS, 30 checks, setup
+45.2 ps (``u_regs.killed_pixels[0]`` to ``killed_pixels[31]``), hold
+7.0 ps at FF (``quad_y1[10]`` into the quad queue), IR drop 0.993%,
power 151.7 mW. Setup is 15.6 ps above release 3.0's h3, whose worst
path was ``u_regs.groups``; the placement of the register port changed
with the groups near it, and the gain was not traced further.

Spare comparison
----------------

``make spares-3.1`` passed on both final layouts (``PASS spares
westbury_tile_3_1: 18 groups, 234 cells``, ``PASS spares westbury_3_1:
54 groups, 692 cells``, the register port's pair counted as a group).
Run by hand on bad copies of the final DEFs (``make check-spares-bad``),
it failed each one with the line of its spare, for example at the top::

   FAIL spares: spare_g00_inv_0 placed at 6642 9180 FS, listed at 6102 9180 FS
   FAIL spares: spare_g00_nand2_0 master NAND2x2_ASAP7_75t_SL, listed NAND2x1_ASAP7_75t_SL
   FAIL spares: spare_g00_nand2_0 Y open: net _03504_ has 2 other pins, such as port scan_out[18]
   FAIL spares: spare_g00_inv_0 is not in the DEF

The loaded copy wires the spare's output onto the first net that a
non-spare output drives, which at both levels is a scan chain's last
net. CI runs the same four copies on the placed layouts.

Structure check and the spare flops
-----------------------------------

The structure check of sign-off reports no constant output at the spare
flops, because each ``QN`` follows ``SI`` in shift. Listing them under
``[[allow]]`` (``what = "constant_output"``, the 18 tile flops by name)
made the check fail, as an allowance must match a finding::

   fail listed: 18 [[allow]] names that match no finding: constant_output spare_g00_sdfh_0, ...

Both configurations therefore list no spare. No ``[[inserted]]`` entry
was needed either: both proofs hold ``scan_en`` at 0, where the spare
flops feed no compared output.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (g4, h3)
     - release 3.1 (p1, q2)
   * - worst setup at sign-off, tile and top
     - +11.8, +29.6 ps
     - +12.3, +45.2 ps
   * - worst hold at sign-off, tile and top
     - +8.1, +7.1 ps
     - +8.1, +7.0 ps
   * - SLVT share, tile and top
     - 5.8%, 4.5%
     - 8.0%, 7.9%
   * - leakage at TT and SS, tile
     - 25.4, 198.0 uW
     - 28.4, 215.6 uW
   * - leakage at TT and SS, top with its tiles
     - 1,050.1, 1,175.7 uW
     - 1,057.3, 1,219.0 uW
   * - power at TT on the workload, tile and top
     - 11.74, 152.1 mW
     - 11.64, 151.7 mW
   * - hold-buffer share, tile and top
     - 0.93%, 2.54%
     - 1.07%, 2.15%
   * - tile utilization
     - 60.7%
     - 60.9%
   * - insertion and skew across the hierarchy, SS
     - 318.3, 37.6 ps
     - 337.4, 61.3 ps
   * - insertion and skew across the hierarchy, FF
     - 187.6, 28.5 ps
     - 196.0, 33.0 ps
   * - static IR drop, tile and top
     - 0.272%, 0.994%
     - 0.336%, 0.993%
   * - scan chains (flops)
     - tile 1,579 each; top 1,296, 1,296, 1,296, 1,295, 77
     - tile 1,588 each; top 1,309 (16 to 19), 79
   * - spare cells and area, tile and top
     - none
     - 234 (25.7 um2), 692 (76.5 um2)

Leakage comes from ``make report-leakage-3.1`` on the sign-off runs'
netlists, insertion and skew from ``make checks-3.1``.

Not checked
-----------

- The size-down pass and leakage recovery judge the control classes with
  the router's timer, on placement parasitics after the clock tree and on
  the router's extraction in the ECO.
- The cost of a spare fix was timed at SS in ``func`` only, on
  global-routing parasitics; hold after a fix, the other corners and
  whether detailed routing completes a fix were not checked.
- The skew across the hierarchy rose by 23.7 ps at SS, with the strip's
  coefficient store the latest sinks; its cause was not traced further.
