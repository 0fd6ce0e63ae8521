P2 and T5: constraints after the tree, the divided clock and routing overflow
=============================================================================

These runs took both levels from the first whole sign-off (S1, S2) to layouts on which every timing, electrical and routing check of the sign-off command passes. Each row of the table below is one run of both levels in the same build, about two minutes each at 8 threads. The figures are those of ``signoff run --only slack,electrical,structure,crossings`` on the final layout, and of ``scripts/check_outline.tcl``.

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
   * - P2, T5
     - table pitch 32 rows, no routing tracks kept back
     - +0.539, +0.069 (run S4)
     - +0.967, +0.042 (run S3)
     - none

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

Other changes
-------------

- Chain ports: the flow buffers the ports before the chains are stitched, so the stitch now places a buffer beside each chain's input and output pin.
- Slew: T5d had a 2.611 ns slew at the slow corner, over the 2.507 ns limit, on a net that the flow had passed by its own estimate. Repairs now keep 20% of slew and load limits in hand.
- Utilization: T5a read 54.5% at the top. The top's strip has 89 rows instead of 84, and the final layout reads 53.13% with the antenna diodes.
- Antenna diodes: 3,420 diodes at the partitions' nets, placed before the top's global route, because the partition's abstract carries no antenna values.
- Stage stamps now count the level's settings at every stage. Before, a setting of a later stage (the slew margin) left the stamps unchanged and the stage was not redone.

Not run
-------

The kit's antenna deck in its stricter form, which counts the partitions' nets across the abstract's edge, was not run on the merged GDS.
