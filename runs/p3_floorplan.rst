P3: partition floorplan at about 2:1
====================================

The partition's outline went from 980.16 x 1,194.48 um of core to 870.24 x 1,368.36 um (1813 sites by 362 rows), in a die of 879.84 x 1,375.92 um, so that four partitions give a die of about 2:1. The tables stand turned as two pairs of an R270 and an R90 table back to back, each table with a pin channel of 57.6 um, and the grid puts Metal5 straps on the rails and four TopMetal1 straps over each table (commit bc76f7b). Two arrangements of the pairs were judged at global placement and global route on the same netlist, then the better one was taken to GDS. Every run used the committed flow with 4 threads, the synthesized netlist of P2 and its 367,140 um2 of cells after the scan swap.

Arrangements at global route
----------------------------

P3a and P3b are the plan's arrangement, the pairs closed up into one block of about 492 um in the middle with the lanes beside and below it. P3a holds the strips beside the block to 44% with partial blockages, as the plan asked for a local density target. P3b is the same commit with those blockages left out. P3 stands the back-to-back lines of the pairs at a quarter and three quarters of the width (commit 81af027), so that each lane has its table, its channel and a strip of about 95 um in the quarter over its serializer pins. Slack is the flow's, with its 0.05 ns margin and its 12% late-data aim, at the slow corner. Fill is the floorplan check's, the cell area after detailed placement over the free area of each part, against 39% over all.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS placed (ns)
     - Setup WNS, TNS at global route (ns)
     - Overflow
     - Tightest area, share of the die over 100%
     - Wire length (m)
     - Fill: band, beside, channels, below
   * - P3a
     - +0.66
     - -0.23, -1.44
     - 0
     - 119%, 5.2%
     - 1.94
     - 54, 0, 75, 48%
   * - P3b
     - +1.36
     - +0.71, 0
     - 0
     - 95%, 0.0%
     - 1.66
     - 36, 40, 41, 39%
   * - P3
     - +1.23
     - +1.10, 0
     - 0
     - 84%, 0.0%
     - 1.68
     - 37, 40, 40, 39%

Utilization after detailed placement is 48.9% in all three. The tightest area is the global router's own figure, the demand in its most crowded 28.8 um square against what detailed routing fills with ease.

In P3a the strips beside the block stayed empty, and the lanes crowded into the pin channels at 75%. The blockages cut the global placer's free area by 56% of the strips (minimum feasible density 0.571 against 0.473 without them), so the placer counts a partial blockage as filling the rest of its area, and 44% left no room under its density of 0.57. At 88% (a run not kept) the strips also stayed empty under timing-driven placement, although a plain placement on the same database filled them to 35%. The worst path at global route was lane 3's scrambler chain from ``g_lane[3].u_encoder.lfsr23[21]`` at -0.230 ns, its XOR gates driving 0.04 to 0.05 pF across the crowded channel. Partial blockages were therefore dropped. The floorplan script now states the lanes' local density instead (45% beside and below the tables, grown by 18%, against 44% in the band), and the floorplan check holds each part of the placed partition within 10 points of the whole, which P3a fails.

P3b spread the lanes into the strips, but lanes 1 and 2 have no strip beside the block. Their registers share the 115 um between the pairs, and lane 2's logic went round its own table into the east strip next to lane 3. The congestion map, nets per 7.2 um gcell against tracks from the global router's guides, shows the column between the pairs as the densest on Metal2 and Metal4 over the whole height of the tables, and the tightest area (95%) lies there. In P3 the demand spreads over the four lane columns and the area between the pairs holds the registers of lanes 1 and 2 on either side of the middle. P3 is also 0.39 ns better at global route, where the worst paths of both are the lanes' scrambler chains (lane 1 in P3b, lane 0 in P3). P3b placed 0.13 ns better, which the tree and global route did not keep, and it meets every target of the floorplan check too. P3 was taken to GDS.

.. image:: fmt_port_p3_place.png
   :width: 300

``fmt_port_p3_place.png`` is P3 after detailed placement, drawn by ``scripts/placement_picture.py``: lanes 0 to 3 in red, green, blue and orange, the link and FIFO in purple, ``port_cfg`` in teal, other cells grey and the tables pale green.

P3 to GDS
---------

Global route and detailed route converged with no overflow and no router violation. A rebuild at commit 1d58123, which changed only comments, gave the same final DEF byte for byte. The flow's final setup WNS is +1.14 ns with TNS 0. The sign-off command ran its slack, electrical, grid, ir, routing, macros, placement and antenna checks on the final layout (run S5, ``--only``), and all eight passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (S3)
     - P3 (S5)
   * - setup slack, worst over modes and corners
     - +1.051 ns
     - +1.464 ns
   * - hold slack, worst
     - +0.050 ns
     - +0.065 ns
   * - static IR drop
     - 0.05%
     - 0.10% (1.22 mV)
   * - router violations
     - 0
     - 0
   * - die area
     - 1,189,731 um2
     - 1,210,589 um2 (goal 1,240,000)
   * - placed cells, cell area
     - 24,513
     - 23,936, 395,545 um2
   * - utilization of the final layout
     - 51.5%
     - 50.2%
   * - wire length
     -
     - 1.238 m, 126,177 um of it on Metal5

::

   PASS  ir           2 of 2 items passed, 270 s
           note: static, with ideal supplies: VDD over its 8 pin shapes on TopMetal1; VSS over its 8 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 493 s
   figures: die_area_um2=1.2106e+06 ... setup_slack_ns=1.4642 hold_slack_ns=0.064662

``make outline-fmt_port`` reads 50.18% and the floorplan check on the final layout 50.2%, with the band, the strips, the pin channels and the rows below at 40, 41, 42 and 40% against 41%, and a via on every supply pin shape of every table. The CI steps ``macros-fmt_port``, ``equivalence-fmt_port`` (equivalent), ``early-fmt_port``, ``floorplan-check-fmt_port`` and ``floorplan-cases`` pass on P3.

Metal5 offers the global router 344,062 track-gcells against 323,001 on Metal3, which the tables block, and P3 uses 7.4% of them. The straps take about 11% of the horizontal Metal5 tracks, as the grid's sizing in *Squilla-FMT specification*, section "Routing and power grid", expects.

Open and not checked
--------------------

- Utilization of the final layout is 50.2%, 0.2 points over the lower bound, because the tree and repairs grew the cells by 7.7% rather than the 18% of the sizing rule. A flow change that adds fewer buffers can take it under 50%. The outline was kept at the plan's 362 rows because the top is laid out around it.
- DRC and LVS were not run on P3, and the top has not been built around it.
- The flow reports 160 table outputs (``A_DOUT``) over their capacitance limit at every stage, because the table's Liberty gives ``max_capacitance`` as 6.4e-14 pF. The sign-off command's electrical check passes.
- The congestion map is an estimate from the guides, not the router's own capacity, and is not committed. Each arrangement was placed with one seed.
- The IR figure feeds each net at all its pin shapes. The sizing in the specification bounds the drop with the pins fed only at their ends.
