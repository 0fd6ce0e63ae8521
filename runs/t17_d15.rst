T17 and D15: hold repaired on the routed extraction
===================================================

T17 and D15 are the final layouts of both tops in release 2.5, beside the partition layout P9, which did not change. They differ from T16 and D14 (release 2.4) in one step of the flow: the repair after global route mends setup, slew and load, and no longer hold, which the repair on the routed layout's extraction mends alone. The TopMetal2 pairs stand 5.0 um apart as on T16 and D14, and the grid is unchanged.

The miss on T16
---------------

The specification bounds the densest 50 um placement window of the top at 66% (section "Placement density"), measured by ``make outlines`` (``scripts/check_outline.tcl``) on windows at a 25 um step, of which those less than half free are left out. T16 read 71.9% at (1554.80, 1353.78) um, 69.9% beside it at (1529.80, 1353.78) um and 66.8% at (2229.80, 1478.78) um, where T15, whose flow differs only in the TopMetal2 spacing, read 61.9% at most. The first two windows lie in the rows over the north edge of ``u_port1``, inside the region that holds ``u_cfg_stage1`` over the partition's cfg pins until detailed placement (``flow/squilla_fmt/partitions.tcl``).

Trace
-----

Each step below was read in the working copy, on T16 as built there for release 2.4 and on T15 rebuilt from commit d16e530, both with their recorded DEF digests (45d3b2de and 91334bc6), with scripts run in the router on the final and global-route databases, and timing read at the fast corner with the flow's libraries, the final SDC and the extraction that ``make extract-squilla_fmt`` writes by sign-off's rules.

1. What fills the window. The cells whose centres lie in the window at (1554.80, 1353.78) um, fillers left out:

   .. list-table::
      :header-rows: 1

      * - Cells
        - T15 (um2)
        - T16 (um2)
      * - ``u_cfg_stage1.bridge_rdata`` registers
        - 15, 952.6
        - 14, 889.1
      * - hold cells (``hold*``)
        - 19, 137.9
        - 37, 424.6
      * - partition diodes
        - 12, 65.3
        - 11, 59.9
      * - clock tree, clock gate and repair buffers
        - 149.0
        - 171.4
      * - in all
        - 1,304.8 (60.7%)
        - 1,545.0 (71.9%)

   The registers stand where they stood on T15; the hold cells, strung on the paths from ``u_port1/cfg_rdata`` to those registers, make the difference. Over the whole top, T16 holds 926 hold cells of 10,678 um2 against 877 of 8,078 um2 on T15, and 30 hold cells of 316 um2 lie in the third window. D14 holds 432 of 4,291 um2.

2. What the hold cells buy. On T16 each ``cfg_rdata`` bit of ``u_port1`` passes two to four hold cells, among them a ``sg13g2_dlygate4sd3_1`` of 0.23 ns, and the paths end with 0.456 to 0.484 ns of hold slack at the fast corner (bits 10, 14 and 20), against a margin of 0.05 ns. On T15 the same paths pass one or two ``sg13g2_buf_1`` and end at 0.217 to 0.240 ns.

3. Which repair added them. The flow repairs hold at three steps: after the clock tree (estimates from placement), after global route (estimates from the global routes) and on the routed layout (its own extraction at the fast corner, ``POST_DETAIL_ROUTE_TCL``). On T16 the second repair began with hold at -0.131 ns at ``u_cfg_stage1.bridge_rdata[5]`` and -4.19 ns in all, and inserted 424 hold cells; on T15 its worst was -0.028 ns, at ``u_loader.skid_data[30]``. The global-route database of T16 (``5_1_grt.odb``) already holds every delay cell that the final layout has on bits 10, 14 and 20.

4. Why that repair saw a miss. With the global routes' estimate, the cfg stage's capture clock on T16 arrives 0.77 ns after ``u_port1``'s clock pin (1.180 against 0.417 ns at bit 5 and 1.185 against 0.417 at bit 10); with the extraction, 0.56 ns after it (0.862 against 0.303 ns at bit 10). The difference lies in three trunk nets of T16's tree on the way to the stage's clock gate, which the estimate reads at 0.297, 0.180 and 0.219 ns and the extraction at 0.148, 0.105 and 0.133 ns: ``clknet_0_core_clk`` alone is 2.4 mm long, 1.9 mm of it on Metal5. ``u_port1``'s clock pin hangs three buffers below the root, so its arrival carries little of that error. T15's tree reaches the same clock gate over other, shorter nets, and its estimate there lies within 0.04 ns of the extraction (0.842 against 0.806 ns at the register of bit 10).

So the TopMetal2 change moved the placement, the new placement gave a different clock tree, and the global routes' estimate of that tree's long trunk nets, about twice their extracted delay at the fast corner, made the repair after global route put 0.2 to 0.4 ns of delay cells on paths that did not need them. Those cells pack the rows beside the registers that they feed, over the partition's edge.

Fix
---

The routed repair already mends hold on the layout's own extraction at the fast corner. ``flow/squilla_fmt/global_route_repair.tcl``, which the step ahead of global route of both tops sources, keeps the repair after global route to setup (``repair_timing -setup``), with slew and load repaired there as before. The repair after the clock tree still mends hold on its estimates; its worst misses are on scan paths (-1.054 ns at ``u_divider.phase`` on T16), and a flow without it was not tried. Nothing else changed: RTL, constraints, floorplans, grid, margins and the partition are release 2.4's, and P9's DEF digest is the same.

Layouts
-------

Both tops were built with 8 threads in the working copy (commit a1fd8c9), and the release run built them again from a clean clone of 929991b, which gave the same final DEFs (``runs/layouts.sha256``, ``runs/release.rst``). Every global route ended without overflow, and every detailed route without a violation.

.. list-table:: Hold cells and the densest window
   :header-rows: 1

   * - Figure
     - T16
     - T17
     - D14
     - D15
   * - hold cells inserted after the tree, after global route, on the routed layout
     - 395, 424, 107
     - 395, none, 310
     - 151, 280, 2
     - 151, none, 19
   * - hold cells in the final layout
     - 926, 10,678 um2
     - 705, 7,911 um2
     - 432, 4,291 um2
     - 169, 2,174 um2
   * - densest 50 um window (limit 66%)
     - 71.9% at (1554.80, 1353.78) um
     - 65.5% at (1554.80, 1353.78) um
     - 61.9% at (604.80, 1678.78) um
     - 62.6% at (604.80, 1678.78) um
   * - windows of 60 to 70%, over 70%
     - 8, 1
     - 4, 0
     - 1, 0
     - 1, 0

T17's densest window is the same window as T16's, and holds the same 14 registers (889 um2) with 35 hold cells of 292 um2, all ``sg13g2_buf_1`` but a few: the routed repair still puts two or three buffers on most ``cfg_rdata`` bits, and their paths end with 0.217 to 0.253 ns of hold slack at the fast corner, as on T15.

Figures
-------

The sign-off figures are those of S62 to S67, and the rest those of the project's checks in the same release run (``runs/release.rst``), on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - T16, D14 (release 2.4, S56 to S61)
     - T17, D15 (S62 to S67)
   * - ``squilla_fmt`` setup and hold at sign-off, both grades
     - +0.330 and +0.040 ns
     - +0.330 ns at ``ser3_mask[159]`` and +0.045 ns at ``scan_in[9]``
   * - ``squilla_fmt_1k`` setup and hold at sign-off, 125 MHz
     - +0.326 and +0.048 ns
     - +0.273 ns from ``u_axi.w_data[0]`` to ``u_regs.cfg_wdata[0]`` (the read through the bank multiplexer +0.351 ns) and +0.046 ns
   * - flat timing, ``squilla_fmt``, 125 and 115 MHz setup, hold
     - +0.595, +1.269, +0.052 ns
     - +0.601, +1.275, +0.052 ns
   * - flat timing, ``squilla_fmt_1k``, 125 and 115 MHz setup, hold
     - +0.325, +0.999, +0.052 ns
     - +0.279, +0.953, +0.048 ns
   * - static IR drop, tops, 125 MHz
     - 0.070% and 0.082%
     - 0.070% and 0.112%
   * - sign-off power, tops, 125 MHz
     - 227.93 and 229.13 mW
     - 227.90 and 229.16 mW
   * - standard cells at full load, typical, 125 MHz, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 115.68 and 117.11 mW
     - 115.65 and 117.12 mW
   * - idle power, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 4.6% and 4.9%
     - 4.6% and 4.9%
   * - densest 50 um window, ``squilla_fmt`` and ``squilla_fmt_1k`` (limit 66%)
     - 71.9%, a miss, and 61.9%
     - 65.5% and 62.6%
   * - utilization outside the partitions
     - 53.25% and 51.89%
     - 53.07% and 51.89%
   * - ``core_clk`` skew at the top and insertion, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 0.383 and 2.063 ns; 0.311 and 2.265 ns
     - 0.372 and 2.056 ns; 0.299 and 2.256 ns
   * - scan inputs and outputs at the partition pins, worst, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 5.427 and 4.533 ns; 5.476 and 4.768 ns
     - 5.513 and 4.559 ns; 5.441 and 4.799 ns
   * - spare groups, farthest logic row, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 140.6 and 141.4 um
     - 140.6 and 141.4 um
   * - mutants, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 25 and 26 of 30, the same survivors
     - 25 and 26 of 30, the same survivors

The standard-cell area of ``squilla_fmt`` fell from 260,468 to 257,599 um2 with 2,767 um2 fewer hold cells. Setup at sign-off is unchanged at the top, where the serializer outputs' budget bound sets it, and the read of a vector memory gained 6 ps (+0.601 ns, S64). At the derivative, the worst register path at 125 MHz is now the crossing from the AXI write-data register, clocked by ``cfg_clk``, to the register file's write data in ``core_clk``, over a long buffered wire (+0.273 ns, S66), and its read through the bank multiplexer gained 25 ps (+0.351 against +0.326 ns, S60); its static drop rose from 0.082% to 0.112% at 125 MHz, which was not traced. Every figure stays within its limit.

Not checked
-----------

The path classes (``make final-classes-125 final-classes-115``) and the breakdowns at the 1.32 V corner were not run on T17 and D15; the integration manual's 1.32 V figures are those of T15 and D13. Only one fix was tried: the density limit was met by the first attempt, so no other was built.
