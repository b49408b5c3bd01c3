Westbury-BCI interface
======================

This document specifies what is seen at the ports and registers of the
``westbury`` block and of its tile, ``westbury_tile``. Everything a
testbench needs to predict the block's outputs is here. The arithmetic
rules are in `Arithmetic`_ and the timing of the internal pipeline is in
the Westbury-BCI plan, section "Data flow".

Conventions
-----------

A transfer on a valid/ready port takes place at a rising edge of ``clk``
at which both valid and ready are 1. The source must hold valid and its
data stable until the transfer. Ready may be low in any cycle, so the
source must never wait for ready before raising valid. All ``clk`` and
``cfg_clk`` ports are sampled on the rising edge. An FP32 value is the
IEEE 754 binary32 bit pattern.

Top ports
---------

Setup write port (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``setup_valid``
     - in
     - 1
     - a row write is offered
   * - ``setup_ready``
     - out
     - 1
     - the block takes the write at this edge (registered)
   * - ``setup_slot``
     - in
     - 4
     - triangle slot, 0 to 15; bit 3 selects the coefficient set
   * - ``setup_row``
     - in
     - 5
     - row within the slot, 0 to 31
   * - ``setup_data``
     - in
     - 96
     - word 0 in bits 31:0, word 1 in 63:32, word 2 in 95:64

Quad port (``clk``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``quad_valid``
     - in
     - 1
     - a group (two 2x2 quads of one triangle) is offered
   * - ``quad_ready``
     - out
     - 1
     - the block takes the group at this edge (registered)
   * - ``quad_x0``, ``quad_y0``
     - in
     - 14 each
     - pixel coordinates of quad 0's upper left pixel, unsigned
   * - ``quad_cov0``
     - in
     - 4
     - coverage of quad 0, bit p for pixel p
   * - ``quad_x1``, ``quad_y1``, ``quad_cov1``
     - in
     - 14, 14, 4
     - the same for quad 1
   * - ``quad_slot``
     - in
     - 4
     - triangle slot whose coefficients the group uses

Attribute output port (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``attr_valid``
     - out
     - 1
     - an output row is offered (registered)
   * - ``attr_ready``
     - in
     - 1
     - the shader input takes the row at this edge
   * - ``attr_data``
     - out
     - 256
     - lane i in bits 32i+31:32i, one FP32 result for pixel i
   * - ``attr_mask``
     - out
     - 8
     - bit i is 1 when pixel i is covered and not killed
   * - ``attr_slot``
     - out
     - 4
     - the group's ``quad_slot``
   * - ``attr_comp``
     - out
     - 5
     - component index, 0 to C-1
   * - ``attr_last``
     - out
     - 1
     - 1 on the row of component C-1

Register port (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request, four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge (registered on ``cfg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1 after a read

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - synchronous reset of the ``cfg_clk`` side of the handshake, active low
   * - ``scan_en``
     - in
     - 1
     - shift enable; must be 0 in functional operation
   * - ``scan_in``
     - in
     - 21
     - chain inputs (chains 0 to 15 run through the tiles, 16 to 19 through
       the strip's ``clk`` registers, 20 through its ``cfg_clk`` registers)
   * - ``scan_out``
     - out
     - 21
     - chain outputs

Groups and pixels
-----------------

A group is one quad transfer, so eight pixels. Pixel i of the group (and
lane i of ``attr_data``) belongs to quad i/4 and is pixel p = i mod 4 of
that quad, at x = x_q + (p mod 2) and y = y_q + p/2 (integer division),
where x_q and y_q are the quad's ``quad_x`` and ``quad_y``. Its coverage
bit is bit p of that quad's ``quad_cov``. Coordinates do not wrap: the
sum is formed with 15 bits.

The pixel centre is (xc, yc) = (x + 0.5, y + 0.5), which FP32 holds
exactly.

Coefficient rows
----------------

Each slot holds 32 rows of three FP32 words (w0, w1, w2), written with
``setup_data``.

.. list-table::
   :header-rows: 1

   * - row
     - contents
     - use
   * - 0
     - edge plane 0 (a, b, c)
     - E0 = fma(b, yc, fma(a, xc, c))
   * - 1
     - edge plane 1 (a, b, c)
     - E1, as E0
   * - 2
     - 1/w plane (a, b, c)
     - q, as E0
   * - 3 to C+2
     - component k = row - 3 as (v0, d1, d2)
     - fma(b2, d2, fma(b1, d1, v0))

Every slot has a component count C. A write to row 0 sets C to 0. A write
to row r of 3 or more sets C to the larger of C and r - 2. Writes to rows
1 and 2 leave C alone. ``rst_n`` sets C of every slot to 0. The row
contents are kept through ``rst_n``, since the coefficient store is SRAM.
C takes effect when the write lands (see `Ordering of setup writes and
groups`_).

A group whose slot has C = 0 (no row 3 or above written since row 0 or
since reset) is accepted and discarded: it produces no output row and is
not counted in ``GROUPS`` or ``KILLED_PIXELS``. A slot written with
rows 0 to 2 and some rows above 3 but not row 3 itself uses whatever
those unwritten rows hold.

Per-pixel result
----------------

For each pixel, with ``fma`` as defined in `Arithmetic`_ and every step
rounded in the order given:

1. E0, E1 and q from rows 0, 1 and 2 as in the table above.
2. The pixel is killed when q is +0, -0, negative, infinite or NaN.
3. r0 = seed(q) from `Reciprocal seed`_.
4. e = fma(-q, r0, 1.0), r1 = fma(r0, e, r0), e' = fma(-q, r1, 1.0),
   r2 = fma(r1, e', r1). Here -q is q with its sign bit inverted.
5. b1 = fma(E0, r2, -0.0) and b2 = fma(E1, r2, -0.0), so each is the
   product rounded once.
6. Component k: fma(b2, d2, fma(b1, d1, v0)) with (v0, d1, d2) = row k + 3.

Lane i of an output row holds that value when pixel i is covered and not
killed, and +0.0 (all zero bits) otherwise. ``attr_mask`` bit i is
coverage AND NOT kill.

Arithmetic
----------

fma(a, b, c) computes a x b + c with one rounding:

1. An input whose exponent field is 0 is taken as a zero of its own sign
   (subnormal inputs are flushed).
2. If any input is NaN, or a x b is infinity times zero, or a x b and c
   are infinities of opposite signs, the result is the quiet NaN
   0x7FC00000. Every NaN result has this pattern.
3. Otherwise, if a x b or c is infinite, the result is that infinity
   (the product's, when both are).
4. Otherwise the exact value s = a x b + c is formed. If s is exactly
   zero, the result is -0.0 when a x b and c are both negative zeros and
   +0.0 in every other case.
5. Otherwise s is rounded to a 24-bit significand, round to nearest with
   ties to even, with an unbounded exponent. A rounded magnitude of 2^128
   or more gives infinity of the sign of s. A rounded magnitude below
   2^-126 gives a zero of the sign of s (flush to zero after rounding).
   Every other value is encoded as a normal number.

Example: for fma(0x3F7FFFFF, 0x00800000, +0.0) the exact product is
2^-126 - 2^-150. It needs no rounding with an unbounded exponent and lies
below 2^-126, so the result is +0.0 (0x00000000), although a rounding
into the subnormal range would give 0x00800000. Likewise
fma(0x00800000, 0xBF800000, +0.0) gives 0x80800000 and
fma(0x7F800000, 0xBF800000, +inf) gives 0x7FC00000.

Reciprocal seed
---------------

For q with biased exponent field E and fraction field f, the seed uses
the index i = f[22:15] and the table value

    T(i) = round(262144 / (513 + 2i)) - 256

which lies in 0 to 255 (the quotient is never halfway between integers).
The seed is the FP32 value with sign 0, exponent field 253 - E and
fraction T(i) x 2^15, that is (1 + T(i)/256) x 2^(126 - E). When
253 - E is 0 or less (q of 2^126 or more, or an infinity or NaN), the
seed is +0.0; the components of such an unkilled pixel then equal
fma(b2, d2, fma(b1, d1, v0)) with b1 and b2 zeros, which is v0 unless v0
is zero. The seed is only defined by this formula, so that the model and
the RTL agree; a killed pixel's seed is never seen.

Output order
------------

Groups leave in the order in which they were accepted at the quad port,
with their C rows in component order, component 0 first. ``attr_last`` is
1 on the last row of each group. The order of output rows never depends
on timing.

Ordering of setup writes and groups
-----------------------------------

A setup write is taken into a two-entry stage and lands in the
coefficient store later. The outcome is defined by the order of
acceptance at the two ports:

* A group accepted before a setup write reads the slot's old rows and
  uses the old C.
* A group accepted after a setup write reads the new rows and the new C.
* A group and a write accepted at the same edge count the group first.
* ``quad_ready`` is low while any setup write is staged, so no group can
  be accepted after a write until that write has landed.
* Writes land in the order in which they were accepted.

A staged write lands once no queued or in-flight group names its slot,
so a write to a slot that has groups queued waits for them. A group is
in flight from its acceptance until the feeder has read its last
coefficient row, at least D + C - 1 clocks after the group issues; its
output rows may still be on their way to the attribute port when a
write to its slot lands. Writes to
other slots, or to the other set, land at once unless the feeder reads
that set in the same clock. A source should send a triangle's setup
writes before its groups and alternate the sets between triangles; the
block sustains one setup write every clock when the writes can land.

Flow control and throughput
---------------------------

The block never drops a transfer. The quad queue holds 16 groups. The
output buffer holds 128 rows. A group is issued into the tile array only
when the output buffer has room for all its C rows, so the tiles never
stall. With ``attr_ready`` held high and groups and setup writes
available, one group leaves every max(12, C + 3) clocks with the built
configuration of two attribute pipelines per tile, and every
max(12, 2C + 2) clocks with one, within the required max(12, 2C + 3).
At C = 13 that is 8 pixels every 16 clocks, 500 pixels per thousand
clocks. This needs two groups or more per triangle; a triangle of one
group also waits for its C + 3 setup writes.

Register map
------------

Registers live in the ``clk`` domain. Addresses are byte addresses. The
last column gives the release in which an address last changed. Releases
2.0, 3.0 and 3.1 leave the map as release 1.1 has it, and release 3.2.1
leaves it as release 3.2 has it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
     - changed
   * - 0x00
     - ``CONTROL``
     - read/write
     - 0x00000001
     - bit 0 ``FEED_ENABLE``: the feeder issues new groups only while 1;
       bits 31:1 read 0
     - unchanged since release 1.0
   * - 0x04
     - ``STATUS``
     - read only
     - see fields
     - bits 4:0 groups in the quad queue (0 to 16; a group leaves it a
       few clocks after it issues), bit 8 setup stage empty, bit 9 no
       group issued and not yet read out of the output buffer, bit 10 no
       row in the output buffer or at the port; other bits 0
     - unchanged since release 1.0
   * - 0x08
     - ``KILLED_PIXELS``
     - read/write
     - 0
     - covered pixels that were killed, counted once per group when its
       component 0 row enters the output buffer; wraps at 2^32
     - release 1.1, a write in the clock of a count keeps that count
       (`Counter writes and counts`_)
   * - 0x0C
     - ``GROUPS``
     - read/write
     - 0
     - groups whose last row has been taken at the attribute port; wraps
       at 2^32
     - release 1.1, as ``KILLED_PIXELS``
   * - 0x10
     - ``REVISION``
     - read only
     - 0x00000032
     - bits 7:4 major release (3), bits 3:0 minor release (2); other
       bits 0
     - added in release 3.2 (up to release 3.1, 0x10 reads 0)

A read of any other address returns 0 and a write to it has no effect.
Both are acknowledged. A write to ``STATUS`` or ``REVISION`` is
acknowledged in the same way and changes no register, so ``REVISION``
keeps 0x00000032. Software can tell release 3.2 from earlier releases by
the value at 0x10. Release 3.2.1 reads 0x00000032 as well, because the
value gives the major and minor release only. With ``FEED_ENABLE`` at 0, groups already issued
finish and drain, and queued groups wait; setup writes to their slots
wait too.

Counter writes and counts
~~~~~~~~~~~~~~~~~~~~~~~~~

Every access is made at one rising edge of ``clk``, the access edge. It
is the third rising edge of ``clk`` after the rising edge of ``cfg_clk``
that first samples ``reg_req`` high (with ``reg_ack`` low), counting
only ``clk`` edges strictly later than that ``cfg_clk`` edge. A read
returns the value that the register held just before the access edge.
``STATUS`` gives the state after the ``clk`` edge before the access
edge, so a setup write accepted at that edge is staged and a row offered
in that clock is at the port.

A counter counts at one rising edge of ``clk`` for each event:

* ``GROUPS`` adds 1 at the second rising edge after the edge at which a
  group's last row is taken (``attr_valid``, ``attr_ready`` and
  ``attr_last`` high).
* ``KILLED_PIXELS`` adds a group's killed pixels two clocks after its
  component 0 row arrives at the output buffer from the tiles. The
  feeder issues groups on a 12-clock cycle, so for a group accepted by
  an idle block the count lies a varying number of clocks after its
  acceptance (76 to 87 at C = 1, with one attribute pipeline or two),
  depending on where in that cycle the group is accepted. Groups
  accepted at the same point of the cycle are counted a fixed number of
  clocks after acceptance, which reads at successive access edges can
  locate.

A write to a counter replaces its value at the access edge. A count at
an earlier edge is overwritten, and a count at a later edge adds to the
written value. The outcome of a count at the access edge itself depends
on the revision:

.. list-table::
   :header-rows: 1

   * - revision
     - write of W at the edge of a count of N
     - effect on a clear (W = 0)
   * - 1.0
     - W (the count is lost)
     - up to eight killed pixels or one group are not counted
   * - 1.1
     - W + N, modulo 2^32
     - every event is counted

Handshake
~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` is 1. It then
drops ``reg_req``, and the block drops ``reg_ack``. The master must not
raise ``reg_req`` again before ``reg_ack`` is 0. After a read,
``reg_rdata`` holds the value from the moment ``reg_ack`` rises until the
next access acknowledges. The access itself is made in the ``clk``
domain. ``reg_ack`` rises between 4 and 12 ``cfg_clk`` cycles after
``reg_req`` with both clocks running, and falls between 3 and 8 cycles
after ``reg_req`` falls. Cycles are rising edges of ``cfg_clk``, the one
that first samples the change of ``reg_req`` counted as the first.
``cfg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both 0.

Resets
------

Both resets are synchronous and active low. They may be asserted
independently, at any time and for any number of cycles, including one.

``rst_n``
~~~~~~~~~

``rst_n`` resets the whole ``clk`` domain: the quad queue, the setup
stage, every group in flight, the output buffer's pointers and group
records, the counters, ``CONTROL`` and every slot's C. Transfers
accepted before the reset are discarded and produce no output. The
coefficient rows themselves are kept.

* From the first rising edge of ``clk`` at which ``rst_n`` is sampled
  low, ``setup_ready``, ``quad_ready`` and ``attr_valid`` are 0, and no
  register access is made. A transfer at that edge itself is discarded
  with the rest, and a staged setup write that has not landed by then is
  never written.
* The internal reset lasts at least four clocks, however short the
  pulse, and the whole ``clk`` domain leaves it at the same edge.
* ``setup_ready`` and ``quad_ready`` rise at the earliest one clock after
  the internal reset ends, and at most 12 clocks after ``rst_n`` is
  first sampled high. Every transfer accepted from then on is kept.
* ``rst_n`` does not reset the handshake. An access that was
  acknowledged stays acknowledged until ``reg_req`` falls. A request
  raised while ``rst_n`` is low, or not yet served when it fell, is made
  at the fifth rising edge of ``clk`` after the one that first samples
  ``rst_n`` high, or at its own access edge if that is later, on the
  reset values of the registers, and then acknowledged.

``cfg_rst_n``
~~~~~~~~~~~~~

``cfg_rst_n`` resets only the ``cfg_clk`` side of the handshake:
``reg_ack`` falls and stays 0 while ``cfg_rst_n`` is low, and
``reg_req`` is ignored. ``reg_rdata`` keeps its value. Registers,
traffic and the ``clk`` domain are not affected. An access whose request
was registered before ``cfg_rst_n`` fell may or may not be made, and
its acknowledge is never given, so every acknowledge after the reset
answers a request sampled after the reset. If the master keeps ``reg_req`` high
through the reset, the request is served again after the reset as a new
access and acknowledged, so a held write is made once or twice with the
same data and a held read returns the register's value at the second
access. A request raised in the first cycle after ``cfg_rst_n`` rises is
served normally.

Tile ports
----------

``westbury_tile`` is hardened once and placed eight times. All its ports
are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south
     - clock, and the delivered synchronous reset (active low)
   * - ``tile_index``
     - in
     - 3
     - south
     - tile number i, tied at the top; selects quad i/4 and pixel i mod 4
   * - ``chain_in_valid``
     - in
     - 1
     - west
     - a row is present
   * - ``chain_in_kind``
     - in
     - 2
     - west
     - 0 edge plane 0, 1 edge plane 1, 2 the 1/w plane, 3 component
   * - ``chain_in_last``
     - in
     - 1
     - west
     - on a component row, the group's last component
   * - ``chain_in_pos``
     - in
     - 28
     - west
     - on edge plane 0, quad 0's {y, x} (y in bits 27:14); on edge plane
       1, quad 1's; otherwise 0
   * - ``chain_in_data``
     - in
     - 96
     - west
     - the row's three words, as ``setup_data``
   * - ``chain_out_*``
     - out
     - as ``chain_in_*``
     - east
     - the west register's contents one clock later
   * - ``result_valid``
     - out
     - 1
     - south
     - one component result of this tile's pixel
   * - ``result_kill``
     - out
     - 1
     - south
     - the pixel is killed
   * - ``result_data``
     - out
     - 32
     - south
     - the FP32 result (not zeroed for a killed pixel)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - south
     - two scan chains

A group's rows reach a tile as edge plane 0, edge plane 1 and the 1/w
plane in three consecutive clocks, then its C component rows, the first
of them at least D = 41 clocks after edge plane 0 (see the plan). The
tile gives the result of a component row that it registered in clock t
on ``result_*`` in clock t + 11, one result per component row, in order.
A tile built with one attribute pipeline also needs a clock without a
component row after each one, and none five clocks after one, because
the row's second FMA takes the pipeline then. Its outputs are defined
only for row streams that keep these rules.
