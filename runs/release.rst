Release runs: make signoff from a clean clone
=============================================

Release 2.5
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 929991b, placed beside the project's own working copy so that each configuration's ``lock`` check compared the locked limits, with an empty build folder and an empty home folder, on this machine. It built the three levels from the RTL to GDS with the 125 MHz constraints (P9, T17 and D15), whose final DEFs gave the digests of ``runs/layouts.sha256`` (step ``layout-digests``). From this release on, ``make signoff`` runs the sign-off command's configurations one at a time in one lane, and the project's checks one at a time in a second lane beside them. The first lane ran ``fmt_port-125`` (run S62), ``fmt_port`` (S63), ``squilla_fmt-125`` (S64), ``squilla_fmt`` (S65), ``squilla_fmt_1k-125`` (S66) and ``squilla_fmt_1k`` (S67) with 12 cores, each recording its figures into ``runs/signoff.csv``. The target took 3.0 hours of wall time (10,826 s, builds included) and passed 44 of 44 steps: the six sign-off runs took 2.9 hours (10,334 s) one after another, and the 38 steps of the second lane 2.1 hours (7,480 s) beside them. No other run shared the machine.

::

   SIGNOFF PASS fmt_port-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fmt_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS squilla_fmt_1k-125: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS squilla_fmt_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

Each ``drc`` check ran the kit's deck and the project's TopMetal2 rule (item ``own/topmetal2``, "1 rules ran", no marker). Steps of the release run, with their verdict and wall time, the sign-off lane first:

::

   PASS signoff-fmt_port-125 1295 s
   PASS signoff-fmt_port 1132 s
   PASS signoff-squilla_fmt-125 1688 s
   PASS signoff-squilla_fmt 1617 s
   PASS signoff-squilla_fmt_1k-125 2391 s
   PASS signoff-squilla_fmt_1k 2211 s
   PASS scan-shift 109 s
   PASS reset-x 14 s
   PASS reset-x-125 23 s
   PASS clock-reports 211 s
   PASS outlines 7 s
   PASS spares 5 s
   PASS antenna-strict 2953 s
   PASS squilla_fmt-flat-timing 39 s
   PASS squilla_fmt-flat-timing-125 30 s
   PASS squilla_fmt-idle-power 305 s
   PASS squilla_fmt-idle-power-125 329 s
   PASS squilla_fmt-power-breakdown 297 s
   PASS squilla_fmt-power-breakdown-125 305 s
   PASS squilla_fmt_1k-flat-timing 42 s
   PASS squilla_fmt_1k-flat-timing-125 31 s
   PASS squilla_fmt_1k-idle-power 313 s
   PASS squilla_fmt_1k-idle-power-125 312 s
   PASS squilla_fmt_1k-power-breakdown 279 s
   PASS squilla_fmt_1k-power-breakdown-125 296 s
   PASS partition-budgets-squilla_fmt 15 s
   PASS partition-budgets-squilla_fmt_1k 16 s
   PASS partition-budgets-case 13 s
   PASS handoff-check 479 s
   PASS sim-cases 15 s
   PASS measure-cases 123 s
   PASS analysis-cases 669 s
   PASS handoff-cases 74 s
   PASS antenna-strict-cases 8 s
   PASS own-rule-cases 7 s
   PASS spare-cases 5 s
   PASS underrun-cases 28 s
   PASS bank-cases 45 s
   PASS floorplan-check-squilla_fmt_1k 10 s
   PASS floorplan-bank-cases 11 s
   PASS layout-digests 12 s
   PASS layout-digests-case 9 s
   PASS equivalence-release 6 s
   PASS equivalence-release-case 35 s
   44 passed, 0 failed of 44 steps

``outlines`` passed both tops: ``squilla_fmt`` at 53.07% with its densest 50 um window at 65.5% (1554.80, 1353.78 um), ``squilla_fmt_1k`` at 51.89% with 62.6% (604.80, 1678.78 um), and the partition at 76.6% against its 80%. ``antenna-strict`` found no violation of the 31 rules on any level (713 s for the partition, 1,852 s for ``squilla_fmt`` and 2,225 s for ``squilla_fmt_1k``, two at a time). The figures of the other steps are in ``runs/t17_d15.rst``.

An earlier clone of commit 6beb950, whose ``make signoff`` ran the same steps one after another, was stopped during its first sign-off run, when the pace of that run showed that the whole list would not end within the session, and its folder was removed.

Release 2.4
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 2f2738d, placed beside the project's own working copy so that each configuration's ``lock`` check compared the locked limits, with an empty build folder and an empty home folder, on this machine. It built the three levels from the RTL to GDS with the 125 MHz constraints (P9, T16 and D14). During its first sign-off run the clone was taken to commit cefd4b5, which changes only ``runs/layouts.sha256`` to the digests of these layouts, read by the later step ``layout-digests``; the clone's own DEFs gave those digests. It ran the sign-off command with 12 cores on ``fmt_port-125`` (run S56), ``fmt_port`` (S57), ``squilla_fmt-125`` (S58), ``squilla_fmt`` (S59), ``squilla_fmt_1k-125`` (S60) and ``squilla_fmt_1k`` (S61), one at a time, each recording its figures into ``runs/signoff.csv``. The six runs took 4.5 hours, against 1.8 in release 2.3's run, while the CI run of cefd4b5 and the project's checks in the working copy shared the machine; the ``squilla_fmt_1k`` runs took 72 and 64 minutes.

::

   SIGNOFF PASS fmt_port-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fmt_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS squilla_fmt_1k-125: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS squilla_fmt_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

Each ``drc`` check ran the kit's deck and the project's TopMetal2 rule (item ``own/topmetal2``, "1 rules ran", no marker). Steps of the release run, with their verdict and wall time:

::

   PASS signoff-fmt_port-125 1558 s
   PASS signoff-fmt_port 1392 s
   PASS signoff-squilla_fmt-125 2368 s
   PASS signoff-squilla_fmt 2632 s
   PASS signoff-squilla_fmt_1k-125 4336 s
   PASS signoff-squilla_fmt_1k 3837 s
   PASS scan-shift 131 s
   PASS reset-x 16 s
   PASS reset-x-125 24 s
   PASS clock-reports 200 s
   FAIL outlines 6 s
   PASS spares 7 s

``outlines`` failed on ``squilla_fmt``: its densest 50 um placement window reads 71.9% against the limit of 66% (``runs/t16_d14.rst``), and the target stopped there, before the derivative's outline, which ``make outline-squilla_fmt_1k`` then passed in the working copy (51.89%, densest window 61.9%). The run was stopped at the session's end while ``antenna-strict`` ran, and the clone reached no later step. The working copy, on the same layouts (equal DEF digests, ``make layout-digests``), ran the rest as far as it could before the stop:

::

   PASS scan-shift 117 s
   PASS reset-x 14 s
   PASS reset-x-125 18 s
   PASS layout-digests 24 s
   PASS layout-digests-case 18 s
   PASS equivalence-release 10 s
   PASS own-rule-cases 14 s
   PASS floorplan-check-squilla_fmt_1k 16 s
   PASS handoff-check 607 s

``antenna-strict`` passed ``fmt_port`` and ``squilla_fmt`` there (no violation of the 31 rules; 2,261 s for the top) and had not ended on ``squilla_fmt_1k`` at the stop. Flat timing, idle power and the power breakdown of both tops at both grades, the clock reports, spares and partition budgets passed there too, with the figures in ``runs/t16_d14.rst``. Not run on T16 and D14: the strict antennas of ``squilla_fmt_1k``, and the steps of failing cases (``partition-budgets-case``, ``sim-cases``, ``measure-cases``, ``analysis-cases``, ``handoff-cases``, ``antenna-strict-cases``, ``spare-cases``, ``underrun-cases``, ``bank-cases``, ``floorplan-bank-cases``, ``equivalence-release-case``), whose inputs but for the layouts are those of release 2.3, where they passed.

Release 2.3
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 118e4b9, placed beside the project's own working copy so that each configuration's ``lock`` check compared the locked limits, with an empty build folder and an empty home folder, on this machine. It built the three levels from the RTL to GDS with the 125 MHz constraints (P9, T15 and D13), ran the sign-off command with 12 cores on ``fmt_port-125`` (run S50), ``fmt_port`` (S51), ``squilla_fmt-125`` (S52), ``squilla_fmt`` (S53), ``squilla_fmt_1k-125`` (S54) and ``squilla_fmt_1k`` (S55), one at a time, each recording its figures into ``runs/signoff.csv``, and then the project's checks and their failing cases. It passed 31 of 31 steps in 156 minutes of wall time. The CI run of the same commit (``.ci/run`` from a clean clone with an empty home folder, at a lower priority) shared the machine with the first sign-off runs and passed 16 of 16 steps.

The run listed 31 steps where 43 were meant: make's list of steps had taken each top's list of period-dependent checks before it was set, so flat timing, idle power and the power breakdown of both tops at both grades were left out, as they had been in release 2.2's run. Commit c1f5865 sets that list first, and the same clone, brought to c1f5865, then ran the 12 steps with ``make signoff SIGNOFF_STEPS=... SIGNOFF_OUT=build/signoff-steps-analysis`` on the layouts already built, which the target did not rebuild; they passed 12 of 12 in 27 minutes. The layouts, netlists, views and sign-off reports are those of the first part.

::

   SIGNOFF PASS fmt_port-125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fmt_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS squilla_fmt_1k-125: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS squilla_fmt_1k: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--record`` each configuration writes its figures rather than comparing them, so its ``record`` check reads not applicable. Steps, with their verdict and wall time:

::

   PASS signoff-fmt_port-125 688 s
   PASS signoff-fmt_port 714 s
   PASS signoff-squilla_fmt-125 954 s
   PASS signoff-squilla_fmt 1050 s
   PASS signoff-squilla_fmt_1k-125 1654 s
   PASS signoff-squilla_fmt_1k 1587 s
   PASS scan-shift 46 s
   PASS reset-x 8 s
   PASS reset-x-125 11 s
   PASS clock-reports 74 s
   PASS outlines 4 s
   PASS spares 4 s
   PASS antenna-strict 1387 s
   PASS partition-budgets-squilla_fmt 10 s
   PASS partition-budgets-squilla_fmt_1k 11 s
   PASS partition-budgets-case 9 s
   PASS handoff-check 269 s
   PASS sim-cases 11 s
   PASS measure-cases 49 s
   PASS analysis-cases 369 s
   PASS handoff-cases 47 s
   PASS antenna-strict-cases 4 s
   PASS spare-cases 4 s
   PASS underrun-cases 19 s
   PASS bank-cases 31 s
   PASS floorplan-check-squilla_fmt_1k 7 s
   PASS floorplan-bank-cases 9 s
   PASS layout-digests 8 s
   PASS layout-digests-case 9 s
   PASS equivalence-release 4 s
   PASS equivalence-release-case 31 s

The second part:

::

   PASS squilla_fmt-flat-timing 25 s
   PASS squilla_fmt-flat-timing-125 21 s
   PASS squilla_fmt-idle-power 179 s
   PASS squilla_fmt-idle-power-125 198 s
   PASS squilla_fmt-power-breakdown 176 s
   PASS squilla_fmt-power-breakdown-125 188 s
   PASS squilla_fmt_1k-flat-timing 26 s
   PASS squilla_fmt_1k-flat-timing-125 22 s
   PASS squilla_fmt_1k-idle-power 204 s
   PASS squilla_fmt_1k-idle-power-125 190 s
   PASS squilla_fmt_1k-power-breakdown 186 s
   PASS squilla_fmt_1k-power-breakdown-125 193 s

The rebuilt final DEFs equal the digests of P9, T15 and D13 in ``runs/layouts.sha256`` (the ``layout-digests`` step), which the working copy's build had written, so the release's layouts are those three. ``signoff run --release`` was not run: ``squilla_fmt`` is not signed off, and the partition's own bench alone catches 24 of 30 of its mutants (80%), under the release bar.

Release 2.2
-----------

``make signoff`` ran once from a clean clone of commit 2980c81, placed beside the project's own working copy so that each configuration's ``lock`` check compared the locked limits, with an empty build folder and an empty home folder, on this machine, without ``--record``, so that each configuration's ``record`` check held its figures to the rows of ``runs/signoff.csv`` that S36, S38 and S40 to S43 wrote. It built the three levels from the RTL to GDS with the 125 MHz constraints (P8, T14 and D12), ran the sign-off command with 12 cores on ``fmt_port-125`` (run S44), ``fmt_port`` (S45), ``squilla_fmt-125`` (S46), ``squilla_fmt`` (S47), ``squilla_fmt_1k-125`` (S48) and ``squilla_fmt_1k`` (S49), one at a time, and then the project's checks on both tops and their failing cases. It took 181 minutes of wall time (10,846 s) and passed 31 of 31 steps. The CI run of the same commit (``.ci/run`` from a clean clone with an empty home folder, at a lower priority) shared the machine with the first sign-off runs and passed 16 of 16 steps in 1,742 s.

::

   SIGNOFF PASS fmt_port-125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fmt_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN squilla_fmt (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS squilla_fmt_1k-125: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS squilla_fmt_1k: 31 passed; not applicable: frozen, rebuilt, faults

Steps, with their verdict and wall time:

::

   PASS signoff-fmt_port-125 813 s
   PASS signoff-fmt_port 872 s
   PASS signoff-squilla_fmt-125 1115 s
   PASS signoff-squilla_fmt 1055 s
   PASS signoff-squilla_fmt_1k-125 1699 s
   PASS signoff-squilla_fmt_1k 1774 s
   PASS scan-shift 65 s
   PASS reset-x 9 s
   PASS reset-x-125 12 s
   PASS clock-reports 81 s
   PASS outlines 5 s
   PASS spares 5 s
   PASS antenna-strict 1750 s
   PASS partition-budgets-squilla_fmt 14 s
   PASS partition-budgets-squilla_fmt_1k 15 s
   PASS partition-budgets-case 12 s
   PASS handoff-check 355 s
   PASS sim-cases 14 s
   PASS measure-cases 68 s
   PASS analysis-cases 520 s
   PASS handoff-cases 73 s
   PASS antenna-strict-cases 9 s
   PASS spare-cases 6 s
   PASS underrun-cases 29 s
   PASS bank-cases 33 s
   PASS floorplan-check-squilla_fmt_1k 11 s
   PASS floorplan-bank-cases 14 s
   PASS layout-digests 13 s
   PASS layout-digests-case 11 s
   PASS equivalence-release 6 s
   PASS equivalence-release-case 38 s

The rebuilt final DEFs equal the digests of P8, T14 and D12 in ``runs/layouts.sha256`` (the ``layout-digests`` step), so the release's layouts are those three. All six record checks passed, and the lock check of every configuration compared the locked limits. A first attempt from a clone in a cache folder, where no locked limits stand beside the project, was stopped after 11 minutes, during its first sign-off run, because its lock check could only read not applicable; the run above is the only complete one. ``signoff run --release`` was not run: ``squilla_fmt`` is not signed off, and the derivative's configurations were not run with the release bars. Flat timing, idle power and the power breakdown were not among its 31 steps, because the step list took each top's list of those checks before it was set (section Release 2.3). D12's figures of them come from the working copy's runs (``runs/d12.rst``).

Release 2.1
-----------

``make signoff`` ran once from a clean clone of commit 447bd05, with an empty build folder and an empty home folder, on this machine, without ``--record``, so that each configuration's ``record`` check held its figures to the rows of ``runs/signoff.csv`` that S28 to S31 wrote. It built both levels from the RTL to GDS with the 125 MHz constraints (P8 and T11), ran the sign-off command with 12 cores on ``fmt_port-125`` (run S32), ``fmt_port`` (S33), ``squilla_fmt-125`` (S34) and ``squilla_fmt`` (S35), one at a time, and then the project's checks, the power breakdown at both grades and the failing cases. It took 130 minutes of wall time (7,791 s) and passed 27 of 27 steps. The CI run of the same commit (``.ci/run`` from a clean clone with an empty home folder) shared the machine with the first sign-off runs and passed 14 of 14 steps in 1,407 s.

::

   SIGNOFF PASS fmt_port-125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fmt_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN squilla_fmt (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Steps, with their verdict and wall time:

::

   PASS signoff-fmt_port-125 1013 s
   PASS signoff-fmt_port 759 s
   PASS signoff-squilla_fmt-125 1173 s
   PASS signoff-squilla_fmt 1331 s
   PASS scan-shift 51 s
   PASS reset-x 5 s
   PASS reset-x-125 7 s
   PASS clock-reports 59 s
   PASS outlines 3 s
   PASS spares 3 s
   PASS antenna-strict 1258 s
   PASS flat-timing 31 s
   PASS flat-timing-125 23 s
   PASS idle-power 259 s
   PASS idle-power-125 252 s
   PASS power-breakdown 215 s
   PASS power-breakdown-125 235 s
   PASS handoff-check 208 s
   PASS sim-cases 12 s
   PASS measure-cases 70 s
   PASS analysis-cases 571 s
   PASS handoff-cases 64 s
   PASS antenna-strict-cases 6 s
   PASS spare-cases 4 s
   PASS underrun-cases 28 s
   PASS layout-digests 8 s
   PASS layout-digests-case 7 s

The rebuilt final DEFs equal the digests of P8 and T11 in ``runs/layouts.sha256`` (the ``layout-digests`` step), so the release's layouts are P8 and T11. All four record checks passed, and every figure of the reports of S32 to S35 equals that of S28 to S31 except the RTL simulators' run times. The project's checks gave the figures of ``runs/p8_t11_release.rst`` again (flat timing +1.253 and +0.579 ns, hold +0.083 ns, full load 113.623 and 104.553 mW and idle 4.9% at both grades, densest windows 76.2% and 61.2%). The sign-off runs took longer than in release 2.0 (1,013 against 825 s for ``fmt_port-125``) with the same cores. ``signoff run --release`` was not run, because neither top configuration is signed off.

Release 2.0
-----------

``make signoff`` ran once from a clean clone of commit 2ab65b6, with an empty build folder and an empty home folder, on this machine, without ``--record``, so that each configuration's ``record`` check held its figures to the rows of ``runs/signoff.csv`` that S20 to S23 wrote. It built both levels from the RTL to GDS with the 125 MHz constraints (P7 and T10), ran the sign-off command with 12 cores on ``fmt_port-125`` (run S24), ``fmt_port`` (S25), ``squilla_fmt-125`` (S26) and ``squilla_fmt`` (S27), one at a time, and then the project's checks and their failing cases. It took 106 minutes of wall time (6,377 s) and passed 24 of 24 steps. The CI run of the same commit (``.ci/run`` from a clean clone with an empty home folder) shared the machine for its first 20 minutes and passed 14 of 14 steps in 1,184 s.

::

   SIGNOFF PASS fmt_port-125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fmt_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN squilla_fmt-125 (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN squilla_fmt (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Steps, with their verdict and wall time:

::

   PASS signoff-fmt_port-125 825 s
   PASS signoff-fmt_port 735 s
   PASS signoff-squilla_fmt-125 1108 s
   PASS signoff-squilla_fmt 1082 s
   PASS scan-shift 27 s
   PASS reset-x 4 s
   PASS reset-x-125 6 s
   PASS clock-reports 40 s
   PASS outlines 2 s
   PASS spares 2 s
   PASS antenna-strict 1142 s
   PASS flat-timing 31 s
   PASS flat-timing-125 23 s
   PASS idle-power 239 s
   PASS idle-power-125 211 s
   PASS handoff-check 180 s
   PASS sim-cases 9 s
   PASS measure-cases 62 s
   PASS analysis-cases 423 s
   PASS handoff-cases 60 s
   PASS antenna-strict-cases 5 s
   PASS spare-cases 4 s
   PASS underrun-cases 17 s
   PASS layout-digests 8 s
   PASS layout-digests-case 6 s

The rebuilt final DEFs equal the digests of P7 and T10 in ``runs/layouts.sha256`` (the ``layout-digests`` step), so the release's layouts are P7 and T10. All four record checks passed, and every figure of the reports of S24 to S27 equals that of S20 to S23 except the RTL simulators' run times. The project's checks gave the figures of ``runs/p7_t10_release.rst`` again (flat timing +1.241 and +0.567 ns, hold +0.073 ns, idle 5.3% at both grades, densest windows 75.4% and 60.4%). ``signoff run --release`` was not run, because neither top configuration is signed off.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit cf9e922, with an empty build folder and an empty home folder, on this machine. It built both levels of release 1.1 from the RTL to GDS (P5 and T8), applied the patches of ``eco/`` to a copy of the sources, made the metal-only change on P5 (``make eco``, the layout E1) and merged the top's GDS again with it, ran the sign-off command on ``fmt_port-1.2`` (run S14) and ``squilla_fmt-1.2`` (run S15) with 12 cores each, and then the project's checks on E1 and T8 and their failing cases. It took 71 minutes of wall time and passed 21 of 21 steps. The record wrote the rows of both 1.2 configurations into ``runs/signoff.csv`` and left the rows of 1.1 as they were.

::

   SIGNOFF PASS fmt_port-1.2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt-1.2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The rebuilt DEFs of P5, T8 and E1 equal the digests in ``runs/layouts.sha256`` (the ``layout-digests`` step). At ``fmt_port-1.2`` the [frozen] check holds ports, pins, pin order, outline, placement, base layers and the clock tree against P5, with the three new sinks and the synchronizer's clock buffer listed, and Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 show no change. The equivalence and RTL checks prove 3,300 register next states of E1 against the synthesized patched RTL and the patched RTL. The crossing check finds the new synchronizer as listed. The mutant draw of ``fmt_port-1.2`` holds no mutant of the new logic (26 of 30, 17 of 20 in control logic), so the benches' own faults of the flag stand for it (``runs/bench_underrun.rst``). The top misses its mutant bar by one, 25 of 30, with the survivors of release 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-fmt_port-1.2``
     - SIGNOFF PASS (S14), 799 s
   * - ``signoff-squilla_fmt-1.2``
     - SIGNOFF OPEN on its mutant bar (S15), 1,129 s
   * - ``scan-shift``, ``reset-x``
     - 16 chains of ``fmt_port`` and 72 of ``squilla_fmt`` return their pattern, with the three used spare flops on their chains; no unknown control output after reset
   * - ``clock-reports``
     - partition ``core_clk`` skew 0.190 ns, top ``core_clk`` 0.275 ns, 0.335 ns across levels; ``core_clk`` insertion to partition sinks 1.92 ns at slow
   * - ``outlines``
     - 52.67% and 53.02%, 2.044:1, channels 20.16 um, densest windows 78.7% and 64.0%
   * - ``spares``
     - 34 and 47 groups; the 11 used spares connected as the spare map gives, every other spare tied and unloaded; 123.5 and 142.5 um from a logic row to a group
   * - ``antenna-strict``
     - no violation at either level, 1,009 s
   * - ``flat-timing``
     - setup +1.047 ns, hold +0.074 ns, recovery +2.549 ns, removal +0.232 ns over both modes at slow and fast
   * - ``idle-power``
     - 6.81 mW against 127.00 mW, 5.4%
   * - ``handoff-check``
     - every view of both levels read back, the spare lists with their used spares
   * - ``gds-layers``
     - at each level only Metal1 to Metal4 and Via1 to Via3 differ from release 1.1
   * - ``layout-digests``
     - the four final DEFs equal their recorded digests
   * - ``sim-cases``, ``measure-cases``, ``analysis-cases``, ``handoff-cases``, ``antenna-strict-cases``, ``spare-cases``, ``gds-layers-cases``, ``layout-digests-case``
     - every check fails on its bad input, as it must

The changed partition's layer comparison, from the run's log:

::

   layer  kit name              removed    added  labels    area um2  mask
    8/0   Metal1.drawing             32       74       0       1.260  allowed
   10/0   Metal2.drawing            280      351       0     182.784  allowed
   19/0   Via1.drawing               32       39       0       1.867  allowed
   29/0   Via2.drawing               75       97       0       6.086  allowed
   30/0   Metal3.drawing            146      191       0     190.161  allowed
   49/0   Via3.drawing                2        5       0       0.253  allowed
   50/0   Metal4.drawing              3        8       0      48.642  allowed
   PASS  only masks of Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 differ

Not in this run: the change's own failing cases (``make eco-cases``) and the benches' faults of the flag (``make underrun-cases``, added after commit cf9e922) are not steps of ``make signoff``. Each of the five eco cases failed as it must in the same clone after the run, and each of the four flag faults failed the partition bench in the working build. ``signoff run --release`` was not run, because ``squilla_fmt-1.2`` is not signed off. Commits after cf9e922 change documents, run records and the ``underrun-cases`` target.

Release 1.1
-----------

``make signoff`` ran once from a clean clone of commit f1e4248, with an empty build folder and an empty home folder, on this machine. The design, flow and scripts of that commit are those of d0dacf3, on which S10 and S11 were made, and the commits between them change only documents and run records. It built both levels from the RTL to GDS, ran the sign-off command on ``fmt_port`` (run S12) and on ``squilla_fmt`` (run S13), and then the project's own checks and their failing cases. It took 71 minutes of wall time and passed 19 of 19 steps, while a CI run shared the machine for its first ten minutes.

::

   SIGNOFF PASS fmt_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN squilla_fmt (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The rebuilt final DEFs equal the digests of P5 and T8 in ``runs/layouts.sha256`` (the ``layout-digests`` step), so the release's layouts are P5 and T8. Both record checks passed, and every figure of S12 and S13 equals that of S10 and S11 except the simulators' run times. ``signoff run --release`` was not run, because ``squilla_fmt`` is not signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-fmt_port``
     - SIGNOFF PASS (S12)
   * - ``signoff-squilla_fmt``
     - SIGNOFF OPEN on its mutant bar (S13)
   * - ``scan-shift``, ``reset-x``
     - 16 chains of ``fmt_port`` and 72 of ``squilla_fmt`` return their pattern, spare flops on none; no unknown control output after reset
   * - ``clock-reports``
     - skew, insertion and clock slew within their limits at slow and fast
   * - ``outlines``
     - 52.67% and 53.02%, 2.044:1, channels 20.16 um, densest windows 78.7% and 64.0%
   * - ``spares``
     - 34 and 47 groups as planned, 123.5 and 142.5 um from a logic row to a group
   * - ``antenna-strict``
     - no violation of the 31 rules at either level
   * - ``flat-timing``
     - func and shift at slow and fast pass
   * - ``idle-power``
     - 6.75 mW against 126.91 mW, 5.3%
   * - ``handoff-check``
     - every view of both levels read back, spare lists included
   * - ``layout-digests``
     - both final DEFs equal their recorded digests
   * - ``sim-cases``, ``measure-cases``, ``analysis-cases``, ``handoff-cases``, ``antenna-strict-cases``, ``spare-cases``, ``layout-digests-case``
     - every check fails on its bad input, as it must

Release 1.0
-----------

``make signoff`` ran once from a clean clone of commit 93a0812, with an empty build folder, on this machine. It built both levels from the RTL to GDS (layouts P4 and T7, the same DEF and figures as the build in which runs S6 and S7 were made), ran the sign-off command on ``fmt_port`` (run S8) and on ``squilla_fmt`` (run S9), and then the project's own checks and their failing cases. It took 64 minutes of wall time and passed 15 of 15 steps.

Verdicts
--------

::

   SIGNOFF PASS fmt_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN squilla_fmt (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

Both record checks passed, so every main figure lies within 2% of ``runs/signoff.csv``. The figures of S8 and S9 equal those of S6 and S7 except the top's coverage, which the bench's ``reinit`` run raised from 98.9% to 99.7% of lines and from 99.0% to 99.5% of branches.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-fmt_port``
     - SIGNOFF PASS (S8)
   * - ``signoff-squilla_fmt``
     - SIGNOFF OPEN on its mutant bar (S9)
   * - ``scan-shift``
     - 16 chains of ``fmt_port`` and 72 of ``squilla_fmt`` return their pattern
   * - ``reset-x``
     - no unknown control output after reset at either level
   * - ``clock-reports``
     - skew, insertion and clock slew within their limits at slow and fast
   * - ``outlines``
     - 51.62% and 52.19%, 2.044:1, channels 20.16 um
   * - ``antenna-strict``
     - no violation of the 31 rules at either level
   * - ``flat-timing``
     - func and shift at slow and fast pass
   * - ``idle-power``
     - 6.83 mW against 125.71 mW, 5.4%
   * - ``handoff-check``
     - every view of both levels read back
   * - ``sim-cases``, ``measure-cases``, ``analysis-cases``, ``handoff-cases``, ``antenna-strict-cases``
     - every check fails on its bad input, as it must

The release check of the sign-off command (``signoff run --release``) was not run, because ``squilla_fmt`` is not signed off. At a release the partition's extra bench would not count, and the top's bench alone catches 25 of the partition's 30 mutants.

An earlier clean clone of commit a3b34ab, whose flow, RTL and benches are those of 93a0812 apart from the floorplan check's sizing factor and documents, gave the same verdicts and 15 of 15 steps in 68 minutes while other runs shared the machine.
