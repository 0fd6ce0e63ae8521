D7 to D9, T13 and T14: the scan budgets at both tops
=====================================================

The derivative's layout D6 missed the partition's scan input budget of 5.8 ns (``make partition-budgets-squilla_fmt_1k``: ``u_port0`` 5.807 ns, ``u_port2`` 5.896 ns at both grades), while the flow reported the path as met. The layouts below were built with the 125 MHz constraints on the partition P8, which was not rebuilt, with 8 threads: D7 to D9 of ``squilla_fmt_1k`` and T13 and T14 of ``squilla_fmt``. D9 and T14 are built from commit 20a2739.

Cause
-----

A bound at a partition input ends at a pin of the partition's view, so the timer subtracts the view's setup at that pin from it. On the chain inputs that setup is negative, -0.3 to -0.6 ns at the slow corner, and the bound was that much looser than the budget. On D6 the worst chain input (``scan_in[46]`` to ``u_port2/scan_in[6]``) read, in the flow's own view:

::

   5.896 ^ u_port2/scan_in[6] (fmt_port)   data arrival time
   5.800   max_delay
   0.496   library setup time
   0.400   slack (MET)

The path is a ``buf_1`` of 0.721 ns on the long net from the north edge and two delay cells of 0.906 and 0.255 ns from the hold repair at the fast corner. Setup repair treats +0.400 ns as met, and the 0.5 ns margin that was meant to cover the difference is not held at every endpoint (the routed repair left 1,602 endpoints of D6 under it).

The bound at a chain output had the same kind of gap for the ``core_clk`` chains. It ignores clock latency, while the whole path that the budget check reads takes the 5% early derate on the capture clock, 0.119 ns at a mean arrival of 2.377 ns, less 0.05 ns of reconvergence credit. On D8 ``u_port0/scan_out[13]`` kept +0.035 ns in the flow and arrived at 5.134 ns against 5.1 ns.

Two more faults showed on the way. The routed repair did not take up a chain port miss that the routed extraction showed: on D7 ``scan_out[32]`` stayed 0.205 ns short behind a ``buf_1`` (``max_length8930``, 0.188 pF, 1.04 ns) through every round, although a ``buf_2`` alone passes it. The path classes read the constraints before the parasitics, so the mean arrivals and the view's setup that the bounds take were read on a layout without wires: D6's scan input class read -0.337 ns, D9's -0.914 ns, where the budget check kept +0.295 ns on D9.

Fix
---

Each chain input's bound adds the view's setup that the timer reads at its pin (the tighter edge, at the slow corner), and each chain output's bound gives up 5% of its root's mean arrival, in the functional and shift constraints (0700546, 20a2739). On D8, read with both terms, the flow's slack at every one of the 128 chain pins was never above the budget check's own margin, and at most 0.05 ns below it for the inputs and the ``core_clk`` outputs.

After routing, each ``buf_1`` or ``buf_2`` on a chain port path that misses setup on the routed extraction at the slow corner becomes a ``buf_4``, its nets are routed again ahead of the fill cells, and hold on every chain port is checked at the fast corner (``flow/squilla_fmt/chain_ports.tcl``, 4b8f85d). On D8 it took ``scan_out[32]`` from -0.205 ns to a pass and ``u_port1``'s scan outputs from 5.249 to 4.918 ns, with chain port hold +0.074 ns. D9 and T14 needed no change from it (``chain ports: setup 0.314 ns`` and ``0.421 ns``, 0 buffers). Its hold check was seen to fail on D9's routed database with a chain output bound cut to 0.1 ns and a minimum delay of 3.0 ns added: ``max_length8970`` became a ``buf_4``, the route came out clean, and the step stopped with ``FLW-0982 chain ports: hold missed by 2.945 ns``.

The top's clock tree stage now counts the top's constraints among its inputs, because it reads them again after the tree (eea96ff). A bound that is 0 before the tree had left D8's clock tree and routing as they were. The path classes read the parasitics before the constraints and again after them (eea6a0d).

Results
-------

.. list-table:: Scan arrivals at the partition pins, worst per partition (``make partition-budgets``, slow corner, flow's extraction, ns)
   :header-rows: 1

   * - Layout
     - Inputs ``u_port0`` to ``u_port3`` (budget 5.8)
     - Outputs at 125 MHz (budget 5.1)
     - Outputs at 115 MHz
   * - D6
     - 5.807, 5.751, 5.896, 5.793
     - 4.752, 4.885, 4.770, 4.781
     - 4.773, 4.906, 4.791, 4.802
   * - D7 (input bound)
     - 5.658, 5.518, 5.576, 5.496
     - 5.134, 5.249, 4.986, 5.019
     - 5.155, 5.270, 5.007, 5.040
   * - D8 (and the routed step)
     - 5.658, 5.521, 5.576, 5.496
     - 5.134, 4.918, 4.986, 5.019
     - 5.155, 4.939, 5.007, 5.040
   * - D9 (and the output bound)
     - 5.505, 5.471, 5.486, 5.443
     - 4.761, 4.755, 4.768, 4.779
     - 4.782, 4.776, 4.789, 4.800
   * - T12
     - 5.320, 5.253, 5.361, 5.334
     - 4.587, 4.716, 4.520, 4.647
     - 4.608, 4.737, 4.541, 4.668
   * - T13 (input bound)
     - 5.328, 5.341, 5.312, 5.316
     - 4.532, 4.657, 4.595, 4.542
     - 4.553, 4.678, 4.616, 4.563
   * - T14
     - 5.324, 5.356, 5.396, 5.319
     - 4.500, 4.621, 4.679, 4.553
     - 4.521, 4.642, 4.700, 4.574

Every other budget passes at both grades on D9 and T14. ``make final-classes-125`` gives every class positive on both tops:

.. list-table:: Path classes at 125 MHz, flow's extraction (ns)
   :header-rows: 1

   * - Figure
     - D6
     - D9
     - T12
     - T14
   * - bank read through the multiplexer (``bank_mux_read``)
     - +0.246
     - +0.305
     -
     -
   * - scan inputs, setup
     - -0.337 (read without parasitics)
     - +0.295
     - +0.384
     - +0.388
   * - worst setup
     - -0.337
     - +0.295 (``scan_in[12]`` to ``u_port0/scan_in[4]``)
     - +0.318
     - +0.319 (``ser0_mask[120]``)
   * - worst hold, fast corner
     - +0.057
     - +0.046 (``scan_in[18]`` to ``u_port0/scan_in[10]``)
     - +0.052
     - +0.073

The partition's worst classes move from +0.293 and +0.068 ns to +0.284 and +0.063 ns with the new reading order, on the same layout P8. Flat timing passes on both tops at both grades, in both modes at 115 MHz (``make squilla_fmt_1k-flat-timing-125``, ``squilla_fmt_1k-flat-timing``, ``squilla_fmt-flat-timing-125``, ``squilla_fmt-flat-timing``): D9 setup +0.295 ns at 125 MHz and +0.969 ns at 115 MHz, hold +0.032 ns (``u_loader.head_data[26]`` into a bank), T14 setup +0.546 and +1.220 ns, hold +0.073 ns. Both layouts have no DRC violation (``DRT-0199 Number of violations = 0``) and a global route of ``0 / 0 / 0`` overflow (D9 ``Total 2425508 446859 18.42%``, T14 ``Total 1374692 234712 17.07%``). D9 reads 52.06% utilization in its classes report.

Failed or not checked
---------------------

D7 and D8 failed the scan output budgets as the table shows. The sign-off command ran only its slack check, once, on D9 at 125 MHz: ``PASS slack 45 of 45 items passed``, setup +0.295 ns and hold +0.032 ns. Scan shift, the four-state reset runs, the clock report, the outline, spare and antenna checks, idle power, the hand-off views and the layout digests were not run on D9 or T14. T14 is a new layout of ``squilla_fmt``, so it no longer equals T11's or T12's digest. The chain port step's repair was exercised on D8 and its failing case on D9's database, not on ``squilla_fmt``. After a change of the constraints the first build of a top writes a new ``2_floorplan.sdc``, which the floorplan's own stamp reads, so the next ``make`` builds the top once more, with the same result.
