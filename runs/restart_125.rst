Restart record
==============

This record is written by ``scripts/restart_events.py`` (``make restart-record``) from one run of the testbench's ``restart`` test on the RTL of commit 809280e, simulated by the project's simulator with seed 1. The trace modules ``tb/restart_trace.sv`` and ``tb/reset_trace.sv`` were bound into the design for the run. They only print, and the bench passed as it does without them (BENCH PASS, words checked 61392, skips 1464, blocks 5492, errors 0, ``restart_edges_max`` 9).

``core_clk`` runs at 8.000 ns. The port clocks run at 8.000, 8.600, 10.000 and 8.000 ns for ports 0 to 3, and every lane has a deskew of 79 UI.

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
     - 48633.000
     - 0
     -
   * - stop detector sets ``CLOCK_STOPPED``
     - 48781.000
     - 19
     -
   * - port reset asserted, ``link_up`` falls
     - 48781.000
     - 19
     -
   * - port reset released, clock still stopped
     - 48845.000
     - 27
     -
   * - first rising edge of the returning clock
     - 48897.000
     - 33
     - 1
   * - port domain leaves reset
     - 48905.000
     - 34
     - 2
   * - ``CLOCK_STOPPED`` clears
     - 48917.000
     - 36
     - 3
   * - ``link_up`` rises
     - 48941.000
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
     - 264.0 to 266.0
     - restart
     - 19
     - 8
     - 6
     - 2
     - 5 to 6
     - 7 (8b/10b)
   * - 1 (1)
     - 400
     - 3208.6
     - restart
     - 19
     - 8
     - 374
     - 2
     - 6
     - 7 (8b/10b)
   * - 2 (1)
     - 8
     - 74.0
     - pause
     -
     -
     -
     -
     -
     -
   * - 3 (1)
     - 12
     - 104.0
     - pause
     -
     -
     -
     -
     -
     -
   * - 0 (1)
     - 20
     - 168.0
     - restart
     - 19
     - 8
     - -6
     - 8
     - 11
     - 13 (8b/10b)
   * - 1 (1)
     - 26
     - 216.6
     - restart
     - 19
     - 8
     - 0
     - 2
     - 5
     - 7 (8b/10b)
   * - 2 (1)
     - 32
     - 266.0
     - restart
     - 19
     - 8
     - 7
     - 2
     - 5
     - 7 (8b/10b)
   * - 0, 1, 2, 3 (7)
     - 32
     - 264.0 to 266.0
     - restart
     - 19
     - 8
     - 6
     - 2
     - 5 to 6
     - 9 (128b/130b)
   * - 1 (1)
     - 32
     - 264.6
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
     - 65.000
     - 0
     -
   * - ``core_clk`` domain of the top leaves reset
     - 77.000
     - 2
     -
   * - port 3 domain leaves reset
     - 77.880
     - 2
     - 2
   * - port 1 domain leaves reset
     - 80.000
     - 2
     - 2
   * - port 0 domain leaves reset
     - 81.000
     - 2
     - 2
   * - port 2 domain leaves reset
     - 83.880
     - 2
     - 2
   * - first rising edge of ``cfg_clk``
     - 85.000
     - 3
     -
   * - ``cfg_clk`` domain leaves reset, AXI4-Lite may answer
     - 101.000
     - 5
     -
   * - ``link_up`` of port 0 rises
     - 109.000
     - 6
     - 5
   * - ``link_up`` of port 1 rises
     - 109.000
     - 6
     - 5
   * - ``link_up`` of port 3 rises
     - 109.000
     - 6
     - 5
   * - ``link_up`` of port 2 rises
     - 117.000
     - 7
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
   * - 2965.300
     - 0
     - 12
     - 2
     - 5
   * - 13541.000
     - 1
     - 12
     - 2
     - 5
   * - 24533.000
     - 2
     - 12
     - 2
     - 6
   * - 35557.000
     - 3
     - 12
     - 2
     - 5
   * - 83029.700
     - 0
     - 12
     - 2
     - 5
   * - 84997.000
     - 1
     - 12
     - 2
     - 5
   * - 87237.000
     - 2
     - 12
     - 2
     - 5
   * - 89397.000
     - 3
     - 12
     - 2
     - 5

Not traced
----------

The trace names registers inside the RTL, so it runs on the RTL only. The same test on the final netlists of both levels is run by the sign-off command's bench check, which reports the figure and no event times.
