Rebuild from a clean checkout and whole sign-off (t6, w7)
=========================================================

Both levels were rebuilt from an empty ``build/`` on commit ``aaf4499``
(``make gds-tile views-tile``, then ``make gds-top views-top``, 8
threads), and ``signoff run`` was given each level in turn. The layout
flow is the one of w6, and the RTL is the frozen ``94915f0``.

Tile (t6)
---------

The router's own timing after routing read setup +10.8 ps and hold
+7.8 ps, above the 6 ps hold margin, so the ECO stage made no change.
The whole sign-off passed::

   PASS  slack        30 of 30 items passed, 111 s
   PASS  drc          3 of 3 items passed, 671 s
   PASS  ir           2 of 2 items passed, 767 s
   figures: ... synth_cells=19776 die_area_um2=5125.7 core_area_um2=5044.1 cell_area_um2=3031.3 ... power_mw=10.342 period_ns=0.888 setup_slack_ns=0.015606 hold_slack_ns=0.007738 timed_endpoints=16163
   SIGNOFF PASS westbury_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Static drop was 0.230% on VDD and 0.225% on VSS (limit 0.5%), lines and
branches were 100% covered (314 lines, 118 branches), and 28 of 30 and
20 of 20 mutants were caught. Against t5 the tile lost 0.4 ps of setup
and 2.1 ps of hold, within the 2% of the period that the record allows.

Top (w7)
--------

After routing the router read hold +1.5 ps, under the margin, so the
ECO stage inserted 580 hold buffers and rerouted their nets. It ended at
setup +37.8 ps and hold +10.0 ps with no routing violation.

The first whole sign-off of w7 passed every check but ``record``::

   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.041326, recorded as 0.068372 (within 0.0178)
   SIGNOFF FAIL westbury (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded figure came from w5, before w6 added the M7 straps that
cost 33 ps of setup (see ``top_routing.rst``). A second whole run on
the same layout with ``--record`` renewed ``runs/signoff.csv``:

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=12646 die_area_um2=76137 core_area_um2=28197 cell_area_um2=3148 ... power_mw=137.1 period_ns=0.888 setup_slack_ns=0.041326 hold_slack_ns=0.010433 timed_endpoints=30854 exceptions=5 excepted_endpoints=11204
   SIGNOFF PASS westbury: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path runs from the ``attr_ready`` input to the output
buffer's queue count (+41.3 ps), and the worst hold from ``reg_wdata[16]``
to its register-port capture flop at FF (+10.4 ps). Static drop was
0.919% on VDD and 0.899% on VSS (limit 2.5%), at the coefficient SRAM
``u_store.u_set1_word1``. Lines and branches were 100% covered (673
lines, 302 branches), and 28 of 30 and 19 of 20 mutants were caught.

Release run
-----------

``make signoff`` on a fresh clone of commit ``c40028b``, with an empty
``build/`` and 8 threads, rebuilt both levels to GDS, signed off the
tile and then the top, and ran the project's checks in 46 min 31 s. It
gave the same figures as t6 and w7::

   SIGNOFF PASS westbury_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS westbury: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` then collected the hand-off views of both levels. A
later run of the tile with ``--record`` renewed its figures in
``runs/signoff.csv`` from t6 (setup +15.6 ps, hold +7.7 ps, cell area
3,031.3 um2), which had been recorded from t5.

Project checks
--------------

``make checks`` ran on the layouts and the sign-off extraction of w7
(first whole run)::

   PASS flat timing SS: setup 28.2 ps, hold 24.0 ps, chain setup 424.3 ps, chain hold 196.2 ps, insertion 298.4 ps, skew 40.9 ps
   PASS flat timing FF: setup 221.5 ps, hold 7.7 ps, chain setup 648.9 ps, chain hold 87.5 ps, insertion 181.3 ps, skew 35.0 ps
   PASS cell mix: tile SLVT 0.0%, hold 1.25%, utilization 60.7%; top SLVT 3.8%, hold 5.18%
   PASS tile array: widest channel 5.064 um, longest chain wire 5.088 um
   PASS xprop: 415 cycles, no unknown control output
   PASS scan shift westbury_tile: 2 chains, 98 bits
   PASS scan shift westbury: 19 chains, 19655 bits

The worst flat hold at FF (+7.7 ps) ends inside tile 1, at the west
chain register ``u_tile1/west_kind[0]``. Hold cells grew from 4.49% of
the top's cell area in w5 to 5.18% with the 580 ECO buffers.
