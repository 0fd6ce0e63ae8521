Bench and mutants
=================

The top-level testbench (``tb/squilla_tb.sv`` with the scoreboard and the reference model) has nine runs, which take about 9 s of simulation together in Verilator. The RTL and the bench are those of commit 5d8781a, and all nine pass at commit b75a513 at both levels. ``signoff run signoff/squilla_fmt.toml --only design,bench`` gives 16 of 16 items and the same command on ``signoff/fmt_port.toml`` gives 13 of 13, with ``fmt_port`` tested where it stands in the top's bench.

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

The mutants were run with ``--only mutants`` and 6 jobs, on commit f041cd4 for ``fmt_port`` and on commit b75a513 for ``squilla_fmt``. Both commits hold the RTL and the bench of 5d8781a, and the figures are those of the earlier run on commit 6ed887d.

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
   * - ``squilla_fmt`` at 1828c93
     - 25 of 30 (bar 26), 13 set aside
     - 18 of 20 (bar 14)
     - fail

The partition's result, as sign-off prints it::

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Every survivor of the partition was run again in all nine runs, and each output of the top was compared in every cycle with the unmutated design's. The four survivors that showed no difference were also run from two more seeds and random start states, again with no difference. No survivor changes the value of a serializer word, a register read or a response code. Four of them only move the cycle in which an access is answered or in which training starts after ``SOFT_RESET``. The interface manual gives no latency for either, so a test of those cycles would test the clock gating and not the interface, and none was added.

.. list-table::
   :header-rows: 1

   * - Survivor (``fmt_port``)
     - What changes at the top's ports
     - Why no test catches it
   * - 1, ``port_cfg.sv:355``, ``cfg_ack`` falls one cycle after it rises
     - partition accesses are answered one ``cfg_clk`` cycle sooner
     - it breaks the partition request handshake, which only a check at the partition's ports can see (below). At the top's ports only the access latency changes, and the manual leaves it free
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

Survivors 4 and 25 change only latency and power. Survivor 98 keeps the port's lanes clocked in electrical idle, which the manual allows but does not require. Survivors 8 and 107 change nothing at any port. Survivors 16 and 108 break the manual's rule that every register clears as its reset asserts, but neither register reaches a port, so a check of them would test the implementation and not the interface.

The partition request handshake
-------------------------------

Survivor 1 breaks the rule of the interface manual (Partition requests) that ``cfg_ack`` stays high until ``cfg_req`` has fallen. The top's bridge takes the early fall as the end of the access, so the top's ports show only a shorter access.

A monitor of that handshake at the ``cfg_*`` ports of every partition was written from the manual's rules and tried on a copy of the repository. In every ``core_clk`` cycle of every run it checks that:

* ``cfg_ack`` rises only while ``cfg_req`` is high, and falls only after ``cfg_req`` has fallen,
* ``cfg_req`` rises only while ``cfg_ack`` is low, and falls only after ``cfg_ack`` was seen high,
* the request fields are stable while ``cfg_req`` is high, and the answer is stable while ``cfg_ack`` is high,
* both are low while ``rst_n`` is asserted.

Each check was seen to fail on a changed copy of the RTL, and all nine runs passed with the monitor on the unchanged RTL. It catches survivor 1 in the ``idle`` run, which brings the partition to 26 of 30. Sign-off's design check refuses such a bench at both levels, because it names signals inside ``dut``::

   fail bench/inside: 32 places where the bench reaches inside the design: tb/squilla_tb.sv:2225 dut.u_port0, ...

The bench therefore does not carry the monitor, and survivor 1 stays. An assertion in the partition's RTL would not catch it either, because sign-off simulates each mutant as Yosys reads the RTL, without its assertions. The partition's mutant row stays in ``signoff/pending`` with the figure above.

Commit 1828c93 adds the register stage on each partition's requests (run R1, ``r1_cfg_stage.rst``). Its mutants were run with ``signoff run signoff/squilla_fmt.toml --only lock,design,rtl,bench,mutants,coverage``. The draw at the top now holds two registers of the stages, each without its reset, in place of two mutants that were caught, and both survive. The other survivors are those of the earlier run, so the top misses its bar by one mutant:

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The sign-off command's equivalence proof of the two new survivors reached its limit of 8 frames without an answer. Their causes are in the last two rows below. The partition's mutants, run through the same bench at 1828c93 with ``--only design,bench,mutants,coverage``, gave the figures and survivors above again (25 of 30, 17 of 20).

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
   * - ``cfg_stage.sv:27``, ``u_cfg_stage3.port_req`` never reset
     - differs only from the assertion of ``rst_n`` to the next ``core_clk`` edge, on which the stage takes the bridge's request, already cleared. The partition's request register is held in reset through that edge and for the two edges of its synchronizer after the release. Only a check at the partition's pins that ``cfg_req`` is low while ``rst_n`` is asserted would see it
   * - ``cfg_stage.sv:27``, ``u_cfg_stage2.port_write`` never reset
     - the partition acts on the request fields only while its registered request is high, and by then the stage has taken the bridge's fields on every edge since the reset

The gate and drain margins are not measured by a check of their own, only through the outputs.
