S3 and S4: whole sign-off of P2 and T5, and the project's own checks
======================================================================

The sign-off command was run whole on the partition's layout P2 (run S3) and then on the top's layout T5 with the views of P2 (run S4), both with ``--record``, from the flow of commit 2f6d04d and the RTL of 5d8781a. The project's own checks ran on the same layouts and netlists.

S3, the partition
-----------------

SIGNOFF OPEN, 27 checks passed, about 17 minutes with 8 jobs, DRC most of it. The one open item is the mutant bar, which stands in ``signoff/pending``:

::

   OPEN  mutants      1 of 2 items passed, 790 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 984 s
   SIGNOFF OPEN fmt_port (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (P1)
     - S3 (P2)
     - Limit
   * - setup slack, worst over modes and corners
     - 0.689 ns
     - 1.051 ns
     - 0
   * - hold slack, worst
     - 0.051 ns
     - 0.050 ns
     - 0
   * - clock skew, port registers' skew
     - 0.257 ns, not read
     - 0.197 ns, 0.110 ns
     - 0.6 ns
   * - clock latency
     - 1.39 ns
     - 1.36 ns
     - 5.1 ns
   * - static IR drop
     - 0.06%
     - 0.05%
     - 2%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
     - 90%
   * - mutants, all and control logic
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 26, 14
   * - chain outputs without port buffer
     - 4
     - 0
     - 0

S4, the top
-----------

SIGNOFF OPEN, 29 checks passed, about 20 minutes with 10 jobs, DRC most of it. The one open item is the levels check, which follows from the partition's run being OPEN:

::

   PASS  slack        45 of 45 items passed, 71 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  drc          3 of 3 items passed, 1175 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail fmt_port: build/signoff/fmt_port/report.json says OPEN
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (T4)
     - S4 (T5)
     - Limit
   * - setup slack, worst over modes and corners
     - -0.592 ns
     - 0.041 ns
     - 0
   * - hold slack, worst
     - 0.111 ns
     - 0.050 ns
     - 0
   * - port registers' skew
     - 0.072 ns
     - 0.075 ns
     - 0.6 ns
   * - clock latency, the command's figure
     - 4.42 ns
     - 2.27 ns
     - 3.0 ns (the specification's, judged by ``make clock-reports``)
   * - static IR drop
     - 0.06%
     - 0.08%
     - 1%
   * - power on the workload run, whole-run average
     - 42.4 mW
     - 41.5 mW, 36.4 mW of it in the memories and the partitions' own runs
     -
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0
   * - line and branch coverage
     - 98.9% and 99.0%
     - 98.9% and 99.0%
     - 90%
   * - mutants, all and control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26, 14
   * - lane rate, restart edges
     - 4.6003 Gb/s, 9
     - 4.6003 Gb/s, 9
     - 4.6 Gb/s, 12

The command's own ``clock_skew_ns`` figure reads 1.57 ns at the top, and its clocks check passes. It counts the ``cfg_clk`` divider register, which is clocked from the root of the tree on purpose, with the registers at the leaves. ``scripts/clock_report.tcl`` leaves the divider out as a register that drives a clock, as the plan's definition of a domain's sinks does, and reads 0.261 ns for ``core_clk``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure on P2 and T5
     - Limit
     - Verdict
   * - scan shift simulation (``make scan-shift``)
     - 16 chains of the partition, up to 211 flops, and 72 chains through the top, up to 220 flops, each returning its pattern after its traced length
     - every chain
     - pass
   * - four-state reset simulation (``make reset-x``)
     - no unknown output bit over 400 ``core_clk`` cycles and about 350 to 390 cycles of each port clock after reset, at both levels
     - none unknown
     - pass
   * - skew within a domain, slow corner (``make clock-reports``)
     - partition ``core_clk`` 0.062 ns and ``port_clk`` 0.287 ns, top ``core_clk`` 0.261 ns (memory clock pins included) and ``cfg_clk`` 0.079 ns
     - 0.6 ns
     - pass
   * - ``core_clk`` skew across top and partitions
     - 0.247 ns at slow, 0.101 ns at fast
     - 0.8 ns
     - pass
   * - insertion delay at the slow corner
     - top ``core_clk`` 1.94 ns, ``cfg_clk`` 2.32 ns from ``core_clk``; partition ``core_clk`` 1.13 ns and ``port_clk`` 1.47 ns from its pins
     - 3.0 ns and 5.1 ns
     - pass
   * - utilization of the final layout (``make outlines``)
     - partition 51.47%, top 53.50% outside the partitions
     - 50% to 54%
     - pass
   * - channels between partitions
     - 20.16 um, all three
     - 25 um
     - pass
   * - flat timing, functional mode, slow corner (``make flat-timing``)
     - setup -0.149 ns on 4 endpoints, hold 0.221, recovery 2.074, removal 0.711 ns
     - 0
     - fail, in ``signoff/pending``
   * - flat timing, functional mode, fast corner
     - setup 2.745, hold 0.058, recovery 5.832, removal 0.257 ns
     - 0
     - pass
   * - flat timing, shift mode, slow and fast
     - setup 26.868 and 33.596, hold 0.221 and 0.059, recovery 30.426 and 36.020 ns
     - 0
     - pass
   * - idle power (``make idle-power``)
     - 3.77 mW of standard cells in the idle run against 104.7 mW in the workload run's window, 3.6%
     - 15%
     - pass

The flat timing miss is on the partitions' chain inputs in functional mode:

::

   setup       -0.149 ns       4 of  33007 endpoints below 0  FAIL
             from scan_in[31]
             to   u_port1/g_lane[2].u_deskew.history_data[9]$_DFF_PN0_/SCD

The top's constraints time a partition's chain inputs against both of the partition's roots, and bound the ``core_clk`` to port clock crossing by one period without clock latency, while the input delay counts from the mean ``core_clk`` arrival of about 1.9 ns. Sign-off on the partition views does not see the path, because the view gives the chain input's setup at the partition's pin. Functional mode holds ``scan_en`` at 0, so the path is never used there, but the constraint stands as written and the miss stays open until the chain inputs' budget is restated.

The idle-power figures cover the bench's 8 us window of sustained traffic in the workload run. The sign-off command's power figure averages its whole workload run, which is mostly loading and training, and counts each flop's default clock-pin table on top of its state's table, so the two are not comparable in absolute terms. The flat timing reads the flow's nominal parasitics at both corners, and its netlists leave out the antenna diodes, whose loads are about 1 fF each.

``make signoff`` from a clean clone of commit 3a3834f rebuilt both levels and gave the same verdicts and figures (the sign-off command's record check passed at both levels, flat timing read -0.149 ns, idle power 3.6%), 10 of 11 steps passed, in 46 minutes.

Not run: the kit's antenna deck in its stricter form on the merged top GDS. It was run later on the same layouts, with no violation at either level (run N1 in *N1 to N3: the stricter antenna deck on P2 and T5*).
