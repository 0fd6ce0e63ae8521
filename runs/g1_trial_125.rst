Trial G1: both levels at 125 MHz
================================

G1 builds the main-line RTL with the underrun flag at both levels with the 125 MHz constraints (every clock at 8.000 ns, 0.240 ns of setup uncertainty and 0.480 ns on ``cfg_clk``), with the flow, outline, pins and power grid of release 1.1 and its settings unchanged: scan flops, clock gates, 5% OCV and the uncertainty are in from the first placement. ``make trial-125`` builds it in ``build/g125``, the top on the trial partition's own views, and ``make path-classes-LEVEL`` reports the worst path of each class at placement (``3_place``, ideal clocks), after the tree and its repair (``4_cts``) and on the routed layout with the flow's extraction (``6_final``). Setup is read at the slow corner, and removal and hold at the fast one. The same script read the main line's 115 MHz layouts P6 and T9 under the 125 MHz constraints (``make final-classes-125``) and under their own.

Results
-------

Slack in ns. Every class meets at 125 MHz at every stage, on the trial's layouts and on the 115 MHz layouts, so no path was changed and no setting moved.

.. list-table:: ``fmt_port``
   :header-rows: 1

   * - Class
     - G1 placed
     - G1 after tree
     - G1 routed
     - P6 at 125 MHz
     - P6 at 115 MHz
   * - ``core_clk`` band, register to register
     - +4.042
     - +3.798
     - +3.856
     - +4.062
     - +4.736
   * - ``port_clk``, register to register
     - +1.310
     - +1.414
     - +1.544
     - +1.154
     - +1.828
   * - scrambler loop (``lfsr23``)
     - +1.310
     - +1.414
     - +1.544
     - +1.154
     - +1.828
   * - running-disparity loop
     - +4.426
     - +4.406
     - +4.503
     - +4.217
     - +4.891
   * - into the symbol tables
     - +5.674
     - +5.690
     - +5.945
     - +5.542
     - +6.216
   * - out of the symbol tables
     - +1.536
     - +1.585
     - +1.648
     - +1.345
     - +2.019
   * - link and configuration inputs
     - +2.246
     - +2.148
     - +2.151
     - +2.026
     - +2.713
   * - link and configuration outputs
     - +2.682
     - +2.585
     - +2.667
     - +2.755
     - +3.418
   * - serializer outputs
     - +2.882
     - +1.498
     - +1.741
     - +1.599
     - +2.273
   * - ``core_clk`` to ``port_clk`` (bound of one period)
     - +2.320
     - +2.631
     - +3.026
     - +3.269
     - +3.964
   * - ``port_clk`` to ``core_clk`` (bound of one period)
     - +5.842
     - +5.661
     - +5.700
     - +6.456
     - +7.151
   * - scan inputs
     - +2.180
     - +1.558
     - +1.835
     - +1.541
     - +2.249
   * - scan outputs
     - +1.372
     - +1.650
     - +2.014
     - +1.640
     - +2.317
   * - recovery
     - +1.391
     - +1.440
     - +1.590
     - +1.924
     - +1.924
   * - removal (fast)
     - +0.265
     - +0.262
     - +0.248
     - +0.276
     - +0.276
   * - hold (fast)
     - -0.176
     - +0.054
     - +0.087
     - +0.084
     - +0.084
   * - utilization
     - 51.13%
     - 52.10%
     - 52.25%
     - 52.28%
     - 52.28%

.. list-table:: ``squilla_fmt``
   :header-rows: 1

   * - Class
     - G1 placed
     - G1 after tree
     - G1 routed
     - T9 at 125 MHz
     - T9 at 115 MHz
   * - ``core_clk``, top register to register
     - +0.849
     - +1.414
     - +1.352
     - +0.735
     - +1.409
   * - ``cfg_clk``, register to register
     - +5.056
     - +4.982
     - +3.379
     - +3.012
     - +4.360
   * - ``cfg_clk`` to ``core_clk``
     - +0.849
     - +1.457
     - +1.631
     - +1.298
     - +1.972
   * - vector memories to the capture registers
     - +0.556
     - +0.380
     - +0.327
     - +0.337
     - +1.011
   * - into the vector memories
     - +2.595
     - +1.960
     - +1.377
     - +1.275
     - +1.949
   * - top registers to the partitions (vector bus, requests)
     - +4.990
     - +5.035
     - +4.877
     - +4.837
     - +5.511
   * - partitions to top registers
     - +5.838
     - +5.648
     - +5.826
     - +5.221
     - +5.895
   * - AXI4-Lite inputs
     - +4.621
     - +4.909
     - +4.749
     - +4.308
     - +5.673
   * - AXI4-Lite outputs
     - +4.571
     - +5.011
     - +5.204
     - +5.413
     - +6.746
   * - vector stream inputs
     - +2.167
     - +1.711
     - +1.926
     - +1.661
     - +2.370
   * - vector stream outputs (``vec_tready``, ``cfg_clk_phase``)
     - +0.985
     - +0.821
     - +0.967
     - +1.258
     - +1.832
   * - serializer outputs
     - +3.462
     - +2.095
     - +2.100
     - +1.957
     - +2.631
   * - scan inputs
     - +1.687
     - +1.404
     - +1.745
     - +1.464
     - +2.173
   * - scan outputs
     - +1.495
     - +0.383
     - +0.372
     - +0.001
     - +0.675
   * - recovery
     - +2.015
     - +2.008
     - +1.931
     - +1.918
     - +2.592
   * - removal (fast)
     - +0.241
     - +0.247
     - +0.244
     - +0.261
     - +0.261
   * - hold (fast)
     - -0.181
     - +0.050
     - +0.083
     - +0.080
     - +0.078
   * - utilization outside the partitions
     - 50.16%
     - 51.13%
     - 52.94%
     - 52.93%
     - 52.93%

The negative hold at placement is before hold repair, which runs after the tree. The top's classes read the partition through its timing views. The sign-off command's timing checks of the 125 MHz configurations on P6 and T9 (runs S18 and S19, ``--only timing``) give setup +1.240 ns (the ``lfsr23`` loop) and hold +0.082 ns in the partition, and at the top +0.015 ns on ``scan_out[31]``, +0.361 ns between registers (a vector memory into its capture register) and hold +0.077 ns, with every clock, electrical, SDC and exception check passing. The script's routed figures above are within 0.09 ns of those.

Causes
------

The tightest class at the top is the read of each vector memory into its capture register. The memory's clock-to-output is 6.78 ns at the slow corner with the derate, and the path holds one buffer, so its slack is the period less that access time, the setup time, the uncertainty and 0.22 ns by which the capture registers, behind the context's clock gate, are clocked ahead of the memory. No logic can be taken out of it, and its 0.33 ns does not move between the 115 and 125 MHz layouts.

The top's scan outputs in functional mode carry the partition's last scan flop to the top's pin against the 3.9 ns output budget of the scan ports. On the 115 MHz layout T9 this leaves 0.001 ns at 125 MHz (0.015 ns in S19), and a layout built for 125 MHz keeps 0.37 ns, since repair then works against the 8.000 ns period.

The partition's worst class is the 128b/130b scrambler's ``lfsr23`` update. The 32-step advance is written as a loop of single steps, and synthesis leaves about 20 XOR gates in series on some bits (5.5 ns of the path). It keeps 1.54 ns at 125 MHz. Written as a parity of a fixed set of the present state's bits for each next-state bit, it would be a tree of about five levels with no change of latency, so it stays a candidate for the 125 MHz layout if that layout needs the margin.

Utilization moves by less than 0.02 points between the grades at both levels, so the 125 MHz grade needs no area beyond the 1.1 outline.

Not run
-------

G1 was not signed off: its layouts stand in ``build/g125`` and the 125 MHz configurations read the main line's layouts. Its figures are the flow's estimates and extraction, not sign-off's.
