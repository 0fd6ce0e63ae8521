A1: flat timing, insertion and idle power on sign-off's extraction
==================================================================

The project's own analyses were run again on the layouts P2 and T5 (flow of commit 2f6d04d), with the scripts of commits abc79ef to f521bfd: ``make flat-timing clock-reports idle-power analysis-cases measure-cases`` and the sign-off command with ``--only``. The figures before are those of the same layouts with the scripts of commit 66e8d20, recorded in ``s3_s4_signoff.rst``. Flat timing was run again here with those scripts and gave the same figures.

Extraction
----------

``make extract-LEVEL`` reads each final DEF with its LEFs in OpenROAD, gives the cut layers the resistances of the kit's technology LEF (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) and extracts with the kit's rules. It writes one SPEF for each corner, with the capacitance unit at 1.12 times nominal for the slow corner, 1 for typical and 0.88 for fast, and a netlist that keeps the antenna diodes (3,496 at the top, 2 in the partition). On P2 and T5 the SPEFs and netlists equal those that sign-off wrote in S3 and S4, line for line but for the date. Flat timing, the clock reports and idle power now read them in place of the flow's nominal SPEF and its netlists without diodes.

Flat timing
-----------

The top timed each partition chain port against both roots of its partition, with the ``core_clk`` to port clock crossing bounded by one period without clock latency. The input delay counts from the mean ``core_clk`` arrival of about 1.9 ns, so the bound missed on the chain inputs. On sign-off's extraction the miss grew from -0.149 ns to -0.483 ns, on 6 endpoints:

::

   setup       -0.483 ns       6 of  33011 endpoints below 0  FAIL
             from scan_in[31]
             to   u_port1/g_lane[2].u_deskew.history_data[9]$_DFF_PN0_/SCD
      0.223    1.405    1.056    6.913 ^ input943/X (sg13g2_buf_1)
                        8.695    8.695   max_delay

The partition's stitching gives its 2,529 port-domain flops chains 0 to 11 and its 767 ``core_clk`` flops chains 12 to 15. The top's constraints now time chain 8+16k+j against ``port_clk<k>`` for j up to 11 and against ``core_clk`` above, in both modes, with no other clock. The top alone then has no path between ``core_clk`` and a port clock. With the crossing bounds still in its constraints, sign-off's exceptions check failed (8 of 14 exceptions match no path in any mode), so they moved to ``constraints/squilla_fmt_flat.sdc``, which flat timing reads after each mode's constraints for the crossings inside the partitions. Flat timing also fails any path from a scan input or to a scan output that joins two root clocks or is held only by a crossing bound. It found none of 288 in each run, and the case ``tests/cases/flat_timing_chain_root.sdc`` (``scan_in[31]`` against ``core_clk`` as well) fails it as it must.

.. list-table:: Worst slack in ns
   :header-rows: 1

   * - Mode and corner
     - Check
     - Before, flow parasitics
     - Sign-off's extraction, old constraints
     - After
   * - func, slow
     - setup, hold, recovery, removal
     - -0.149, 0.221, 2.074, 0.711
     - -0.483, 0.240, 1.915, 0.723
     - 0.358, 0.240, 1.915, 0.723
   * - func, fast
     - setup, hold, recovery, removal
     - 2.745, 0.058, 5.832, 0.257
     - 2.780, 0.050, 5.913, 0.252
     - 3.302, 0.050, 5.913, 0.252
   * - shift, slow
     - setup, hold, recovery
     - 26.868, 0.221, 30.426
     - 26.052, 0.228, 30.154
     - 26.052, 0.228, 30.154
   * - shift, fast
     - setup, hold, recovery
     - 33.596, 0.059, 36.020
     - 33.668, 0.050, 36.047
     - 33.668, 0.050, 36.047

The worst setup path at func/slow is now the read of ``g_context[1].u_mem.u_sram`` into ``g_context[1].u_context.capture_data[53]``. Shift mode has no removal check, as before. On T5, ``signoff run signoff/squilla_fmt.toml --only slack,electrical,clocks,crossings,sdc,constrained,exceptions`` passed all seven checks with the new constraints: setup +0.041 ns and hold +0.050 ns as in S4, 6 exceptions (14 in S4) over 3,256 endpoints (3,768).

Insertion delay
---------------

The 5.1 ns target runs from the block pin to the partition sinks, and the clock report judged the partition's share from its own pins at the slow corner only. The top's report now adds the arrival at each partition's clock pin, measured from the pin of ``squilla_fmt``, to the partition's latest sink from its own layout, and fails over 5.1 ns at the slow and the fast corner. Both levels read the per-corner extraction, which moves every figure up at the slow corner.

.. list-table:: Insertion in ns, all within limits
   :header-rows: 1

   * - Clock
     - Before, slow, from the partition pin
     - After, slow, from the top's pin
     - After, fast, from the top's pin
     - Limit
   * - ``core_clk`` to partition sinks
     - 1.13
     - 2.007
     - 0.786
     - 5.1
   * - ``port_clk0`` to ``port_clk3`` to partition sinks
     - 1.47
     - 1.597 to 1.598
     - 0.661
     - 5.1
   * - ``core_clk`` to top sinks
     - 1.94
     - 2.104
     -
     - 3.0
   * - ``cfg_clk`` to top sinks, from ``core_clk``
     - 2.32
     - 2.411
     -
     - 3.0

The partition's own share from its pins is now 1.149 ns for ``core_clk`` and 1.582 ns for ``port_clk`` at the slow corner. Skew at the slow corner moved with the extraction too: the top's ``core_clk`` 0.261 to 0.337 ns, the partition's ``port_clk`` 0.287 to 0.316 ns, ``core_clk`` across the levels 0.247 to 0.282 ns. The new case ``tests/cases/clock_late_port_pin.sdc`` puts 4 ns before the ``port_clk`` pin of ``u_port1``:

::

   FAIL  port_clk1 insertion at slow 5.7824 to partition sinks from port_clk1 (at most 5.1)
   PASS  late port clock pin: the check fails as it must

The partition's share is measured on its own layout, with the constraints' driving cell at its clock pin, not with the top's wire and driver. That difference was not measured.

Idle power
----------

Sign-off's power check averaged its whole workload run of about 101 us, mostly loading and training, so its figure was not full load. Both configurations now take the window that the bench prints (``workload_from_ns`` and ``workload_to_ns``), 82,503.5 to 90,503.5 ns in sign-off's run. The idle script read the flow's nominal SPEF and the router's power engine. It now reads the typical extraction and the netlists with diodes in OpenSTA (``sta``), the engine that sign-off's power check runs, over each gate-level run's own measured window (87,442.3 to 95,442.3 ns for the workload, 28,178.3 to 34,178.3 ns for idle).

.. list-table:: Power in mW
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sign-off, ``fmt_port`` (``--only power``)
     - 7.601, whole run
     - 48.401 in the window, 30.616 of it standard cells and 17.785 tables
   * - sign-off, ``squilla_fmt`` (``--only power``)
     - 41.49, whole run
     - 72.03 in the window, with each ``fmt_port`` at the 7.601 of S3, of which 10.371 standard cells and 31.254 memories
   * - idle script, standard cells at full load
     - 104.665
     - 131.048: top 9.687, each partition 30.304 to 30.383
   * - idle script, standard cells in idle
     - 3.768
     - 4.744: top 1.939, each partition 0.701
   * - idle against full load (limit 15%)
     - 3.6%
     - 3.6%

``u_port0`` reads 30.363 mW in the script against 30.616 mW in sign-off's partition run, and the block's standard cells 131.048 mW against 132.84 mW from sign-off's figures (10.371 + 4 x 30.616). The router's engine gives 103.727 mW on the new inputs, which is why the script no longer uses it. Both failing cases of idle power still fail: a dump cut short fails the check of its window, and the workload's activity taken as idle reads 100.0%.

Static IR drop at the window's power, from ``--only power,ir``, is 0.106% in the partition (0.053% in S3, limit 2%) and 0.086% at the top (0.081% in S4, limit 1%), the top's still with each partition at 7.601 mW.

Not run or not checked
----------------------

- The top's sign-off power counts each partition by the figure of the partition's last whole run under ``build/signoff``, which is still S3's whole-run 7.601 mW. With the window figure it would read 10.371 + 31.254 + 4 x 48.401 = 235.2 mW, which was computed and not run, and the top's IR drop at that power was not run either.
- The power and exception figures that ``runs/signoff.csv`` holds move at both levels, so the record check fails until the next whole runs are made with ``--record``.
- The layouts were not rebuilt with the new constraints, which change the scan port budgets that the flow repairs against.
- A cut idle dump reads 4.743 mW against 4.744 mW for the whole window, so only the check of the dump's window catches it.
