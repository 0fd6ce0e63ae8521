P2 and T5: constraints after the tree, the divided clock and routing overflow
=============================================================================

These runs took both levels from the first whole sign-off (S1, S2) to layouts on which every timing, electrical and routing check of the sign-off command passes. Each row of the table below is one run of both levels in the same build, about two to three minutes a level at 8 threads. The figures are those of ``signoff run --only slack,electrical`` (with ``structure`` and ``crossings`` up to T5e) on the final layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top setup, hold (ns)
     - Partition setup, hold (ns)
     - Other misses
   * - S1, S2
     - first whole sign-off (runs P1, T4)
     - -0.592, +0.111
     - +0.689, +0.051
     - 8 chain outputs without port buffer, top 54.7%
   * - T5a
     - constraints read again after the tree, hold margin 0.05 ns, tree skew bounded, buffers on chain outputs
     - +0.028, +0.072
     - +1.240, +0.042
     - top 54.5%
   * - T5b
     - old port delays removed before the constraints are read again, top strip 5 rows taller
     - -0.249, +0.035
     - +1.127, +0.048
     - 14 chain inputs without port buffer
   * - T5c
     - buffers on chain inputs, divider register clocked from the root of the tree
     - +0.427, -0.928
     - +1.158, +0.031
     -
   * - T5d
     - the divider's other loads behind a buffer
     - +0.423, +0.038
     - +1.158, +0.031
     - slew 2.611 ns at the top (limit 2.507)
   * - T5e
     - repairs keep 20% of slew and load limits in hand
     - +0.577, +0.059
     - +1.157, +0.033
     -
   * - T5f
     - antenna diodes at the partitions' nets
     - (flow only) 0 WNS
     - unchanged
     - global route overflow 82 (partition), 26 (top)
   * - T5g
     - table pitch 32 rows, no routing tracks kept back
     - -0.239, not read
     - not read
     - no overflow; top slew 2.77 ns and load 319 fF over their limits
   * - T5h
     - repair again on the routed layout's extraction
     - -0.138, +0.050
     - not read
     - top slew 2.57 ns, load 307 fF
   * - T5i
     - repeaters every 400 um after the tree
     - -0.285, +0.027
     - +0.715, +0.081
     -
   * - T5j
     - the router's sign-off aim with its crosstalk terms
     - -0.123, +0.076
     - +1.245, +0.093
     - memory address pin slew 0.70 ns (limit 0.60)
   * - T5k
     - no aim, 0.5 ns setup margin at the top
     - -0.296, +0.044
     - +1.186, +0.068
     -
   * - T5l
     - aim of 12% on late data, no crosstalk terms, fixed port budgets
     - +0.050, +0.044
     - +1.051, +0.050
     - memory address pin slew 0.63 ns
   * - P2, T5
     - a buffer at each memory address pin
     - +0.041, +0.050
     - +1.051, +0.050
     - none; flat timing -0.149 ns on four partition chain inputs

Constraints after the tree
--------------------------

Every port budget counts from the mean clock arrival of its clock (``at_mean_arrival``), which is the ideal clock until the tree exists. The flow repaired once before the tree and never read the constraints again, so after the tree every input seemed late by the tree's latency. ``flow/common/post_cts.tcl`` now sets ``::clock_tree_built``, reads the level's constraints again and repairs setup and hold at the slow and fast corners with a 0.05 ns hold margin (``SKIP_CTS_REPAIR_TIMING``, ``POST_CTS_TCL``).

In T5a the chain inputs at the top still carried six hold cells each (3.7 ns on ``scan_in[1]``). The chain ports take their delays with ``-add_delay``, once for each root, so the delays against the ideal clock stayed beside the new ones:

::

   set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {scan_in[1]}]
   set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {...address[0]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[1]}]

The hook now removes every port delay before it reads the constraints.

The divided clock
-----------------

T5b failed setup from ``cfg_clk`` registers into ``core_clk`` registers:

::

   Startpoint: u_regs.part_target[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by cfg_clk)
   Endpoint: u_regs.bridge_rdata[19]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by core_clk)
        2.0928 ^ u_divider.toggle$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3.8001 ^ u_regs.part_target[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
       -0.2488   slack (VIOLATED)

The tree builder balanced the divider register against the other ``core_clk`` registers, so the ``cfg_clk`` tree started where the ``core_clk`` tree ends, and ``cfg_clk`` reached its registers about 1.9 ns after ``core_clk``. In T4 the same register had been placed 1.2 mm from its bypass mux (the tree builder moves the mux to the middle of its loads), which gave 4.4 ns of ``cfg_clk`` insertion. The divider register and its mux are now placed beside the ``core_clk`` pin with the root gates and held there (``flow/common/root_gates.tcl``), and after the tree the register is clocked from the net of the mux's clock input, the root of the tree. ``cfg_clk`` insertion fell to 2.28 ns and its registers come within 0.4 ns of the ``core_clk`` registers.

The register's output is part of the ``cfg_clk`` path, where hold repair adds nothing, so in T5c its scan successor, clocked a tree later, missed hold by 0.928 ns. Its loads other than the mux now sit behind a buffer, whose output net hold repair can pad (T5d).

Routing overflow
----------------

T5f had no detailed routing violation, but global routing left an overflow of 82 tracks at the partition, in the channel under a table (``Metal3`` and ``Metal5``, horizontal) and 26 at the top on ``TopMetal1`` under a vector memory's pins. The routing cells are 7.2 um, and the platform keeps 5% of every layer back, which takes a whole track from each cell: a third of ``TopMetal1``, whose resource rose from 25,632 to 41,712 once nothing was kept back. ``flow/common/fastroute.tcl`` keeps no track back, and the table pitch grew from 30 to 32 rows (a 56.6 um channel). Both levels then routed globally with no overflow and in detail with no violation.

Long nets at the top
--------------------

With the overflow gone, T5g missed setup and the slew and load limits on nets that the flow had passed. The worst path ran from a partition's ``cfg_ack`` over 2 mm of top-level wire:

::

     2   61.4850    0.3913    1.9389    2.7533 ^ u_port3/cfg_ack (fmt_port)
     1  553.4240    0.2277    0.3087    3.0620 v rebuffer5320/Y (sg13g2_inv_8)
     1   95.6729    0.8490    1.8133    4.8754 ^ rebuffer5321/Y (sg13g2_inv_1)
                                      -0.2386   slack (VIOLATED)

A repair on the routed layout's own extraction (``tools/routed_repair.tcl``, after detailed routing) halved the miss, and cutting every net over 400 um with repeaters after the tree cleared the slew and load misses (T5i). The paths that still missed were the register bridge's select nets, driven by size-1 cells into 120 to 150 fF. The router's timing of the same path on the same parasitics read +0.239 ns where sign-off read -0.296 ns. Sign-off reads the slow corner with the extraction rules' capacitance times 1.12, and these paths are mostly wire load. A setup margin of 0.5 ns alone did not move the repair (T5k), because the router did not see those paths as critical. The router's sign-off aim with its crosstalk terms read the top 1.8 ns short and overshot (T5j). An aim of 12% on late data, without crosstalk and with the port budgets fixed, met setup at sign-off (T5l). The one slew miss left was a vector memory address pin (0.63 ns against 0.60 ns), and each address pin now has a buffer in the row below the memory.

Other changes
-------------

- Chain ports: the flow buffers the ports before the chains are stitched, so the stitch now places a buffer beside each chain's input and output pin.
- Slew: T5d had a 2.611 ns slew at the slow corner, over the 2.507 ns limit, on a net that the flow had passed by its own estimate. Repairs now keep 20% of slew and load limits in hand.
- Utilization: T5a read 54.5% at the top. The top's strip has 89 rows instead of 84, and the final layout reads 53.50% with the antenna diodes and the memory address buffers.
- Antenna diodes: 3,420 diodes at the partitions' nets, placed before the top's global route, because the partition's abstract carries no antenna values.
- Stage stamps now count the level's settings at every stage. Before, a setting of a later stage (the slew margin) left the stamps unchanged and the stage was not redone.

Not run
-------

The kit's antenna deck in its stricter form, which counts the partitions' nets across the abstract's edge, was not run on the merged GDS here. It was run later on P2 and T5 with no violation (run N1 in *N1 to N3: the stricter antenna deck on P2 and T5*).
