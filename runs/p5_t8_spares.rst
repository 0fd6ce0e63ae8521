P5, T8, S10 and S11: spare cells, input diodes and windowed density
===================================================================

Release 1.0 had no spare cells, so no metal-only change could be made on its layout. P5 and T8 are the final layouts of release 1.1. Both levels now place spare groups after the first global placement, once the scan chains are stitched (``flow/common/spares.tcl``, ``flow/LEVEL/spares.tcl``), 34 in the partition and 47 at the top, as the specification's section "Spare cells" plans. The top also places an antenna diode at each of its 221 input pins before global routing (runs N4 to N6, ``antenna_inputs.rst``). The RTL, the constraints and every other setting are those of T7 and P4. P5 was built with the flow of commit 0fbcbd4 and T8 with that of commit 5e9f85c, 8 threads each, and S10 and S11 are their whole sign-offs in ``make signoff`` at commit d0dacf3, with ``--record``.

First try
---------

The first layouts named each tie cell's net after the cell (``spare_0_tiehi_0`` for both). Sign-off's netlist reader stopped on them in ``equiv``, ``rtl``, ``structure`` and ``crossings``:

::

   ERROR: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created

A Verilog module cannot hold a net and a cell of one name, so the nets are now ``spare_N_lo_K`` and ``spare_N_hi_K`` (commit 0fbcbd4). With that, every logic check passed on the spare layouts without an entry for the spares: the equivalence with the synthesized netlist, the structure check (open outputs and tied inputs are not flagged), and ``constrained``, where the spare flops' tied clocks leave no endpoint unconstrained.

Spare measure
-------------

``make spares`` on P5 and T8, in the same ``make signoff``:

::

   PASS  34 spare groups (34 planned)
   spare cells 578, 8636.5 um2, 2.20% of the logic cells' 392529 um2 (23380 cells)
   170 spare ties, at most 7 loads on one
   largest group extent 48.48 um wide (spare_24) and 18.90 um high (spare_16)
   PASS  largest distance from a logic row to a group centre 123.5 um at (289.9, 954.45) on ROW_251_3, nearest spare_21 (at most 150)
   PASS  47 spare groups (47 planned)
   spare cells 799, 11938.8 um2, 5.61% of the logic cells' 212902 um2 (12449 cells)
   235 spare ties, at most 7 loads on one
   largest group extent 38.88 um wide (spare_24) and 15.12 um high (spare_17)
   PASS  largest distance from a logic row to a group centre 142.5 um at (2494.8, 1759.59) on ROW_464, nearest spare_37 (at most 150)

Detailed placement legalizes each group among the logic and spreads it from the two rows in which it is set down: 2 of the partition's 34 groups and 8 of the top's 47 still stand in two rows. The measure reports the extent and does not judge it. ``make spare-cases`` sees the measure fail on a database with a group removed (33 groups, and 233.9 um from ROW_0), a spare output joined to a logic net, a tie with nine loads, a spare flop clocked from ``core_clk``, and a missing database.

Windowed density
----------------

The outline check now holds placement density in 50 um windows to a bound per level that the specification derives from the global route (section "Placement density"). The spare groups count in their own windows.

::

   PASS  largest window density 78.7% at 354.80 853.78 um (at most 80%)
   window 354.80 853.78 to 404.80 903.78 um: 78.7% = 1967 / 2500 um2, spare cells 120 um2, global route 38% of the tracks in 36 gcells, fullest gcell 67% in one direction
   PASS  largest window density 64.0% at 1954.80 1478.78 um (at most 66%)

The partition's densest window is where the band meets the middle strip, as in P4 (73.9%), now with part of group 21 in it. This closes DR-26.

Against 1.0
-----------

S8 and S9 are the sign-off runs of P4 and T7 in the release run of 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4, T7 (S8, S9)
     - P5, T8 (S10, S11)
   * - placed cells without fill, antenna and spare cells
     - 23,920 and 13,998
     - 24,302 and 14,120
   * - spare cells
     - none
     - 578 and 799
   * - cell area at sign-off (um2)
     - 395,728 and 243,411
     - 407,857 and 256,792
   * - utilization (``make outlines``)
     - 51.62% and 52.19%
     - 52.67% and 53.02%
   * - densest 50 um window
     - 73.9% and 64.6%
     - 78.7% and 64.0%
   * - wire length (um)
     - 1,215,567 and 1,625,891
     - 1,225,847 and 1,614,695
   * - setup, partition (encoder scrambler) and top (chain output ``scan_out``)
     - +1.999 and +0.728 ns
     - +2.140 and +0.888 ns
   * - top between registers (memory read)
     - +1.004 ns
     - +1.047 ns
   * - hold, partition and top (fast corner)
     - +0.084 and +0.085 ns
     - +0.083 and +0.076 ns
   * - recovery and removal, partition and top
     - +2.085, +0.259 and +2.472, +0.248 ns
     - +2.092, +0.241 and +2.547, +0.231 ns
   * - flat timing: setup, hold, recovery, removal
     - +1.004, +0.089, +2.477, +0.248 ns
     - +1.047, +0.074, +2.549, +0.232 ns
   * - skew: partition ``port_clk``, top ``core_clk``, across levels
     - 0.310, 0.307, 0.269 ns
     - 0.235, 0.275, 0.195 ns
   * - insertion at slow: top ``core_clk``, ``cfg_clk``, to partition sinks ``core_clk`` and ``port_clk<k>``
     - 2.01, 2.36, 1.97, 1.54 ns
     - 1.86, 2.24, 1.78, 1.40 ns
   * - power over the workload window
     - 46.29 and 229.11 mW
     - 46.60 and 230.29 mW
   * - idle power
     - 6.83 of 125.71 mW, 5.4%
     - 6.75 of 126.91 mW, 5.3%
   * - IR drop
     - 0.21% and 0.08%
     - 0.23% and 0.08%
   * - router's repair diodes at the top
     - 56
     - 1
   * - mutants, coverage
     - 26 and 25 of 30; 100/100% and 99.7/99.5%
     - unchanged

Every setting but the two new steps is that of P4 and T7, so the other changes follow from the spare cells and diodes moving the placement. The partition's logic cells grew by 382 (buffers of the repairs, 206 more ``sg13g2_buf_1`` and 266 more ``sg13g2_buf_2``, 95 fewer ``sg13g2_buf_4``) and the top's by 122 (124 more hold buffers). The cell area of the partition grew by 12,129 um2, of which 8,637 um2 are spare cells. The top's grew by 13,381 um2, of which 11,939 um2 are spare cells and 1,203 um2 the input diodes.

Notes
-----

- The floorplan check is run on the placed partition only. Run by hand on T8's global placement, its sizing line reads 49.8% against its band of 50 to 54%, because it takes the specification's growth of 18% while the top grows by about 45% from synthesis (see the specification's section "Size"). The top is judged on its final layout by the outline check.
- A clean rebuild in a fresh clone of commit d0dacf3 gave DEFs equal to P5 and T8 byte for byte (``runs/layouts.sha256``).
