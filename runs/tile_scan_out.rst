Tile: scan outputs with two drivers
===================================

The first whole sign-off of the tile (t3) failed the structure check::

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

The RTL ties ``scan_out`` low, and synthesis drives each bit from a
``BUFx2`` fed by a shared ``TIELO``. The stitch moved each port to the
last flop of its chain, but it removed a tie cell only when the tie drove
the port directly, so both buffers stayed behind on a net still named
``scan_out[0]`` (and ``[1]``) with no load. Read back from the DEF, that
net and the port have the same name, and the netlist shows two drivers.

The stitch now removes the whole dead cone behind a port it moves:
each net left without a load, its driver, and so on back to the tie.
The second whole run (t4) passed structure, and timing moved by under
1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - t3
     - t4
   * - structure
     - FAIL (2 nets)
     - PASS
   * - setup slack at SS
     - +15.0 ps
     - +16.0 ps
   * - hold slack
     - +8.9 ps
     - +9.8 ps

Sign-off of t4 fails only ``gatesim`` and ``mutants``, neither of which
the layout decides: the gate-level runs stop at clock 0 on an assertion
in ``feeder.v`` with the synthesized netlist as well as the routed one,
and the bench catches 25 of 30 mutants (83.3%, 85% needed).
