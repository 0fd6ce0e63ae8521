Restart record
==============

This record is written by ``scripts/restart_events.py`` (``make restart-record``) from one run of the testbench's ``restart`` test on the RTL of commit 809280e, simulated by the project's simulator with seed 1. The trace modules ``tb/restart_trace.sv`` and ``tb/reset_trace.sv`` were bound into the design for the run. They only print, and the bench passed as it does without them (BENCH PASS, words checked 62800, skips 1504, blocks 5588, errors 0, ``restart_edges_max`` 9).

``core_clk`` runs at 8.695 ns. The port clocks run at 8.695, 9.087, 10.000 and 8.695 ns for ports 0 to 3, and every lane has a deskew of 79 UI.

One restart
-----------

The first stop of the run, of ``port_clk0`` for 32 cycles, while the other three ports send.

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
     - ``core_clk`` edges after the last port edge
     - Port-clock edge, the returning one counted 1
   * - last rising edge of ``port_clk0`` before the stop
     - 52249.255
     - 0
     -
   * - stop detector sets ``CLOCK_STOPPED``
     - 52410.112
     - 19
     -
   * - port reset asserted, ``link_up`` falls
     - 52410.112
     - 19
     -
   * - port reset released, clock still stopped
     - 52479.672
     - 27
     -
   * - first rising edge of the returning clock
     - 52536.190
     - 33
     - 1
   * - port domain leaves reset
     - 52544.885
     - 34
     - 2
   * - ``CLOCK_STOPPED`` clears
     - 52557.927
     - 36
     - 3
   * - ``link_up`` rises
     - 52584.012
     - 39
     - 6
   * - first training word on all four lanes (8b/10b, DESKEW 79)
     -
     -
     - 7

Every stop
----------

Edges of the returning clock are counted from the first one, counted 1. A restart from a stop of 32 cycles or more is held to 12 edges by the bench. The stops of 13 to 31 cycles may pause or restart the port.

.. list-table::
   :header-rows: 1

   * - Ports (stops)
     - Stop asked (cycles)
     - Off time (ns)
     - Outcome
     - Detector (cycles after the last edge)
     - Port reset (cycles)
     - Reset released before the clock returned (cycles)
     - Port domain out of reset (edge)
     - ``link_up`` (edge)
     - First training word (edges)
   * - 0, 1, 2, 3 (7)
     - 32
     - 286.9 to 288.2
     - restart
     - 19
     - 8
     - 6
     - 2
     - 5 to 6
     - 7 (8b/10b)
   * - 1 (1)
     - 32
     - 287.3
     - restart
     - 19
     - 8
     - 7
     - 2
     - 6
     - 7 (8b/10b)
   * - 1 (1)
     - 400
     - 3487.1
     - restart
     - 19
     - 8
     - 374
     - 2
     - 5
     - 7 (8b/10b)
   * - 2 (1)
     - 8
     - 79.6
     - pause
     -
     -
     -
     -
     -
     -
   * - 3 (1)
     - 12
     - 113.0
     - pause
     -
     -
     -
     -
     -
     -
   * - 0 (1)
     - 20
     - 182.6
     - restart
     - 19
     - 8
     - -6
     - 8
     - 11
     - 13 (8b/10b)
   * - 1 (1)
     - 26
     - 235.2
     - restart
     - 19
     - 8
     - 0
     - 2
     - 5
     - 7 (8b/10b)
   * - 0, 1, 2, 3 (7)
     - 32
     - 286.9 to 288.2
     - restart
     - 19
     - 8
     - 6
     - 2
     - 6
     - 9 (128b/130b)
   * - 2 (1)
     - 32
     - 288.2
     - restart
     - 19
     - 8
     - 7
     - 2
     - 6
     - 9 (128b/130b)

Chip reset
----------

The bench holds ``rst_n`` low for 8 ``core_clk`` edges and releases it between two edges.

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
     - ``core_clk`` edges after the release
     - Port-clock edges after the release
   * - ``rst_n`` asserted
     - 1.000
     -
     -
   * - ``rst_n`` released
     - 70.560
     - 0
     -
   * - ``core_clk`` domain of the top leaves reset
     - 83.602
     - 2
     -
   * - port 2 domain leaves reset
     - 84.130
     - 2
     - 2
   * - port 1 domain leaves reset
     - 84.522
     - 2
     - 2
   * - port 3 domain leaves reset
     - 84.559
     - 2
     - 2
   * - port 0 domain leaves reset
     - 87.950
     - 2
     - 2
   * - first rising edge of ``cfg_clk``
     - 92.297
     - 3
     -
   * - ``cfg_clk`` domain leaves reset, AXI4-Lite may answer
     - 109.687
     - 5
     -
   * - ``link_up`` of port 0 rises
     - 118.382
     - 6
     - 5
   * - ``link_up`` of port 1 rises
     - 118.382
     - 6
     - 5
   * - ``link_up`` of port 2 rises
     - 118.382
     - 6
     - 5
   * - ``link_up`` of port 3 rises
     - 118.382
     - 6
     - 5

SOFT_RESET
----------

.. list-table::
   :header-rows: 1

   * - Write seen by the bench (ns)
     - Port
     - Port reset (``core_clk`` cycles)
     - Port domain out of reset (port-clock edges after the release)
     - ``link_up`` (``core_clk`` edges after the release)
   * - 3170.328
     - 0
     - 12
     - 2
     - 5
   * - 14665.118
     - 1
     - 12
     - 2
     - 5
   * - 26281.638
     - 2
     - 12
     - 2
     - 5
   * - 38037.278
     - 3
     - 12
     - 2
     - 5
   * - 89476.898
     - 0
     - 12
     - 2
     - 5
   * - 91615.868
     - 1
     - 12
     - 2
     - 5
   * - 93789.618
     - 2
     - 12
     - 2
     - 5
   * - 95911.198
     - 3
     - 12
     - 2
     - 5

Not traced
----------

The trace names registers inside the RTL, so it runs on the RTL only. The same test on the final netlists of both levels is run by the sign-off command's bench check, which reports the figure and no event times.
