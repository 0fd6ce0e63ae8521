Runs
====

Each row is one run of the committed flow (``make final-LEVEL``, 8 threads) on the commit named. Slack is the flow's own report at the slow corner, with the clocks ideal before the tree and propagated after it. Overflow is the global router's total overflow count, and DRC is the detailed router's violation count. Utilization is that of ``scripts/check_floorplan.tcl`` (cells, tree and repair buffers and macros over the core, outside the partitions at the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS placed (ns)
     - Setup WNS, TNS final (ns)
     - Hold WNS final (ns)
     - Overflow
     - DRC
     - Core (um2), utilization
   * - P1
     - ``fmt_port``
     - bde91ba
     - GDS
     - +1.37
     - +1.78, 0
     - -0.04
     - 138
     - 0
     - 1,170,780, 50.2% placed, 51.7% final
   * - T1
     - ``squilla_fmt``
     - 54f03bc
     - GDS
     - -1.72
     - -0.71, -1.81
     - -1.55
     - not read
     - 0
     - 6,213,410, not read
   * - T2
     - ``squilla_fmt``
     - 3612cf7
     - GDS
     - -1.38
     - -0.72, -1.89
     - -1.19
     - not read
     - 0
     - 6,213,410, not read
   * - T3
     - ``squilla_fmt``
     - bde91ba
     - GDS
     - +0.89
     - -1.27, -3.51
     - +0.09
     - 57
     - 0
     - 6,213,410, 53.1% placed, 54.7% final
   * - T4
     - ``squilla_fmt``
     - 5d8781a
     - GDS
     - +0.11
     - -0.52, -1.33
     - +0.09
     - 48
     - 0
     - 6,213,410, 53.4% placed, 54.7% final
   * - P2
     - ``fmt_port``
     - 2f6d04d
     - GDS
     - +1.42
     - +0.32, 0
     - +0.050 (S3)
     - 0
     - 0
     - 1,170,782, 51.5% final
   * - T5
     - ``squilla_fmt``
     - 2f6d04d
     - GDS
     - -0.28
     - -0.49, -12.41
     - +0.050 (S4)
     - 0
     - 0
     - 6,289,746, 53.5% final
   * - X1
     - ``fmt_port``
     - c1b846a
     - GDS
     - +0.42
     - +1.23, 0
     - +0.085 (X1)
     - 0
     - 0
     - 1,170,782, 52.0% final
   * - X1
     - ``squilla_fmt``
     - c1b846a
     - GDS
     - +0.21
     - +0.06, 0
     - +0.049 (X1)
     - 0
     - 0
     - 6,289,741, 53.5% final
   * - P3a
     - ``fmt_port``
     - bc76f7b
     - global route
     - +0.66
     - -0.23, -1.44 (global route)
     -
     - 0
     -
     - 1,190,802, 48.9% placed
   * - P3b
     - ``fmt_port``
     - bc76f7b, without the partial blockages
     - global route
     - +1.36
     - +0.71, 0 (global route)
     -
     - 0
     -
     - 1,190,802, 48.9% placed
   * - P3
     - ``fmt_port``
     - 81af027
     - GDS
     - +1.23
     - +1.14, 0
     - +0.065 (S5)
     - 0
     - 0
     - 1,190,802, 48.9% placed, 50.2% final
   * - T6
     - ``squilla_fmt``
     - afbf5e6
     - GDS
     - not read
     - +0.615 (sign-off, ``--only``)
     - +0.074 (sign-off, ``--only``)
     - 0
     - 0
     - 6,421,263, 51.6% final
   * - P4
     - ``fmt_port``
     - aaed3d1
     - GDS
     - +1.82
     - +1.91, 0
     - +0.084 (S6)
     - 0
     - 0
     - 1,157,907, 51.62% final
   * - T7
     - ``squilla_fmt``
     - aaed3d1
     - GDS
     - +1.23
     - +0.70, 0
     - +0.085 (S7)
     - 0
     - 0
     - 6,326,033, 52.19% final
   * - P5
     - ``fmt_port``
     - 0fbcbd4
     - GDS
     - +1.83
     - +2.06, 0
     - +0.083 (S10)
     - 0
     - 0
     - 1,157,907, 52.67% final
   * - T8
     - ``squilla_fmt``
     - 5e9f85c
     - GDS
     - +1.21
     - +0.89, 0
     - +0.076 (S11)
     - 0
     - 0
     - 6,326,033, 53.02% final
   * - E1
     - ``fmt_port`` 1.2
     - 88194d9
     - GDS, from P5
     - not placed
     - +2.06, 0
     - +0.083 (E1)
     - 0
     - 0
     - 1,157,907, the cells of P5
   * - P6
     - ``fmt_port``
     - fa27133
     - GDS
     - +1.56
     - +1.83, 0
     - +0.082 (S16)
     - 0
     - 0
     - 1,157,907, 52.28% final
   * - T9
     - ``squilla_fmt``
     - fa27133
     - GDS
     - +1.23
     - +0.67, 0
     - +0.077 (S17)
     - 0
     - 0
     - 6,326,033, 52.93% final
   * - G1
     - both, 125 MHz
     - a0e1a0a
     - GDS, not signed off
     - +1.40 and +0.56
     - +1.54 and +0.33, 0
     - +0.087 and +0.083 (flow)
     - 0
     - 0
     - 52.25% and 52.94% final
   * - P7
     - ``fmt_port``, 125 MHz
     - d83f140
     - GDS
     - +1.40
     - +1.32, 0
     - +0.079 (S20)
     - 0
     - 0
     - 1,157,907, 52.22% final
   * - T10
     - ``squilla_fmt``, 125 MHz
     - d83f140
     - GDS
     - +0.55
     - +0.35, 0
     - +0.074 (S22)
     - 0
     - 0
     - 6,326,033, 52.87% final
   * - P8
     - ``fmt_port``, 125 MHz
     - 0823f38
     - GDS
     - +0.38
     - +0.28, 0
     - +0.063 (S28)
     - 0
     - 0
     - 1,157,907, 52.25% final
   * - T11
     - ``squilla_fmt``, 125 MHz
     - 0823f38
     - GDS
     - +0.33
     - +0.59, 0
     - +0.083 (S30)
     - 0
     - 0
     - 6,326,033, 52.85% final
   * - P9
     - ``fmt_port``, 125 MHz
     - 118e4b9
     - GDS
     - +0.39
     - +0.20, 0
     - +0.047 (S50)
     - 0
     - 0
     - 1,157,907, 52.27% final
   * - T15
     - ``squilla_fmt``, 125 MHz
     - 118e4b9
     - GDS
     - +0.32
     - +0.33, 0
     - +0.040 (S52)
     - 0
     - 0
     - 6,326,033, 53.05% final
   * - D13
     - ``squilla_fmt_1k``, 125 MHz
     - 118e4b9
     - GDS
     - -0.80
     - +0.33, 0
     - +0.043 (S54)
     - 0
     - 0
     - 7,618,709, 52.00% final
   * - T16
     - ``squilla_fmt``, 125 MHz
     - 2f2738d
     - GDS
     - +0.32
     - +0.33, 0
     - +0.040 (S58)
     - 0
     - 0
     - 6,326,033, 53.25% final
   * - D14
     - ``squilla_fmt_1k``, 125 MHz
     - 2f2738d
     - GDS
     - -0.75
     - +0.30, 0
     - +0.048 (S60)
     - 0
     - 0
     - 7,618,709, 51.89% final
   * - T17
     - ``squilla_fmt``, 125 MHz
     - 929991b
     - GDS
     - +0.32
     - +0.31, 0
     - +0.045 (S64)
     - 0
     - 0
     - 6,326,033, 53.07% final
   * - D15
     - ``squilla_fmt_1k``, 125 MHz
     - 929991b
     - GDS
     - -0.75
     - +0.26, 0
     - +0.046 (S66)
     - 0
     - 0
     - 7,618,709, 51.89% final

The flow was not yet set up for sign-off in runs P1 to T4. It repaired timing once before the clock tree, did not read the constraints again after the tree, and had no hold margin, so their final columns are the flow's figures and not the sign-off command's. From P2 and T5 on, the flow reads the constraints again after the tree, repairs at the slow and fast corners with a 0.05 ns hold margin and again on the routed layout's extraction, and reads late data 12% slower than its tables, as sign-off's slow corner does with its wire capacitance. Their final setup column is the flow's figure under that reading, which is more pessimistic than sign-off's on the top (-0.49 ns against +0.041 ns in S4), and the hold column gives the sign-off command's figure. The sign-off command was run whole on P1 (run S1), T4 (run S2), P2 (run S3) and T5 (run S4). The runs between T4 and T5 are listed in ``t5_closure.rst``. From X1 on, the flow reads its estimates and its extraction with sign-off's via resistances and capacitance factors and has no late-data aim, so its final setup column reads as sign-off's does (+0.06 ns against +0.065 ns at the top). X1 ran with 4 threads, and its hold column and sign-off figures come from ``signoff run --only slack,electrical``. Runs P3a, P3b and P3 were made with 4 threads. P3a and P3b stopped at global route, and the sign-off command ran only its slack, electrical, grid, ir, routing, macros, placement and antenna checks on P3 (run S5). E1 is the metal-only change of release 1.2, made by ``make eco`` of that release's commit on P5's final database with 4 threads and 8 for its route. Its overflow and DRC columns are those of the route of its 36 changed nets, and its hold figure is that of the sign-off command's checks on it. P6 and T9 are the main line's layouts after release 1.2, with the underrun flag in the RTL, built by the flow of release 1.1 at 115 MHz. G1 is the 125 MHz trial, both levels built with the 125 MHz constraints (``make trial-125``), whose columns read the flow's own figures at 8.000 ns. P7 and T10 are the layouts of release 2.0, built with the 125 MHz constraints by default, with the vector memories clocked 0.2 ns ahead of the tree and a partial placement blockage under the ``core_clk`` root cells; their slack columns are the flow's at 8.000 ns, and the 115 MHz grade is signed off on the same layouts. P8 and T11 are the layouts of release 2.1, with the RTL's register gates, trees built for energy and the partition's scan budgets, built and signed off in the same way. P9, T15 and D13 are the layouts of release 2.3, with the refused table access in the partition's RTL, built with release 2.2's flow in the same way (T14, D10 and D12 of release 2.2 are recorded in ``t14_d10.rst`` and ``d12.rst``). T16 and D14 are the tops of release 2.4, with the TopMetal2 straps of each pair 5.0 um apart, beside P9. T17 and D15 are the tops of release 2.5, whose hold is repaired on the routed extraction alone, beside P9.

Records: ``p1_partition.rst`` (P1), ``t1_top.rst`` (T1 to T4), ``s1_partition_signoff.rst`` and ``s2_top_signoff.rst`` (the first whole sign-offs of P1 and T4, runs S1 and S2), ``t5_closure.rst`` (the runs from T4 to P2 and T5), ``s3_s4_signoff.rst`` (the whole sign-offs of P2 and T5 and the project's own checks on them), ``x1_parasitics.rst`` (the flow's parasitics against sign-off's, run X1), ``p3_floorplan.rst`` (the partition at about 2:1, runs P3a, P3b, P3 and S5), ``t6_floorplan.rst`` (the top at about 2:1, run T6), ``t7_closure.rst`` (the layouts P4 and T7 of release 1.0 and their whole sign-offs S6 and S7), ``release.rst`` (the release runs from a clean clone, S8 and S9 of 1.0, S12 and S13 of 1.1, S14 and S15 of 1.2, S24 to S27 of 2.0, S32 to S35 of 2.1, S44 to S49 of 2.2, S50 to S55 of 2.3, S56 to S61 of 2.4 and S62 to S67 of 2.5), ``p5_t8_spares.rst`` (the final layouts P5 and T8 of release 1.1 with spare cells and input diodes, and their whole sign-offs S10 and S11), ``antenna_inputs.rst`` (the stricter antenna deck on T8 with and without its input diodes, runs N4 to N6), ``e1_underrun_eco.rst`` (E1, the metal-only change of release 1.2 on P5 made by ``make eco`` of that release's commit, and 13 checks of the sign-off command on it), ``bench_underrun.rst`` (the benches' runs of the underrun flag, their faults and mutants), ``a1_analysis.rst`` (flat timing, insertion and idle power of P2 and T5 on sign-off's extraction, run A1), ``r1_cfg_stage.rst`` (run R1, the register stage on the partition requests, with a trial layout on the T5 floorplan), ``antenna_strict.rst`` (the stricter antenna deck on P2 and T5, runs N1 to N3), ``p6_t9_head.rst`` (the head's layouts P6 and T9, their whole sign-offs S16 and S17 at 115 MHz and the timing checks S18 and S19 at 125 MHz), ``g1_trial_125.rst`` (trial G1 at 125 MHz, the worst path of each class), ``p7_t10_release.rst`` (the layouts P7 and T10 of release 2.0, their sign-offs S20 to S23 at both grades, and the path classes of both grades), ``b1_power_breakdown.rst`` (run B1, the power of P7 and T10 by group and unit at both grades and at the 1.32 V corner), ``p8_t11_release.rst`` (the layouts P8 and T11 of release 2.1, their sign-offs S28 to S31 at both grades, the path classes of both grades against P7 and T10, and run B2, the breakdown of P8 and T11 beside B1), ``p9_t15_d13.rst`` (the layouts P9, T15 and D13 of release 2.3 with the refused table access, the benches' table cases and the figures of S50 to S55), ``t16_d14.rst`` (the tops T16 and D14 of release 2.4 with the TopMetal2 pairs 5.0 um apart, the own TopMetal2 rule on T15, D13, T16 and D14, and the figures of S56 to S61), ``t17_d15.rst`` (the tops T17 and D15 of release 2.5, the trace of T16's dense window to the hold repair after global route, the fix, and the figures of S62 to S67), ``bench.rst`` (the bench and mutants) and ``restart.rst`` and ``restart_125.rst`` (the reset and clock-stop events of one run of the bench's ``restart`` test at each grade, written by ``make restart-record`` and ``make restart-record ANALYSIS_GRADE=125``). Pictures: ``fmt_port_place.png`` (P1) and ``squilla_fmt_place.png`` (T4) after detailed placement, and ``fmt_port_final.png`` (P9), ``squilla_fmt_final.png`` (T17) and ``squilla_fmt_1k_final.png`` (D15) of the final layouts with each spare group outlined, drawn by ``scripts/layout_picture.tcl`` and ``scripts/mark_groups.py`` (``make pictures``). ``layouts.sha256`` holds the SHA-256 of each final DEF without its comment lines (P9, T17 and D15), written by ``make layout-digests-record``. ``signoff.csv`` holds the main figures of the last recorded sign-off runs, written by the sign-off command's ``--record``. ``fmt_port_p3_place.png`` is P3 after detailed placement with the cells coloured by lane, drawn by ``scripts/placement_picture.py``.
