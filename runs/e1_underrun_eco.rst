E1: the underrun flag of release 1.2 on P5
==========================================

Release 1.2 adds ``PORT_STATUS[3]`` ``UNDERRUN`` to the partition as a metal-only change on P5, made with P5's spare cells. E1 is the changed layout that ``make eco`` built at commit 88194d9 from the rebuilt P5 (``build/fmt_port-1.2``), with the top's GDS merged again with it (``build/squilla_fmt-1.2``). The sign-off command ran 13 of its checks on E1 (``--only equiv,rtl,structure,crossings,frozen,placement,routing,antenna,drc,lvs,slack,electrical,clocks``) and every one passed.

The change is written as a spare map, ``flow/fmt_port-1.2/spare_map.tsv``, which gives every pin of a used spare and the net that it takes. The change's first session makes those connections on P5's final database and moves no cell. The 36 nets whose pins changed lose their wires and are routed again, on Metal1 to Metal4, in a scratch session read from the edited DEF, in which every other net is special and holds its wires as special wires. Their new wiring is then spliced into the edited DEF, and the spliced layout is read back, checked for opens, antennas and routing rules, and saved as the variant's ``6_1_fill.odb``, from which the stock flow's final report and GDS merge run as on 1.1.

Spare map
---------

The flag's terms come from group 26, the group nearest the port control's decode (about 60 um from the drivers of ``want_word``, ``hold``, ``run_slot``, ``idle_slot`` and ``pop``). The synchronizer and the read term come from group 32, which is nearest the read path of ``cfg_rdata[3]``, the ``core_on_rst_n`` net with room and the ``core_clk`` leaf used.

.. list-table::
   :header-rows: 1

   * - Term
     - Spare
     - Function
   * - flag set
     - ``spare_26_nand2_1_0``, ``spare_26_nor2_1_0``, ``spare_26_nand2_1_1``, ``spare_26_inv_1_0``
     - ``starved`` = ``run_slot`` & ``want_word`` & ~``hold`` & ``fifo_empty``, built as (``want_word`` & ~``hold``) & ~``pop`` & ``run_slot``
   * - flag clear
     - ``spare_26_a21oi_1_0``, with ``B1`` left on its tie
     - ~``start_run`` = ~(``pop`` & ``idle_slot``)
   * - flag hold
     - ``spare_26_mux2_1_0``
     - next = ``underrun`` ? ~``start_run`` : ``starved``
   * - flag
     - ``spare_26_sdfrbpq_1_0``
     - ``u_ctrl.underrun``
   * - synchronizer clock
     - ``spare_32_buf_2_0``
     - ``core_clk`` of both stages, from ``clknet_leaf_3_core_clk``
   * - synchronizer
     - ``spare_32_sdfrbpq_1_0``, ``spare_32_sdfrbpq_1_1``
     - ``u_cfg.u_underrun_sync.stage1`` and ``stage2``
   * - read
     - ``spare_32_mux2_1_0``
     - ``cfg_rdata[3]`` next = status read answered ? ``stage2`` : next state of 1.1

The clear term uses the net of ``pop`` rather than ``fifo_empty``, whose register output (``_00159_``, the complement of ``fifo_empty``) is routed on Metal5. Since ``pop`` implies ``want_word`` & ~``hold``, that term and ~``pop`` give ``fifo_empty`` exactly. The flag's set and clear never meet, because ``start_run`` needs ``idle_slot`` and ``starved`` needs ``run_slot``. The read term selects with ``_00594_``, the net that selects the status word for bits 0 to 2 (low when a status read is answered in ``CFG_IDLE``), and takes ``_00617_``, the 1.1 next state of ``cfg_rdata[3]``, otherwise. That next state is 0 whenever the status word is selected, since bit 3 of the 1.1 status word is 0, so the mux gives ``answer_status`` & ``stage2`` there as the RTL does.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock
     - Reset
     - Scan enable
     - Chain
   * - flag
     - ``clknet_leaf_117__00427_``, a ``port_gated_clk`` leaf, 6 to 7 loads
     - ``net4928`` (``port_domain_rst_n``), 4 to 5
     - ``net2534``, 6 to 7
     - a ``port_clk`` chain, between ``u_ctrl.unit_number[3]`` and ``u_ctrl.unit_number[4]``
   * - ``stage1``, ``stage2``
     - ``u_cfg.u_underrun_sync.clk``, 2 loads, from ``spare_32_buf_2_0`` on ``clknet_leaf_3_core_clk``, 7 to 8
     - ``net6746`` (``core_on_rst_n``), 4 to 6
     - ``net2200``, 6 to 8
     - a ``core_clk`` chain, between ``u_cfg.cfg_rdata[14]`` and ``u_cfg.cfg_rdata[11]``, ``stage1`` straight into ``stage2``

Both stages sit on one net of the ungated ``core_clk`` tree, which no FIFO entry gate or band gate is ahead of. The only ungated ``core_clk`` leaf with two free loads, ``clknet_leaf_0_core_clk`` (6 loads), has wire on Metal5, and a route of the changed nets on Metal1 to Metal4 would have moved it. The stages therefore take a spare ``buf_2`` on ``clknet_leaf_3_core_clk``, whose 7 loads leave room for one. That buffer is a new cell of the clock tree beside the three new sinks.

Nets
----

Wire of the changed nets in micrometres by layer, from the router's report before the change removed it (``eco/wire_length_before.txt``) and on E1 (``eco/wire_length.txt``). No changed net has wire on Metal5 or above, before or after.

.. list-table::
   :header-rows: 1

   * - Nets
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Total
     - Vias
   * - 25 changed nets of P5 that were routed, on P5
     - 0
     - 508.4
     - 483.2
     - 39.5
     - 1,031.1
     - 258
   * - the same 25 and the 10 new routed nets, on E1
     - 8.3
     - 961.4
     - 1,014.1
     - 202.9
     - 2,186.7
     - 290

``spare_32_hi_0``, the tie of both synchronizer resets, now drives nothing and has no wire. The new nets on E1:

.. csv-table::
   :header: Net, Metal1, Metal2, Metal3, Metal4, Total

   ``u_ctrl.want_n``, 0.07, 2.52, 16.80, 0, 19.39
   ``u_ctrl.want_empty``, 0, 1.58, 6.72, 0, 8.30
   ``u_ctrl.starved_n``, 0.07, 2.84, 6.72, 0, 9.63
   ``u_ctrl.starved``, 0, 2.84, 3.36, 0, 6.20
   ``u_ctrl.start_run_n``, 0, 0.74, 6.72, 0, 7.46
   ``u_ctrl.underrun_next``, 0, 1.16, 28.32, 0, 29.48
   ``u_ctrl.underrun``, 0.52, 4.94, 143.88, 188.58, 337.92
   ``u_cfg.u_underrun_sync.clk``, 0, 7.04, 25.27, 0, 32.31
   ``u_cfg.u_underrun_sync.stage1``, 0.53, 5.48, 12.48, 0, 18.49
   ``u_cfg.u_underrun_sync.stage2``, 0.05, 7.62, 33.12, 0, 40.79
   ``u_cfg.cfg_rdata3_next``, 0, 21.90, 65.76, 0, 87.66

``u_ctrl.underrun`` is the crossing from the flag to ``stage1``, about 190 um north on Metal4, and is bounded by the constraints' one period between the clocks.

Masks
-----

The masks that the change alters were compared layer by layer with P5's at the time of E1. Seven masks differ, Metal1 to Metal4 and Via1 to Via3, and every other layer of the partition, Via4, Metal5, TopVia1 and TopMetal1 among them, is equal. ``make gds-layers`` now makes that comparison at both levels in ``make signoff``.

.. csv-table::
   :header: Mask, GDS layer, Area of the XOR with P5 (um2)

   Metal1, 8/0, 1.26
   Via1, 19/0, 1.87
   Metal2, 10/0, 182.78
   Via2, 29/0, 6.09
   Metal3, 30/0, 190.16
   Via3, 49/0, 0.25
   Metal4, 50/0, 48.64

Fanout
------

Every net that gained a load, with its loads on P5 and on E1, against the kit's limit of 8:

.. csv-table::
   :header: Net, Signal, P5, E1

   ``_00546_``, ``want_word``, 1, 2
   ``_00511_``, ~``hold``, 6, 7
   ``_00547_``, ``pop``, 3, 5
   ``_00544_``, ``run_slot``, 5, 6
   ``_00826_``, ``idle_slot``, 3, 4
   ``_00594_``, status word select (low active), 3, 4
   ``clknet_leaf_117__00427_``, ``port_gated_clk`` leaf, 6, 7
   ``clknet_leaf_3_core_clk``, ``core_clk`` leaf, 7, 8
   ``net4928``, ``port_domain_rst_n``, 4, 5
   ``net6746``, ``core_on_rst_n``, 4, 6
   ``net2534``, ``scan_en``, 6, 7
   ``net2200``, ``scan_en``, 6, 8

Timing of the new paths
-----------------------

``make eco-paths`` on sign-off's extraction of E1 (``make extract-fmt_port-1.2``), worst setup at the slow corner and worst hold at the fast corner in functional mode, in ns:

.. csv-table::
   :header: Path, Setup slow, Hold fast

   flag set and clear into the flag (``u_ctrl.underrun_next``), 4.621, 0.346
   flag to ``stage1`` (crossing bound of 8.695 ns), 7.643, no hold check
   ``stage1`` to ``stage2``, 7.734, 0.176 (at ``SCD``)
   ``stage2`` into ``cfg_rdata[3]``, 7.121, 0.199 (into ``cfg_rdata[11]/SCD``)
   read mux into ``cfg_rdata[3]`` (``u_cfg.cfg_rdata3_next``), 7.055, 0.294
   ``u_ctrl.unit_number[3]`` into the flag's ``SCD``, 5.395, 0.189
   ``u_cfg.cfg_rdata[14]`` into ``stage1/SCD``, 3.846, 0.102
   flag reset (``net4928``), 6.581 recovery, 0.476 removal
   synchronizer reset (``net6746``), 6.410 recovery, 0.592 removal

Shift mode gives the same hold figures within 1 ps. Every changed net's worst slew is 0.427 ns or less at the slow corner (``_00544_``) against the cells' limit of 2.507 ns, and every driver keeps at least 0.24 pF of its load limit (``u_ctrl.underrun``, 0.060 of 0.300 pF). The two ``scan_en`` nets carry no slew in either mode, because both modes hold ``scan_en`` by case analysis, so only their loads (8 and 7) and capacitance (0.049 and 0.048 pF at slow) were read.

The ``core_clk`` skew within the partition rose from 0.050 to 0.190 ns at slow (``make clock-report-fmt_port`` with ``MEASURE_FROM_fmt_port=build/fmt_port-1.2``), because the buffer makes the two stages the latest ``core_clk`` sinks, at 1.285 ns against 1.145 ns before. The limit is 0.6 ns, and ``port_clk`` is unchanged at 0.235 ns.

Sign-off
--------

The 13 checks on E1, in one run:

::

   PASS  structure    7 of 7 items passed, 12 s
   PASS  placement    3 of 3 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 25 s
   PASS  crossings    12 of 12 items passed, 37 s
   PASS  electrical   19 of 19 items passed, 45 s
   PASS  slack        39 of 39 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  frozen       14 of 14 items passed, 84 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  clocks       16 of 16 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 105 s
   PASS  lvs          10 of 10 items passed, 290 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  drc          3 of 3 items passed, 748 s
   figures: ... setup_slack_ns=2.0922 hold_slack_ns=0.083447

The same 13 checks, run again on E1 as rebuilt at commit 3fe927e with the same DEF, passed with the same figures. The worst setup, hold, recovery and removal are those of P5 (setup +2.140 ns, hold +0.083 ns, recovery +2.092 ns), and the worst fanout is 8, at ``_17091_``, a net that the change does not touch. ``frozen`` held ports, pins, pin order, outline, placement and base layers with no change, Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 with no change, and the clock tree but for the three new sinks and the buffer. When this run was made the sign-off configuration of 1.2 had no ``[frozen]`` table and no crossing entry of the new synchronizer, so the run used these, added for it:

::

   [frozen]
   start = "build/fmt_port/6_final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
   except = ["spare_26_sdfrbpq_1_0", "spare_32_buf_2_0", "spare_32_sdfrbpq_1_0", "spare_32_sdfrbpq_1_1"]

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_ctrl.underrun"]

The team's equivalence check of the changed partition (``tools/README.rst``) proved the final netlist of E1 equal to the patched RTL, with ``scan_en`` held at 0.

The project's scan shift and four-state reset simulations pass on E1's netlist (``make scan-shift-fmt_port reset-x-fmt_port FINAL_fmt_port=build/fmt_port-1.2``). The chain trace finds the three used spare flops on chains, chain 7 now 212 flops long (211 on P5) and chain 15 193 (191), and every chain shifts its pattern through.

What failed on the way
----------------------

The digests of the rebuilt layouts did not match. ``make layout-digests`` rebuilt P5 and T8, because ``tools/flow.mk`` counts for every stage and had changed since P5 (commit 3b6c002), and then failed on both DEFs. The rebuilt DEFs differ from the recorded ones only by the router's comment line at the top of the file, which the flow's final report writes and the conversion of a saved database (the Makefile's DEF rule) leaves out. The rebuild wrote the DEFs by conversion, after the GDS merge. With that line put back, both digests match, so the change was made on P5 and T8 as recorded. The check itself is unchanged.

The first spare plan took ``fifo_empty`` from its register and clocked both stages from ``clknet_leaf_0_core_clk``. Both nets have wire on Metal5, which the route on Metal1 to Metal4 would have removed, so the change's first session now refuses a changed net with wire above Metal4, and the plan was changed to ``pop`` and to a buffer on ``clknet_leaf_3_core_clk``. The router refused to connect the spare gates, which are dont_touch, so their marks are taken off while the pins move and put back after. The first scratch session routed the 36 nets with 7 violations in its first pass and none after the second, but could not write its DEF, because some held wires, as special wires, are patches of an odd size in both directions, which DEF cannot write. The held nets now lose those copies before the DEF is written, since only the changed nets are taken from it. The first GDS merge of the top stopped for want of its log folder.

``make eco-cases`` sees each check of the change fail once: a spare map that gives ``net2200`` a ninth load, one that takes ``_00159_`` with its Metal5 wire, one that leaves an input of a used gate unnamed, a scratch DEF without ``u_ctrl.underrun``, which the splice refuses, and a spliced DEF with a Metal4 segment of ``u_ctrl.underrun`` cut out, which reads 11 wiring faults and 2 routing rule violations.

Not run
-------

- Sign-off's bench, gate-level simulation, coverage, mutants, power, IR drop, grid, macros, corners, parasitics and the SDC checks on E1, and every check on the top of 1.2 (``build/squilla_fmt-1.2``) with the changed partition's views. The top's ``core_clk`` skew across levels was not measured again with the later synchronizer sinks (0.14 ns later than any ``core_clk`` sink of P5).
- Flat timing, idle power, the outline check and the spare measure on E1. The spare measure still holds every spare to the 1.1 rules (review finding DR-35).
- The stricter antenna deck on E1's GDS. The router's antenna check and sign-off's passed.

Notes
-----

- E1's database is read back from the spliced DEF, so it holds only what a DEF holds. The dont_touch marks of the edited database are listed in ``eco/dont_touch.txt`` and set again, and the abstract LEF of E1 has the pins of P5's with the supply pins first.
- ``clknet_leaf_3_core_clk`` and ``net2200`` now have 8 loads, the limit.
- The read term relies on the 1.1 next state of ``cfg_rdata[3]`` being 0 whenever the status word is selected. The equivalence proofs above cover it.
