T16 and D14: TopMetal2 pairs 5.0 um apart
==========================================

T16 and D14 are the final layouts of both tops in release 2.4, beside the partition layout P9 of release 2.3, which did not change. Each top's grid has 6.0 um TopMetal2 straps in pairs of ``VSS`` and ``VDD`` at a 40 um pitch across the core. On T15 and D13 the two straps of a pair stood 2.0 um apart. The kit's layout rules ask for 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two lines run side by side for more than 50.0 um (TM2.bR, TopMetal2 section), so every pair broke it.

The rule
--------

The sign-off command's DRC runs the kit's KLayout deck, whose TM2.bR measures each TopMetal2 line against the wide part of the same layer with KLayout's default shielding, and finds no pair at all: on the case drawn by ``tests/cases/topmetal2_lines.py``, two lines 6.0 um wide, 2.0 um apart and 100 um long, it gave no marker in flat, deep or tiled mode, and the sign-off command passed T15 and D13 (S52 to S55). The same measure without shielding (KLayout's ``transparent``) finds the pair, and the project's own rule (``signoff/rules/topmetal2.drc``) is that measure. TopMetal2's minimum width and space of 2.0 um leave no room for a third line within 5.0 um of both lines of a pair, so no pair can hide behind another. The sign-off command runs it on every level beside the kit's deck (``[decks] own`` in ``signoff/*.common.toml``), as item ``own/topmetal2`` of its ``drc`` check. ``make own-rule-cases``, in CI and in ``make signoff``, sees it list the close pair of the case at (50.00, 7.00) and nothing else (a pair 5.0 um apart, a pair 5.0 um wide and a pair side by side for only 40 um pass), and fail on its report cut in half.

On release 2.3's layouts, rebuilt in the working copy with the same DEF digests as the release (T15 91334bc6, D13 da59e92d), the rule gave (``klayout -b -r signoff/rules/topmetal2.drc`` and ``scripts/rule_report.py``)::

   TM2.bR: 44 markers of 'Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um'
     at (1804.32, 9.78)
     at (1804.32, 49.78)
     at (1804.32, 89.78)
     ...
     at (1804.32, 1729.78)
   FAIL  own rules of squilla_fmt: 44 markers

   TM2.bR: 51 markers of 'Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um'
     at (1884.96, 9.78)
     ...
     at (1884.96, 2009.78)
   FAIL  own rules of squilla_fmt_1k: 51 markers

one marker at each gap, in the middle of the core's width, and on T16 and D14 none::

   PASS  own rules of squilla_fmt: no marker of TM2.bR
   PASS  own rules of squilla_fmt_1k: no marker of TM2.bR

Fix
---

``flow/squilla_fmt/pdn.tcl``, which both tops read, stands the straps of a pair 5.0 um apart instead of 2.0 um (``add_pdn_stripe -spacing 5.0``). Width, pitch, offset and count stay: each net has 44 straps, ``VSS`` centred at y = 5.78 + 40k um and ``VDD`` now at y = 16.78 + 40k um, 3.0 um further north than on T15 and D13 (13.78 + 40k um). The metal and its resistance per strap are those of release 2.3, and the pair still lies in the five rows under the partitions (3.78 to 22.68 um). Nothing else changed: RTL, constraints, floorplans and the partition are release 2.3's, and P9's DEF digest is the same.

Layouts
-------

Both tops were built with 8 threads in the working copy and again in the release run from a clean clone, which gave the same final DEFs (``runs/layouts.sha256``). Each top took a few minutes. Every global route ended without overflow and every detailed route without a violation.

.. list-table:: Flow figures, slow corner, 125 MHz
   :header-rows: 1

   * - Level
     - Setup WNS placed (ns)
     - Setup WNS, TNS final (ns)
     - Hold WNS final (ns)
     - Utilization final
   * - T16, ``squilla_fmt``
     - +0.32
     - +0.33, 0
     - +0.040 (S58)
     - 53.25% outside the partitions
   * - D14, ``squilla_fmt_1k``
     - -0.75
     - +0.30, 0
     - +0.048 (S60)
     - 51.89% outside the partitions

Figures
-------

The sign-off figures are those of S56 to S61 in the release run. Flat timing, idle power, the power breakdown, the clock reports, outlines, spares and partition budgets were run in the working copy on the same layouts (equal DEF digests), with the targets of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15, D13 (release 2.3, S52 to S55)
     - T16, D14 (S58 to S61)
   * - ``squilla_fmt`` setup and hold at sign-off
     - +0.330 and +0.040 ns
     - +0.330 and +0.040 ns
   * - ``squilla_fmt_1k`` setup and hold at sign-off, 125 MHz
     - +0.331 and +0.043 ns
     - +0.326 and +0.048 ns
   * - flat timing, ``squilla_fmt``, 125 and 115 MHz setup, hold
     - +0.592, +1.266, +0.052 ns
     - +0.595, +1.269, +0.052 ns
   * - flat timing, ``squilla_fmt_1k``, 125 and 115 MHz setup, hold
     - +0.357, +1.031, +0.052 ns
     - +0.325, +0.999, +0.052 ns
   * - static IR drop, tops, 125 MHz
     - 0.083% and 0.102%
     - 0.070% and 0.082%
   * - sign-off power, tops, 125 MHz
     - 227.84 and 228.99 mW
     - 227.93 and 229.13 mW
   * - standard cells at full load, typical, 125 MHz, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 115.59 and 117.02 mW
     - 115.68 and 117.11 mW
   * - idle power, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 4.6% and 4.8%
     - 4.6% and 4.9%
   * - densest 50 um window, ``squilla_fmt`` and ``squilla_fmt_1k`` (limit 66%)
     - 61.9% and 63.9%
     - 71.9% at (1554.80, 1353.78) um, a miss, and 61.9%
   * - utilization outside the partitions
     - 53.05% and 52.00%
     - 53.25% and 51.89%
   * - ``core_clk`` skew at the top and insertion, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 0.403 and 2.052 ns; 0.323 and 2.304 ns
     - 0.383 and 2.063 ns; 0.311 and 2.265 ns
   * - scan inputs and outputs at the partition pins, worst, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 5.418 and 4.679 ns; 5.430 and 4.777 ns
     - 5.427 and 4.533 ns; 5.476 and 4.768 ns
   * - spare groups, farthest logic row, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 143.1 and 142.0 um
     - 140.6 and 141.4 um
   * - mutants, ``squilla_fmt`` and ``squilla_fmt_1k``
     - 25 and 26 of 30
     - 25 and 26 of 30, the same survivors

The tops' placements and routes came out different from T15 and D13, whose floorplans differ from theirs only in the straps and their vias: the standard-cell area of ``squilla_fmt`` is 260,468 um2 against 257,208 um2 (S58 against S52), and the cause of that difference was not traced. The static drop fell by 16% at ``squilla_fmt`` and by 20% at ``squilla_fmt_1k``, which was not traced either. Every figure stays within its limit but one: the densest 50 um placement window of ``squilla_fmt`` reads 71.9% against the specification's 66% (``make outlines``), where T15 read 61.9%. The window lies over the north edge of ``u_port1`` (1554.80 to 1604.80, 1353.78 to 1403.78 um), holds no spare cell, and its global route uses 45% of the tracks, 79% in its fullest gcell; the next windows read 69.9% beside it and 66.8% at (2229.80, 1478.78) um. The layout routed without a violation and meets timing, and the sign-off command does not judge this limit. It is a miss of release 2.4, listed in the README. Its cause, delay cells of the hold repair after global route on the ``cfg_rdata`` paths of ``u_port1``, is traced in ``t17_d15.rst``, and release 2.5 mends it.

Not checked
-----------

The path classes (``make final-classes-125 final-classes-115``) and the breakdowns at the 1.32 V corner were not run on T16 and D14; the integration manual's 1.32 V figures are those of T15 and D13. The release run was stopped before it had run all of its steps; ``runs/release.rst`` lists those that it ran, those that the working copy ran on the same layouts, and those that neither ran.
