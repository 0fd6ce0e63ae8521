Bench and mutants
=================

The top-level testbench (``tb/squilla_tb.sv`` with the scoreboard and the reference model) has nine runs, which take about 9 s of simulation together in Verilator. All nine pass on the RTL at commit 6ed887d, at both levels. ``signoff run signoff/squilla_fmt.toml --only design,bench`` gives 16 of 16 items and the same command on ``signoff/fmt_port.toml`` gives 13 of 13, with ``fmt_port`` tested where it stands in the top's bench. The RTL and the bench are those of commit 5d8781a.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
   * - ``workload``
     - ``lane_gbps`` 4.6003, all four ports in 8b/10b with 115 MHz port clocks
   * - ``restart``
     - ``restart_edges_max`` 9: 7 edges in 8b/10b and 9 in 128b/130b at 79 UI, after stops of 32 core cycles and longer
   * - ``mode128``, ``idle``, ``resets``, ``handshake``, ``review``, ``conflicts``, ``testmode``
     - pass

Mutants
-------

The mutants were run at both levels on commit 6ed887d with ``--only mutants`` and 6 jobs.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Result
   * - ``squilla_fmt``
     - 26 of 30 (bar 26), 13 set aside
     - 19 of 20 (bar 14)
     - pass
   * - ``fmt_port``
     - 25 of 30 (bar 26), 3 proved equivalent
     - 17 of 20 (bar 14), 1 set aside
     - open

Every survivor of the partition was run again in all nine runs, and each output of the top was compared in every cycle with the unmutated design's. The four survivors that showed no difference were also run from two more seeds and random start states, again with no difference. No survivor changes the value of a serializer word, a register read or a response code. Four of them only move the cycle in which an access is answered or in which training starts after ``SOFT_RESET``. The interface manual gives no latency for either, so a test of those cycles would test the clock gating and not the interface, and none was added.

.. list-table::
   :header-rows: 1

   * - Survivor (``fmt_port``)
     - What changes at the top's ports
     - Why no test catches it
   * - 1, ``port_cfg.sv:355``, ``cfg_ack`` falls one cycle after it rises
     - partition accesses are answered one ``cfg_clk`` cycle sooner
     - the bridge waits for the acknowledge to fall, which it now does at once, and the partition is idle again before the next request can reach it. The manual gives no access latency and does not describe the partition's request handshake
   * - 4, ``root_gate_ctrl.sv:23``, core band hold count bit 1 inverted
     - the band gate stays open 10 cycles after its last wake instead of 8, so an access or a ``SOFT_RESET`` that comes in those two cycles starts one core cycle sooner
     - only latency and power change
   * - 8, ``reset_sync.sv:22``, the band gate control takes ``rst_n`` unsynchronized in functional mode
     - none seen
     - the gate is held open two cycles less after ``rst_n``, while every band register it must clock has its own wake
   * - 16, ``port_ctrl.sv:259``, ``read_pending`` never reset
     - none seen
     - the table capture it enables is always preceded by its own read, and the clock edges that the port's reset synchronizer needs reload it before the release
   * - 25, ``root_gate_ctrl.sv:30``, core band hold count never reaches zero
     - the band gate never closes, with the same latency change as survivor 4
     - only latency and power change
   * - 98, ``port_ctrl.sv:327``, drain count bit 3 inverted
     - the count wraps from 0 to 8, so the port gate never closes in electrical idle. Partition accesses are then answered sooner, and training after ``SOFT_RESET`` starts a port-clock cycle later
     - the manual lets the port stop its lanes in electrical idle but does not require it
   * - 107, ``port_cfg.sv:241``, ``quiesce`` low in ``SOFT_CLOSED``
     - none seen
     - the gate still closes before the port reset asserts and opens with the reset held, only sooner
   * - 108, ``port_cfg.sv:133``, ``port_toggle`` never reset
     - none seen
     - a toggle left from before ``rst_n`` moves the stop detection by a synchronizer delay, inside the manual's band of 13 to 31 cycles

Survivors 16 and 108 break the manual's rule that every register clears as its reset asserts, but neither register reaches a port. Survivor 1 breaks the four-phase handshake between the top's bridge and the partition, which only an assertion at that boundary can see, since the bench does not look inside the design. The partition's mutant row stays in ``signoff/pending`` with this figure.

The survivors at the top, and why no port shows them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
   * - ``port_cfg.sv:254``, port 3's band wake with its request term stuck at 1
     - keeps the core band awake longer, which changes power only
   * - ``root_gate_ctrl.sv:33``, port 2's gate hold count bit 2 stuck at 0
     - shortens the hold after the last wake, and every lane has drained at least 10 edges before its gate closes, so no driven word is frozen
   * - ``port_ctrl.sv:327``, port 2's drain count bit 3 stuck at 0
     - the same margin covers the shorter drain
   * - ``stream_loader.sv:106``, ``head_valid`` never reset
     - differs only before the first clock edge of a reset, when the loader's other registers already hold ``vec_tready`` low
   * - ``vec_mem.sv:14``, memory 0 read enable stuck at 1 during writes
     - changes read data during a stream write, which no link word carries

The gate and drain margins are not measured by a check of their own, only through the outputs.
