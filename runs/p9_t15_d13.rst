P9, T15 and D13: the refused table access
=========================================

P9, T15 and D13 are the final layouts of release 2.3, built from the RTL that refuses a table access which finds no table cycle (commit 2a4cd88). The fault that it mends: a table access to a running port waits for a port-clock cycle in which the lanes read no entry, and in 8b/10b with ``SKIP_INTERVAL`` 0 or 1 and a FIFO that never runs empty no such cycle comes before the run ends. The AXI slave and the register file take one access at a time, so every later access waited behind the held one, the ``STOP`` that ends a ``REPEAT`` 0 run included, and only ``rst_n`` or a stop of the port clock freed the block. A write of word 1 hung in the same way, and the interface had listed that case as a restriction of use.

Fix
---

``port_ctrl`` counts the port-clock cycles for which a table request has waited. Once 8,192 have passed, it ends the request without a table cycle, in a cycle with a FIFO read, so the table pins and the run are untouched. ``port_cfg`` loads the refusal with the read data when it raises ``cross_ack`` (``cross_err``, declared with ``cross_rdata`` among the partition's qualified crossings) and answers with ``cfg_err``, which the top returns as SLVERR, with read data 0. With skips enabled a free cycle comes within one skip period, at most 4,095 cycles, and in 128b/130b within 65, so no access that the run can serve is refused (*Squilla-FMT specification*, section on lane fields and table entries). The partition gains 16 flops: synthesis at 125 MHz gives 19,443 cells with 3,315 registers, against 19,330 and 3,299 on P8. The tops' RTL is unchanged, and ``make equivalence-release`` still proves ``squilla_fmt`` with the partition as a black box equal to release 2.1's.

Tests
-----

The top bench's ``conflicts`` run ends with the table cases, which ``+test=tablerun`` also runs alone. The run joins ``conflicts`` because the sign-off command allows twelve runs per bench. Port 2 in 8b/10b plays a ``REPEAT`` 0 context for 300 core cycles at ``SKIP_INTERVAL`` 0 and then 1. A read of an entry word that the run sends must be answered within 12,000 port-clock cycles and the crossings, with SLVERR and 0, and in a second case the write of word 0 at once and that of word 1 with SLVERR. The ``STOP`` after each must be answered and end the run with ``DONE``, no underrun and the old entry read back, while the scoreboard checks every serializer word. With ``SKIP_INTERVAL`` 16, and in 128b/130b without skips, reads and a write of a running port are answered OKAY within a skip period or a hold cycle, and the written entry reaches the lanes. Ports 0, 1 and 3 then each refuse a held read of their own. The partition bench's new ``tablerun`` run makes the same cases at the partition pins.

On the RTL of 4e44f2f, with these benches copied in, the ``conflicts`` run failed at its first held read, and the STOP after it was never answered::

   ERROR at 426637.332 ns: port 2 at SKIP_INTERVAL 0, read of ENTRY1.0 word 0 (3a00) in a run: not answered within 12000 port-clock cycles and 64 core cycles
   ERROR at 531547.332 ns: port 2 at SKIP_INTERVAL 0, read of ENTRY1.0 word 0 (3a00) in a run, STOP of context 2: not answered within 12000 port-clock cycles and 64 core cycles
   ERROR at 531547.332 ns: port 2 at SKIP_INTERVAL 0, read of ENTRY1.0 word 0 (3a00) in a run: port 2 is still in its run

The partition bench failed with ``read of local a18: no cfg_ack in 12065 core cycles``. On the repaired RTL both pass. The refusals came 8,224 to 8,228 port-clock cycles after the access, and each ``STOP`` was answered 12 to 14 cycles later::

   NOTE at 393287.332 ns: port 2 at SKIP_INTERVAL 0, read of ENTRY1.0 word 0 (3a00) in a run: answered 2 after 8228 port-clock cycles
   NOTE at 394560.972 ns: port 2 at SKIP_INTERVAL 0, read of ENTRY1.0 word 0 (3a00) in a run: STOP answered after 14 port-clock cycles, pattern ended after 8558 words
   NOTE at 474287.332 ns: port 2 at SKIP_INTERVAL 0, write of ENTRY2.4 word 1 (3c24) in a run: answered 2 after 8226 port-clock cycles

The first version of the cases refused reads on port 2 alone, and the top's mutant draw then held a survivor in the new counter, port 1's ``tbl_wait`` bit 1 stuck at 0 in its increment, which keeps the count from ever expiring. The reads on every port catch it. The partition's draw changed with the new logic: the refused read's data gate (``~cross_err`` stuck at 1 in ``port_ready & ~cross_err``) survived the benches without the table cases and is caught by them.

Layouts
-------

The three levels were built with the flow, floorplans and constraints of release 2.2, on 8 threads, in the working copy and then again in the release run from a clean clone, which gave the same final DEFs (``runs/layouts.sha256``). The partition took about 6 minutes from synthesis to its views in the working copy, and each top a few minutes. No setting changed, and every global route ended without overflow and every detailed route without a violation.

.. list-table:: Flow figures, slow corner
   :header-rows: 1

   * - Level
     - Setup WNS placed (ns)
     - Setup WNS, TNS final (ns)
     - Hold WNS final (ns)
     - Utilization final
   * - P9, ``fmt_port``
     - +0.39
     - +0.20, 0
     - +0.047 (S50)
     - 52.27%
   * - T15, ``squilla_fmt``
     - +0.32
     - +0.33, 0
     - +0.040 (S52)
     - 53.05% outside the partitions
   * - D13, ``squilla_fmt_1k``
     - -0.80
     - +0.33, 0
     - +0.043 (S54)
     - 52.00% outside the partitions

Figures
-------

The sign-off figures are those of S50 to S55 in the release run, and the rest come from the project's checks in the same run (``make clock-reports outlines spares partition-budgets``, flat timing and power of each top at each grade) and from ``make final-classes-125 final-classes-115`` and the breakdowns at the 1.32 V corner (``POWER_CORNER=fast``), which the integration manual's power table gives, in the working copy on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8, T14, D12 (release 2.2)
     - P9, T15, D13
   * - partition setup and hold at sign-off, 125 MHz (115 MHz setup)
     - +0.297 and +0.063 ns (+0.992 ns)
     - +0.193 and +0.047 ns (+0.888 ns), both at the scan inputs
   * - ``squilla_fmt`` setup and hold at sign-off
     - +0.321 and +0.067 ns
     - +0.330 and +0.040 ns
   * - ``squilla_fmt_1k`` setup and hold at sign-off, 125 MHz
     - +0.300 and +0.021 ns
     - +0.331 and +0.043 ns
   * - flat timing, ``squilla_fmt``, 125 and 115 MHz setup, hold
     - +0.546, +1.220, +0.073 ns
     - +0.592, +1.266, +0.052 ns
   * - flat timing, ``squilla_fmt_1k``, 125 and 115 MHz setup, hold
     - +0.300, +0.974, +0.051 ns
     - +0.357, +1.031, +0.052 ns
   * - scan inputs and outputs at the partition pins, worst, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 5.396 and 4.700 ns; 5.633 and 4.847 ns
     - 5.418 and 4.679 ns; 5.430 and 4.777 ns
   * - densest 50 um window, partition, ``squilla_fmt``, ``squilla_fmt_1k``
     - 76.2%, 59.3%, 65.5%
     - 76.6%, 61.9%, 63.9%
   * - ``core_clk`` skew at the top and insertion, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 0.324 and 2.062 ns; 0.284 and 2.353 ns
     - 0.403 and 2.052 ns; 0.323 and 2.304 ns
   * - static IR drop, partition and tops, 125 MHz
     - 0.228%, 0.112%, 0.090%
     - 0.228%, 0.083%, 0.102%
   * - sign-off power, partition and tops, 125 MHz
     - 45.45, 226.62, 228.02 mW
     - 45.81, 227.84, 228.99 mW
   * - standard cells at full load, typical, 125 MHz, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 114.19 and 115.72 mW
     - 115.59 and 117.02 mW
   * - idle power, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 4.8% and 5.1%
     - 4.6% and 4.8%
   * - mutants, partition, ``squilla_fmt``, ``squilla_fmt_1k``
     - 26, 25 and 26 of 30
     - 26, 25 and 26 of 30

The partition's setup at 125 MHz fell by 0.104 ns and its hold by 0.016 ns. Both worst paths run from a scan input into a FIFO entry's scan input, as on P8, where the budget from the top's arrivals on T10 binds, and no path of the new table logic is among the worst. The tops' standard cells drew 1.3 to 1.4 mW more at full load, and that rise was not split between the new placements and the 64 added flops. Each figure stays within its limit.

Not checked
-----------

The refusal was simulated with the port clock at the core rate only, on every port of the top and on the partition alone; a port clock at 100 MHz was not tried. The path classes were read in the working copy, not in the release run.
