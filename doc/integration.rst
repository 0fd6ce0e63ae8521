Squilla-FMT integration
=======================

Squilla-FMT is delivered as the hard block ``squilla_fmt``, which contains four placed copies of the port partition ``fmt_port``. The pin ASIC carries two blocks, one for each 16-channel bank, and each block has its own clocks, reset, configuration slave and vector stream. Ports, registers and line formats are defined in *Squilla-FMT interface*, and sizes and targets in *Squilla-FMT specification*. This manual gives what the chip needs to place, supply, clock, reset and time the block.

This manual describes release 2.5, which ships two blocks built from the same sources on the partition layout P9: ``squilla_fmt`` (layout T17), whose outline, pins, partition footprint, channels, function, registers and budgets at the chip are those of releases 1.1 to 2.3, and whose ``VDD`` supply straps stand 3.0 um further north than in those releases (section Pins), and the derivative ``squilla_fmt_1k`` with 1,024-word vector memories (layout D15, section The 1K derivative), whose ``VDD`` straps moved in the same way. The move sets the two straps of each TopMetal2 pair 5.0 um apart, as the kit's layout rule TM2.bR asks beside a line wider than 5.0 um; in releases 1.1 to 2.3 they stood 2.0 um apart and broke it. Release 2.5 keeps release 2.4's grid and repairs hold once, on the routed layout's extraction, which leaves the rows over the partitions' north edges within the specification's placement density (section Known limitations). Both tops hold the partition's budgets in their own constraints. The same GDS, netlists and views of a block serve both speed grades, and only the constraints differ. Releases 2.4, 2.3, 2.2, 2.1, 2.0, 1.2, 1.1 and 1.0 are built from their own commits (af917a4, 9072517, 2980c81, 447bd05, 2ab65b6, c42d89c, 30ca393, 93a0812), and their manual is this one at those commits. Where a section below gives figures of T11, release 2.1's top, it says so; T17 keeps T11's outline, pins and the place of its ``VSS`` straps, and the figures of P9, T17 and D15 are in the README's section Release 2.5 and ``runs/t17_d15.rst``.

Every figure names the run that produced it. S28 to S31 are the sign-off runs on P8 and T11, one for each configuration: ``fmt_port-125`` (S28) and ``fmt_port`` (S29), ``squilla_fmt-125`` (S30) and ``squilla_fmt`` (S31). Their records, and the figures of ``make clock-reports``, ``make outlines``, ``make spares``, ``make flat-timing``, ``make flat-timing-125``, ``make idle-power``, ``make idle-power-125``, ``make power-breakdown``, ``make power-breakdown-125``, ``make scan-shift``, ``make handoff-check`` and ``make partition-budgets`` on the same layouts, are in ``runs/p8_t11_release.rst`` (run B2 is the breakdown). The reset and restart cycle counts come from the restart records of each grade, ``runs/restart.rst`` (115 MHz) and ``runs/restart_125.rst`` (125 MHz), taken again on the RTL of release 2.1 (commit 0823f38), where every traced event falls in the same cycle as on release 2.0. Figures that rest on the partition's abstract rather than on its layout are marked as estimates.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz grade
     - 125 MHz grade
   * - ``core_clk``
     - 8.695 ns
     - 8.000 ns
   * - ``cfg_clk``, divided by two on the block
     - 17.39 ns (57.5 MHz)
     - 16.000 ns (62.5 MHz)
   * - ``port_clk0`` to ``port_clk3``, each from its own serializers
     - 100 to 115 MHz
     - 100 to 125 MHz
   * - port rates at which the stop detector is correct
     - 7.7 to 191.7 MHz
     - 8.3 to 208.3 MHz
   * - lane rate
     - 4.6 Gb/s (4.6003 in S31)
     - 5.0 Gb/s (5.0000 in S30)
   * - constraints of the hand-off, ``func`` and ``shift``
     - ``squilla_fmt_func_115.sdc``, ``squilla_fmt_shift_115.sdc``
     - ``squilla_fmt_func_125.sdc``, ``squilla_fmt_shift_125.sdc``
   * - sign-off of the block (the partition's run)
     - S31 (S29)
     - S30 (S28)

The chip times the block with the constraints of the grade at which it runs its clocks. The two functional files differ only in the periods and the setup uncertainty (3% of each period, 0.261 and 0.240 ns, twice that on ``cfg_clk``), since each is the grade's file (``constraints/grade_115.sdc`` or ``constraints/grade_125.sdc``) read ahead of the block's own constraints. The shift files are the same at both grades, 25 MHz on every root. The port budgets in nanoseconds, hold uncertainty and every physical view are the same at both grades, and so are the reset and restart sequences in cycles but for one edge (Chip reset). A port clock must stay inside its grade's range, for which the block is timed. The stop detector meets its table of stop lengths (Reset and clock stop) over the wider range given above (*Squilla-FMT specification*, section "Port-rate range of the detector").

Two blocks on the chip
----------------------

Both blocks are the same GDS and use the same views. They share no signal, so the chip times each one alone, and no path runs between them. Each block takes ``core_clk`` from the chip clock pin and its four port clocks from the transmit PLLs of its own 16 serializers. Each needs its own AXI4-Lite master and pattern DMA stream, and its own ``rst_n``, ``test_mode`` and ``scan_en``, which may be driven from shared chip signals. The serializers face the south edge of the block, so each block is placed with its south edge toward its bank of serializers.

The 1K derivative
-----------------

``squilla_fmt_1k`` is the same block with vector memories of 1,024 words per port, for patterns of up to 1,024 words in one load. It has the ports, clocks, speed grades, modes, port budgets and constraint files of ``squilla_fmt`` and places the same partition, P9. Software tells the two apart by ``CONFIG``, which reads 0x00000A44 in the derivative and 0x00000944 in ``squilla_fmt``, and the address fields ``CTX_START``, ``CTX_END``, ``LOOP_START``, ``LOOP_END`` and ``LOAD_ADDR`` hold ten bits instead of nine (*Squilla-FMT interface*, section "Register map"). Each vector memory is two 512x64 banks behind a multiplexer, so a read costs about what it costs in ``squilla_fmt``, and the read keeps less setup margin at 125 MHz (Known limitations).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``squilla_fmt``
     - ``squilla_fmt_1k``
   * - words per vector memory
     - 512
     - 1,024
   * - macros
     - 4 vector memories, 16 symbol tables in the partitions
     - 8 vector banks, 16 symbol tables in the partitions
   * - die (um)
     - 3,608.64 x 1,765.26, 2.044:1
     - 3,769.92 x 2,033.64, 1.854:1
   * - core (um)
     - 3,599.04 x 1,757.70, at (4.80, 3.78)
     - 3,760.32 x 2,026.08, at (4.80, 3.78)
   * - partition k, R0
     - at (14.40 + k x 900.00, 22.68)
     - at (95.04 + k x 900.00, 22.68)
   * - layout
     - T17
     - D15

Only the addressed bank of a vector memory is enabled in a read or a write, so the derivative draws about the power of ``squilla_fmt``, and its eight banks leak twice what four memories leak. Both were measured as in Supply with the typical extraction (``make squilla_fmt-power-breakdown-125``, ``make squilla_fmt_1k-power-breakdown-125`` and the same at 115 MHz), on the final netlists of T17 and D15 at the typical corner and of T15 and D13 at the 1.32 V corner (``POWER_CORNER=fast``), which was not run again on T16, D14, T17 or D15.

.. list-table:: Power per block, mW
   :header-rows: 1

   * - Run
     - ``squilla_fmt``, 125 MHz
     - ``squilla_fmt_1k``, 125 MHz
     - ``squilla_fmt``, 115 MHz
     - ``squilla_fmt_1k``, 115 MHz
   * - full load, standard cells, typical
     - 115.65
     - 117.12
     - 106.42
     - 107.77
   * - full load, memories, typical
     - 111.21
     - 111.39
     - 102.33
     - 102.50
   * - idle, standard cells and its share of full load, typical
     - 5.37 (4.6%)
     - 5.75 (4.9%)
     - 4.94 (4.6%)
     - 5.29 (4.9%)
   * - idle, memories, typical
     - 0.18
     - 0.36
     - 0.17
     - 0.33
   * - full load, standard cells, 1.32 V (T15, D13)
     - 142.77
     - 144.52
     - 131.37
     - 132.99
   * - full load, memories, 1.32 V (T15, D13)
     - 136.03
     - 136.31
     - 125.17
     - 125.43
   * - idle, standard cells and memories, 1.32 V (T15, D13)
     - 6.63 and 0.26
     - 6.95 and 0.51
     - 6.10 and 0.24
     - 6.39 and 0.47

In the derivative every south-edge pin stands 80.64 um further east than in ``squilla_fmt``, at the same place relative to its partition, and the north-edge pins keep their order over their partitions. Its supply straps follow the same rule as those of ``squilla_fmt`` over its taller core: 51 of each net, ``VSS`` centred at y = 5.78 + 40k um and ``VDD`` at y = 16.78 + 40k um (k = 0 to 50). ``make handoff`` writes the derivative's pin table beside its LEF (``build/handoff/squilla_fmt_1k/squilla_fmt_1k_pins.rst``), and its views carry the level's name (``squilla_fmt_1k.lef``, ``squilla_fmt_1k_slow.lib`` and so on). The constraint files of the derivative are those of ``squilla_fmt``.

Outline and pins
----------------

The figures of this section are those of layout T11 with partition P8, from the tables that ``make handoff`` writes beside the LEF (``build/handoff/LEVEL/LEVEL_pins.rst``), and they equal those of releases 1.1, 1.2 and 2.0. The strap pitch was read from the same LEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Layout
   * - ``squilla_fmt``
     - 3,608.64 x 1,765.26
     - 3,599.04 x 1,757.70, at (4.80, 3.78)
     - T11
   * - ``fmt_port``
     - 879.84 x 1,338.12
     - 870.24 x 1,330.56, at (4.80, 3.78)
     - P8

The block's die is 2.044:1, width over height (``make outlines``). Partition k is placed in R0 at (14.40 + k x 900.00, 22.68) um, so the channels between partitions are 20.16 um wide. The origin is the lower left corner of the die, and the block is delivered in R0. Every signal pin is a Metal4 pin of 0.2 x 0.72 um on the die edge. Positions are pin centres along the edge, from the west or south corner.

.. list-table:: Pins of ``squilla_fmt`` (T11)
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``core_clk``
     - 1
     - north
     - Metal4
     - 1804.32
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``cfg_clk_phase``
     - 4
     - north
     - Metal4
     - 1836.48 to 1848.96
   * - ``s_axi_*``
     - 114
     - north
     - Metal4
     - 1405.92 to 1772.64
   * - ``vec_*``
     - 69
     - north
     - Metal4
     - 1919.52 to 2202.24
   * - ``scan_in[71:0]``
     - 72
     - north
     - Metal4
     - 360.96 to 3147.36
   * - ``scan_out[71:0]``
     - 72
     - north
     - Metal4
     - 470.88 to 3247.68
   * - ``port_clk0`` to ``port_clk3``
     - 4
     - south
     - Metal4
     - 454.56 to 3154.56, one under the middle of each partition
   * - ``ser0_data``, ``ser0_mask``
     - 320
     - south
     - Metal4
     - 23.52 to 885.12
   * - ``ser1_data``, ``ser1_mask``
     - 320
     - south
     - Metal4
     - 923.52 to 1785.12
   * - ``ser2_data``, ``ser2_mask``
     - 320
     - south
     - Metal4
     - 1823.52 to 2685.12
   * - ``ser3_data``, ``ser3_mask``
     - 320
     - south
     - Metal4
     - 2723.52 to 3585.12
   * - ``VDD``
     - 44
     - east-west straps over the core
     - TopMetal2
     - 6 um wide, 40 um pitch, centred at y = 16.78 + 40k um (k = 0 to 43)
   * - ``VSS``
     - 44
     - east-west straps over the core
     - TopMetal2
     - 6 um wide, 40 um pitch, centred at y = 5.78 + 40k um, 5 um below the ``VDD`` strap of its pair

The serializer pins of port k lie under partition k, with the lanes in order from west to east, so the 16 lanes of a bank are in order along the south edge. The partitions' own chain ports (chains 8 to 71) lie over their partitions on the north edge, and the top's chains 0 to 7 lie with the other north pins.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for its supply straps only. Its LEF abstract obstructs Metal1 to TopMetal2 over the whole outline, so chip signals are not routed over the block, and the chip's grid joins the straps where they are pins.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal (1.08 V at the slow corner), and ground ``VSS``. Both are brought in on the 44 TopMetal2 straps of each net that cross the block from west to east. The top's grid carries them down to TopMetal1 and to the partitions' TopMetal1 supply pins, and the partitions' grids carry them to Metal5 and Metal1.

The specification's static IR-drop limit of 3% per rail is the block's own, from its TopMetal2 straps to the cells. It is shared between the levels as 2% inside a partition and 1% in the top's grid, because the two drops add. The drop that the chip's grid adds on the way to the straps is not part of these 3%, so the chip must hold it within its own budget, and the cells see the sum of the two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 125 MHz
     - 115 MHz
     - Run
   * - static IR drop in a partition
     - 2%
     - 0.228% (2.74 mV)
     - 0.210% (2.52 mV)
     - S28, S29
   * - static IR drop in the top's grid
     - 1%
     - 0.092% (1.10 mV)
     - 0.084% (1.01 mV)
     - S30, S31
   * - power of one partition over the workload window, tables included
     -
     - 45.45 mW
     - 41.82 mW
     - S28, S29
   * - power of the block over the workload window, memories and partitions included
     -
     - 226.04 mW
     - 207.99 mW
     - S30, S31

Both IR figures were read with every TopMetal2 strap fed along its length, which is how the chip's grid must join them, and at each grade's own power. The top's figure counts each partition at the power of the partition's run of the same grade. A block fed only at the east and west ends of its straps would drop about 0.45% in the top grid, by the estimate in the top's power grid script (``flow/squilla_fmt/pdn.tcl``) at release 1.1's power. That case was not measured. Sign-off takes the window of sustained traffic that the bench prints in its own run (84,421 to 91,781 ns at 125 MHz, 91,755 to 99,754 ns at 115 MHz). The 226.04 mW of S30 is the figure to size the chip's grid with at 125 MHz, and 207.99 mW at 115 MHz.

The chip's thermal budget takes the power of the block at full load and in idle at the typical corner and at the kit's 1.32 V corner. Full load is the testbench's ``workload`` run, sustained traffic on all 16 lanes in 8b/10b with scrambling, over its measured window of 920 ``core_clk`` cycles. In 128b/130b the encoders' block and gearbox registers clock in every cycle, which adds about 2 mW per partition at 125 MHz by the clock-pin power of their 372 flops (run B1), so a chip that runs 128b/130b should add about 8 mW per block to the full-load figures. This is an estimate: no bench run measures power over 128b/130b traffic. Idle is the ``idle`` run, every clock running and no pattern playing. The figures below come from ``make power-breakdown-125`` and ``make power-breakdown`` on the final netlists with the typical extraction (run B2), at the typical corner and with ``POWER_CORNER=fast``, which reads the kit's 1.32 V Liberty of the cells (-40 C) and memories (-55 C).

.. list-table:: Power per block and per partition, mW
   :header-rows: 1

   * - Run
     - 125 MHz, typical
     - 125 MHz, 1.32 V
     - 115 MHz, typical
     - 115 MHz, 1.32 V
   * - full load, block, standard cells
     - 113.62
     - 140.32
     - 104.55
     - 129.12
   * - full load, block, memories
     - 111.21
     - 136.03
     - 102.33
     - 125.17
   * - full load, block, total
     - 224.83
     - 276.36
     - 206.88
     - 254.30
   * - full load, one partition, standard cells and tables
     - 25.95 and 19.33
     - 32.04 and 23.30
     - 23.88 and 17.79
     - 29.49 and 21.45
   * - idle, block, standard cells
     - 5.54 (4.9% of full load)
     - 6.89
     - 5.10 (4.9%)
     - 6.34
   * - idle, block, total
     - 5.72
     - 7.14
     - 5.26
     - 6.57
   * - idle, one partition, standard cells
     - 0.72
     - 0.89
     - 0.66
     - 0.82

The idle ratio is the specification's limit of 15% at the typical corner (``make idle-power-125``, ``make idle-power``). The 1.32 V Liberty is characterized cold, so its leakage, about 0.02 mW per block at 25 C, is not a hot figure. Sign-off's block power (S30) is 0.5% above the breakdown's 224.83 mW because it counts each partition at the partition's own run and takes its activity from its own bench run. All figures leave out glitch power, because their activity comes from runs without cell delays.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Source and relation
   * - ``core_clk``
     - 115 MHz (8.695 ns) or 125 MHz (8.000 ns), by grade
     - 25 MHz (40 ns)
     - chip clock pin, shared with the AXI4-Lite master and the pattern DMA
   * - ``port_clk0`` to ``port_clk3``
     - 100 to 115 MHz or 100 to 125 MHz, by grade, timed at the core period
     - 25 MHz (40 ns)
     - transmit PLL of the port's serializers, asynchronous to ``core_clk`` and to each other

``cfg_clk`` (57.5 or 62.5 MHz) is made inside the block by dividing ``core_clk`` by two, and the chip does not provide it. The AXI4-Lite master runs on ``core_clk`` and follows ``cfg_clk_phase`` as described in *Squilla-FMT interface*, section "Ports of squilla_fmt". Each port clock may stop and restart at any time, without notice to the block and without a reset (see Reset and clock stop).

The block's clock insertion is inside the timing arcs of its Liberty views, which time every port against the clock edge at the block pin. The chip therefore balances the block's clock pins against its own registers, and not the block's sinks. The insertion from the block pin to the block's registers and memories is given below with the spread of each domain's sinks (skew). The figures are in nanoseconds and the same at both grades, since the layout is one.

.. list-table::
   :header-rows: 1

   * - Clock, from its block pin
     - Sinks at slow (ns)
     - Sinks at fast (ns)
     - Run
   * - ``core_clk`` to the top's sinks, memories included
     - 1.731 to 2.036
     - 0.666 to 0.799
     - ``make clock-reports`` on T11
   * - ``core_clk`` to the partitions' sinks
     - 1.823 to 1.981
     - 0.702 to 0.777
     - ``make clock-reports`` on T11 with P8
   * - ``cfg_clk``, from ``core_clk``
     - 2.326 to 2.412
     - 0.840 to 0.912
     - ``make clock-reports`` on T11
   * - ``port_clk<k>``, partition k's sinks
     - 1.102 to 1.379
     - 0.426 to 0.528
     - ``make clock-reports`` on T11 with P8

The four vector memories are the earliest sinks of ``core_clk`` at the top: their clock pins are built 0.2 ns ahead of the tree, which gives their read into the capture registers the time that the macro's access takes at 125 MHz (*Squilla-FMT specification*, section "Memory read paths"). ``port_clk<k>`` reaches partition k's pin 0.018 ns after the block pin at the slow corner, and ``core_clk`` reaches the partitions' pins 0.841 to 0.929 ns after it. The specification's limits are 0.6 ns of skew in a domain (0.305 ns measured at the top's ``core_clk``, memories included, 0.277 ns at a partition's ``port_clk``), 0.8 ns for ``core_clk`` across top and partitions (0.251 ns), and an insertion of 3.0 ns to top sinks and 5.1 ns to partition sinks. Every clock tree starts at a root gate beside its pin, so a stopped or idle domain draws no clock power behind the gate. The register gates of release 2.1 sit inside the trees, by their registers, and are balanced with the rest of their tree.

Port budgets
------------

The input delay is the part of the period that the chip uses before the block's pin, and the output delay the part it uses after it. The block's constraints count them from the mean arrival of the clock at the block's port registers, as the sign-off command does, so the chip sees them against the clock at the block pin plus that arrival, which lies within the range of the domain's sinks in the table above. These are the specification's budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock in ``func``
     - Input delay
     - Output delay
     - Driver and load
   * - AXI4-Lite
     - ``s_axi_*``
     - ``cfg_clk``
     - 0 to 8.7 ns
     - 0 to 8.7 ns
     - ``sg13g2_buf_4``, 10 fF
   * - vector stream
     - ``vec_*``
     - ``core_clk``
     - 0 to 3.9 ns
     - 0 to 3.9 ns
     - ``sg13g2_buf_4``, 10 fF
   * - configuration phase
     - ``cfg_clk_phase``
     - ``core_clk``
     -
     - 0 to 3.9 ns
     - 10 fF
   * - serializers
     - ``ser<k>_data``, ``ser<k>_mask``
     - ``port_clk<k>``
     -
     - 0 to 3.5 ns
     - 10 fF
   * - scan chains
     - ``scan_in``, ``scan_out``
     - the chain's root
     - 0 to 3.9 ns
     - 0 to 3.9 ns
     - ``sg13g2_buf_4``, 10 fF

The ``cfg_clk`` edge of the AXI4-Lite budget is the ``core_clk`` edge that ends a cycle with ``cfg_clk_phase`` high. In ``shift`` every root runs at 40 ns, AXI4-Lite runs on ``core_clk``, and every functional port keeps its budget of 3.9 ns (3.5 ns on the serializers) against ``core_clk`` or its port clock. Every output is driven by a register, so no output changes before its clock edge. ``rst_n``, ``test_mode`` and ``scan_en`` are static in ``func`` and carry no budget. ``rst_n`` asserts asynchronously and its path is bounded by one period in each mode.

The block meets these budgets at the slow, typical and fast corners in both modes at both grades (S30, S31). The worst setup slack is +0.579 ns at 125 MHz and +1.253 ns at 115 MHz, between registers (a vector memory's read into its capture register), and the worst output setup slack +0.614 ns and +1.288 ns, on ``scan_out[28]`` from ``u_port1/scan_out[4]`` in ``func`` at the slow corner. The worst hold slack is +0.083 ns at both grades, on the input ``scan_in[64]`` to ``u_port3/scan_in[8]`` at the fast corner, and the worst output hold slack +0.147 ns, on ``s_axi_rdata[4]``. These figures time the partitions by their Liberty views and are estimates for paths that enter a partition. Flat timing with both levels' netlists and sign-off's extraction (``make flat-timing flat-timing-125`` on P8 and T11) reads setup +0.579 ns at 125 MHz and +1.253 ns at 115 MHz, hold +0.084 ns in ``func`` and +0.083 ns in ``shift``, recovery +2.124 and +2.798 ns and removal +0.219 ns, and none of its 288 paths from scan inputs and to scan outputs joins two root clocks. At the partition's own ports S28 and S29 read an output setup slack of +1.164 ns and +1.838 ns (``scan_out[2]``). The partition's scan ports are budgeted from the top's arrivals on T10 (*Squilla-FMT specification*, section "Partition budgets"), which does not change the block's budgets at the chip.

Reset and clock stop
--------------------

Chip reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and must stay low for at least 8 ``core_clk`` cycles (69.6 ns at 115 MHz, 64 ns at 125 MHz) with ``core_clk`` running. Every register clears as the reset asserts, so the length only covers the reset tree and the opening of the root gates. The release may be asynchronous to every clock, because each domain releases ``rst_n`` through its own two-stage synchronizer. The domains then leave reset in the order below, counted in edges after the release. The figures are those of the restart records of both grades, with ``rst_n`` held for exactly 8 cycles, made on the RTL of release 2.1 with the port clocks at 8.695, 9.087, 10.000 and 8.695 ns, and at 8.000, 8.600, 10.000 and 8.000 ns.

.. list-table::
   :header-rows: 1

   * - Event after the release of ``rst_n``
     - ``core_clk`` edges
     - Port-clock edges
   * - the top's ``core_clk`` domain leaves reset, the stream may be accepted
     - 2
     -
   * - each port domain leaves reset and starts training
     - 2
     - 2
   * - first rising edge of ``cfg_clk``
     - 3
     -
   * - the ``cfg_clk`` domain leaves reset, AXI4-Lite may answer
     - 5
     -
   * - ``LINK_UP`` of every context is set
     - 6, and 7 for the port at 100 MHz at the 125 MHz grade
     - 5

The AXI4-Lite slave holds its ready and valid outputs low until the ``cfg_clk`` domain has left reset, and ``vec_tready`` stays low until the ``core_clk`` domain has left reset. Each port sends ``TRAIN_COUNT`` training ordered sets after its release and then goes to electrical idle. A port whose clock is not running stays in reset until its clock runs, without holding up the others. Memory and table contents are undefined after ``rst_n`` and must be loaded again.

Port clock stop
~~~~~~~~~~~~~~~

The block sees a stop of a port clock through a detector on ``core_clk`` and resets that port by itself. The outcome depends on the length of the stop, counted in ``core_clk`` cycles from the last rising edge of the port clock before the stop to the first rising edge after it.

.. list-table::
   :header-rows: 1

   * - Stop length
     - Outcome
   * - up to 12 ``core_clk`` cycles (104 ns at 115 MHz, 96 ns at 125 MHz)
     - pause, the port goes on where it stopped
   * - 13 to 31 cycles (113 to 270 ns, 104 to 248 ns)
     - pause or restart, first training word not bounded
   * - 32 cycles (278 ns, 256 ns) or more
     - restart, first training word within 12 port-clock edges of the first returning edge

A serializer that stops its clock must therefore either restart it within 12 core cycles (104 ns at 115 MHz, 96 ns at 125 MHz) or keep it stopped for at least 32 (278 ns, 256 ns). During a stop that restarts the port, the block does the following, with the cycle counts of the restart records, which are the same at both grades (stops of 32 and 400 cycles beyond one port-clock period, both codings, deskew 79 UI on every lane, the other three ports sending):

.. list-table::
   :header-rows: 1

   * - Event
     - Measured
   * - the detector sets ``CLOCK_STOPPED`` in ``PORT_STATUS`` and asserts the port reset, ``link_up`` falls, a running context stops with ``ABORTED``
     - 19 ``core_clk`` cycles after the last port-clock edge
   * - the port reset is released while the clock is still stopped
     - after 8 cycles, 27 cycles after the last edge
   * - the port domain leaves reset
     - on the 2nd edge of the returning clock
   * - ``CLOCK_STOPPED`` clears
     - on the 3rd edge
   * - ``link_up`` rises and the context may be started again
     - on the 5th or 6th edge
   * - the first training word is on all four lanes
     - 7 edges in 8b/10b, 9 in 128b/130b, against 12

The specification allows up to 29 cycles for the detection and the reset, against the 27 measured, because the stop detector's synchronizer may take up to two more cycles. A clock that returns while the port reset is still held restarts the port later: a stop of 21 cycles, whose clock came back 6 cycles before the release, gave its first training word after 13 edges. Between the stop and ``link_up``, requests to the port's lane configuration and tables are refused with SLVERR, and its lane configuration, tables, memory and context registers are kept. The other three ports keep sending without a disturbed word, which the bench checks in every cycle.

Soft reset
~~~~~~~~~~

``SOFT_RESET`` resets one port from software, for a change of coding or deskew or to retrain a link. Software writes 1 to ``SOFT_RESET`` and reads ``PORT_STATUS`` until ``SOFT_RESET_BUSY`` is low. The partition closes the port's root gate before the reset asserts and opens it again with the reset held, so the write may come at any time. Between the closing of the gate and the reset, each lane of a port in training or a run repeats its last word, mask included, for up to 4 port-clock cycles after the word's own (*Squilla-FMT specification*, section "Soft reset"). In the restart record the port reset is held for 12 ``core_clk`` cycles, the port domain leaves reset on the 2nd port-clock edge after the release, and ``link_up`` rises 5 ``core_clk`` edges after the release. If the port clock is stopped, ``SOFT_RESET_BUSY`` stays high until the clock returns and the port has left reset. A context running on the port stops with ``ABORTED``.

Configuration sequence
----------------------

1. After ``rst_n``, read ``ID`` (0x53464D01) and ``CONFIG`` (0x00000944) to check the block and its size.
2. For each port, write ``PORT_CTRL``, ``SKIP_INTERVAL`` and ``DESKEW<l>``, then write ``SOFT_RESET`` and wait for ``SOFT_RESET_BUSY`` to clear. The reset is needed because the lanes use the coding and deskew settings directly, and the port then trains with the new values.
3. Load the symbol tables. For each entry, write word 0 and then word 1 of the same entry. The entry is written whole with word 1. An entry whose write is answered with SLVERR must be written again from word 0, because a port reset clears the staging register. On a running port in 8b/10b with ``SKIP_INTERVAL`` 0 or 1 a table access can be refused when the FIFO never runs empty, so software that changes such a port's tables checks each response and writes a refused entry again after the run.
4. Load the vector memories by the stream. Write ``LOAD_ADDR`` of port k, send the burst with ``vec_tdest`` = k and mark its last beat with ``vec_tlast``. A memory is loaded only while its context is stopped, because a beat for a running context's memory stalls the whole stream.
5. Write ``CTX_START``, ``CTX_END``, ``LOOP_START``, ``LOOP_END``, ``LOOP_COUNT`` and ``REPEAT`` of each context, then ``START`` in ``CTX_CTRL``. The context starts once its link is up and no burst into its memory is in progress. ``CTX_STATUS`` shows ``RUNNING``, then ``DONE`` or ``ABORTED``.
6. ``STOP`` makes the next word the last one. A context with ``REPEAT`` of 0 plays until it is stopped.

Every access to a partition's registers passes a register stage at the top, which adds two ``cfg_clk`` cycles at the AXI4-Lite ports. Accesses to the top's registers do not pass it. The time from an address to its response is not specified for a partition access (*Squilla-FMT interface*, section "Partition requests").

Addresses and fields are given in *Squilla-FMT interface*, sections "Register map" and "Port partition registers".

Scan and test mode
------------------

The block has 72 scan chains, 8 at the top and 16 in each partition, on ``scan_in[71:0]`` and ``scan_out[71:0]``, numbered as given in *Squilla-FMT interface*, section "Ports of squilla_fmt". Each chain lies in one clock domain. The chains of partition k are clocked by ``core_clk`` or by ``port_clk<k>``, and those of the top by ``core_clk`` or by ``cfg_clk``, which comes from ``core_clk`` in test mode. Every root shifts at 25 MHz (40 ns), with 3.9 ns of input and output budget on the chain ports. The longest chain holds 241 flops, at the top (``make scan-shift`` on P8 and T11), so a full load takes 241 shift cycles, 9.64 us at 25 MHz at both grades. The partitions' chains hold 190 to 211 flops.

With ``test_mode`` high every root gate is open, ``cfg_clk`` is taken from ``core_clk``, and every asynchronous reset follows ``rst_n`` directly. ``rst_n`` must therefore be held high during shift. ``scan_en`` selects shift. The register gates of release 2.1 take ``scan_en`` and not ``test_mode`` as their test enable: they open in shift, so every flop shifts at each edge, and with ``test_mode`` high and ``scan_en`` low they follow their enables as in functional use, so registers written in test mode keep their values between writes. A capture cycle after shift therefore loads a gated register only where its enable is high. In functional use the chip ties ``test_mode`` and ``scan_en`` low.

Spare cells
-----------

The block carries spare cells for metal-only changes on its base layers. Each partition holds 34 groups and the top 47, so that the block has 183 groups of 17 cells, and every row that holds logic lies within 150 um of a group (125.1 um in the partition and 144.8 um at the top, ``make spares`` on P8 and T11). A change inside the partition changes all four copies, since they are one layout. The plan and the group's content are given in *Squilla-FMT specification*, section "Spare cells".

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Names
     - Connections as delivered
   * - two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, ``sg13g2_buf_2``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - ``spare_<group>_<cell>_<copy>``, for example ``spare_12_nand2_1_0``
     - every input on a tie low, output open
   * - two ``sg13g2_sdfrbpq_1``
     - ``spare_<group>_sdfrbpq_1_<copy>``
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` on a tie low, ``RESET_B`` on a tie high, ``Q`` open
   * - four ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - ``spare_<group>_tielo_<k>`` on net ``spare_<group>_lo_<k>``, ``spare_<group>_tiehi_0`` on net ``spare_<group>_hi_0``
     - at most eight loads each, all of them spare inputs of the group

A change cuts a spare input's wire from its tie and joins the input to its new net, and joins the spare's output to the load that it drives. A spare flop belongs to no clock tree and no scan chain. A change that uses one joins ``CLK`` to a leaf of its domain's tree and ``RESET_B`` to that domain's synchronized reset, and leaves ``SCE`` low unless it also restitches a chain. Spare gates and ties are marked dont_touch in the delivered databases, the flops are not. ``make handoff`` writes ``LEVEL_spares.csv`` for each level, with each spare's instance, group, type, origin in um and orientation, and ``make handoff-check`` reads it back against the hand-off netlist and the final DEF. Release 2.0 uses no spare: the underrun flag, which release 1.2 made of 11 spares of the partition's groups 26 and 32, is synthesized logic since release 2.0, so every group of both levels is whole.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases into ``build/handoff/LEVEL/``, with ``build/handoff/manifest.csv``, which lists each file with its level, kind, corner, mode, grade, size and SHA-256 sum. None of them is kept in the repository, and the Makefile builds them from a checkout. ``make handoff-check`` reads each view back, and ``make handoff-cases`` shows that the read-back fails on a Liberty view with a renamed pin, an SDC that names a missing port, a SPEF without its clock nets, a SPEF of another corner, a LEF wider than its GDS, and a spare list with a retyped or a missing row. Both passed on P8 and T11.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout. The top's GDS holds the four partitions and the memories, with one top cell ``squilla_fmt``
   * - ``LEVEL.lef``
     - abstract with pins, supply straps and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and -40 C
   * - ``LEVEL.v``
     - netlist without physical-only cells, for timing and simulation. The top's netlist places ``fmt_port`` as a block, whose netlist is ``fmt_port.v``
   * - ``LEVEL_physical.v``
     - netlist with the fill, decap and antenna cells, which the SPEF names
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own nets. The top's nets end at the partition pins
   * - ``LEVEL_func_115.sdc``, ``LEVEL_shift_115.sdc``, ``LEVEL_func_125.sdc``, ``LEVEL_shift_125.sdc``
     - the level's constraints of each mode at each grade: the grade's file of ``constraints/`` followed by the level's functional constraints, and the level's shift constraints, which are the same at both grades. In a top's files the partition budgets are left out: the top's own constraints bound its share of each budget at the partition pins for its repairs, and end paths at the partition inputs there, while the hand-off files time the whole paths through the partitions' views, as the top's flat timing does. The top's layout meets every budget (Squilla-FMT specification, section "Partition budgets")
   * - ``LEVEL_pins.rst``
     - outline and pin table of the LEF, as in Outline and pins
   * - ``LEVEL_spares.csv``
     - the spare cells, as in Spare cells

The chip uses the top's views, ``squilla_fmt.*``, for both instances. The partition's views are needed only to time or simulate the block flat. The partition's LEF and Liberty are those that the top was built and signed off with. Each timing view serves both grades: it holds the layout's delays, checks and minimum periods, and no period of the constraints.

Each timing view was written in a session with its corner alone loaded, from the final layout and the functional constraints without ``set_driving_cell`` and ``set_case_analysis`` (a top's without its partition budgets, as its hand-off SDC files), so that no driving cell counts into the arcs and both modes can be timed on the same view. The top's views read that corner's hand-off SPEF. The parasitics are one extraction with the kit's rules and the cut-layer resistances that sign-off uses, written once for each corner with the wire capacitance scaled by the SPEF's capacitance unit, 1.12 at slow, 1 at typical and 0.88 at fast, as sign-off scales them.

To time the block at the chip, read the kit's LEF and Liberty, then ``squilla_fmt.lef`` and ``squilla_fmt_<corner>.lib``, and link the chip netlist. To time it flat, read the kit's views with both levels' netlists in place of the block's views, and annotate each level::

   read_verilog squilla_fmt_physical.v
   read_verilog fmt_port_physical.v
   link_design squilla_fmt
   read_spef squilla_fmt_slow.spef
   read_spef -path u_port0 fmt_port_slow.spef

with ``read_spef -path`` once for each of ``u_port0`` to ``u_port3``. The SDC files of the grade are then read against the netlist as they are. A simulation of the netlists needs the kit's cell and SRAM models, with ``FUNCTIONAL`` defined.

What ``make handoff-check`` reads back, on P8 and T11:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Held to
   * - LEF and Liberty, each corner, at each grade
     - the timer (OpenROAD) with a netlist that places the block: the top's netlist for ``fmt_port`` under the top's functional constraints of the grade, and a chip netlist of two ``squilla_fmt`` for the top, clocked at the grade's period
     - the netlist's ports, names and directions, in both views, the corner's voltage and temperature, VDD and VSS pins, a timing arc at every port that the netlist reads or drives, and setup and hold paths through every copy
   * - SDC, each mode at each grade
     - the timer, against the level's netlist
     - no warning, so no object that matches nothing
   * - SPEF, each corner
     - the timer with the netlist with physical cells (``read_spef``)
     - the corner's capacitance unit, no name outside the netlist, and every driven net annotated
   * - GDS
     - KLayout
     - one top cell named as the LEF macro, the LEF's size, and every macro and partition with its shapes
   * - spare list
     - Python, against the hand-off netlist and the final DEF
     - every spare of the layout listed, each with its type in the netlist, and with its type, origin and orientation in the layout

Every port is timed except the 36 partition inputs and 4 top inputs that the netlists never read (reserved lane-field bits, low address bits and unused strobes), which have no arc. In the partition's SPEF the 96 memory outputs that no net reads (bits 40 to 63 of its four symbol tables) and the 408 open outputs of its spare cells have no parasitics. In the top's SPEF the 564 open outputs of its spare cells have none.

Known limitations
-----------------

* ``squilla_fmt`` is not signed off. Its sign-off is OPEN on its mutant bar alone at both grades (S64, S65 on T17), with 25 of 30 mutants caught against a bar of 26, and ``signoff/pending`` gives the survivors and the attempts on them. The partition's sign-off passes at both grades (S62, S63 on P9), and the derivative's at 125 MHz (S66) and at 115 MHz (S67 on D15). Every timing, electrical, layout, DRC and LVS check of the sign-off command passes on every level at both grades, the project's TopMetal2 rule (the kit's TM2.bR) included.
* T17's densest 50 um placement window reads 65.5% against the specification's 66%, over the north edge of ``u_port1``, where the cfg stage's registers and the buffers of the routed hold repair on their ``cfg_rdata`` paths stand (``runs/t17_d15.rst``). Release 2.4's T16 read 71.9% there, above the limit, and release 2.3's T15 and D13 met the limit but broke the kit's TM2.bR between the straps of every TopMetal2 pair.
* The derivative's thinnest margins at 125 MHz are the crossing from the AXI write-data register in ``cfg_clk`` to the register file's write data in ``core_clk``, +0.273 ns between registers (``u_axi.w_data[0]`` to ``u_regs.cfg_wdata[0]``), the serializer outputs' budget bound, +0.331 ns at ``ser2_mask[159]``, and the read through the bank multiplexer, +0.351 ns between registers (S66), and its worst hold is +0.046 ns at the fast corner on a chain input (S66). Its densest 50 um window reads 62.6% against the limit of 66% (``runs/t17_d15.rst``). At both tops the chain ports' partition budgets are the tightest bounds of the constraints (``runs/t14_d10.rst``, ``runs/d12.rst``).
* The partition budgets that both tops hold at the chain inputs add the partition view's setup at each pin, which the constraints read from the timer while they are read. A timer that cannot report that setup, or reads the partition as a black box, leaves the bound up to 0.6 ns looser than the budget, and ``make partition-budgets`` is then the check that holds it.
* The partition meets its mutant bar (26 of 30) only with its own testbench counted beside the top's as an extra bench. At a release the sign-off command counts only the design's own bench, which for ``fmt_port`` is the top's bench at 24 of 30 on P9 (S50), so the partition's release run would miss the bar as well.
* The thinnest margins of ``squilla_fmt`` at 125 MHz are the vector memories' read (+0.601 ns between registers on T17, S64, a macro access time of 6.78 ns of the 8.000 ns period) and the serializer outputs' budget bound (+0.330 ns at ``ser3_mask[159]``, S64). The partition's are its scan inputs (+0.193 ns setup and +0.047 ns hold, S62), whose budget the top's arrivals on T10 set. On T11 the top's scan arrivals at two partitions lay up to 0.30 ns beyond those budgets; T17 and D15 hold them in their constraints and meet them (*Squilla-FMT specification*, section "Partition budgets"). A port clock faster than 125 MHz is outside the 125 MHz grade.
* The full-load figures are those of 8b/10b traffic. In 128b/130b the encoders' block and gearbox registers clock in every cycle, about 8 mW more per block by estimate (Supply).
* Each input pin of the top has an antenna diode of 2.0154 um2 beside it, joined to its net by the router, which leaves the chip's route into the pin the kit's limit with a diode: a cumulative metal ratio of 20,000 and a via ratio of 500 (Ant.e and Ant.f), about 2,180 um2 of metal and 54 um2 of via cuts over the smallest gate area of 0.1092 um2 on an input net (runs N4 to N6). The diodes must stay, since without them 107 input nets of release 1.1's top read over 200. The top's LEF gives every input pin the diode's 2.0154 um2 as its diffusion area (``ANTENNADIFFAREA``), but the cumulative ratio that it gives for the block's part of the net (``ANTENNAMAXAREACAR``) is counted without the diode, so the chip's router must hold these pins to the limit with a diode.
* The IR-drop figures feed every TopMetal2 strap along its length and not at the chip's bump points.
* The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival of the port budgets. A reader without it must replace ``at_mean_arrival CLOCK`` by ``-clock CLOCK`` and add the port registers' mean arrival to the delays.
* The timing views leave out the path exceptions that name ``-to`` or ``-through``, so the arcs of the bounded crossings may be tighter than the constraints allow. The partition's views were written from the flow's own extraction, while the top's views and every hand-off SPEF come from the hand-off extraction with sign-off's rules. Summed over every net of the typical SPEFs, the hand-off extraction read 3.4% more wire capacitance than sign-off's on P2 and 3.0% more on T5, with the wire resistance within 0.5%. That comparison was not repeated on later layouts.
* The restart records trace the RTL only (see Chip reset). The restart test on the final netlists of both levels is run by the sign-off command's bench check at each grade, which gives the 12-edge figure (9 in S28 to S31) and no event times.
* Stops of 13 to 31 core cycles are not tested for a bound on the first training word, and a stop detector that waited 24 cycles instead of 16 would pass the 8b/10b runs of the benches; only the 128b/130b stop run at the core rate catches it.
