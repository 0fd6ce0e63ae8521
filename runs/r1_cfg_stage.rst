R1: register stage on the partition requests
============================================

Cause
-----

Sign-off run S4 passed the top's setup by only +0.041 ns, and only with the flow's 12% aim on late data. The worst path ran from a partition's ``cfg_ack`` over about 2 mm of top wire to the register bridge in ``u_regs``, and the bridge's select nets came next. The path as the layout T5g first showed it (``t5_closure.rst``):

::

     2   61.4850    0.3913    1.9389    2.7533 ^ u_port3/cfg_ack (fmt_port)
     1  553.4240    0.2277    0.3087    3.0620 v rebuffer5320/Y (sg13g2_inv_8)
     1   95.6729    0.8490    1.8133    4.8754 ^ rebuffer5321/Y (sg13g2_inv_1)
                                      -0.2386   slack (VIOLATED)

The partition keeps 4.53 ns of the cycle for itself on these ports, so the top had 3.9 ns for the whole wire and the bridge's decode of ``cfg_ack[part_target]``.

Fix
---

Commit 1828c93 puts a register stage, ``u_cfg_stage0`` to ``u_cfg_stage3`` (``rtl/cfg_stage.sv``), between the bridge and each partition. It registers ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` and ``cfg_strb`` toward the partition and ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` back, on the ungated ``core_clk`` and with the bridge's reset (``command_rst_n``). Each stage holds its own copy of the shared request fields, and synthesis keeps every register, so the four stages stay apart and can each be placed beside their partition's ``cfg_*`` pins (on the partition's north edge, 597 to 972 um from its west edge). The long wire then runs from register to register over a whole cycle, and the partition's 3.9 ns on the top side covers only the wire to the stage.

The stage moves the request fields on the same edge as ``cfg_req`` and the answer on the same edge as ``cfg_ack``, as the bridge and ``port_cfg`` do, so each phase of the handshake reaches the other side one ``core_clk`` cycle later and the order of the four phases is kept. The bridge acts on the levels of ``cfg_ack`` alone and takes ``cfg_err`` and ``cfg_rdata`` in the cycle in which it sees ``cfg_ack`` high. ``port_cfg`` registers ``cfg_req`` and decodes the fields registered on the same edge, and it acts on the fields only while its registered request is high. Nothing at the top counts cycles of a partition access.

Results
-------

Synthesis of the top, before (commit 66e8d20) and after (commit 1828c93), with the slack that synthesis estimates at the registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - 66e8d20
     - 1828c93
   * - cells, flops
     - 6,066, 1,580
     - 6,396, 1,916
   * - area, memories included
     - 718,516 um2
     - 734,874 um2
   * - estimated slack, ``core_clk`` and ``cfg_clk``
     - 1.469 ns, 5.467 ns
     - 1.469 ns, 5.920 ns

The 336 new flops take about 21,300 um2 once they are scan flops (63.5 um2 each), against the 130,283 um2 of top cells on which the T5 floorplan was sized, and add about 1.4 mW of clock power in idle (*Squilla-FMT specification*, Idle power).

The checks on commit 1828c93:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the synthesized top with the RTL (``make equivalence-squilla_fmt``)
     - equivalent
   * - early checks on the synthesized top (``make early-squilla_fmt``)
     - constrained 19 of 19, exceptions 3 of 3, sdc 24 of 24, SIGNOFF PARTIAL
   * - sign-off ``--only lock,design,rtl,bench,mutants,coverage``
     - design 14 of 14, rtl 6 of 6, bench 16 of 16, coverage 98.9% of lines and 99.0% of branches, mutants 25 of 30 (bar 26, failed) and 18 of 20 (bar 14); lock not applicable
   * - lane rate and restart edges, from the bench
     - 4.6003 Gb/s and 9, as before

The rtl check read the netlist of the trial layout below, whose routing did not close. It compares logic alone: 1,916 of 1,916 registers and 1,323 of 1,323 outputs were proved equal to the RTL.

The mutant draw now holds two registers of the stage, both without their reset, and both survive. The reasons are given with the other survivors in ``bench.rst``.

Access time at the AXI ports
----------------------------

A small testbench, kept outside the repository, read and wrote through the AXI slave with every port clock running at 115 MHz and the gates closed between accesses, on the RTL before and after the change. Each figure counts ``cfg_clk`` cycles from the cycle in which the address is presented to the cycle in which the response is taken.

.. list-table::
   :header-rows: 1

   * - Access
     - 66e8d20
     - 1828c93
   * - read of ``ID``
     - 6 to 7
     - 6 to 7
   * - read of ``PORT_STATUS``, answered on ``core_clk``
     - 10
     - 12
   * - read of ``DESKEW0`` or ``SKIP_INTERVAL``, write of ``SKIP_INTERVAL``
     - 13 to 14
     - 15 to 16
   * - read of ``ENTRY0.0`` word 0
     - 15
     - 17

Every partition access takes exactly two ``cfg_clk`` cycles more, and the top's own registers are unchanged.

Trial layout
------------

The top was taken through the committed flow (``make final-squilla_fmt``, 4 threads) on the T5 floorplan, once at 66e8d20 and once at 1828c93, to see where the stages land before the floorplan places them. The run at 66e8d20 gave T5's figures again.

.. list-table::
   :header-rows: 1

   * - Figure
     - 66e8d20
     - 1828c93
   * - setup WNS placed, after the tree, at global route (ns)
     - -0.28, -1.47, -0.46
     - -0.00, -0.21, -0.68
   * - gcell edges over their tracks after the global route's repair
     - 0
     - 53
   * - detailed router violations
     - 0
     - 470, no GDS

Left to itself, the placer put each stage in the north strip between the bridge (its flops at a mean x of 2,550 um) and its partition's ``cfg_*`` pins. The mean x of each stage's flops lay 1.02, 0.34, 0.06 and 0.48 mm from the middle of the pins of ``u_port0`` to ``u_port3``, and the flops of one stage spread over up to 2.3 mm. Their nets are among those on the edges over their tracks, just above ``u_port2`` (x 2,240 to 2,890 um, y 1,224 to 1,282 um). The stages must therefore be placed beside their partitions by the floorplan. The T5 outline and strip were sized without the 336 flops, so the trial says nothing of the new floorplan.

Not run
-------

Sign-off timing, electrical, gate-level and layout checks, and idle power, because no layout with the stages has closed. The setup margin that the stage gives at sign-off is therefore not yet measured.
