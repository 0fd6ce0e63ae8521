P6, T9 and S16 to S19: the main line after release 1.2
======================================================

P6 and T9 are the head's layouts of the partition and the top. The RTL carries release 1.2's underrun flag, which the flow now synthesizes with the rest of the partition instead of building it from spare cells, and the flow, outline, pins, power grid and settings are those of release 1.1 at 115 MHz. ``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit fa27133 with an empty build folder and an empty home folder. It built both levels from the RTL to GDS, signed off ``fmt_port`` (run S16) and ``squilla_fmt`` (run S17) with 12 cores each, ran the timing checks of ``fmt_port-125`` and ``squilla_fmt-125`` on the same layouts (runs S18 and S19, ``--only timing``), and then the project's checks and their failing cases. It took 71 minutes and passed 23 of its 24 steps, failing only ``outlines`` on the top's window density, which is listed open.

::

   SIGNOFF PASS fmt_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN squilla_fmt (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PARTIAL fmt_port-125 (not signed off): 8 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL squilla_fmt-125 (not signed off): 8 passed; not run: lock, design, bench, ...
   FAIL  largest window density 66.7% at 1804.80 1728.78 um (at most 66%)

Steps, with their verdict and wall time:

::

   PASS signoff-fmt_port 746 s
   PASS signoff-squilla_fmt 1220 s
   PASS timing-125 130 s
   PASS scan-shift 25 s
   PASS reset-x 5 s
   PASS reset-x-125 7 s
   PASS clock-reports 39 s
   FAIL outlines 2 s
   PASS spares 3 s
   PASS antenna-strict 956 s
   PASS flat-timing 23 s
   PASS flat-timing-125 17 s
   PASS idle-power 181 s
   PASS idle-power-125 210 s
   PASS handoff-check 142 s
   PASS sim-cases 9 s
   PASS measure-cases 44 s
   PASS analysis-cases 316 s
   PASS handoff-cases 44 s
   PASS antenna-strict-cases 4 s
   PASS spare-cases 3 s
   PASS underrun-cases 17 s
   PASS layout-digests 7 s
   PASS layout-digests-case 7 s

Both final DEFs equal the digests in ``runs/layouts.sha256``, which were taken from the same layouts built in the working folder before the clean run, so the flow rebuilds P6 and T9 exactly.

Sign-off at 115 MHz
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmt_port`` (S16)
     - ``squilla_fmt`` (S17)
   * - setup, slow
     - +1.914 ns, ``g_lane[1].u_encoder.lfsr23[21]`` to ``lfsr23[6]``
     - +0.689 ns, ``u_port1/scan_out[7]`` to ``scan_out[31]``; +1.035 ns between registers (a vector memory into its capture register)
   * - hold, fast
     - +0.082 ns, ``link_data[36]`` into ``u_link_rx``
     - +0.077 ns, ``scan_in[29]`` to ``u_port1/scan_in[5]``
   * - recovery and removal
     - +1.923 and +0.271 ns
     - +2.700 and +0.253 ns
   * - power over the workload window
     - 46.32 mW
     - 229.32 mW, the partitions at 46.32 mW each
   * - IR drop
     - 0.21%
     - 0.08%
   * - mutants
     - 26 of 30 (bar 26), 17 of 20 in control logic
     - 25 of 30 (bar 26, open), 18 of 20 in control logic
   * - coverage, lines and branches
     - 100% and 100%
     - 99.7% and 99.5%
   * - lane rate, restart
     - 4.6003 Gb/s, 9 edges
     - 4.6003 Gb/s, 9 edges

The top's survivors are those of release 1.2: ``u_port3.u_cfg.request`` stuck at 1 in the band wake, ``u_port2.u_port_gate_ctrl.hold_count[2]`` stuck at 0, ``u_loader.head_valid`` and ``u_cfg_stage2.port_write`` without their reset, and the vector memory's write enable stuck at 1 in its read data. ``runs/bench.rst`` gives the reason for each, and ``signoff/pending`` lists the bar.

Timing at 125 MHz on the same layouts
-------------------------------------

The timing checks of the 125 MHz configurations read P6 and T9 with every clock at 8.000 ns and 0.240 ns of setup uncertainty. Every slack, clock, electrical, SDC, constraint and exception check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmt_port-125`` (S18)
     - ``squilla_fmt-125`` (S19)
   * - setup, slow
     - +1.240 ns, the ``lfsr23`` update
     - +0.015 ns on ``scan_out[31]``; +0.361 ns between registers, a vector memory read
   * - serializer outputs
     - +1.613 ns
     - top serializer ports within the above
   * - hold, fast
     - +0.082 ns
     - +0.077 ns
   * - recovery and removal
     - +1.923 and +0.271 ns
     - +2.026 and +0.253 ns

The class by class reading of both layouts at 125 MHz, and of layouts built for 125 MHz, is in ``g1_trial_125.rst``. The top's output to ``scan_out[31]`` is the only class that comes close to its limit at 125 MHz on a layout built for 115 MHz; built with the 125 MHz constraints it keeps +0.37 ns.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``timing-125``
     - S18 and S19 above
   * - ``scan-shift``, ``reset-x``, ``reset-x-125``
     - 16 chains of the partition and 72 through the top return their patterns; no control output unknown after reset at 8.695 ns and at 8.000 ns
   * - ``clock-reports``
     - partition skew 0.047 ns (``core_clk``) and 0.246 ns (``port_clk``), top ``core_clk`` 0.318 ns, across levels 0.268 ns; insertion 1.99 ns to top sinks and 1.94 ns to partition sinks at slow
   * - ``outlines``
     - FAIL: the top's densest window 66.7% against 66%, listed open; utilization 52.28% and 52.93%, partition window 70.9% against 80%
   * - ``spares``
     - 34 and 47 groups, every spare tied and unloaded, 124.3 um and 142.5 um to the farthest logic row
   * - ``antenna-strict``
     - no violation at either level under the stricter deck
   * - ``flat-timing``, ``flat-timing-125``
     - 115 MHz: setup +1.035 ns, hold +0.084 ns, recovery +2.700 ns, removal +0.253 ns; 125 MHz: setup +0.361 ns, hold +0.084 ns, recovery +2.026 ns, removal +0.253 ns; shift passes at 40 ns
   * - ``idle-power``, ``idle-power-125``
     - 5.6% at 115 MHz (6.977 mW against 125.689 mW of standard cells) and 5.6% at 125 MHz (7.581 mW against 136.590 mW), every clock in the dump at its grade's rate
   * - ``handoff-check`` and the failing cases
     - every read-back passes; sim, measure, analysis, hand-off, antenna and spare cases each fail as they must
   * - ``underrun-cases``
     - the five fault patches each fail the partition bench at 8.695 ns and at 8.000 ns, as they must
   * - ``layout-digests``
     - both DEFs equal their digests

The top's window lies at the north edge beside the ``core_clk`` pin, where the core's edge cuts it to 32.7 um. It holds the four contexts' clock gates and the first buffers of their trees, the scan input buffers, five input diodes and 114 um2 of spare group 35. Its global route uses 32% of the tracks, with the fullest gcell at 56%, and T9 routed without overflow or detailed routing violation. The bound of 66% is the densest window that had routed before, so by the specification's rule the global route was read, and the layout is kept with the check failing and listed open.

Against release 1.2
-------------------

The flag's logic is synthesized with the partition, so P6 and T9 are new placements, trees and repairs on the outline and settings of release 1.1. The partition's worst path is again the scrambler's ``lfsr23`` update (+1.914 ns against +2.140 ns), and the top's again a partition chain output to ``scan_out`` (+0.689 ns against +0.887 ns). The partition's ``core_clk`` skew falls from 0.190 ns to 0.047 ns, because the synchronizer now hangs on an ordinary tree leaf and no longer behind a spare buffer, and the skew across levels from 0.335 ns to 0.268 ns. The partition holds 0.9% less wire (1,216,183 um against 1,227,001 um), and power over the workload window falls from 46.62 mW to 46.32 mW per partition and from 230.38 mW to 229.32 mW for the block.

Not run
-------

The 125 MHz configurations were run with ``--only timing`` on these layouts; their lock, design, bench, mutant and coverage checks run in ``make ci``. Sign-off's drc and antenna checks were not run at 125 MHz, since the layouts are the same.
