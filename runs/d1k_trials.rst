D0 to D6, C1 and C2: trials of the 1K derivative
================================================

``squilla_fmt_1k`` was built with the 125 MHz constraints, the top's functional constraints read with ``constraints/grade_125.sdc``, on the partition P8 (``fmt_port`` of release 2.1, not rebuilt), with 8 threads. Each trial went through placement and the clock tree (``make cts-squilla_fmt_1k``), and was judged there with ``make path-classes-squilla_fmt_1k`` (setup at the slow corner, hold at the fast one, the flow's estimates), ``scripts/check_outline.tcl`` on ``4_cts.odb`` and a count of the cells between the bank pin edges, and then at global route. D5 is the final layout, built from commit 749ac4a. The trials D0 to D4 ran on the working tree ahead of that commit, with the settings named below. The outline of D0 to D3 was 3,769.92 x 2,003.40 um (528 rows), and that of D4 and D5 is 3,769.92 x 2,033.64 um (536 rows).

Trials
------

D0 placed the banks, the capture stage in the channel and each context's named registers under its south bank, and left the other units free. The read through the bank multiplexer kept +0.340 ns after the tree, but the timing-driven placer drew 87 register file and 34 stream loader registers into the channels, between the north edge and the contexts. The global route cleared its first 15,195 tracks of overflow, and the routed layout had no DRC violation.

D1 held the named registers of the AXI slave, register file, stream loader, divider and the top's reset and gate controls to the rows over the north banks and the gaps beside them. No register of theirs stood in a channel, but their gates did: 490 ``a22oi_1`` and 1,042 ``inv_1`` of the register file's read logic.

D2 gave every unnamed gate to the unit of most of its neighbours (the vote that the top's sizing already used) and held it with that unit, so the register file's gates left the channels (12 ``a22oi_1`` remained). The global route ended with 42 gcell edges over capacity, the tightest near (1,497.6, 1,915.2) um over ``u_port1``'s north bank, with horizontal congestion in the 12 north rows, because the north units' wires to the contexts crossed the north banks. D2 also met a fault of the shared post-tree script: the divider's toggle register ended a scan chain, and moving its loads stopped on the kept port buffer (``flow/common/root_gates.tcl`` now moves a kept load too).

D3 let the north units use the whole gap columns and 16 north rows (31 rows of contexts). Global route had no overflow, and the routed layout no DRC violation, but it read 54.04% utilization, because the top's cells grew to 310,054 um2 (254,000 um2 on T11) with repeaters, rebuffers and 5,042 antenna diodes, and 73.6% in a window of the channel where the middle spare group stood beside the address pins' buffers.

D4 grew the core by 8 rows, sized from D3's cells, and set the channel's spare groups at the eighths of each bank. Utilization came to 51.95% and the densest window to 62.8%, but the spare check failed: legalization with the regions still in place kept every cell outside a region, so the north rows' spare groups were pushed down to the channel, 315.7 um from the top row.

D5 releases the regions right after global placement, before the spare groups, repairs and legalization.

.. list-table:: Trials, at 125 MHz after the tree unless stated
   :header-rows: 1

   * - Trial
     - Bank read (ns)
     - Worst setup, hold (ns)
     - Utilization
     - Densest window
     - Global route overflow
     - Decided
   * - D0
     - +0.340
     - +0.340, +0.050
     - 52.01%
     - 63.9%, not routed
     - none at the end
     - registers of other units in the channels
   * - D1
     - +0.373
     - +0.373, +0.052
     - 52.15%
     - 62.3%, not routed
     - not run
     - their gates still in the channels
   * - D2
     - +0.367
     - +0.367, +0.060
     - 52.20%
     - 53.6%, not routed
     - 42 gcell edges
     - north units need the gap columns
   * - D3, routed
     - +0.235
     - +0.235, +0.103
     - 54.04%
     - 73.6%
     - none
     - outline too small, spare group at the address buffers
   * - D4, routed
     - +0.305
     - +0.119, +0.054
     - 51.95%
     - 62.8%
     - none
     - spare groups pushed out of the regions
   * - D5, routed
     - +0.323
     - +0.323, +0.079
     - 52.05%
     - 62.7%
     - none
     - final

Final layout D5
---------------

The routed layout has no DRC violation (``DRT-0199 Number of violations = 0``). The global route's congestion report reads ``Total 2425508 450083 18.56% 0 / 0 / 0``, and no gcell of the stored route is over capacity. The outline check passes: die 3,769.92 x 2,033.64 um (1.854:1, 7.67 mm2), utilization 52.05% = (313,608 + 1,200,819) / 2,909,383 um2, channels of 20.16 um, densest window 62.7% at 1,504.80, 1,678.78 um (the channel under ``u_port1``'s south bank pins, global route 37% of its tracks, fullest gcell 74%). The spare check passes with 75 groups, the farthest logic row 141.4 um from a group. The clock report meets every limit: ``core_clk`` skew 0.336 ns and insertion 2.422 ns at the slow corner, 0.294 ns across top and partitions, partition sinks 2.381 ns from the pin, and the slowest port clock skew 0.277 ns. The picture is ``runs/squilla_fmt_1k_final.png``.

.. list-table:: Path classes of D5, flow's extraction, setup at the slow corner and hold at the fast one (ns)
   :header-rows: 1

   * - Class
     - Setup, 125 MHz
     - Setup, 115 MHz
     - Hold
   * - ``core_clk`` register to register
     - +0.493
     - +1.167
     - +0.168
   * - ``cfg_clk``
     - +1.274
     - +2.622
     - +0.176
   * - ``cfg_clk`` to ``core_clk``, and back
     - +0.586, +0.763
     - +1.260, +1.416
     - +0.287, +0.120
   * - bank read through the multiplexer (``bank_mux_read``)
     - +0.323
     - +0.997
     - +2.189
   * - bank select to capture (``bank_select``)
     - +2.914
     - +3.588
     - +0.241
   * - into the banks
     - +0.532
     - +1.206
     - +0.079
   * - top to partitions, partitions to top
     - +4.976, +5.631
     - +5.650, +6.305
     - +0.198, +0.188
   * - AXI4-Lite inputs, outputs
     - +2.809, +2.741
     - +4.157, +4.089
     - +0.219, +0.421
   * - vector stream inputs, outputs
     - +0.461, +0.573
     - +1.135, +1.247
     - +0.117, +0.310
   * - serializer outputs
     - +1.613
     - +2.287
     - +0.691
   * - scan inputs, outputs
     - +1.036, +0.413
     - +1.710, +1.087
     - +0.100, +0.399
   * - recovery, removal
     - +1.297
     - +1.971
     - +0.257
   * - worst
     - +0.323
     - +0.997
     - +0.079

The bank read keeps +0.323 ns against +0.591 ns for the memory read on T11, less than the +0.43 ns that the specification expected. The worst path takes 6.768 ns in the bank and 0.466 ns from ``A_DOUT[23]`` to the capture register (a ``buf_1`` of 0.181 ns and three multiplexer stages), where T11 has one buffer of 0.119 ns. The bank's clock pin is reached at 2.146 ns, level with the capture register's early arrival of 2.144 ns in that path, as on T11 (1.786 ns and 1.783 ns after the tree).

The top's arrivals at the partition pins (``make partition-budgets-squilla_fmt_1k``, worst of the four partitions) meet the link, configuration, serializer and ``rst_n`` budgets but not the scan budgets, which ``squilla_fmt`` misses too:

.. list-table::
   :header-rows: 1

   * - Ports
     - D5
     - ``squilla_fmt``
     - Budget
   * - link and configuration inputs, after the mean arrival
     - 1.806 ns
     - 1.38 ns (T10)
     - 3.9 ns
   * - link and configuration outputs, before the next edge
     - 1.580 ns
     - 1.06 ns (T10)
     - 3.9 ns
   * - serializer, port clock to partition pin plus partition pin to block pin
     - 0.017 + 0.200 ns
     - 0.02 + 0.18 ns (T10)
     - 0.5 ns left of 4.0 ns
   * - scan inputs
     - 6.314 ns
     - 6.104 ns (T11)
     - 5.8 ns
   * - scan outputs
     - 6.388 ns
     - 5.238 ns (T11)
     - 5.1 ns
   * - ``rst_n`` from the block pin
     - 1.274 ns
     - 1.30 ns (T10)
     - 3.0 ns

The channels hold all 67 capture and bank-select registers of each port (265 of the 268 lie wholly between the pin edges), the multiplexers, the banks' tie cells and address buffers, and 4 spare groups each. They also hold 1,875 cells on nets that touch neither a bank nor a capture register, mostly repeaters, rebuffers and the multiplexers' remapped second stages.

Not checked
-----------

The sign-off command, flat timing, idle power, scan shift, the four-state reset runs, the strict antenna deck and the hand-off views were not run on the derivative. The scan budgets are missed as stated above. The layout's digest is not recorded.

D6, C1 and C2: cfg_clk insertion
--------------------------------

D6 is D5's flow with the partition budgets held as maximum delays in the top's constraints, built at 125 MHz. Its clock report failed on ``cfg_clk``::

   cfg_clk    slow  sinks   501  min 2.9383  max 3.0572  skew 0.1189  from core_clk
   FAIL  cfg_clk insertion at slow 3.0572 from core_clk (at most 3.0)
   cfg_clk    tree  848 pins on 174 nets

The latest sink, ``u_regs.acc_rdata[2]`` at x 1,328 um, lies 250 um from the cfg gate, yet its clock runs through eight levels behind the gate (1.48 to 3.06 ns) and about 2 mm of wire, out to x 2,465 um and back. The north band let the register file and the AXI slave spread along the whole core: the 492 registers behind the gate stood between x 13 and 3,723 um, the AXI slave's at x 0 to 1,100 um although its pins are at x 1,485 to 1,855 um, and the context registers of ports 0 and 3 in the outer gap columns. The tree builder balanced that 3.71 mm span with two single-fanout repeater levels and a weak root (``inv_2``). On ``squilla_fmt`` the same registers span 1.77 mm (x 722 to 2,492 um) and take four levels behind the gate (0.66 ns).

The fix holds the units on ``cfg_clk`` (``u_axi``, ``u_regs`` and the cfg reset and gate control) to the north rows over the two middle banks and to the three gaps between the banks, x 929 to 2,841 um, centred on the divider at the ``core_clk`` pin. The loader and the other north units keep the whole band. With that alone (C1, the flow of 637bfc8) the tree behind the gate has five levels and 0.90 ns. The insertion then fell only to 2.825 ns, because the tree builder had hung the divider's bypass mux on a ``core_clk`` leaf 650 um away, so the divider register, which the flow clocks from that mux's net after the tree, was reached at 0.88 ns against 0.42 ns on D6. C2 (b93fe4c) clocks the divider from the ``core_clk`` pin's net, beside which it stands (``DIVIDER_CLOCK = port``), which reaches it at 0.03 ns and puts ``cfg_clk`` at 1.82 to 1.98 ns, ahead of the ``core_clk`` registers at 2.06 to 2.40 ns. Both paths between the two clocks keep their slack: ``cfg_to_core`` +0.527 ns setup and +0.195 ns hold, ``core_to_cfg`` +1.681 and +0.353 ns.

.. list-table:: D6 to C2 at 125 MHz, final layouts (clock, outline and spare checks, path classes with the flow's extraction)
   :header-rows: 1

   * - Figure
     - D6
     - C1
     - C2
   * - ``cfg_clk`` insertion, skew at slow (ns)
     - 3.057, 0.119
     - 2.825, 0.096
     - 1.984, 0.160
   * - ``cfg_clk`` tree
     - 848 pins on 174 nets
     - 724 pins on 112 nets
     - 724 pins on 112 nets
   * - ``core_clk`` insertion, skew at slow (ns)
     - 2.631, 0.299
     - 2.393, 0.339
     - 2.401, 0.340
   * - ``core_clk`` skew across top and partitions at slow (ns)
     - 0.219
     - 0.298
     - 0.288
   * - bank read ``bank_mux_read`` (ns)
     - +0.246
     - +0.377
     - +0.265
   * - ``core_clk_top`` setup (ns)
     - +0.460
     - +0.462
     - +0.310
   * - worst hold (ns)
     - +0.057
     - +0.065
     - +0.055
   * - scan inputs (ns)
     - -0.337
     - -0.170
     - -0.300
   * - scan inputs, worst arrival at a partition pin against 5.8 ns (``make partition-budgets``)
     - 5.896 ns, 2 of 4 partitions over
     - not read
     - 6.017 ns, 2 of 4 partitions over
   * - utilization, densest window
     - 52.03%, 61.8%
     - 51.87%, 65.1%
     - 51.91%, 63.1%
   * - global route, overflow
     - 18.04% of the tracks, none
     - 14.88%, none
     - 14.91%, none
   * - DRC
     - 0
     - 0
     - 0

C2 meets every limit of the clock report, and its outline and spare checks pass (farthest logic row 142.1 um from a group). Every path class is positive at 125 MHz but the scan inputs into the partitions, which D6 missed as well, and at 115 MHz the bank read keeps +0.939 ns. The partition budgets of C2 hold but for the scan inputs of ``u_port1`` (6.017 ns) and ``u_port2`` (5.861 ns), where D6 missed on ``u_port0`` and ``u_port2``. The ``core_clk_top`` setup path now runs from the register file's ``cfg_wdata[25]`` at the centre to ``u_cfg_stage3`` under port 3's south bank, and the worst hold is an AXI4-Lite input (``s_axi_wstrb[3]``), whose registers now stand near their pins. The densest window, in the bank channel over ``u_port1``, read 65.1% on C1 and 63.1% on C2 with the same regions, so it moves by about two points between runs and keeps little margin to 66%. C2 rebuilt from b93fe4c gives the same final DEF, and ``squilla_fmt`` rebuilt from it the same final DEF as before the change.

Not run on C1 and C2: the sign-off command and flat timing.
