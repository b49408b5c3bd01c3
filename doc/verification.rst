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
       each reset, handshake timing bounds
   * - ``minimum``
     - minimum
     - groups every 12 clocks exactly (R13)
   * - ``random``, seeds 1 and 2
     - random
     - random triangles, C, slots, coverage, gaps and ``attr_ready``,
       counters read in mid-traffic, ``cfg_rst_n`` pulses under traffic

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
     - the bench built with ``WESTBURY_ATTR_PIPES`` = 1 (R12)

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

The sign-off mutant check on the top (run ``top_fn`` at the commit that
added the bench) caught 27 of 30 mutants over all modules and 19 of 20 in
control logic. The survivors are:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - bit 4 of a slot's group count stuck at 0 (``coef_store``, slot 4)
     - no case holds 16 or more groups of one slot while a write to that
       slot waits; a case that rewrites slot 4 behind a long
       ``attr_ready`` stall is needed
   * - bit 4 of the ``group_state`` write pointer inverted in tile 2
     - the mutant corrupts the entry of the group two places back, which
       the cases have always consumed by then
   * - bit 0 of the addend field's padding set in ``fma32``
     - it only reaches the sticky bit when the addend is not shifted,
       where the result is the same; no vector is known to tell them
       apart
   * - a deskew stage's valid bit stuck at 1 (lane 0, stage 9)
     - the valid bit only gates the next stage's data clock, so data
       still moves one stage per clock; the mutant changes power, not
       function
