Tile: port buffers, shift-mode hold and routed timing
=====================================================

The first routed tile (t1) met setup and hold at sign-off, but the
electrical check found two inputs that reach logic without a buffer::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: chain_in_valid, tile_index[2]

Hold repair had put delay cells behind most chain inputs, which hid the
missing buffers on the others. The placement stage now runs
``buffer_ports -inputs`` before ``repair_design``, and every input gets
its own buffer (134 were added).

The next run (t2) missed hold in the ``shift`` mode only::

   fail hold/shift/SS: -0.021824 ns (at least 0), scan_en to west_data[6]$_DFF_P_/SE; 13 of 9504 endpoints miss

In ``func`` the SDC holds ``scan_en`` at 0, so the repair stages never
timed the paths from ``scan_en`` to the SE pins. The input delay of
``scan_en`` counts from the mean clock arrival, and the flops that were
clocked late missed by up to 22 ps. The stages after the clock tree now
time both modes at SS and FF in one session (four scenes), so hold
repair sees the shift paths as well.

The same run showed that the routed layout had been timed without its
wires: ``extract_parasitics`` hands its result to the timer only with
``-for_timing``, and without it the route and ECO stages reported the
placement estimates (setup +46.9 ps, hold -3.3 ps). Every stage that
times a routed layout, the views included, now extracts with
``-for_timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - t1
     - t2
     - t3
   * - setup slack at SS
     - +8.8 ps
     - +15.8 ps
     - +15.0 ps
   * - hold slack, worst mode and corner
     - +5.8 ps (func only)
     - -21.8 ps (shift, SS)
     - +8.9 ps
   * - inputs without a buffer
     - 2
     - 0
     - 0

The views written before t3 came from a layout timed without wires, so
the top must not use them.
