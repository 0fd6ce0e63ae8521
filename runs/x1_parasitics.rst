X1: the flow's parasitics against sign-off's
=============================================

Sign-off extracts each final layout once with the kit's extraction rules, after it sets the cut layers to the technology LEF's resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm). It writes one SPEF per corner that differ only in the capacitance unit: 1.12 pF at the slow corner, 1 at the typical and 0.88 at the fast one. Up to P2 and T5 the flow took the platform's via resistances, which are a tenth of the LEF's, scaled no corner, and read late data 12% slower from the tree on to stand in for the slow corner's capacitance (the late-data aim).

Before
------

Each endpoint's worst late slack at the slow corner and worst early slack at the fast corner were read by the router on the final databases of P2 and T5, with the constraints read after the parasitics and the clock tree taken as built, and set against sign-off's timing of the same layouts in S3 and S4. The script that read them was a scratch session and is not kept in the repository. Four readings were compared: the flow's final report as it stands (its nominal extraction with the platform's vias, under the aim), the same extraction without the aim, the router's extraction with the LEF's vias and sign-off's factors, and sign-off's own SPEF files read by the router. The last agreed with sign-off within 5 ps on every one of the top's 100 worst endpoints, so the timers agree and the differences below come from the parasitics.

Setup at the slow corner in functional mode, T5 against S4 (ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off
     - Flow, final report
     - Flow, no aim
     - LEF vias, sign-off's factors
   * - ``u_port2/scan_out[6]`` to ``scan_out[46]``
     - +0.041
     - -0.487
     - +0.049
     - +0.034
   * - ``rst_n`` to ``u_port0/rst_n``
     - +0.232
     - +0.186
     - +0.362
     - +0.210
   * - ``u_regs.cfg_wdata[11]`` to ``u_port3/cfg_wdata[11]``
     - +0.311
     - +0.129
     - +0.900
     - +0.214
   * - ``g_context[1]`` memory ``A_DOUT[53]`` to ``capture_data[53]``
     - +0.358
     - -0.464
     - +0.434
     - +0.324
   * - ``u_regs.repeat_count[37]`` to ``g_context[2].u_context.last_pass``
     - +1.140
     - +0.096
     - +1.345
     - +0.814
   * - ``u_port3/cfg_ack`` to ``u_regs.bridge_rdata[21]``
     - +1.396
     - +0.608
     - +1.892
     - +1.420
   * - Flow less sign-off, sign-off's 100 worst endpoints
     -
     - -0.82 to +0.07, mean -0.61
     - 0.00 to +0.59, mean +0.07
     - -0.14 to 0.00, mean -0.03

The aim read the top's worst paths 0.5 ns short of sign-off, and the flow's final report gave -0.49 ns (TNS -12.41) on a layout that sign-off passed by +0.041 ns. Without it, the nominal extraction read the long nets of the register bridge up to 0.59 ns better than sign-off. The partition showed the same pattern on P2 against S3: its worst path (a symbol table's ``A_DOUT[28]`` to ``u_ctrl.unit_entry[108]``, +1.051 at sign-off) read +0.324 under the aim, +1.160 without it and +1.058 with the LEF's vias and sign-off's factors. In shift mode the aim read both levels about 0.6 ns short and the nominal extraction up to 0.8 ns long. Hold at the fast corner differed by at most 0.08 ns on the 100 worst endpoints in every reading.

Fix
---

``flow/common/corner_parasitics.tcl`` holds sign-off's factors by corner. The flow now reads its parasitics as sign-off does at every step that times the layout:

- Estimates of placement and global routing (``flow/common/layer_rc.tcl``, the flow's ``LAYER_PARASITICS_FILE``) take the platform's layer values, with the LEF's values for the top metals, times 1.12 at the slow corner and 0.88 at the fast one, and the LEF's via resistances, which the extraction then reads from the technology database.
- The repair on the routed layout extracts by itself and gives every corner the same parasitics, so it runs twice on copies of the extraction rules whose capacitance is scaled for one corner: setup, slew and load on the slow corner's, then hold alone on the fast corner's (``tools/routed_repair.tcl``). On T5's final layout an extraction on the slow corner's rules equalled the nominal one with its capacitance unit scaled, net by net within rounding.
- The final report reads the flow's extraction again per corner from ``6_final_slow.spef`` and ``6_final_fast.spef`` and is written again (``flow/common/final_report.tcl``).
- Each timing view of the partition comes from its own corner's SPEF, so the top's slow view carries the slow corner's capacitance.

The aim is gone, since the run below met setup at sign-off without it.

After
-----

Run X1 took both levels from the floorplan to GDS on commit c1b846a (build ``/var/cache/squilla/s3/hX``, 4 threads, under two minutes for the partition with its views and three for the top), and ``signoff run --only slack,electrical`` passed on both final layouts. A second run on the same commit gave the same DEF files and the same figures.

::

    fmt_port:    figures: period_ns=8.695 setup_slack_ns=1.2967 hold_slack_ns=0.085165
    squilla_fmt: figures: period_ns=8.695 setup_slack_ns=0.064569 hold_slack_ns=0.048909

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - P2 and T5, sign-off
     - P2 and T5, flow
     - X1, sign-off
     - X1, flow
   * - Top setup, slow corner
     - +0.041
     - -0.49
     - +0.065
     - +0.06
   * - Top hold, fast corner
     - +0.050
     - +0.06
     - +0.049
     - +0.05
   * - Partition setup, slow corner
     - +1.051
     - +0.32
     - +1.297
     - +1.23
   * - Partition hold, fast corner
     - +0.050
     - +0.06
     - +0.085
     - +0.09

The flow's column is its final report. Endpoint by endpoint, read as before:

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off
     - Flow
   * - ``u_port1/scan_out[4]`` to ``scan_out[28]``
     - +0.065
     - +0.062
   * - ``u_port3/scan_out[4]`` to ``scan_out[60]``
     - +0.101
     - +0.093
   * - ``g_context[1]`` memory ``A_DOUT[51]`` to ``capture_data[51]``
     - +0.312
     - +0.232
   * - ``rst_n`` to ``u_port0/rst_n``
     - +0.379
     - +0.361
   * - ``u_regs.cfg_wdata[11]`` to ``u_port3/cfg_wdata[11]``
     - +1.092
     - +1.029
   * - ``u_port3/cfg_ack`` to ``u_regs.bridge_rdata[21]``
     - +1.878
     - +1.826
   * - Top, sign-off's 20 and 100 worst endpoints, flow less sign-off
     -
     - -0.08 to +0.01 (mean -0.02), -0.15 to +0.01 (mean -0.02)
   * - Top hold, sign-off's 20 worst endpoints
     -
     - +0.001 to +0.012
   * - Partition, sign-off's 20 worst endpoints
     -
     - -0.13 to -0.01 (mean -0.09)

The top's register bridge paths gained 0.5 to 0.8 ns, because the repairs now see their wires as sign-off does. The final layouts hold 479 more repair buffers than P2 in the partition, 43 of them hold buffers of the routed repair, and 186 more than T5 at the top.

Open
----

- The router's extraction reads 3 to 4% more capacitance than sign-off's in total, 11% on nets under 5 fF and 2% on nets over 20 fF. The flow is therefore pessimistic by about 0.1 ns on the partition's worst paths and in shift mode, and by up to 0.26 ns on single endpoints of the top.
- The top's worst setup path is a partition chain output in functional mode, whose 4.24 ns from the partition's clock pin lies in the partition's view. The aim did not move it, and no setting of this change does.
- Placement estimates still read the top's nets over 100 fF 20 to 30% lighter than the routed extraction (T5), which the setup margin of 0.5 ns at the top covers until the routed repair.
- Synthesis still reads the platform's wire values.
- Only the slack and electrical checks of sign-off ran on X1. DRC, LVS, antenna, IR, flat timing and the project's own checks were not run, and the typical view of the partition was not compared with anything.
