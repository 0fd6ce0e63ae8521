D0 to D5: trials and final layout of the 1K derivative
======================================================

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
