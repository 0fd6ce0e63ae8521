D12: the derivative with its input buffers held, and whole-path hand-off constraints
====================================================================================

D12 is the final layout of ``squilla_fmt_1k`` for release 2.2, on the partition P8 and with the flow, floorplan and constraints of D10 (``runs/t14_d10.rst``). It differs from D10 in one step: after global placement, each input pin's buffer and the net between the pin and that buffer are held from the repairs (``flow/squilla_fmt_1k/port_buffers.tcl``), so that setup repair cannot rebuild logic through a port's own net and hold repair cannot put its delay cells between a pin and its buffer. On D10 the sign-off command's electrical check had found 14 inputs that met logic or a delay cell with no buffer between (``s_axi_wdata[23]`` drove the AND gate ``remap13156``, ``scan_in[21]`` a hold delay cell). The pin nets are let go for the diodes that the step ahead of global route puts on every input and held again after it, and the buffers are released for the chain-port step of ``squilla_fmt``, which may size a chain port's buffer up. ``squilla_fmt`` and its layout T14 are unchanged, and P8 and T14 kept their digests in ``runs/layouts.sha256``.

Trial D11 held the output buffers as well. Held cells cannot be sized, and two output buffers of D11 drove 307 and 323 fF against the load limit of 300 fF at the slow corner (``signoff run signoff/squilla_fmt_1k-125.toml --only electrical`` on D11), so D12 holds the inputs alone (202 pins). Outputs kept their buffers on D10 without being held.

Both runs went from the floorplan to the GDS with the shared flow, on 8 threads: D12 took 2 min 14 s of wall time there.

Figures
-------

From the final layouts: the clock report, outline and spare checks on sign-off's extraction (``make clock-reports outlines spares``), the arrivals at the partition pins (``make partition-budgets-squilla_fmt_1k``), flat timing across the hierarchy (``make squilla_fmt_1k-flat-timing-125 squilla_fmt_1k-flat-timing``), the path classes with the flow's extraction (the ``path-classes-squilla_fmt_1k`` step of ``make final-classes-125`` and ``final-classes-115``), and idle power and the power breakdown at 125 MHz (``make squilla_fmt_1k-idle-power-125 squilla_fmt_1k-power-breakdown-125``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - D10
     - D12
   * - die
     - 1.8 to 2.2:1; 6,600,000 and 7,850,000 um2
     - 3,769.92 x 2,033.64 um, 1.854:1, 7,666,660 um2
     - the same
   * - utilization outside the partitions
     - 52% +-2
     - 52.02%
     - 51.90%
   * - densest 50 um window
     - 66%
     - 62.8%
     - 65.5%
   * - spare groups, farthest logic row
     - 150 um
     - 75, 144.4 um
     - 75, 144.0 um
   * - ``core_clk`` skew at the top (memory pins counted), insertion
     - 0.6 ns, 3.0 ns
     - 0.349, 2.475 ns
     - 0.284, 2.353 ns
   * - ``core_clk`` skew across levels
     - 0.8 ns
     - 0.252 ns
     - 0.249 ns
   * - ``cfg_clk`` insertion
     - 3.0 ns
     - 2.460 ns
     - 2.556 ns
   * - worst arrivals at the partition pins, 125 MHz: link inputs, link outputs, serializer outputs, scan inputs, scan outputs, ``rst_n``
     - 3.9, 3.9, 0.5, 5.8, 5.1, 3.0 ns
     - scan inputs 5.461, scan outputs 4.782 ns
     - 1.649, 1.341, 0.198, 5.633, 4.826, 1.768 ns
   * - flat timing at 125 MHz, setup and hold
     - met
     - +0.318, +0.062 ns
     - +0.300, +0.051 ns
   * - flat timing at 115 MHz, setup and hold
     - met
     - +0.992, +0.062 ns
     - +0.974, +0.051 ns
   * - standard cells at full load, memories, idle, 125 MHz typical
     - 121.4 mW; 15% of full load
     - 115.69 mW, 111.39 mW, 5.1%
     - 115.72 mW, 111.39 mW, 5.1%

The densest window of D12 (65.5%, its corner at x 3,105 um, y 1,679 um, over the row channel of context 3's banks) is 0.5 points under its limit of 66%, against 3.2 points on D10. Its cause was not analysed.

.. list-table:: Path classes of D12, the flow's extraction, setup at the slow corner at each grade and hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - setup, 125 MHz
     - setup, 115 MHz
     - hold
   * - ``core_clk`` register to register
     - +0.453
     - +1.127
     - +0.136
   * - ``cfg_clk``
     - +2.614
     - +3.962
     - +0.176
   * - ``cfg_clk`` to ``core_clk``
     - +0.500
     - +1.174
     - +0.194
   * - ``core_clk`` to ``cfg_clk``
     - +0.921
     - +1.574
     - +0.180
   * - bank read through the multiplexer (the vector memory read)
     - +0.299
     - +0.973
     - +2.174
   * - bank select to capture
     - +3.416
     - +4.090
     - +0.169
   * - into the memories
     - +0.435
     - +1.109
     - +0.060
   * - top to partitions
     - +1.998
     - +1.998
     - +0.247
   * - partitions to top
     - +2.947
     - +2.926
     - +0.152
   * - AXI inputs, outputs
     - +3.219, +2.830
     - +4.567, +4.178
     - +0.230, +0.424
   * - vector stream inputs, outputs
     - +1.400, +1.280
     - +2.074, +1.954
     - +0.121, +0.357
   * - serializer outputs
     - +0.319
     - +0.319
     - +0.688
   * - scan inputs, outputs (bounds of the partition budgets)
     - +0.149, +0.274
     - +0.149, +0.253
     - +0.023, +0.200
   * - recovery, removal
     - +1.970
     - +2.644
     - +0.269

The worst hold with the flow's extraction, +0.023 ns from ``scan_in[18]`` to ``u_port0/scan_in[10]``, reads +0.021 ns at sign-off (S42, fast corner, both modes), against +0.037 ns on D10.

Hand-off constraints
--------------------

The tops' constraints bound their share of each partition budget at the partition pins (*Squilla-FMT specification*, section "Partition budgets"). Those bounds end paths at the partition inputs, and name partition outputs as start points with an option that the flow's timer alone takes, and unread partition inputs that the views do not time, so the timer of ``make handoff-check`` gave 1,146 warnings on each top's functional files and 64 on the shift files. The hand-off SDC files and the tops' hand-off timing views now leave the bounds out (``constraints/handoff_whole_paths.tcl`` in place of the budget table) and time the whole paths through the partitions' views, as the tops' flat timing does. This changes no layout. ``make handoff-check`` on P8, T14 and D12 passed: every SDC file of the three levels at both grades in both modes matched every object with no warning, and every view, SPEF, GDS and spare list read back; ``make handoff-cases`` passed.

Sign-off
--------

Each configuration ran alone with 10 jobs and ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Layout
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
     - IR drop
     - Mutants, control
     - Wall time
   * - S42
     - ``squilla_fmt_1k-125``
     - D12
     - PASS
     - +0.300, +0.021
     - 228.02
     - 0.090%
     - 26 of 30, 17 of 20
     - 1,682 s
   * - S43
     - ``squilla_fmt_1k``
     - D12
     - PASS
     - +0.309, +0.021
     - 209.81
     - 0.083%
     - 26 of 30, 17 of 20
     - 1,823 s

The other four configurations keep their runs on P8 and T14 (S36, S38, S40, S41 in ``runs/t14_d10.rst``), whose layouts did not change.

Not checked
-----------

D12 was built once in the working tree, from the floorplan on, and its digest was recorded from that build; the release run rebuilds it from a clean clone (``runs/release.rst``). The strict antenna deck, the failing cases of the simulations and measures, and the power breakdown at 115 MHz were not run on D12 before the release run, which runs them.
