P7, T10 and S20 to S23: the layouts of release 2.0
==================================================

P7 (``fmt_port``) and T10 (``squilla_fmt``) are the layouts of release 2.0, built with the 125 MHz constraints (``SPEED_GRADE=125``, the default from commit d83f140) from the main line's RTL, with the outline, pins, partition footprint, power grid and channel of release 1.1. The 115 MHz grade is signed off on the same layouts, netlists and views. ``make final abstract`` built both levels with 8 threads in the working folder, and each of the four configurations was then signed off on them with 12 cores and ``--record``, one run at a time, the partition of each grade ahead of its top: ``fmt_port-125`` (run S20), ``fmt_port`` (S21), ``squilla_fmt-125`` (S22) and ``squilla_fmt`` (S23).

::

   SIGNOFF PASS fmt_port-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fmt_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The sign-off runs took 661, 627, 912 and 917 s. A first run of ``fmt_port-125`` without ``--record`` failed only its ``record`` check, because ``runs/signoff.csv`` held no row of that configuration yet; every other check passed. A clean clone of commit 99bdb4f, built into an empty folder, gave both final DEFs equal to ``runs/layouts.sha256`` (``make layout-digests``).

Fixes taken from trial G1
-------------------------

Trial G1 (``runs/g1_trial_125.rst``) met every class at 125 MHz with the 1.1 settings. Its report justified two changes for the first run, and both went into P7 and T10 together. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Class, in G1
     - Cause
     - Fix
     - T10
   * - vector memory read into its capture register, +0.327 ns routed
     - the tree reached the memories' clock pins 0.26 ns after the capture registers, which stand behind the contexts' clock gates, on top of the macro's access time (6.78 ns of 8.0)
     - the memories' clock pins are built 0.2 ns ahead of the tree (``flow/squilla_fmt/memory_clocks.tcl``, with the tree builder's option in ``tools/flow.mk``). The capture registers at the macro pins were not taken: the path from pin to register is one buffer of 0.13 ns
     - +0.567 ns at sign-off (S22); the paths into the memories keep +2.077 ns in the flow, and the memories are the earliest sinks of ``core_clk`` (skew 0.372 ns of 0.6)
   * - the top's densest 50 um window, 66.7% on T9 against 66%
     - the contexts' clock gates, the divider and their trees' first buffers beside the ``core_clk`` pin, in rows cut by the core's north edge, with the scan input buffers, input diodes, spare group 35 and AXI4-Lite read registers drawn in by timing-driven placement
     - a partial placement blockage of 45% over the 36 um of rows under the root cells (``flow/squilla_fmt/pins.tcl``); the root cells stay in their edge row
     - densest window 60.4%, in the contexts' rows under the memories; the pin's windows read about 11%
   * - top scan outputs, +0.372 ns
     - a partition's last chain flop to a top pin about 1 mm away, against the 3.9 ns output budget
     - none; repair works against 8.000 ns from the start
     - +0.354 ns at sign-off (S22)
   * - partition serializer outputs, +1.498 ns after the tree
     - the port tree's insertion to the output registers
     - none
     - +1.679 ns at sign-off (S20)
   * - hold before repair, -0.176 ns placed
     - hold repair runs after the tree
     - none
     - +0.079 ns (S20) and +0.074 ns (S22)

Two trials were read before the blockage was taken. Moving spare group 35 down by 70 um, into the gap between the middle memories, left a logic row 153.5 um from its nearest group (limit 150). Moving it by 50 um kept every row within 148.6 um, but timing-driven placement filled the freed room, and the pin's window read 67.1% with no spare cell in it. Neither was kept. With the blockage, group 35 stays at its planned centre and legalization sets it down in the rows just below the blockage, 144.8 um from the farthest row that it serves.

Two faults of the project's own scripts were found and mended on the way: a change to a hook script that no setting names reached only the floorplan's stamp, so a floorplan that came out the same left placement unchanged (commit d83f140 counts such scripts for every stage), and the path classes read the registers of ``cfg_clk`` also as ``core_clk``'s (commit 99bdb4f).

Flow figures
------------

Slack in ns, the flow's own reports at the slow corner at 8.000 ns (``reports/3_detailed_place.rpt``, ``reports/6_finish.rpt``). Both levels ended global routing with no overflow and detailed routing with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Final
     - Utilization
     - Cells
   * - ``fmt_port``, P7
     - +1.40
     - +1.32
     - 52.22% (402,659 um2 of cells and 201,957 um2 of tables in 1,157,907 um2)
     - 19,549 synthesized
   * - ``squilla_fmt``, T10
     - +0.55
     - +0.35
     - 52.87% (254,306 um2 of cells and 600,410 um2 of memories outside the partitions)
     - 6,490 synthesized

Path classes at both grades
---------------------------

``make final-classes-125`` and ``make final-classes-115`` read the worst setup path of each class at the slow corner and the worst hold path of the same class at the fast corner, on the final layouts with the flow's extraction. Hold does not depend on the period, so its column holds for both grades. Slack in ns.

.. list-table:: ``fmt_port``, P7
   :header-rows: 1

   * - Class
     - Setup at 125 MHz
     - Setup at 115 MHz
     - Hold
   * - ``core_clk`` band, register to register
     - +3.911
     - +4.585
     - +0.152
   * - ``port_clk``, register to register, and the scrambler's ``lfsr23`` loop
     - +1.360
     - +2.034
     - +0.165 (+0.132 in the loop)
   * - into the symbol tables
     - +6.116
     - +6.790
     - +0.096
   * - out of the symbol tables
     - +1.666
     - +2.340
     - +1.780
   * - running-disparity loop
     - +4.507
     - +5.181
     - +0.266
   * - link and configuration inputs
     - +2.314
     - +2.988
     - +0.091
   * - link and configuration outputs
     - +2.647
     - +3.321
     - +0.127
   * - serializer outputs
     - +1.665
     - +2.339
     - +0.587
   * - ``core_clk`` to ``port_clk`` and back (bounded crossings)
     - +3.147, +5.891
     - +3.842, +6.586
     - not timed for hold (bound of one period)
   * - scan inputs, scan outputs
     - +1.656, +1.790
     - +2.351, +2.464
     - +0.092, +0.142
   * - recovery (``rst_n`` from the pin), removal
     - +1.316
     - +1.316
     - +0.247

.. list-table:: ``squilla_fmt``, T10
   :header-rows: 1

   * - Class
     - Setup at 125 MHz
     - Setup at 115 MHz
     - Hold
   * - ``core_clk``, top register to register
     - +1.156
     - +1.830
     - +0.149
   * - ``cfg_clk``, register to register
     - +1.241
     - +2.589
     - +0.167
   * - ``cfg_clk`` to ``core_clk``, ``core_clk`` to ``cfg_clk``
     - +1.278, +2.517
     - +1.952, +3.170
     - +0.290, +0.134
   * - vector memories to the capture registers
     - +0.562
     - +1.236
     - +2.083
   * - into the vector memories
     - +2.077
     - +2.751
     - +0.137
   * - top registers to the partitions, partitions to top registers
     - +5.112, +5.902
     - +5.786, +6.576
     - +0.249, +0.188
   * - AXI4-Lite inputs, outputs
     - +4.561, +5.024
     - +5.909, +6.372
     - +0.078, +0.136
   * - vector stream inputs, outputs
     - +1.710, +1.151
     - +2.384, +1.825
     - +0.141, +0.215
   * - serializer outputs
     - +2.002
     - +2.676
     - +0.634
   * - scan inputs, scan outputs
     - +1.700, +0.348
     - +2.374, +1.022
     - +0.079, +0.217
   * - recovery, removal
     - +2.729
     - +3.403
     - +0.236

The ``cfg_clk`` class fell from +3.38 ns in G1 to +1.24 ns: the AXI4-Lite read registers that stood by the ``core_clk`` pin now stand outside the blockage, and repair leaves a path alone once it meets its margin, so the read-data mux chain kept its single-strength buffers. It keeps 1.24 ns of a 16 ns period.

Sign-off at both grades
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmt_port-125`` (S20)
     - ``fmt_port`` (S21)
     - ``squilla_fmt-125`` (S22)
     - ``squilla_fmt`` (S23)
   * - verdict
     - PASS
     - PASS
     - OPEN, mutants
     - OPEN, mutants
   * - setup, slow
     - +1.330 ns, recovery of ``rst_n`` from the pin; +1.444 ns between registers (``lfsr23``)
     - +1.330 ns, the same; +1.539 ns setup (``rst_n`` to the reset bypass)
     - +0.354 ns, ``u_port2/scan_out[7]`` to ``scan_out[47]``; +0.567 ns between registers (a memory read)
     - +1.028 ns, the same output; +1.241 ns between registers
   * - output setup, partition
     - +1.679 ns, ``ser_data[146]``
     - +2.353 ns
     -
     -
   * - hold, fast
     - +0.079 ns, into a table's data pin
     - +0.079 ns
     - +0.074 ns, ``scan_in[65]`` to ``u_port3/scan_in[9]``
     - +0.074 ns
   * - recovery, removal
     - +1.330 ns, +0.244 ns
     - +1.330 ns, +0.244 ns
     - +2.811 ns, +0.235 ns
     - +3.485 ns, +0.235 ns
   * - power over the workload window
     - 49.98 mW
     - 45.99 mW
     - 247.24 mW
     - 227.49 mW
   * - static IR drop
     - 0.224% (2.69 mV)
     - 0.206%
     - 0.084% (1.01 mV)
     - 0.077%
   * - lane rate, restart
     - 5.0 Gb/s, 9 edges
     - 4.6003 Gb/s, 9 edges
     - 5.0 Gb/s, 9 edges
     - 4.6003 Gb/s, 9 edges
   * - mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 25 of 30 (open), 18 of 20
     - 25 of 30 (open), 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.7%, 99.5%
     - 99.7%, 99.5%

DRC, LVS, antennas, the grid, routing, gate-level simulation, equivalence, crossings, exceptions, constraints, clocks and the die-area goals passed in all four. The IR figures feed every top strap, not bump points.

The project's checks
--------------------

Run in the working folder on P7 and T10 (the same targets as ``make signoff``); every one passed.

.. list-table::
   :header-rows: 1

   * - Check, grade
     - Figure
   * - flat timing at 115 MHz, both modes
     - setup +1.241 ns (a memory read), hold +0.073 ns (shift) and +0.077 ns (func), recovery +3.486 ns, removal +0.235 ns; no chain path across roots
   * - flat timing at 125 MHz, ``func``
     - setup +0.567 ns, hold +0.077 ns, recovery +2.812 ns, removal +0.235 ns
   * - idle power at 115 and 125 MHz
     - 6.533 mW against 124.135 mW (5.3%); 7.098 mW against 134.901 mW (5.3%)
   * - clock reports
     - skew: partition ``core_clk`` 0.056 ns, ``port_clk`` 0.265 ns, top ``core_clk`` 0.372 ns (memories included), ``cfg_clk`` 0.094 ns, across levels 0.245 ns; insertion at slow: top ``core_clk`` 1.879 ns, ``cfg_clk`` 2.270 ns, partition sinks 1.747 ns (``core_clk``) and 1.184 ns (``port_clk<k>``), at fast 0.680 and 0.478 ns
   * - outlines
     - utilization 52.22% and 52.87%, densest windows 75.4% (bound 80%) and 60.4% (bound 66%), channels 20.16 um, aspect 2.044:1
   * - spares
     - 34 and 47 groups, every logic row within 126.1 um and 144.8 um of a group
   * - strict antennas
     - no violation at either level
   * - scan shift, four-state reset at both grades
     - 16 and 72 chains (190 to 211 flops, 241 at most at the top), no unknown output
   * - hand-off read-back
     - the views at three corners under each grade's constraints, both modes' constraints of each grade, the SPEFs, GDS and spare lists
   * - partition budgets (``make partition-budgets``)
     - link inputs 1.38 ns after the mean arrival, outputs required 1.06 ns before the next edge, serializer 0.02 ns of port clock to the partition pin and 0.18 ns to the block pin, ``rst_n`` 1.30 ns
