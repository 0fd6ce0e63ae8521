T14 and D10: both tops with the partition budgets held
======================================================

T14 (``squilla_fmt``) and D10 (``squilla_fmt_1k``) are the final layouts of the main line after release 2.1, both built at 125 MHz on the partition P8, which rebuilt to its recorded digest. T14 has T11's outline, pins and floorplan, and differs from it in the partition budgets that its constraints now hold as maximum delays (*Squilla-FMT specification*, section "Partition budgets"). D10 is the derivative's flow of D5 (``runs/d1k_trials.rst``) with the same constraints, the exact chain bounds and the late chain-port step of D9 (``runs/d7_scan_budget.rst``), and the divider register clocked from the ``core_clk`` pin's net (trial C2).

Combined with the chain bounds, the region that held the derivative's ``cfg_clk`` units over the two middle north banks (trial C2) drew the register file over those banks, where global route left 647 gcell edges over capacity and the router stopped at 2,155 violations on Metal5 and TopMetal1. The region was withdrawn, and D10 keeps only the divider's clock from the pin. Its ``cfg_clk`` insertion is 2.460 ns at the slow corner against 3.057 ns on D6, because the tree builder had hung the divider's bypass mux on a leaf of ``core_clk``.

Figures
-------

All from the final layouts: the path classes with the flow's extraction (``make final-classes-125 final-classes-115``), the arrivals at the partition pins (``make partition-budgets``), the clock report, outline and spare checks on sign-off's extraction (``make clock-reports outlines spares``), and flat timing across the hierarchy (``make squilla_fmt-flat-timing-125`` and the others).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - T11 (release 2.1)
     - T14
     - D10
   * - die
     - 1.8 to 2.2:1; 6,600,000 and 7,850,000 um2
     - 3,608.64 x 1,765.26 um, 2.044:1
     - the same
     - 3,769.92 x 2,033.64 um, 1.854:1, 7,666,660 um2
   * - utilization outside the partitions
     - 52% +-2
     - 52.85%
     - 52.99%
     - 52.02%
   * - densest 50 um window
     - 66%
     - 61.2%
     - 59.3%
     - 62.8%
   * - spare groups, farthest logic row
     - 150 um
     - 47, 144.8 um
     - 47, 144.9 um
     - 75, 144.4 um
   * - ``core_clk`` skew at the top (memory pins counted), insertion
     - 0.6 ns, 3.0 ns
     - 0.305, 2.04 ns
     - 0.324, 2.062 ns
     - 0.349, 2.475 ns
   * - ``core_clk`` skew across levels
     - 0.8 ns
     - 0.251 ns
     - 0.222 ns
     - 0.252 ns
   * - ``cfg_clk`` insertion
     - 3.0 ns
     - 2.41 ns
     - 2.389 ns
     - 2.460 ns
   * - scan inputs, scan outputs at the partition pins (worst, 125 MHz)
     - 5.8 ns, 5.1 ns
     - 6.104, 5.207 ns
     - 5.396, 4.679 ns
     - 5.461, 4.782 ns
   * - flat timing at 125 MHz, setup and hold
     - met
     - +0.579, +0.084 ns
     - +0.546, +0.073 ns
     - +0.318, +0.062 ns
   * - flat timing at 115 MHz, setup and hold
     - met
     - +1.253, +0.083 ns
     - +1.220, +0.073 ns
     - +0.992, +0.062 ns

.. list-table:: Path classes of T14 and D10, the flow's extraction, setup at the slow corner at each grade and hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - T14 setup, 125 MHz
     - T14 setup, 115 MHz
     - T14 hold
     - D10 setup, 125 MHz
     - D10 setup, 115 MHz
     - D10 hold
   * - ``core_clk`` register to register
     - +0.547
     - +1.221
     - +0.141
     - +0.436
     - +1.110
     - +0.150
   * - ``cfg_clk``
     - +4.169
     - +5.517
     - +0.178
     - +2.932
     - +4.280
     - +0.174
   * - ``cfg_clk`` to ``core_clk``
     - +1.096
     - +1.770
     - +0.263
     - +0.666
     - +1.340
     - +0.180
   * - ``core_clk`` to ``cfg_clk``
     - +2.150
     - +2.803
     - +0.133
     - +0.702
     - +1.355
     - +0.246
   * - vector memory read
     - +0.535
     - +1.209
     - +2.094
     - +0.321
     - +0.995
     - +2.165
   * - bank read through the multiplexer
     - -
     - -
     - -
     - +0.321
     - +0.995
     - +2.165
   * - bank select to capture
     - -
     - -
     - -
     - +2.682
     - +3.356
     - +0.279
   * - into the memories
     - +2.084
     - +2.758
     - +0.151
     - +0.481
     - +1.155
     - +0.182
   * - top to partitions
     - +2.010
     - +2.010
     - +0.233
     - +2.248
     - +2.248
     - +0.265
   * - partitions to top
     - +2.495
     - +2.474
     - +0.193
     - +2.920
     - +2.899
     - +0.131
   * - AXI4-Lite inputs
     - +4.887
     - +6.235
     - +0.073
     - +2.602
     - +3.950
     - +0.208
   * - AXI4-Lite outputs
     - +5.347
     - +6.695
     - +0.140
     - +2.315
     - +3.663
     - +0.478
   * - vector stream inputs
     - +1.220
     - +1.894
     - +0.177
     - +0.356
     - +1.030
     - +0.147
   * - vector stream outputs
     - +2.674
     - +3.348
     - +0.152
     - +1.506
     - +2.180
     - +0.458
   * - serializer outputs
     - +0.319
     - +0.319
     - +0.689
     - +0.320
     - +0.320
     - +0.688
   * - chain inputs
     - +0.388
     - +0.388
     - +0.074
     - +0.332
     - +0.332
     - +0.054
   * - chain outputs
     - +0.421
     - +0.400
     - +0.194
     - +0.316
     - +0.295
     - +0.216
   * - recovery
     - +2.430
     - +3.104
     - +0.247
     - +2.519
     - +3.193
     - +0.262
   * - removal
     - -
     - -
     - +0.247
     - -
     - -
     - +0.262

The derivative's bank read keeps +0.321 ns at 125 MHz and +0.995 ns at 115 MHz, against the specification's estimate of about +0.43 ns and +1.1 ns: the multiplexer path holds a ``buf_1`` and three stages of 0.47 ns from the bank's output to the capture register, where T11's memory read held one buffer of 0.12 ns. T14's memory read keeps +0.535 ns (+0.579 ns on T11), and the worst setup of both tops is now a partition budget at 125 MHz: the serializer bound of 4.0 ns (+0.319 ns on T14) and a chain output (+0.316 ns on D10). The worst hold of both is a chain input into a partition (+0.073 and +0.054 ns), whose hold delay cells stand on the path that the scan-input budget bounds.

Power
-----

Measured as in *Squilla-FMT specification*, section "Full-load power", on the final netlists of T14 and D10 with the typical extraction, from the bench's ``workload`` and ``idle`` runs of each top (``make squilla_fmt-idle-power-125``, ``make squilla_fmt_1k-power-breakdown-125`` and the others). Only the addressed bank is enabled, so the derivative's memories draw 0.18 mW more at full load than the four memories of T14 and twice their idle leakage. Its standard cells draw 1.5 mW more at 125 MHz, mostly in the longer top wires and the multiplexers. T14 draws 0.57 mW more than T11 (113.62 mW) with the budgets' repairs.

.. list-table:: Full-load power of the block by group, typical corner, mW (``make squilla_fmt-power-breakdown-125`` and the others)
   :header-rows: 1

   * - Group
     - T14, 125 MHz
     - D10, 125 MHz
     - T14, 115 MHz
     - D10, 115 MHz
   * - clock network
     - 21.249
     - 21.300
     - 19.554
     - 19.601
   * - flop clock pins
     - 51.816
     - 51.853
     - 47.682
     - 47.717
   * - register data
     - 22.824
     - 23.764
     - 20.999
     - 21.864
   * - combinational logic
     - 18.303
     - 18.769
     - 16.841
     - 17.270
   * - standard cells
     - 114.192
     - 115.687
     - 105.077
     - 106.452
   * - memories
     - 111.208
     - 111.392
     - 102.329
     - 102.498
   * - total
     - 225.400
     - 227.078
     - 207.406
     - 208.950

.. list-table:: Idle power, standard cells, typical corner
   :header-rows: 1

   * - Layout
     - 125 MHz
     - 115 MHz
     - Limit
   * - T14
     - 5.493 mW, 4.8% of 114.192 mW
     - 5.055 mW, 4.8% of 105.077 mW
     - 15%
   * - D10
     - 5.909 mW, 5.1% of 115.687 mW
     - 5.438 mW, 5.1% of 106.452 mW
     - 15%

At the kit's 1.32 V corner (``POWER_CORNER=fast``) the block's standard cells draw 141.03 mW (T14) and 142.85 mW (D10) at 125 MHz, and the memories 136.03 and 136.31 mW.

Project checks
--------------

Run on T14, D10 and P8 in one pass after the layouts were final, each step with its own make call: 41 of 42 steps passed. The path classes, partition budgets with their case, clock reports, outlines, spares, the derivative's floorplan check with its case, flat timing of both tops at both grades, scan shift and the four-state reset of all three levels at both grades, idle power and the power breakdown of both tops at both grades and both corners, the layout pictures, strict antennas on the three merged layouts with their cases, the proof against release 2.1 with its case, and the cases of the simulations, the measures, the analyses, the hand-off read-back, the spares, the underrun flag, the memory depth and the layout digests all passed. ``make layout-digests`` passes against the digests recorded from these layouts.

``make handoff-check`` failed on the SDC files of both tops alone: every view, SPEF, GDS and spare list of the three levels read back, but the timer reading each top's functional and shift files against its netlist with the partition's Liberty view gave 1,146 and 64 warnings at partition pins that the budgets' bounds name and that the view does not time in that reading (per partition the 36 unread link and configuration inputs and the 32 ``cfg_rdata``, 320 serializer and 16 chain outputs). The sign-off command's constraint checks pass on the same files. The fix changes the constraints and both tops' layouts and is left to the next layouts (``signoff/pending``).

Sign-off
--------

Each configuration ran alone with 10 jobs and ``--record``, in the order of the table. S37 ran before the derivative's pending row for its 14 unbuffered input ports was written, so it ended FAIL on that item alone; the electrical check run again with the row (``--only electrical``) reads OPEN, as S39 did.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Layout
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
     - IR drop
     - Mutants, control
     - Open or failed
   * - S36
     - ``fmt_port-125``
     - P8
     - PASS
     - +0.297, +0.063
     - 45.45
     - 0.228%
     - 26 of 30, 17 of 20
     - none
   * - S38
     - ``fmt_port``
     - P8
     - PASS
     - +0.992, +0.063
     - 41.82
     - 0.210%
     - 26 of 30, 17 of 20
     - none
   * - S37
     - ``squilla_fmt_1k-125``
     - D10
     - FAIL
     - +0.318, +0.037
     - 228.00
     - 0.111%
     - 26 of 30, 17 of 20
     - electrical
   * - S39
     - ``squilla_fmt_1k``
     - D10
     - OPEN
     - +0.322, +0.037
     - 209.79
     - 0.103%
     - 26 of 30, 17 of 20
     - electrical
   * - S40
     - ``squilla_fmt-125``
     - T14
     - OPEN
     - +0.321, +0.067
     - 226.62
     - 0.112%
     - 25 of 30, 17 of 20
     - mutants
   * - S41
     - ``squilla_fmt``
     - T14
     - OPEN
     - +0.321, +0.067
     - 208.52
     - 0.103%
     - 25 of 30, 17 of 20
     - mutants

Not checked
-----------

D10 and T14 were each built once from their commits, and were not rebuilt to confirm the same DEF, though the digests of P8, T11 and the trials C2 and D9 repeated on rebuilds. The contents of the derivative's bank channels were counted on D5 only. No release run from a clean clone was made.
