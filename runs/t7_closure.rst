P4 and T7: closure at 2.04:1, and sign-off runs S6 and S7
=========================================================

P4 and T7 are the final layouts of both levels on the outline of about 2:1. They were built with 8 threads at commit aaed3d1 (the flow and RTL of the release), and the whole sign-off ran on them in ``make signoff`` at commit ef745f8 (runs S6 for ``fmt_port`` and S7 for ``squilla_fmt``, 53 minutes with the project's own checks). ``fmt_port`` gives SIGNOFF PASS. ``squilla_fmt`` gives SIGNOFF OPEN, with its mutant bar as the one open item (25 of 30 against 26). Every project check in ``make signoff`` passed, 15 of 15 steps.

What changed from T6
--------------------

The partition of P3 read 50.2% on its final layout, 0.2 points above the band, because the cells grew by 7.7% and not by the 18% of the sizing rule (review finding DR-21). P4 has 352 rows instead of 362 and reads 51.62%.

The top of T6 had no stage on the partitions' requests. With the stages of commit 1828c93 and the top's strip at 103 rows, the top read 53.2%, so the strip has 106 rows, which gives 52.19% and a die of 3,608.64 x 1,765.26 um (2.044:1).

Left free, the timing-driven placer put each cfg stage about halfway between the register bridge and its partition (``u_cfg_stage0`` spread from x = 559 to 2,382 um), and its buses then crossed the memory row over memory 2. Global routing left one overflowing gcell edge there, at 118% in the tightest area. Each stage is now held by a region to the 12 rows over its partition's ``cfg_*`` pins during global placement, and the region is released after detailed placement, because the sign-off command's placement check stopped on a layout that kept regions and groups:

::

   RESULT 1 vector::_M_range_check: __n (which is 372) >= this->size() (which is 111)

The flow reads its estimates and extraction with sign-off's via resistances and capacitance factors, and has no late-data aim (run X1).

Worst paths before and after
----------------------------

At S4 (T5, with the 12% aim on late data) the top's worst setup path ran from ``u_port3/cfg_ack`` over about 2 mm of top wire to the register bridge, at +0.041 ns. At S7 the paths through the cfg stages have 1.92 ns and more, and the worst paths are elsewhere:

.. list-table::
   :header-rows: 1

   * - Check, mode and corner
     - ``fmt_port`` (S6)
     - ``squilla_fmt`` (S7)
   * - setup, func, slow
     - +1.999 ns, lane 2's scrambler register to register
     - +1.004 ns, vector memory 0's read data to its capture register
   * - output setup, func, slow
     - +2.186 ns, ``ser_mask[24]``
     - +0.728 ns, ``u_port1/scan_out[8]`` to ``scan_out[32]`` (the partition's own output delay 3.44 ns)
   * - register bridge to a cfg stage, func, slow
     -
     - +1.920 ns, ``u_regs.cfg_wdata[18]`` to ``u_cfg_stage3.port_wdata[18]``
   * - hold, fast
     - +0.084 ns, ``scan_in[14]`` to a FIFO flop's scan input
     - +0.085 ns, ``scan_in[49]`` to ``u_port2/scan_in[9]``
   * - recovery, slow
     - +2.085 ns, ``rst_n`` to the port reset synchronizer
     - +2.472 ns, the command reset to ``u_cfg_stage0``
   * - removal, fast
     - +0.259 ns, the lane reset to the table address register
     - +0.248 ns, the loader reset to ``u_loader.head_data[29]``
   * - setup, shift, slow
     - +16.334 ns
     - +24.711 ns

The flow's own final report read +1.91 ns at the partition and +0.70 ns at the top, within 0.1 ns of sign-off's figures.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure (runs S6, S7 and the project's checks in the same ``make signoff``)
   * - setup, hold, recovery, removal at sign-off
     - worst +0.728 ns setup, +0.084 ns hold, +2.085 ns recovery, +0.248 ns removal, both modes, three corners
   * - flat timing, both modes, slow and fast
     - setup +1.004 ns, hold +0.089 ns, recovery +2.477 ns, removal +0.248 ns, 288 chain paths, none across roots
   * - slew, load and fanout
     - the sign-off command's electrical check passes at both levels
   * - skew
     - 0.307 ns top ``core_clk``, 0.310 ns partition ``port_clk``, 0.269 ns ``core_clk`` across levels
   * - insertion, slow
     - 2.007 ns top ``core_clk``, 2.356 ns ``cfg_clk``, 1.970 ns and 1.543 ns from the block pins to partition sinks
   * - utilization, channels, aspect ratio
     - 51.62% and 52.19%, 20.16 um, 2.044:1
   * - die area goal
     - 1,177,332 um2 (at most 1,240,000) and 6,370,188 um2 (at most 6,600,000)
   * - static IR drop
     - 0.21% in the partition and 0.08% at the top, fed over every top strap
   * - antennas
     - none in the sign-off command's check, none in the stricter deck on the merged layouts
   * - routing, DRC, LVS
     - no global route overflow, no router violation, DRC and LVS clean at both levels
   * - mutants
     - 26 of 30 and 17 of 20 (``fmt_port``, with the partition bench), 25 of 30 and 18 of 20 (``squilla_fmt``, open)
   * - idle power
     - 6.83 mW against 125.71 mW of standard cells, 5.4%; sign-off's power over the workload window 46.29 mW per partition and 229.11 mW for the block

Not run or open
---------------

The top's mutant bar stays open (``signoff/pending``). The release check of the sign-off command was not run, because the top is not signed off. At a release the partition's own bench counts alone, and the top's bench alone catches 25 of the partition's 30 mutants. IR is fed over every top strap, not at bump points.
