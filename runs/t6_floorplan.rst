T6: the top at 2.01:1
=====================

Run T6 lays the top out around the partitions of 870.24 x 1,368.36 um of core (a die of 879.84 x 1,375.92 um) on a die of 3,608.64 x 1,791.72 um, 2.01:1, against 2.59:1 in run T5. The four partitions stand in a row along the south edge with 20.16 um channels, five rows of output buffers under them and a strip of 103 rows over them, sized from the top's own cells on the final layout of run T5 at 52%. The derivation is in *Squilla-FMT specification*, section "Size".

Every run below was made in the build ``/var/cache/squilla/s3/hT`` with 4 threads. The partition was built in the same build before the top each time.

Memory row and strip height
---------------------------

The outline leaves the height of the strip and the position of the memory row within it free. The memories (191.34 um tall) leave 52 rows of the strip for the contexts under them and the other units over them. Five variants were taken to global route on the partition with turned tables (commit 81af027, floorplan of run P3, flow settings of commit 2a2d093). Placed WNS is the flow's slack after detailed placement with ideal clocks, and global route WNS is its slack after the repairs of that stage, both at the slow corner. Tightest is the router's fullest area of 4 x 4 routing cells against what detailed routing can fill, and over 100% is the share of the die above that.

.. list-table::
   :header-rows: 1

   * - Variant
     - Strip rows
     - Rows under, over the memories
     - First overflow (tracks)
     - Tightest, over 100%
     - Wire at global route (m)
     - WNS placed, global route (ns)
     - Utilization at global route
   * - A2
     - 103
     - 24, 28 (by cell area)
     - 9,124
     - 114%, 0.7%
     - 1.778
     - +0.61, -0.01
     - 51.5%
   * - B2
     - 103
     - 36, 16
     - 6,376
     - 113%, 0.4%
     - 1.718
     - +0.80, +0.15
     - 51.5%
   * - C2
     - 99
     - 22, 26 (by cell area)
     - 6,284
     - 130%, 1.3%
     - 1.763
     - +0.91, +0.13
     - 53.3%
   * - D2
     - 103
     - 40, 12
     - 7,826
     - 114%, 0.6%
     - 1.670
     - +0.38, +0.28
     - 51.5%
   * - E2
     - 103
     - 44, 8
     - 9,824
     - 112%, 0.3%
     - 1.656
     - +0.12, +0.18
     - 51.5%

Every variant routed globally to no overflow within six to eight extra passes. The same five variants on a first partition with R0 tables at the new outline (runs A to E, built before the turned tables were committed) ranked nearly alike on wire (1.769, 1.719, 1.798, 1.666 and 1.663 m) and on the share over 100% (0.9, 0.6, 1.5, 0.5 and 0.3%), but their first overflow moved by up to 44% from one partition to the other for the same floorplan (5,451 tracks in D, 7,826 in D2). The first overflow is therefore not taken as a reason on its own. The placed slack, with ideal clocks before the tree, moved as much (E at +0.43 ns, E2 at +0.12 ns), so it is not taken either.

A congestion map was drawn from the router's guides of each variant (wires per routing cell over the tracks that the macros leave, the fullest layer of each cell). In every variant the full cells lie in two places: along the north edge over the middle two memories, where the AXI slave, the register file and the block's north pins meet, and in the rows just over the middle two partitions, at their north pins. Raising the memories spreads the second group over a taller band of context rows and leaves the first in place. At 8 rows over the memories (E2) the full strip along the north edge is the widest of the five.

Strip height: 99 rows (C2) reads 53.3% at global route, so the cells that routing repair adds would take the final layout to the 54% bound, and it has the most area over 100%. 103 rows stays.

Memory row: D2, 12 rows over the memories and 40 under them, is taken. It has the least wire but for E2 and the best slack at global route, and half the share over 100% of C2. B2 is close, with less overflow and 3% more wire. ``flow/squilla_fmt/macros.tcl`` now places the memories 12 rows below the core's north edge, where before it shared the rows by cell area as in A2.

Final layout
------------

Main then moved (the flow's per-corner parasitics and routed repair without the late-data aim), and the partition was merged and rebuilt once more. T6 is the layout of commit 9575f21 in this build, taken to GDS with ``make final-fmt_port abstract-fmt_port`` and ``make final-squilla_fmt``. The sign-off command ran on it with ``--only slack,electrical,clocks,grid,ir,routing,macros,placement,antenna``, all nine checks passing:

::

   PASS  electrical   19 of 19 items passed, 24 s
   PASS  slack        45 of 45 items passed, 24 s
   PASS  ir           2 of 2 items passed, 130 s
   PASS  routing      6 of 6 items passed, 298 s
   figures: die_area_um2=6.4657e+06 core_area_um2=6.4213e+06 cell_area_um2=2.1421e+05 wire_length_um=1.4045e+06 period_ns=8.695 setup_slack_ns=0.61471 hold_slack_ns=0.073759

``make outlines`` on T6:

::

   PASS  die aspect ratio 2.014:1 (1.8 to 2.2)
   PASS  utilization 51.59% = (214206 + 600410) / 1578905 um2 (50 to 54%)
   PASS  channel between u_port0 and u_port1 20.16 um along x (at most 25)

.. list-table::
   :header-rows: 1

   * - Figure
     - T5 (commit 2f6d04d)
     - T6a (commit 0d45a02)
     - T6b (commit 2a2d093)
     - T6 (commit 9575f21)
   * - Partition
     - P2, R0 tables
     - R0 tables at the new outline
     - turned tables
     - turned tables, main's flow
   * - Die, aspect ratio
     - 4,048.32 x 1,564.92 um, 2.59:1
     - 3,608.64 x 1,791.72 um, 2.01:1
     - same
     - same
   * - Utilization outside the partitions
     - 53.50%
     - 51.71%
     - 51.55%
     - 51.59%
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off setup, slow corner (ns)
     - +0.041
     - +0.227
     - +0.815
     - +0.615
   * - Sign-off hold, fast corner (ns)
     - +0.050
     - +0.043
     - +0.058
     - +0.074
   * - Static IR drop, VDD
     - 0.08%
     - 0.05%
     - 0.04%
     - 0.04% (0.47 mV)

The worst setup path of T6 is a partition chain output to its block pin under the output budget (``u_port0/scan_out[11]`` to ``scan_out[19]``, +0.615 ns), and the worst inside the top is a memory read into its capture register (+0.975 ns). The register bridge's path from ``u_port3/cfg_ack``, the worst of T5, no longer comes near. Hold is worst at a chain input into ``u_port1`` at the fast corner (+0.074 ns). The sign-off IR drop is fed at every TopMetal2 pin shape, not at real bump points, so it reads far under the end-fed estimate of *Squilla-FMT specification*, section "Routing and power grid" (0.45%).

The layout picture ``squilla_fmt_t6.png`` is drawn from T6 by ``scripts/layout_picture.tcl`` at 7 um per pixel.

Not run or not checked
----------------------

- The sign-off command's other checks (lock, design, bench, mutants, DRC, LVS, levels, goals and the rest) were not run on T6, nor were ``make clock-reports``, flat timing or idle power. The die area goal (6.47 mm2) was read from the figures, not from the goals check.
- The congestion maps were drawn by a script outside the project and are not committed. The runs table in ``README.rst`` of this folder has no row for T6 yet.
- The variants were judged with the flow of commit 2a2d093, before main's per-corner parasitics. Only the chosen floorplan was run with the later flow.
- The top's RTL is that of run T5. The registers on ``cfg_*`` beside each partition (commit 1828c93) were merged only for one trial in a separate folder of this build and taken back. On the same outline that trial reached GDS with no routing violation and read 53.23% on its final layout, (240,016 + 600,410) / 1,578,905 um2, within the band but 0.8 points under its top. Should those registers land, a strip of 106 rows (475 rows, a die of 3,608.64 x 1,803.06 um, 2.00:1) would bring the top back to about 51.9%.
