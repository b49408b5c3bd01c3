Release 3.2.1: the register port's cfg_rst_n and the one-pipeline feeder
========================================================================

Release 3.2.1 mends two faults of release 3.2's RTL, found by tests at
the top's ports, and lays the top out again. Runs x1 and x2 are the
layouts, s3 to s5 their sign-off runs (``runs.rst``), and release run r20
repeats the build on a fresh clone (``release.rst``).

The faults
----------

``u_regs.u_ack_sync`` had no reset, so ``cfg_rst_n`` left an interrupted
access's acknowledge in it. The request register looks only at the
synchronizer's second stage, so with a one-cycle pulse 1 or 2 edges after
a request was registered, a new request was registered while the old
acknowledge sat in the first stage. ``reg_ack`` then rose one cycle after
the new request, fell while ``reg_req`` was still high and rose again
with it low, and the read after it took the new access's data. A
two-cycle pulse let the new request wait one cycle while the old
acknowledge passed the second stage, so the access came 5 or 6 ``clk``
edges after its due edge and a counter read or write missed by that
much.

With one attribute pipeline the feeder read component rows only in even
clocks of the frame. A frame that issues a group carries plane rows in
clocks 0 to 2, so it offered 4 component clocks and other frames 6, and
a stream took 12 (C + 2) / 6 = 2C + 4 clocks a group from C = 5 on.

The mends
---------

``sync_2ff_clear``, a two-flop synchronizer with a synchronous clear,
takes ``u_ack_sync``'s place, cleared by ``cfg_rst_n``. Sign-off's
crossing check accepts the clear, because ``cfg_rst_n`` is one of the
design's resets. The ``clk`` side drops ``ack_flag`` within four ``clk``
cycles of the request falling, 3.2 to 3.6 ns, before the next ``cfg_clk``
edge 5 ns later, so the first stage samples 0 when the reset ends.

The feeder first spaced component rows by two rules, none in the clock
after another and none five clocks after one (the second FMA's clock).
A hand mutant without the five-clock rule gave the same interval for
every C and never tripped the attribute engine's collision assertion:
component rows always start at an odd clock of the frame (3 after the
planes, 5 when a group turns eligible) and never follow each other, so
any two are an even number of clocks apart. ``9b534cb`` keeps the first
rule alone. A mutant with no spacing at all trips the assertion.

.. list-table::
   :header-rows: 1

   * - case
     - release 3.2
     - release 3.2.1
   * - ``cfg_reset`` (240 cases, 4 clock phases)
     - 160 fail
     - pass
   * - one pipeline, C = 5, 13, 29 (clocks a group)
     - 14.00, 30.00, 62.00
     - 12.00, 28.00, 60.00
   * - two pipelines, C = 13
     - 16.00
     - 16.00
   * - top synthesized with two pipelines
     - 
     - the same netlist file with and without the feeder's change

Scratch runs with a probe on ``group_issue`` and the ``KILLED_PIXELS``
count event, on the ``kill`` case, gave 72 clocks from a group's issue to
its count with one pipeline and with two, so on an idle block a count
comes 76 to 87 clocks after acceptance at C = 1 in both configurations,
where release 3.2 with one pipeline gave 77 to 88.

The layout
----------

Run x1 took the top from synthesis through release 3.1's flow, spares
and all, in about 90 s on 4 threads. Its worst setup at the router's
timing was +14.4 ps, on ``u_regs.groups[0]`` to ``groups[31]``: the
launch leaf sat 44 ps later than the capture leaf, and the counter's
carry chain ran through 20 cells. ``u_store.stage_count[0]`` (+18.8 ps,
from ``setup_valid``) and ``groups[27]`` and ``[28]`` followed. Release
3.1's top (q2) had had +36.8 ps there, and sign-off reads about 8 ps more
than the router. The control classes' reserve of 45 ps, which lets a
spare cell mend them in metal, would have been lost on the register
port.

Release 3.1's flow only keeps the reserve that routing leaves. Run x2
sets ``eco_setup_margin`` to 45 ps in the top's settings, so the timing
ECO on the routed layout repairs setup to that margin. The ECO resized
and buffered on 142 nets and rerouted them, taking setup from +14.4 to
+45.9 ps at the router's timing (+41.8 ps after fill) with hold at
+8.6 ps. Releases 3.0 and 3.1 set no margin and repair to 0 ps as
before. The rerun of release 3.1's tile ECO with the changed script gave
the same database, so its final stage was not run again.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2 (v1, s2)
     - x1 (router)
     - x2 (router)
     - release 3.2.1 (x2, s5)
   * - setup at SS, top
     - +44.5 ps
     - +14.4 ps
     - +41.8 ps
     - +46.3 ps
   * - hold, top
     - +7.1 ps
     - +8.6 ps
     - +8.6 ps
     - +6.6 ps
   * - reserve at SS: feeder, queue and output control, register port
     - 109.2, 73.5, 44.5 ps
     -
     -
     - 75.3, 46.1, 53.0 ps
   * - flat SS setup and hold, FF hold
     - +12.3, +6.4, +1.4 ps
     -
     -
     - +12.3, +5.3, +1.9 ps
   * - chain setup and hold, SS and FF
     - +398.3 ps, +75.5 ps
     -
     -
     - +391.8 ps, +70.2 ps
   * - insertion and skew across the hierarchy, SS
     - 337.4, 61.3 ps
     -
     -
     - 333.3, 55.8 ps
   * - settling at SS, ``u_req_sync`` and ``u_ack_sync``
     - 626.7, 4,764.4 ps
     -
     -
     - 618.1, 4,805.6 ps
   * - cell area, SLVT, hold buffers, top
     - 3,166 um2, 7.9%, 2.15%
     -
     -
     - 3,161 um2, 6.9%, 2.21%
   * - static IR drop, power at TT, energy of the workload
     - 0.993%, 151.7 mW, 585.7 nJ
     -
     -
     - 0.990%, 151.4 mW, 584.6 nJ
   * - global route overflow, router markers
     - 
     - 0, 0
     - 0, 0
     - 0, 0

From s5's report::

    PASS  crossings    7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS westbury_3_2: 31 passed; not applicable: antenna, rebuilt, faults

``[frozen]`` against release 3.1's routed top kept ports, pins, pin
order and outline (0 changes each). Coverage was 100% of 682 lines and
307 branches, mutants 28 of 30 (19 of 20 in control logic), with release
3.2's three survivors. ``make equiv-final`` proved release 3.1's tile
(207 points) and the whole routed top of x2 (2,426 points, 0 open, 9 s)
and refuted release 3.1's top against release 3.2.1's RTL, first at
``reg_ack``. ``make checks-3.2`` passed: flat timing at SS and FF, cell
mix, tile array, four-state simulation (415 cycles), scan shift through
the 21 chains, the spare comparison (54 groups, 692 cells), the feeder's
netlist comparison and the bench in both configurations.
``views-3.2-manifest`` found every tile view and the top's LEF and pin
list the same as release 3.2's, and the top's netlist, GDS, Liberty and
SPEF changed.

Not run, and noted
------------------

- Sign-off run s3 was started before the bench patch, with the new test
  as a thirteenth bench run. Sign-off allows 12, so ``cfg_reset`` runs
  inside the ``regs`` run.
- The mend holds while the ``clk`` side drops its acknowledge within one
  ``cfg_clk`` cycle, which the specified clocks (``clk`` at most 888 ps,
  ``cfg_clk`` 5 ns) give with about 1.4 ns to spare. A ``cfg_clk`` faster
  than about four ``clk`` periods is outside the interface.
- Every acknowledge, held requests after ``cfg_rst_n`` included, rises at
  4 cycles, the least that the interface allows.
- The bench's ``intervals`` test measures a mean over 36 intervals. With
  two pipelines the single gaps vary around the mean (for C = 11: 14,
  17, 14, 14, 14, 11), which the interface's rate does not describe.
