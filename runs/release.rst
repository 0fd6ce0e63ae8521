Release runs: make signoff from a clean clone
=============================================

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
