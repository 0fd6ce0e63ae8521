B1: power breakdown of release 2.0
==================================

B1 splits the full-load power of the layouts P7 and T10 into the groups and units that the release 2.1 work is sized by. ``make power-breakdown`` and ``make power-breakdown-125`` run ``scripts/power_breakdown.tcl`` in the open timer on exactly the inputs of the idle-power measure: both final netlists with their antenna diodes, the typical extraction, the functional constraints of the grade, and the dump and window of the bench's ``workload`` and ``idle`` runs on those netlists (``build/analysis/power*/workload.vcd`` and ``.window``). ``POWER_CORNER=fast`` reads the kit's 1.32 V Liberty in place of the typical one (``sg13g2_stdcell_fast_1p32V_m40C`` and the memories' ``fast_1p32V_m55C``, the kit's only 1.32 V views) with the same typical extraction. The layouts were rebuilt from a15a270 to their recorded digests, and the measure read 134.901 mW and 7.098 mW at 125 MHz and 124.135 mW and 6.533 mW at 115 MHz, as recorded for P7 and T10. The breakdown's standard-cell totals equal these figures.

Method
------

Every leaf instance is put in one group. Memories are the 20 macros. A cell that drives a clock net belongs to the clock network: an integrated clock gate with no gate ahead of it, or a cell that makes or selects a clock (the ``cfg_clk`` divider and its multiplexer), is a root or entry cell, the other gates are the RTL clock gates (the FIFO entries' gates), and buffers and inverters are the tree. The clock cells' internal and leakage power stays with them, and the switching power of the nets they drive is the clock nets' figure. A flop's clock-pin power is its internal power with the flop held: each flop's data, scan and output pins are set still and low by ``set_power_activity`` on the pins, the asynchronous reset keeps the duty of its run, and the power is read again. The rest of the flop's internal power, its output switching and its leakage are register data. Every other cell (repair, hold and tie cells, diodes, spares) is combinational logic. The script fails unless the groups add up to the timer's own total within 0.5%, the memories to its macro figure, and the top and the four partitions and the units of each level to their totals.

A unit is an RTL instance one level below the level's module, or two below a generate block, with the copies of a loop summed (``g_lane[*].u_encoder``) and numbered instances joined (``u_cfg_stage*``). The gates, gate controls, reset synchronizers and the divider form one unit. The cells that synthesis and the layout added have no hierarchy in their names, so each takes the unit of most of its loads, or else of its drivers. 2,980 cells of the top reach no unit either way, because their nets join block ports and partition pins only (input, hold and output buffers and their diodes on the scan, serializer and link pins), and are listed as pin buffers. A flop is clocked in every cycle when its clock pin toggles at the rate of its root, and a gating candidate when its output then changes in fewer than 1% of those cycles.

Groups
------

At 125 MHz, typical corner, in mW. ``u_port0`` is one partition, and the four partitions sum to 199.209 mW (121.920 mW of standard cells).

.. list-table::
   :header-rows: 1

   * - Group
     - Block: switching, internal, leakage
     - Block
     - Top
     - ``u_port0``
   * - clock roots and entry cells
     - 0, 0.049, 0
     - 0.049
     - 0.019
     - 0.007
   * - RTL clock gates
     - 0, 0.157, 0
     - 0.157
     - 0
     - 0.039
   * - clock tree buffers and inverters
     - 0, 10.512, 0.001
     - 10.514
     - 1.312
     - 2.300
   * - clock nets
     - 16.298, 0, 0
     - 16.298
     - 2.546
     - 3.437
   * - flop clock pins
     - 0, 66.870, 0
     - 66.870
     - 6.724
     - 15.031
   * - register data
     - 6.760, 15.860, 0.011
     - 22.630
     - 1.374
     - 5.323
   * - combinational logic
     - 12.126, 6.246, 0.011
     - 18.382
     - 1.007
     - 4.346
   * - standard cells
     - 35.184, 99.694, 0.023
     - 134.901
     - 12.981
     - 30.484
   * - memories
     - 0, 111.205, 0.002
     - 111.208
     - 33.918
     - 19.329
   * - total
     - 35.184, 210.899, 0.025
     - 246.109
     - 46.900
     - 49.813

At 115 MHz the same groups read 0.045, 0.145, 9.675, 14.999, 61.536, 20.821 and 16.914 mW for the block (124.135 mW of standard cells), memories 102.329 mW and a total of 226.463 mW. The top reads 43.154 mW (11.947 mW of standard cells) and ``u_port0`` 45.850 mW (28.057 mW).

The clock network and the flops' clock pins take 93.9 of the block's 134.9 mW of standard cells at 125 MHz. The timer charges 43.4 fJ per clocked flop and cycle (66.870 mW over 12,331 flops at 125 MHz), not the 26 fJ of the plan. That is about the sum of the clock pin's hold-state table and its table without a condition in the typical Liberty (about 21.5 and 21.9 fJ per cycle at a 0.1 ns slew), which the timer appears to add. Sign-off's power check runs the same engine, so the saving of a gated flop is counted at this rate too.

Units
-----

At 125 MHz, typical corner, in mW, with the 115 MHz total beside. Clock is the unit's own clock cells and nets, pins its flops' clock pins. The tree buffers and their nets form the clock tree unit.

.. list-table:: ``u_port0``
   :header-rows: 1

   * - Unit
     - Total
     - Clock, pins, data, logic, memories
     - Flops, clocked in every cycle
     - Total at 115 MHz
   * - ``g_lane[*].u_table``
     - 19.373
     - 0, 0, 0, 0.044, 19.329
     - 0, 0
     - 17.834
   * - ``g_lane[*].u_encoder``
     - 8.833
     - 0, 5.080, 1.639, 2.114, 0
     - 948, 948
     - 8.129
   * - ``g_lane[*].u_deskew``
     - 8.413
     - 0, 5.102, 1.767, 1.544, 0
     - 952, 952
     - 7.743
   * - clock tree
     - 5.731
     - 5.731, 0, 0, 0, 0
     - 0, 0
     - 5.276
   * - ``u_ctrl``
     - 2.640
     - 0, 1.716, 0.703, 0.221, 0
     - 320, 320
     - 2.430
   * - ``g_lane[*].u_os_insert``
     - 1.652
     - 0, 0.965, 0.431, 0.256, 0
     - 180, 180
     - 1.521
   * - ``u_cfg``
     - 1.414
     - 0, 1.348, 0.056, 0.011, 0
     - 251, 251
     - 1.301
   * - ``u_fifo``
     - 1.209
     - 0.041, 0.396, 0.657, 0.115, 0
     - 569, 41
     - 1.113
   * - ``u_link_rx``
     - 0.358
     - 0, 0.258, 0.066, 0.035, 0
     - 48, 48
     - 0.330
   * - clock gates and resets
     - 0.184
     - 0.011, 0.161, 0.004, 0.007, 0
     - 30, 30
     - 0.169
   * - ``fmt_port`` (own register)
     - 0.005
     - 0, 0.005, 0, 0, 0
     - 1, 1
     - 0.005
   * - spares
     - 0
     - 0, 0, 0, 0, 0
     - 68, 0
     - 0

.. list-table:: Top without its partitions
   :header-rows: 1

   * - Unit
     - Total
     - Clock, pins, data, logic, memories
     - Flops, clocked in every cycle
     - Total at 115 MHz
   * - ``g_context[*].u_mem``
     - 34.024
     - 0, 0, 0, 0.106, 33.918
     - 0, 0
     - 31.305
   * - ``g_context[*].u_context``
     - 5.662
     - 0, 4.151, 1.314, 0.197, 0
     - 772, 772
     - 5.211
   * - clock tree
     - 3.843
     - 3.843, 0, 0, 0, 0
     - 0, 0
     - 3.536
   * - ``u_cfg_stage*``
     - 1.819
     - 0, 1.803, 0.016, 0, 0
     - 336, 336
     - 1.674
   * - pin buffers
     - 0.683
     - 0, 0, 0, 0.683, 0
     - 0, 0
     - 0.629
   * - ``u_regs``
     - 0.485
     - 0, 0.477, 0.008, 0, 0
     - 448, 89
     - 0.447
   * - clock gates and resets
     - 0.360
     - 0.034, 0.288, 0.019, 0.020, 0
     - 62, 49
     - 0.332
   * - ``u_loader``
     - 0.023
     - 0, 0.005, 0.017, 0, 0
     - 187, 1
     - 0.021
   * - ``u_axi``, spares
     - 0
     - 0, 0, 0, 0, 0
     - 111 and 94, 0
     - 0

Gating candidates
-----------------

Of the block's 15,478 flops, 12,331 are clocked in every cycle of the workload window at 125 MHz, and 6,821 of those change in fewer than 1% of its cycles, with 36.589 mW at their clock pins (33.671 mW at 115 MHz, where the counts are the same). The window plays 8b/10b only, so registers that change only in another coding or at another setting also hold in it, and these counts are activity in one window, not registers proven to hold through every pattern.

.. list-table:: At 125 MHz, typical corner
   :header-rows: 1

   * - Unit
     - Candidates
     - Their clock pins (mW)
   * - ``u_port0``: ``g_lane[*].u_encoder``, ``g_lane[*].u_deskew``, ``u_cfg``, ``u_ctrl``
     - 568, 476, 247, 122
     - 3.044, 2.551, 1.326, 0.654
   * - ``u_port0``: ``g_lane[*].u_os_insert``, clock gates and resets, ``u_link_rx``, others
     - 30, 30, 25, 2
     - 0.161, 0.161, 0.134, 0.010
   * - ``u_port0``, all
     - 1,500
     - 8.042
   * - four partitions
     - 6,008
     - 32.223
   * - top: ``g_context[*].u_context``, ``u_cfg_stage*``, ``u_regs``, clock gates and resets, ``u_loader``
     - 340, 336, 89, 47, 1
     - 1.828, 1.803, 0.477, 0.253, 0.005
   * - top, all
     - 813
     - 4.366

The registers named in the plan's first fix, the partitions' ``u_cfg`` and the top's ``u_cfg_stage*``, come to 1,324 candidates (988 and 336) with 7.108 mW at their clock pins, against the plan's estimate of about 1,200 flops and 4 mW at 26 fJ. The synchronizers among the clock gates and resets are not candidates, although their outputs rarely change.

Against sign-off
----------------

.. list-table:: Totals with memories, typical corner, in mW
   :header-rows: 1

   * - Level
     - Breakdown at 125 MHz
     - Sign-off at 125 MHz
     - Breakdown at 115 MHz
     - Sign-off at 115 MHz
   * - ``fmt_port``
     - 49.813 (``u_port0``)
     - 49.98 (S20)
     - 45.850
     - 45.99 (S21)
   * - ``squilla_fmt``
     - 246.109
     - 247.24 (S22)
     - 226.463
     - 227.49 (S23)

The breakdown reads 0.3% less for the partition and 0.45 to 0.46% less for the block at both grades. Sign-off counts each of the four partition copies at the power of the partition configuration's own run of ``u_port0`` (4 x 49.98 = 199.92 mW), where the breakdown sums the four instances (199.209 mW, 49.786 to 49.822 mW each). Its top thus carries 47.32 mW of its own (247.24 - 4 x 49.98) against the breakdown's 46.900 mW. The activity also differs: sign-off takes it from its own run of the bench, with the partitions as RTL at the top, over the window that run prints (84,421 to 91,781 ns at 125 MHz, 91,755 to 99,754 ns at 115 MHz), while the breakdown and the idle-power measure take it from the run of the final netlists over its own window (88,965 to 96,325 ns and 96,693.7 to 104,693.1 ns). Both windows are 920 core cycles of sustained traffic, started at different points of the pattern. How the difference divides between these causes was not measured, because sign-off's instance report was not in the rebuilt build folder.

1.32 V corner and idle
----------------------

.. list-table:: 125 MHz, in mW
   :header-rows: 1

   * - Run and corner
     - Standard cells
     - Memories
     - Block
     - Switching, internal, leakage
   * - workload, typical
     - 134.901
     - 111.208
     - 246.109
     - 35.184, 210.899, 0.025
   * - workload, 1.32 V
     - 166.102
     - 136.034
     - 302.136
     - 44.164, 257.916, 0.056
   * - idle, typical
     - 7.098
     - 0.179
     - 7.277
     - 1.398, 5.855, 0.024
   * - idle, 1.32 V
     - 8.756
     - 0.255
     - 9.011
     - 1.751, 7.203, 0.056

At 1.32 V the block draws 1.23 times its typical power, switching 1.26 times and internal power 1.22 times. The kit's 1.32 V views are characterized at -40 C (cells) and -55 C (memories), so their leakage is not a hot-case figure. In idle at 115 MHz, typical corner, the block draws 6.533 mW of standard cells and 0.165 mW of memories.

Runs and what was not run
-------------------------

``make power-breakdown-125``, ``make power-breakdown`` and ``make power-breakdown-125 POWER_CORNER=fast`` each ran one session for the workload run and one for the idle run, about 3.5 minutes each with 4 threads, and every session passed. Their reports are ``build/analysis/power-125/breakdown.txt`` and ``.csv``, ``breakdown-idle``, ``breakdown-fast`` and ``breakdown-idle-fast``, and ``build/analysis/power/breakdown`` and ``breakdown-idle``. The case ``make power-breakdown-case-dump`` gives the breakdown the idle dump cut short by ``tests/cases/cut_dump.awk`` and passes because the breakdown fails on the window check:

::

   dump from 30751.900 to 31811.657 ns, window 30751.900 to 36751.400 ns  FAIL
   FAIL  power breakdown, idle run at 8.695 ns, typ corner: 1 of 18 checks
   PASS  power breakdown from a dump cut short fails as it must

The 115 MHz grade was not run at the 1.32 V corner, and no corner hotter than 25 C was read. Glitch power is left out, as in every figure of the activity runs.
