Squilla-FMT design review
=========================

The architecture of Squilla-FMT was checked before design work by working concrete cases through it. The cases covered area and pins against the floorplan, timing budgets across boundaries and corners, the clocking and power structure, and the hazards of the design itself. Each row below is a case that failed, with its fix as it now stands in *Squilla-FMT specification* and the test or run that covers it. A finding stays open until that test or run exists and passes. Status is as of the bench at commit ca647b6, the layout runs P4 and T7 and their sign-off runs S6 and S7, and each row names the run that closed it.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - After training the port's root gate closes. A table or deskew write to the idle port then waits for an acknowledge that never comes, and because the slave takes one write at a time, configuration of every port stops.
     - high
     - A pending configuration request wakes the port domain and holds its gate open until the acknowledge. The stop detector watches the ungated clock, and an idle lane takes a table write in the next cycle.
     - ``+test=review``, writes to tables and lane registers just after training and in idle, each answered OKAY
     - closed
   * - DR-2
     - At 79 UI a 128b/130b restart needs ceil(79 / 32) = 3 deskew words, and with an edge for a late synchronizer capture it came to 12 or 13 edges against 12.
     - high
     - ``port_ctrl`` and ``os_insert`` leave reset in the first training state, and deskew selects its window in the cycle of the output register. The budget is 8 edges in 8b/10b and 10 in 128b/130b.
     - ``+test=restart`` at 79 UI in both codings, with the edge count of every lane of the restarted port
     - closed, 7 and 9 edges
   * - DR-3
     - The restart was counted from a reset pin per port that the block does not have. Without that pin nothing restarted training after a port clock stopped.
     - medium
     - The partition declares a port clock stopped after 16 ``core_clk`` cycles without a toggle and resets the port while the clock is stopped. The 12 edges count from the first returning edge.
     - ``+test=restart``, each port stopped in turn while the other three send, and a stop shorter than the detection time that resumes
     - closed
   * - DR-4
     - Under the AXI4-Lite budget of 8.7 ns against ``cfg_clk``, ``cfg_clk_phase`` has 8.695 - 8.7 - 0.261 = -0.27 ns before any delay, and about -1.1 ns with clock-to-output and wire.
     - high
     - ``cfg_clk_phase`` takes the stream's 3.9 ns budget against ``core_clk`` and is driven by a register beside its pin.
     - top sign-off, sdc (port budgets) and slack setup/func at the slow corner
     - closed, setup met at the slow corner in run S4
   * - DR-5
     - With only the port trees gated, 6,700 to 7,400 of the 26,000 flops stay clocked in idle. That is about 16% of full load against 15%, with the FIFO storage alone near 9%.
     - medium
     - A write-enable clock gate on each FIFO entry, and root gates on each partition's ``core_clk`` band, each context with its capture and link registers, the stream loader and the ``cfg_clk`` logic.
     - ``scripts/idle_power.tcl`` with the activity of ``+test=idle`` and ``+test=workload`` on the final netlists
     - closed, idle 3.6% of full load (runs P2, T5)
   * - DR-6
     - A partition sized at 52% from its synthesized area reads 57 to 59% once the tree and repairs are added, and its outline would have to move after the first full pass.
     - medium
     - Utilization is counted on the final layout, and a core is sized as (1.18 x synthesized cell area + macro area) / 0.52, about 980 x 1,550 um per partition and 4,030 x 2,010 um for the die.
     - ``scripts/check_outline.tcl`` on the final layouts, and ``scripts/check_floorplan.tcl`` on the placed partition
     - closed, 51.5% in the partition and 53.5% at the top (runs P2, T5)
   * - DR-7
     - The two words of a table entry went into the table in separate cycles, up to a skip interval apart. A change from data 0x1C to K28.5 could then send D28.5 in between.
     - low
     - ``port_cfg`` stages word 0 and writes the whole entry in one table cycle with word 1.
     - ``+test=review``, an entry in use rewritten between its two words, with every symbol sent either old or new
     - closed
   * - DR-8
     - A port reset that cleared the acknowledge of a completed table write made the core half answer with an error for a write that had taken effect.
     - low
     - A four-phase handshake whose core half drops its request on the port reset. A write answered with an error leaves the whole old or the whole new entry.
     - ``+test=handshake``, a clock stop long enough for a port reset from each core cycle of an entry write
     - closed
   * - DR-9
     - A root gate that watched only the FIFO could close with the end of a pattern still in the lane and leave a word with its mask set on the serializer.
     - low
     - The gate closes only after a drain count that covers the lane depth of the current coding.
     - ``+test=review``, pattern ends in every unit position with mask-low words after each end and no word lost
     - closed
   * - DR-10
     - An early clock of 0.5 ns on the vector memories used most of the 0.6 ns skew limit, although the read path has about 1.2 ns of slack without it.
     - low
     - No early clock. The macros are clocked with their capture registers and count in the skew.
     - top sign-off, slack setup/func at the slow corner, and ``scripts/clock_report.tcl``
     - closed, ``core_clk`` skew 0.26 ns with the memories' clock pins (run T5). Release 2.0 builds the memories' clock pins 0.2 ns ahead of the tree, because at 125 MHz the tree had clocked them 0.26 ns after their capture registers (trial G1); skew 0.372 ns with the memories as its earliest sinks, read +0.567 ns at 125 MHz (T10, S22)
   * - DR-11
     - The table stack had 30 um channels, narrower than the 40 um that has already failed global route in this kit, and about 330 signals must pass the stack.
     - low
     - Channels of at least 40 um, set with margin at placement, and side channels of at least 90 um.
     - global route of ``fmt_port`` without overflow, and ``scripts/check_floorplan.tcl`` for the channel widths
     - closed, 56.6 um channels and no overflow (run P2)

Findings on the soft reset and clock-stop rules
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-12
     - ``SOFT_RESET`` asserted asynchronously to a running port clock can move a table input or a lane configuration register near a clock edge and corrupt an entry or a setting.
     - high
     - The partition closes the port's root gate before the reset asserts. The registers on the table pins and the lane configuration registers are reset by ``rst_n`` alone.
     - ``+test=resets``, ``SOFT_RESET`` of each port in mid-traffic, the last word held until the reset and the lane registers and tables read back. The timing hazard itself is not visible in RTL simulation, so the fix rests on its structure.
     - closed
   * - DR-13
     - A port gate that closes during training leaves a training word with its mask set on the serializer until the next wake.
     - medium
     - Training is a wake, and the drain count starts only in electrical idle.
     - ``+test=review``, training of 16 sets with nothing queued, sent whole
     - closed
   * - DR-14
     - A stopped port could return credits while its port side is still in reset, and the words sent against them would be lost.
     - high
     - ``link_up`` rises only after the port side's release has been synchronized back into ``core_clk``, and credits follow ``link_up``.
     - ``+test=conflicts``, a context started while its port clock is stopped waits or aborts and the other ports go on, and ``+test=restart``, no word lost on a restart
     - closed
   * - DR-15
     - A port clock that returns while the stop detector's reset is held restarts the port late and misses the limit of 12 edges.
     - medium
     - The limit holds from a stop of 32 ``core_clk`` cycles, and the restart run holds the port clock low for 32 cycles beyond its own low phase, a stop of 32 cycles and one port-clock period.
     - ``+test=restart``, a stop of 32 ``core_clk`` cycles, and stops of 20 and 26 cycles that pause or restart without a corrupted word on the other ports
     - closed

Findings on the floorplan revision
----------------------------------

The outline was brought back to about 2:1 with the tables turned into columns. The revised floorplan was checked in the same way, with the sizes of the built design. Findings DR-16 to DR-19 concern the partition and DR-20 the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-16
     - Two tables facing one 57 um channel would put about 276 nets and both tables' address, write and capture registers in it, about 42 um per table, where one table's 202 nets already overflowed a 49 um channel.
     - high
     - Every table has a pin channel of its own of at least 57 um, and the two tables of a pair stand back to back with their pins facing out.
     - global route of ``fmt_port`` without overflow and its congestion map in ``runs/p3_floorplan.rst``, and the pin channel lines of ``scripts/check_floorplan.tcl``
     - closed, 57.6 um channels, no overflow and 84% in the tightest area at global route (run P3)
   * - DR-17
     - A turned table's Metal4 supply stripes run east to west, parallel to Metal5, so only TopMetal1 crosses them. At a 75.6 um strap pitch a 64 um column can cross a VDD strap and no VSS strap and leave ``VSS!`` open.
     - medium
     - Four TopMetal1 straps 15 um apart over each table, two of each net, placed from the table's orientation so that one VDD strap lies over ``VDD!`` and one over ``VDDARRAY!``, which is tied to VDD. The floorplan check finds a via on every supply pin shape of every table.
     - ``scripts/check_floorplan.tcl`` in CI, seen to fail on a turned table in ``make floorplan-cases``, and the sign-off command's grid and LVS checks
     - closed, every shape with a via, grid, IR and LVS checks passed (runs P4, S6)
   * - DR-18
     - Under a 784 um block of tables the band and the lanes would fill the rows at about 68%, while the 470 um beside the block held only the 330 passing signals, which need about 80 um.
     - medium
     - The pairs stand at a quarter and three quarters of the width, so each lane has its table, its channel and a strip of about 95 um in its own quarter. The floorplan script states the lanes' local density beside and below the tables, 45% against the band's 44%, and the floorplan check holds the band, the strips, the pin channels and the rows below within 10 points of the whole. Partial blockages in the strips left them empty under timing-driven placement.
     - the fill lines of ``scripts/check_floorplan.tcl`` on the placed partition, seen to fail in ``make floorplan-cases``, and global route of ``fmt_port`` in ``runs/p3_floorplan.rst``
     - closed, 40, 41, 42 and 40% against 41% on the final layout (run P3)
   * - DR-19
     - R90 puts the pins of every table on its east edge, so no two tables can stand back to back with their pins facing out.
     - low
     - One R270 and one R90 table per pair. The floorplan check takes only these two orientations, with the pins to the west and to the east, and each table back to back with one of the other orientation.
     - ``scripts/check_floorplan.tcl``, seen to fail on a turned and on a mirrored table in ``make floorplan-cases``
     - closed (run P3)
   * - DR-20
     - A partition of 870 x 1,370 um is 1,812.5 sites by 362.4 rows. Snapped up, it leaves less of the top's core outside the partitions, and the top's utilization reaches about 54%, at the edge of its band.
     - low
     - Partitions of 870.24 x 1,368.36 um of core (1,813 sites by 362 rows, a die of 879.84 x 1,375.92 um) and a top strip of 103 rows sized from the top's own cells on a final layout, which gives a die of 3,608.64 x 1,791.72 um (2.01:1).
     - ``scripts/check_outline.tcl`` on the final layout (``make outlines``), which also holds the die to 1.8:1 to 2.2:1 and is seen to fail on a widened die
     - closed, 51.6% at the top and 2.01:1 (run T6)

Findings on the built partition floorplan
-----------------------------------------

The partition's floorplan differs from the revision above, since its table pairs stand at a quarter and three quarters of the width. It was therefore checked again from the requirements alone, on the layout of run P3, by concrete cases worked with the sizes of the built design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-21
     - The core was sized with cells grown by 18%, but they grew by 7.7% to the routed layout, and 362 rows read 50.18%. About 2,140 um2 fewer repair buffers would take the partition under 50%.
     - medium
     - The core is sized from the measured growth, 352 rows (870.24 x 1,330.56 um), and the top's outline follows.
     - ``scripts/check_outline.tcl`` on the final layout (``make outlines``)
     - closed, 51.62% (run P4)
   * - DR-22
     - Four copies with 25 um channels span 3,594 um, not the 3,560 um first stated, and the top's outline of 4,048 x 1,565 um cannot hold a partition 1,376 um tall with its memories above it.
     - medium
     - The top is laid out around the turned partitions with 20.16 um channels, at 3,608.64 um wide, and its height follows from its own utilization.
     - ``scripts/check_outline.tcl`` on the top's final layout, with the die held to 1.8:1 to 2.2:1
     - closed (runs T6 and T7)
   * - DR-23
     - The flow's own drop report reads 4.71% on VDD and 8.06% on VSS, because the platform's estimate values make Metal1 about ten times as resistive as the technology LEF. With the LEF's values and vectorless power (107 mW) the drop is about 20.5 mV, close to the partition's 21.6 mV share, while sign-off reads 0.10% at the workload's activity.
     - medium
     - The static drop limit is judged by the sign-off command on the workload run's activity, which the specification states. The flow's own drop figure is an estimate and is not used. A vectorless figure near the share is recorded here as a margin, not a limit.
     - the sign-off command's ``ir`` check on each layout
     - closed on the sign-off figure; the vectorless margin is about 5% of the share
   * - DR-24
     - The port clock's root gate stands at its pin, but its controller sits in the ``core_clk`` band 1.26 mm away, so the enable returns through four buffers (3.18 ns of 8.7 ns) and the tree's own report prints 1.46 ns of gating skew.
     - low
     - Nothing is moved: the enable meets setup with 5.09 ns of slack, and the sign-off command's clock and timing checks judge the gate.
     - the sign-off command's ``slack`` and ``clocks`` checks
     - accepted, +5.09 ns on the enable (run P3)
   * - DR-25
     - The chain and ``core_clk`` pins were said to lie where the top reaches them between its memories, but they lie under the middle of the memory above, beside its control pins.
     - low
     - The pin script's comment states where they lie. The top routes to them under the memory, and its global route has no overflow there.
     - top global route (``runs/t6_floorplan.rst``)
     - closed
   * - DR-26
     - The floorplan check's four regions read 40 to 42%, but 50 um windows reach 69% where the band meets the middle strip, which 289 of the 373 nets leaving the band pass.
     - low
     - The outline check measures placement density in 50 um windows over the final layout and holds the densest window of each level to a bound set just over the densest window that has routed, as *Squilla-FMT specification*, section "Placement density", derives from the global route.
     - ``scripts/check_outline.tcl`` on the final layouts (``make outlines``), which fails on a window packed with a neighbour's cells (``outline-case-packed-window``)
     - closed, 73.9% on P4 and 78.7% on P5 (run S10)
   * - DR-27
     - Figures of the first estimate no longer match the netlist: 90 functional nets per table (202 were assumed), 3,296 flops per partition in chains of 191 to 211 (about 6,000 and 375 were assumed) and 7.7% growth.
     - low
     - The specification's sizes are restated from the built design.
     - *Squilla-FMT specification*, section on the partition floorplan
     - closed

Findings on release 1.1
-----------------------

The changes of release 1.1 (spare cells, input antenna diodes, windowed density) were checked against the requirements and the released design before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-28
     - Every flop of both netlists is a scan flop that the cell models of the scan-shift, four-state and idle-power runs know. A plain spare flop is refused there as unmodelled, and a scan flop kept off the chains fails the chain check and the floorplan check.
     - high
     - The scripts that read every flop or cell count the spare prefix apart, and each still fails on its bad input.
     - ``make signoff`` and ``make ci`` on P5 and T8, with the cases of a spare flop renamed without the prefix, a flop stitched out of its chain and a spare flop without a model
     - closed (runs S10, S11)
   * - DR-29
     - A dont_touch flop stops the clock tree builder at both levels, and one tie cell for the about 20 tied inputs of a group breaks the kit's fanout limit of 8.
     - high
     - Spare gates and tie cells are dont_touch and the flops are not. Each group has 4 tie-low cells and one tie-high cell, with at most 8 loads each.
     - the sign-off command's ``electrical`` and ``clocks`` checks, and the spare measure (``make spares``)
     - closed, 7 loads at most (runs S10, S11)
   * - DR-30
     - With groups only north of the partitions, the top's output buffers south of them are about 1,338 um from a group.
     - medium
     - Groups in the south rows too, 13 of the top's 47.
     - the spare measure on both final layouts
     - closed, 142.5 um at the top (run T8)
   * - DR-31
     - The partition's own bench cannot replace the top's bench for the partition without taking the power activity from another workload than the top's, which the requirements name.
     - high
     - The partition keeps the top's bench as its own, and at a release its mutant bar rests on that bench.
     - the README's open items
     - accepted, 25 of 30 at a release
   * - DR-32
     - Spare cells and diodes add cells, area and leakage, so not every figure can stay as at release 1.0.
     - medium
     - Every target is met, and each figure that moved is given with its cause.
     - the README's table of changes against release 1.0
     - closed

Findings on release 1.2
-----------------------

The plan of release 1.2, the underrun flag as a metal-only change (*Squilla-FMT specification*, section "Underrun flag"), was checked against the requirements, release 1.1 and the sign-off command before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-33
     - The partition routes signals up to Metal5, its least used layer, so the global router puts the new long spans there, and the router also moves neighbouring wires whatever their wire type. Lowering the top layer on the routed database stops at the old guides, and the frozen-layers comparison then fails on Metal5 and Via4.
     - high
     - The changed nets are routed on Metal1 to Metal4 in a scratch session from the DEF, with every other net special, and their wiring is spliced into the patched DEF.
     - the 1.2 partition's ``frozen`` check (layers and base layers) and the layer-by-layer comparison of the 1.1 and 1.2 GDS
     - closed, Metal5 and above unchanged (E1, S14)
   * - DR-34
     - A flag cleared only by a port reset does not describe a run: pattern A has a gap, pattern B plays clean without a reset, and the flag still reads 1. A pattern with a gap followed by a clock stop is cleared by the clock-stop reset before software reads it.
     - medium
     - The flag is also cleared at the FIFO read that starts a run. The interface states when a run's value is final after ``DONE`` and that the clock-stop reset clears it.
     - bench cases of two runs in a row, gap then clean and clean then gap, and a read after ``DONE`` at the stated time
     - closed, ``underrun`` and ``underrun128`` runs at both levels (S14, S15)
   * - DR-35
     - The spare measure fails on any spare input off its tie and any spare output on a net, and one of its failing cases is a spare flop on a clock net. The change does exactly that to three flops and a few gates.
     - medium
     - The measure takes the change's list of used spares, checks those as connected by the change, and holds every other spare to the rules of release 1.1. Its cases still fail.
     - ``make spares`` and ``make spare-cases`` on the 1.2 layout
     - closed, 11 used spares checked against the spare map (E1); the head has no change, and the map's reading left with release 1.2's machinery
   * - DR-36
     - A leaf with seven sinks that takes both synchronizer stages reaches nine against the fanout limit of 8. Stages on different leaves put skew on a path without logic against a hold margin of +0.083 ns, and the leaves with room are often behind a FIFO entry's clock gate, which clocks only on a write. Reset and scan enable loads were not counted.
     - low
     - Both stages on one leaf of the ungated ``core_clk`` tree with two free loads. Every net that gains a load (clock, reset, ``scan_en``) stays within 8, with a spare ``sg13g2_buf_2`` where a net is full.
     - the sign-off command's ``electrical`` and timing checks and the project's clock reports on the 1.2 layout
     - closed, fanout 8 at most, partition ``core_clk`` skew 0.190 ns (E1, S14)

Findings on the 125 MHz grade
-----------------------------

The plan of the 125 MHz speed grade (*Squilla-FMT specification*, section "Speed grades") was checked against the requirements, the sign-off command and the benches before the main line was prepared for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-37
     - The sign-off bench adds ``+period_ns`` from the first clock of the configuration's design description and takes power from those runs. With the 115 MHz descriptions and only the constraints' period moved, the 125 MHz configurations would play the workload at 8.695 ns, read a lane rate of 4.6 Gb/s against 5.0, and give 115 MHz power.
     - high
     - ``fmt_port-125`` and ``squilla_fmt-125`` name design descriptions of their own with every clock at 8.000 ns, and the top's 125 MHz configuration reads the partition's 125 MHz report.
     - the sign-off command's design and bench checks and the lane-rate goal of ``squilla_fmt-125``, and the idle-power measure at both grades
     - closed, both configurations pass lock, design and bench in ``make ci``, and in their whole sign-offs on P7 and T10 (S20, S22) the benches ran every clock at 8.000 ns, the lane rate read 5.0 Gb/s and power 49.98 and 247.24 mW
   * - DR-38
     - At the top only a port clock faster than ``core_clk`` can make the gap that sets ``UNDERRUN``, above either grade's port range. A rule that keeps every port rate in range forbids the underrun runs, and after the benches are locked they cannot be mended.
     - medium
     - The gap is the one stated exception: during it the port clock runs at 0.575 of the core period, outside the port range and in simulation only, as the bench says.
     - the ``underrun`` and ``underrun128`` runs passing at 8.695 ns and at 8.000 ns
     - closed, both runs pass at both grades at both levels, also in S20 to S23
   * - DR-39
     - Utilization is 53.02% at the top and 52.67% in the partition, and the partitions fill the top's width, so a partition can grow only in height. The top's locked die area allows about 64 um of that and the partition's 71 um, so a partition grown by 64 to 71 um passes its own goal and fails the top's.
     - medium
     - The 125 MHz grade keeps the 1.1 outline, and area that closure needs beyond 54% utilization is removed at its cause in the RTL or in placement and repair.
     - ``make outlines`` and the die-area goals at both grades, and the 125 MHz trial's utilization
     - closed, 52.22% and 52.87% on the layouts of release 2.0 (P7, T10) with the 1.1 outline, and both die-area goals met at both grades (S20 to S23)

Findings on release 2.1
-----------------------

The plan of release 2.1, full-load power recovery with the benches locked, was checked against the requirements, the sign-off command and the locked benches before any RTL changed. Its register gates are described in *Squilla-FMT specification*, section "Register gates".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-40
     - A gate copied from the FIFO entries has ``test_mode`` on its test enable and its registers no hold term, so in ``test_mode`` with ``scan_en`` low they load on every edge. The top bench's test-mode run writes each port's deskew, skip interval and context registers and reads them back, and registers gated in that way would read back wrong.
     - high
     - Every register gate takes ``scan_en`` as its test enable, so it opens in shift and follows its enable in test mode with ``scan_en`` low.
     - the locked top bench's test-mode run on the changed RTL and on the final netlists, and scan shift through every chain
     - closed, both benches pass on the RTL at both grades and in the gate-level runs of sign-off on P8 and T11, and ``make scan-shift`` passes all 72 chains on P8 and T11
   * - DR-41
     - ``fmt_port`` meets its mutant bar with no margin and the top misses by one. A gate in front of registers that keep a hold term, or a hold on registers that no output reads, changes only power when its enable sticks open.
     - high
     - Each gate is its registers' only load term. Both levels' mutant checks run on each RTL change before any layout, the draw is taken as it falls, and a change with a survivor in its new logic is withdrawn and listed.
     - the sign-off command's mutant check at both levels and both grades on each step of the change (``runs/bench.rst``, section "Release 2.1 register gates")
     - closed, ``fmt_port`` 26 of 30 and the top 25 of 30 as before. The lane settings' gates were withdrawn with their survivor (the write decode). The encoder's block gate is the one gate whose registers load their reset values when it sticks open in 8b/10b, and the top's new survivor is a reset of one of its registers, kept with a reason in the pending row
   * - DR-42
     - The partition timed its scan ports against the stream's 3.9 ns and showed +1.790 ns at its chain ends while the top kept +0.354 ns on ``scan_out[47]``, so partition work could spend the top's margin and still pass the partition.
     - high
     - The partition's scan ports are budgeted from the top's arrivals on T10 (*Squilla-FMT specification*, section "Partition budgets"), and tree and sizing changes are judged by the path classes of both levels.
     - the path classes at both grades on P8 and T11, flat timing at both grades and the sign-off of both top configurations
     - closed, the partition's scan inputs now end its setup and hold (+0.297 and +0.063 ns in S28), and the top's worst output keeps +0.614 ns (S30). On T11 the top's scan arrivals at two partitions lie up to 0.30 ns beyond the budgets from T10, which the top's timing and flat timing cover (``runs/p8_t11_release.rst``)
   * - DR-43
     - The integration manual would give typical-corner power over a window that plays 8b/10b, while switching power at the kit's 1.32 V corner is about 1.21 times higher.
     - medium
     - The integration manual gives full-load and idle power of each grade at the typical and the 1.32 V corners and names the window's coding. The 10% target and the idle ratio stay at the typical corner.
     - ``make power-breakdown`` and ``make power-breakdown-125`` at both corners on P8 and T11
     - closed, *Squilla-FMT integration*, section "Supply"
   * - DR-44
     - The registers that hold through a pattern come to about 1,200 flops and 4 mW at their clock pins, so clock gating alone cannot carry the 10%.
     - medium
     - The breakdown sizes each item before the first layout, and a target that three attempts miss is listed.
     - run B1 on P7 and T10 and run B2 on P8 and T11, side by side in ``runs/p8_t11_release.rst``
     - closed, B1 counted 6,821 held flops clocked in every cycle (36.6 mW at their clock pins), and the gates, the trees and the denser clusters took the block's standard cells from 134.90 to 113.62 mW at 125 MHz

Findings on release 2.2
-----------------------

The plan of release 2.2, the derivative ``squilla_fmt_1k`` with 1,024-word vector memories on the reused partition, was checked against the requirements, the kit's memory views and the layouts of release 2.1 before its RTL. The derivative is described in *Squilla-FMT specification*, section "The 1K derivative".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-45
     - The plan sized the band as the top's cells at 52% plus the eight banks, about 3,609 x 1,940 um, but utilization counts the macros, so the core outside the partitions would have been about 65% full, and at the width of T11 the die would have been 1.72:1.
     - high
     - The die grows in both directions with the partition row centred and its channels kept, and the derivative's die-area goal is 7,850,000 um2.
     - ``make outlines`` and the die-area goal of ``squilla_fmt_1k`` and ``squilla_fmt_1k-125``
     - closed, D12 (as D10 before it) is 3,769.92 x 2,033.64 um (1.854:1, 7,666,660 um2) with 51.90% outside the partitions (D10 52.02%) and the partition row, channels and south-edge pins of T11 moved 80.64 um east (``runs/d12.rst``, ``runs/t14_d10.rst``)
   * - DR-46
     - The plan mirrored the north bank about Y to face south, which reverses its bit order, so ``A_DOUT[0]`` of the two banks would have stood about 763 um apart.
     - medium
     - The north (lower) bank stands in R0 and the south (upper) bank in MX, the only pair whose ``A_DOUT[i]`` and ``A_CLK`` share an x.
     - the derivative's floorplan check with its failing case (``make floorplan-check-squilla_fmt_1k floorplan-bank-cases``) and the bank-multiplexer read as a path class of its own at both grades
     - closed, every bank pair of D12 stands R0 over MX with ``A_CLK`` and ``A_DOUT`` at the same x and 77.04 um between the pin edges, the case with a turned and a moved bank fails as it must, and the bank read keeps +0.299 ns at 125 MHz and +0.973 ns at 115 MHz with the flow's extraction (+0.300 ns at sign-off, S42; D10 +0.321 and +0.995 ns)
   * - DR-47
     - ``CONFIG[11:8]`` would have kept reading 9 in the derivative, so software could neither use nor tell apart the 1,024 words, since ``ID`` is the same.
     - medium
     - ``CONFIG`` reads 0x00000A44 in ``squilla_fmt_1k`` and 0x00000944 in ``squilla_fmt``, and each bench checks its own value.
     - the ``conflicts`` run of both top benches, and the planted fault ``CONFIG`` 0x944 in the derivative (``make bank-cases``)
     - closed, both benches pass at both grades and the planted fault fails the derivative's bench (``runs/bench.rst``, section "The 1K derivative")
   * - DR-48
     - On T11 the top's scan arrivals exceeded the partition's scan budgets (6.104 ns against 5.8 ns at the inputs, 5.238 ns against 5.1 ns at the outputs), because the top's repair never saw the budgets, and the derivative's taller band lengthens those nets.
     - medium
     - Both tops hold the top's share of every partition budget as maximum delays in their constraints, and ``make partition-budgets`` fails on any arrival beyond its budget.
     - ``make partition-budgets`` and its failing case on both tops, and flat timing at both grades
     - closed, T14 and D12 meet every budget at both grades (scan inputs 5.396 and 5.633 ns, scan outputs 4.700 and 4.847 ns at 115 MHz; D10 5.461 and 4.803 ns), the case with ``port_clk1`` late fails as it must, and flat timing passes on both tops at both grades. The bounds at the partition inputs take the view's setup into the bound and the chain outputs give up 5% of the root's mean (``runs/d7_scan_budget.rst``)
   * - DR-49
     - A row channel between two facing pin rows that also held the contexts' counters, credit and link registers would have taken about half its free rows, and two macro pin edges on one channel had overflowed global route in this kit.
     - medium
     - The channel holds only the capture register, the bank multiplexer and the bank-select register, and the rest of each context and the cfg stage stand south of the south bank.
     - the windowed density of ``make outlines`` and the global route of the derivative's trials and final layout
     - closed, the channels of D5 held the capture, multiplexer and select registers and no register of another unit, with their tie cells, address buffers, repeaters and four spare groups each (``runs/d1k_trials.rst``), and D10 and D12 are placed with the same regions; their densest 50 um windows read 62.8% and 65.5% and the router left no violation (``runs/t14_d10.rst``, ``runs/d12.rst``). The channel contents were counted on D5 only

A later change to the architecture is checked in the same way before it enters the specification, and its findings are added here with their tests.
