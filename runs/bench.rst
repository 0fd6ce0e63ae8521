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

The top's bench therefore does not carry the monitor. An assertion in the partition's RTL would not catch it either, because sign-off simulates each mutant as Yosys reads the RTL, without its assertions. The partition bench below checks the same rules at the partition's own ports and catches survivor 1.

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

Partition bench
---------------

``tb/fmt_port_tb.sv`` drives ``fmt_port`` at its own ports as the top would, and checks it against *Squilla-FMT interface* with the reference model (``model/squilla_model.sv``). It was written from the interface manual and the specification, with the RTL read only for its port list, and it does not reach inside the design. It is the ``[[extra_bench]]`` of the partition's configurations at both grades (``signoff/fmt_port.toml`` and ``signoff/fmt_port-125.toml``, through their common part), so the sign-off command's mutant and coverage checks run it beside the top's bench. ``make rtl-bench`` is meant to run the same runs in the four-state simulator. The core rate below is the grade's ``core_clk`` (8.695 ns or 8.000 ns), and 100 MHz is ``+port_ns=10`` at both grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Coding
     - Port clock
   * - ``registers``
     - reset values, lane configuration registers with random strobes and low address bits, deskew above 79, ten refused addresses, table entries on every lane, the staging register, ``SOFT_RESET`` keeping registers and tables and clearing the staging register
     - 8b/10b
     - core rate
   * - ``traffic``
     - 8b/10b training and runs, scrambled and plain, skips every 3rd and 5th unit, deskews from 0 to 79 UI on every lane, requests during a run, ``TRAIN_COUNT`` of 0
     - 8b/10b
     - core rate
   * - ``mode128``
     - 128b/130b training and runs with skips every 4th block and with none, deskews from 5 to 79 UI, then back to 8b/10b
     - both
     - 100 MHz
   * - ``stop`` and ``stop128``, seeds 4 and 5
     - 2,000 core cycles of a running port clock with ``PORT_STATUS`` polled, a pause of 12 core cycles in a run, a stop of 48 cycles with refused and accepted requests during it, a stop of 32 cycles, the restart bound at 79 UI after both stops, ``SOFT_RESET`` with the port clock stopped
     - one run in each
     - core rate
   * - ``stop`` and ``stop128``, seeds 10 and 11
     - the same
     - one run in each
     - 100 MHz
   * - ``resets``
     - ``rst_n`` at random points of requests and of runs, four times, from a random initial state
     - 8b/10b
     - core rate
   * - ``testmode``
     - registers, link and training with ``test_mode`` high, with the port clock held through ``rst_n`` in electrical idle and in training
     - 8b/10b
     - core rate
   * - ``underrun``, ``underrun128``
     - the underrun flag, as *Bench of release 1.2: the underrun flag* gives it, with the drain runs of ``underrun128`` added
     - one run in each
     - core rate, and 100 MHz for the reads after ``DONE``

Every run checks the following, and each check ends the run with a failure:

* the four-phase request handshake, by immediate assertions at each falling ``core_clk`` edge (``cfg_ack`` rises only while ``cfg_req`` is high and falls only after ``cfg_req`` was seen low, the answer is stable while ``cfg_ack`` is high, the requester's own rules, and the answer cleared while ``rst_n`` is low),
* the response and read data of every request against a model of the registers, with request fields scrambled as soon as ``cfg_req`` falls,
* the credit link (no credit while ``link_up`` is low, 16 credits after ``link_up`` rises, never more than 16 outstanding, all back once the FIFO has drained),
* the outputs cleared 0.5 ns after ``rst_n`` asserts,
* every serializer word, read back into the lane's own stream with the deskew written, against the model's training ordered sets, idle, data words with scrambler and disparity, skip cadence and word order, and bits 39 to 32 low in 128b/130b.

The restart runs give the first training word 7 port-clock edges after a stop of 48 or 32 core cycles in 8b/10b and 9 in 128b/130b, at 79 UI, against a limit of 12, at both port rates and both grades. Vector traffic in test mode is not checked, because the manual opens every clock gate there, the FIFO entries' write gates included.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/fmt_port.toml --only lock,design,bench,mutants,coverage`` on commit b202230, build folder ``/var/cache/squilla/s3/hB/so``, gave SIGNOFF PARTIAL with every check that ran passing::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 152 s
         all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The lock check was not applicable, because the working copy had no locked limits beside it. The bench check runs the top's bench only, and the partition bench's seven runs passed on the unmutated RTL inside the mutant check, twice each. Each takes under 0.05 s of wall time in Verilator. The row ``fmt_port:mutants`` was removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench alone
     - With the partition bench (commit b202230)
     - Partition bench alone (commit b202230)
   * - Mutants over all modules (bar 26)
     - 25 of 30
     - 26 of 30
     - 26 of 30
   * - Mutants in control logic (bar 14)
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100% (646 of 646), 100% (271 of 271)
     - 99.1% (640 of 646), 99.3% (269 of 271)

The first column gives the mutant figures of the earlier run on commit f041cd4, which has the same RTL, and the coverage that this run notes for the design's own bench alone. The last column comes from a run with a temporary configuration in the build folder, not committed, in which the partition bench was the design's own bench and the top's bench was left out. At a release the sign-off command counts only the design's own bench, which for ``fmt_port`` is the top's bench at 25 of 30, so the bar is met now only with the extra bench counted.

The surviving mutants are 4, 8, 16 and 25 over all modules and 98, 107 and 108 in control logic, the same as in the table above and for the same reasons. Survivor 1 is caught by the handshake assertion (``cfg_ack fell while cfg_req was still high``) in every run of the partition bench. Survivors 4 and 25 only keep the core band's root gate open longer, and 98 the port's, so they move the request latency, which the manual leaves free, and power. Survivors 8, 16, 107 and 108 change nothing at any port.

Two bench faults were found on the way. The first mutant run caught survivors 4 and 25 in the ``resets`` run through a bench error, a write answered in the cycle before ``rst_n`` that the register model took after the reset had cleared it. The model now drops such a request, and both survive again. The four-state simulator showed that comparisons with unknown bits passed silently, so outputs are compared with ``!==`` and checked for unknown bits, and that an assertion of the encoder fails on port-clock edges before ``rst_n`` is first asserted, so the bench holds ``rst_n`` low from time zero.

Not checked by the partition bench: a port reset that meets a request, table writes during a run, stops of 13 to 31 core cycles, the spacing of the 16 credits after ``link_up`` (only their number), and any latency.

Both speed grades
~~~~~~~~~~~~~~~~~

The bench takes ``core_clk`` from ``+period_ns``, which the sign-off command adds from each grade's design description (8.695 ns in ``designs/fmt_port.json``, 8.000 ns in ``designs/fmt_port-125.json``), and fails a run without it. The port clock follows the same period unless the run gives ``+port_ns``. That text is the same at both grades, so the bench fails a run whose port period lies outside 100 MHz to the core rate of the grade it runs at (``+port_ns=8.5`` at 8.695 ns and ``+port_ns=10.5`` at 8.000 ns were seen to fail). The 100 MHz stretch of the underrun runs is set from the bottom of that range and then returns to the run's own port period, where it had returned to 8.695 ns. Watchdogs, polls and time-outs count ``core_clk`` cycles, ``rst_n`` moves a quarter period off the clock edges, and the flag's windows are 30 periods of a 100 MHz port clock.

.. list-table::
   :header-rows: 1

   * - Port clock
     - 8b/10b
     - 128b/130b
   * - core rate (115 or 125 MHz)
     - ``registers``, ``traffic``, ``stop`` (seed 4), ``resets``, ``testmode``, ``underrun``
     - ``stop128`` (seed 5), ``underrun128``
   * - 100 MHz
     - ``stop`` (seed 10), the end of ``mode128``, the reads after ``DONE`` of ``underrun``
     - ``mode128``, ``stop128`` (seed 11), the reads after ``DONE`` of ``underrun128``

The stop runs hold the stop detector to the specification at both ends of each grade's port range. The running clock must never set ``CLOCK_STOPPED`` or drop ``link_up``, a pause of 12 core cycles must not restart the port, and a stop of 32 core cycles must. The port-rate range in which the detector is correct is derived in the specification (section "Port-rate range of the detector"). As a probe of that derivation, a small testbench outside the repository counted the detector's trips on the RTL over 20,000 core cycles at three phases and both grades. It saw no trip from 1/3 to 1.9375 times the core rate, one trip at 1/16 and 1/15 while the first port edge after the reset was pending, and hundreds at 1/17, 1.94 and 2.06 times it. At exactly twice the core rate the sampled register never changes, so the clock is called stopped once and stays so. RTL sampling has no capture uncertainty, so these are the ideal limits, one cycle beyond the derived ones.

Each new check was seen to fail once on a changed copy of the RTL in the four-state simulator. ``CLOCK_STOPPED`` tied high in the status word fails the running-clock poll (``the stop detector tripped on a running port clock of 10.000 ns``). A detector that waits 24 cycles fails the stop of 32 cycles in ``stop128`` at the core rate (first training word at edge 13), and one that waits 1 cycle fails every 100 MHz run at its first reset, while the core-rate runs of ``traffic`` pass it.

Sign-off ran at both grades on commit 937ce2c, with ``-j 4``, in build folder ``/var/cache/squilla/s6/hB``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``fmt_port`` (8.695 ns)
     - ``fmt_port-125`` (8.000 ns)
   * - ``--only lock,design,bench``
     - PASS, bench 15 of 15 items, 33 s (``so-b115``)
     - FAIL, bench 14 of 15 items, 35 s (``so-b125``)
   * - mutants over all modules (bar 26), with ``--only lock,design,bench,mutants,coverage``
     - 26 of 30, 3 proved equivalent (``so-b115-mut``, 392 s)
     - 26 of 30, 3 proved equivalent (``so-b125-mut``, 412 s)
   * - mutants in control logic (bar 14)
     - 17 of 20, 1 set aside
     - 17 of 20, 1 set aside
   * - lines and branches
     - 100% (653 of 653), 100% (275 of 275)
     - 100% (653 of 653), 100% (275 of 275)

The survivors at both grades are 4, 8, 16 and 25 over all modules and 98, 107 and 108 in control logic, those of the table above. The only failure is the bench check at 125 MHz::

   fail clock/port_clk: period_ns is 8.0; the runs applied 8.695, 8.8, 8.838, 10.0 ns

It comes from the top's bench, which the bench check runs through the partition and which still sets port clocks of its own at 8.695 ns. The partition bench is not run by the bench check, and passes all eleven runs at both grades inside the mutant check. Its runs cost, as the mutant check's unmutated runs measured them in Verilator:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated at 8.695 ns
     - Wall time
     - Simulated at 8.000 ns
     - Wall time
   * - ``registers``
     - 27 us
     - 0.02 s
     - 25 us
     - 0.04 s
   * - ``traffic``
     - 21 us
     - 0.03 s
     - 19 us
     - 0.02 s
   * - ``mode128`` at 100 MHz
     - 19 us
     - 0.03 s
     - 18 us
     - 0.04 s
   * - ``stop``, ``stop128`` at the core rate
     - 36 us each
     - 0.03 s, 0.05 s
     - 33 us each
     - 0.06 s, 0.05 s
   * - ``stop``, ``stop128`` at 100 MHz
     - 36 us each
     - 0.07 s each
     - 34 us each
     - 0.05 s each
   * - ``resets``
     - 36 us
     - 0.08 s
     - 33 us
     - 0.07 s
   * - ``testmode``
     - 9 us
     - 0.01 s
     - 8 us
     - 0.01 s
   * - ``underrun``
     - 86 us
     - 0.08 s
     - 80 us
     - 0.14 s
   * - ``underrun128``
     - 1,248 us
     - 1.08 s
     - 1,148 us
     - 1.20 s
   * - all eleven
     - 1.6 ms
     - 1.5 s
     - 1.5 ms
     - 1.7 s

The sign-off command counts the partition bench in its coverage and mutant checks, and its gate-level check was not run here. The partition bench was therefore run on the head's synthesized netlist (``build/fmt_port/synth.v``) and final netlist (``6_final.v``) in the four-state simulator, with the kit's cell models and the delayed flop models of ``tb/cells``, from unknown, all-ones and three random start states of the partition. All eleven runs passed at both grades on both netlists, 220 runs in all. Run four at a time, ``underrun128`` took 140 to 180 s on the final netlist, and on the synthesized one 4 to 6 s from the unknown state and 350 to 390 s from the others. The other runs took 0.3 to 23 s each.

Not run or not passing here: ``make rtl-bench`` fails at the head before it simulates, because its query looks for ``[[extra_bench]]`` in ``signoff/fmt_port.toml``, which now takes it from the common part (``KeyError: 'extra_bench'``). The four-state runs above were made with a list of their own instead. The bench check of ``fmt_port-125`` waits on the top's bench. Stops of 13 to 31 core cycles are still unchecked, and the detection time is bounded only by the restart of a 32-cycle stop, which a detector of 24 cycles passes in 8b/10b.

The reinit run
--------------

The run ``+test=reinit`` was added against the top's survivors. It is written from the interface manual's sections on resets, the vector stream, the sequencer contexts and requests that meet, and from the chip reset of the integration manual. It checks that:

* ``rst_n``, held for 8 and 9 ``core_clk`` cycles with the clock running, in the middle of a stream that has a beat held for a running context and another behind it, leaves every register at its reset value, and every memory loaded again at another address then plays only the new words, twice over, so that a beat left from before the reset would show in the second play,
* ``START`` landing in each of 12 core cycles of a stream of one-beat bursts into the same memory plays the memory as it was, and ``START`` during a burst into its memory waits for the burst's last beat, swept over 12 cycles on two memories,
* a beat for a memory taken behind a beat held for another running context delays that memory's ``START`` until it is written, and a beat that was not taken waits until the context stops,
* a random stream with random burst ends and gaps, under contexts that start and stop on every port, leaves in each memory exactly what the stream wrote, which every context then plays back,
* patterns ended by ``DONE`` and by ``STOP`` in a credit stall, with beats for the same memory held behind them, send every word.

It takes 331 us of simulation and 2.3 s of wall time, against a watchdog of 400 us. With it, ``signoff run signoff/squilla_fmt.toml --only lock,design,bench,mutants,coverage`` on commit 374a70f (the RTL of 1828c93) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (1828c93)
     - After (374a70f)
   * - bench
     - 9 runs pass
     - 10 runs pass, 17 of 17 items
   * - coverage, lines and branches
     -
     - 99.705% (1,013 of 1,016), 99.523% (417 of 419)
   * - mutants, all modules
     - 25 of 30 (bar 26)
     - 25 of 30 (bar 26), open
   * - mutants, control logic
     - 18 of 20 (bar 14)
     - 18 of 20 (bar 14)

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The run catches none of the seven survivors, so the top's mutant row stays in ``signoff/pending``. Each survivor was also run alone against every step of the new run, and against a sweep of one- to eight-word patterns with gaps of 0 to 39 port-clock cycles on port 2 in both codings at 79 UI on every lane, which covers each edge of the drain and hold of the port's root gate. Neither caught any of them, and the sweep was not kept in the bench. The reasons are those of the table above:

* ``head_valid`` without reset (survivor 11) is cleared on the first clock edge of any reset of the minimum length, before the release, and the stale beat that it could write in that edge lands in a memory whose contents the interface manual leaves undefined after ``rst_n``,
* the read enable of memory 0 held high in write cycles (survivor 20) changes the memory output only in cycles after a stream write, and the loader writes a memory only while its context is stopped, so no link word carries the change in any of the cases above,
* survivors 10 and 107 shorten the hold and the drain of port 2's root gate by at most eight edges, inside the margin of at least ten edges measured earlier, and survivor 2 keeps port 3's core band clocked, which changes only power and the latency that the manual leaves free,
* survivors 15 and 106 differ only before the first ``core_clk`` edge of a reset, or in a field that the partition reads only with a request.

Coverage shows one path that no run reaches: ``stream_loader.sv:134``, the write of a beat from the loader's second slot. The interface manual says that in a continuous stream one more beat can be taken after a blocked one, and neither the new sweeps nor the random stream brought the loader to take it. Mutants in that path would survive. The gate-level runs of the sign-off command were not run on this commit, because this build folder holds no netlists.

Top bench at both speed grades
------------------------------

Release 2.0 adds the 125 MHz grade, in which ``core_clk`` and every port clock run at 8.000 ns and the port range is 100 MHz up to the core rate. The sign-off command runs the top bench from ``design.json`` at 8.695 ns and from ``designs/squilla_fmt-125.json`` at 8.000 ns, and adds ``+period_ns`` with the first clock's period. Before this change the bench took only ``core_clk`` from ``+period_ns``. Its port clocks and every wait were written for 8.695 ns, so the 125 MHz configuration played its ports at 115 MHz, and the lane rate came to 4.6003 Gb/s against the grade's 5.0.

The bench now takes every clock from the run. A run without ``+period_ns`` fails. Each port clock runs at the core rate unless the run places it in the port range, where 0 is 100 MHz and 1 the core rate, and the bench fails on a place outside that range. Waits, measuring windows and watchdogs are counted in core periods or port-clock edges, and the lane-rate check asks for 40 bits of every lane in every port-clock cycle of the window. The underrun gap is the one exception. For 69 core cycles its port clock runs at 0.575 of the core period (5.000 ns at 8.695 ns and 4.600 ns at 8.000 ns), outside the port range and in simulation only, as *Bench of release 1.2: the underrun flag*, section Both speed grades, describes.

.. list-table::
   :header-rows: 1

   * - Run
     - Coding
     - ``port_clk0`` to ``port_clk3`` at 8.695 ns (ns)
     - ``port_clk0`` to ``port_clk3`` at 8.000 ns (ns)
   * - ``workload``
     - 8b/10b on every port
     - all 8.695
     - all 8.000
   * - ``mode128``
     - 128b/130b on ports 0, 2 and 3, 8b/10b on port 1
     - 8.695, 10.000, 9.348, 8.826
     - 8.000, 10.000, 9.000, 8.200
   * - ``restart``
     - 8b/10b, then 128b/130b, on every port
     - 8.695, 9.087, 10.000, 8.695
     - 8.000, 8.600, 10.000, 8.000
   * - ``idle``
     - 8b/10b on ports 0 and 2, 128b/130b on ports 1 and 3
     - all 8.695
     - all 8.000
   * - ``resets``
     - 8b/10b
     - all 8.695
     - all 8.000
   * - ``handshake``
     - 8b/10b
     - 10.000 on port 0, 8.695 on the others
     - 10.000 on port 0, 8.000 on the others
   * - ``review``
     - 8b/10b on ports 0 to 2, 128b/130b on port 3
     - all 8.695
     - all 8.000
   * - ``conflicts``
     - 8b/10b, 128b/130b on port 2
     - 8.695 on ports 0 to 2, 10.000 on port 3
     - 8.000 on ports 0 to 2, 10.000 on port 3
   * - ``testmode``
     - 8b/10b, no vector traffic
     - all 8.695
     - all 8.000
   * - ``reinit``
     - 8b/10b
     - 10.000 on port 1, 8.695 on the others
     - 10.000 on port 1, 8.000 on the others
   * - ``underrun``
     - 8b/10b
     - 8.695, then 10.000 after the rounds; gaps at 5.000
     - 8.000, then 10.000 after the rounds; gaps at 4.600
   * - ``underrun128``
     - 128b/130b
     - 8.695, then 10.000 after the rounds; gaps at 5.000
     - 8.000, then 10.000 after the rounds; gaps at 4.600

So 8b/10b runs at 100 MHz in ``restart`` (port 2), ``mode128`` (port 1), ``handshake`` (port 0), ``conflicts`` (port 3), ``reinit`` (port 1) and ``underrun``, and at the core rate in every run but ``mode128`` and ``underrun128``. 128b/130b runs at 100 MHz in ``restart`` (port 2) and ``underrun128``, and at the core rate in ``mode128`` (port 0), ``restart`` (ports 0 and 3), ``idle``, ``review``, ``conflicts`` and ``underrun128``. The places between the ends (0.5, 0.7 and 0.9 of the range) put ``mode128`` and ``restart`` between 115 and 125 MHz at the faster grade. The same comment stands above the runs in the bench.

Results
~~~~~~~

Every figure below comes from the sign-off command with ``-j 4`` and the output folder named. The bench runs were made on commit 3eaf06b, and the mutant, coverage and gate-level runs on commit a5b6ad3, whose bench differs from it only in a comment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, commit 7c9c80e (``build/so-base115``, ``build/so-base125``)
     - After, 8.695 ns (``build/so-a115``)
     - After, 8.000 ns (``build/so-a125``)
   * - bench items
     - 19 of 19 at 8.695 ns; 15 of 19 at 8.000 ns
     - 19 of 19
     - 19 of 19
   * - ``lane_gbps``
     - 4.6003 at both grades
     - 4.6003
     - 5.0000
   * - ``restart_edges_max``
     - 9 at both grades
     - 9
     - 9
   * - wall time of the twelve runs
     - 15.8 s and 14.2 s
     - 18.6 s
     - 17.0 s

The failing items before the change were the port clocks, which no run applied at 8.000 ns::

   fail clock/port_clk0: period_ns is 8.0; the runs applied 8.695, 9.293, 10.0 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated and wall time at 8.695 ns
     - Simulated and wall time at 8.000 ns
   * - ``workload``
     - 111 us, 0.79 s
     - 102 us, 0.60 s
   * - ``mode128``
     - 189 us, 1.18 s
     - 174 us, 0.89 s
   * - ``restart``
     - 121 us, 1.17 s
     - 113 us, 0.76 s
   * - ``idle``
     - 37 us, 0.29 s
     - 34 us, 0.25 s
   * - ``resets``
     - 219 us, 1.26 s
     - 201 us, 1.42 s
   * - ``handshake``
     - 307 us, 2.60 s
     - 286 us, 2.62 s
   * - ``review``
     - 134 us, 1.06 s
     - 123 us, 1.16 s
   * - ``conflicts``
     - 257 us, 1.01 s
     - 236 us, 1.54 s
   * - ``testmode``
     - 55 us, 0.49 s
     - 50 us, 0.51 s
   * - ``reinit``
     - 331 us, 2.64 s
     - 305 us, 1.88 s
   * - ``underrun``
     - 441 us, 2.47 s
     - 408 us, 2.11 s
   * - ``underrun128``
     - 444 us, 3.66 s
     - 410 us, 3.27 s

The sign-off command runs four at a time on a machine that other work shares, so the wall times move from run to run. Three bench runs of the same bench gave 14.2 to 20.3 s for the twelve runs at 8.695 ns and 14.6 to 22.1 s at 8.000 ns, within the 40 s that the sign-off command asks for. The underrun runs grew from 337 us to 441 us with the read through the stream and the bisection that the same section describes.

.. list-table::
   :header-rows: 1

   * - Command (``-j 4``)
     - Result
   * - ``signoff run signoff/squilla_fmt.toml --only lock,design,bench,mutants,coverage --out build/so-m115``
     - PARTIAL, mutants open on their pending row: 25 of 30 over all modules (bar 26, 1 set aside), 18 of 20 in control logic (bar 14); lines 1,020 of 1,023 (99.707%), branches 421 of 423 (99.527%)
   * - ``signoff run signoff/squilla_fmt-125.toml --only lock,design,bench,mutants,coverage --out build/so-m125``
     - FAIL on mutants alone, with the same figures, because ``signoff/pending`` has no row for ``squilla_fmt-125``
   * - ``signoff run signoff/squilla_fmt.toml --only gatesim --out build/so-g115``
     - 24 of 24 items, synthesized and final netlists, each run from three random starts and from all ones
   * - ``signoff run signoff/squilla_fmt-125.toml --only gatesim --out build/so-g125``
     - 24 of 24 items
   * - ``signoff run signoff/fmt_port.toml --only lock,design,bench --out build/so-p115`` and the same with ``signoff/fmt_port-125.toml`` (``build/so-p125``)
     - 15 of 15 items at each grade, the partition tested where it stands in the top bench
   * - ``signoff run signoff/fmt_port.toml --only gatesim --out build/so-pg115`` and the same with ``signoff/fmt_port-125.toml`` (``build/so-pg125``)
     - 22 of 22 items at each grade

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors are the seven of the release 1.2 run and of the table above, at the lines of the head: ``port_cfg.sv:256`` (port 3's band wake), ``root_gate_ctrl.sv:33`` (port 2's gate hold count), ``stream_loader.sv:106`` (``head_valid``), ``cfg_stage.sv:27`` twice (``u_cfg_stage2.port_write`` and ``u_cfg_stage3.port_req``), ``vec_mem.sv:14`` (memory 0's read enable in writes) and ``port_ctrl.sv:346`` (port 2's drain count). No new test reaches them. ``u_cfg_stage3.port_req`` was also weighed, by reading the RTL and not by a run, against a reset in test mode with ``core_clk`` held, which the interface manual allows because every register clears without a clock. The stale request then reaches the partition on the first edge after the release, but its answer has left the stage by the fourth edge, and the bridge raises a request of its own at the fifth at the earliest (traced in the testmode run), so the bridge never takes it. Coverage leaves out the same three lines and two branches as in release 1.2.

The four-state reset bench takes ``core_clk`` from ``+period_ns`` and places its port clocks at 0, 0.5, 0.85 and 0.3 of the port range. ``make reset-x-squilla_fmt`` on the final netlists passed at both grades with no unknown output bit after reset, at 10.000, 9.348, 8.891 and 9.608 ns for the ports at 8.695 ns (``SIM_OUT=build/sim115``), and at 10.000, 9.000, 8.300 and 9.400 ns at 8.000 ns (``SPEED_GRADE=125 SIM_OUT=build/sim125``). It fails without ``+period_ns``. ``make restart-trace`` passed at both grades with ``restart_edges_max`` 9 and 21 stops traced, the restart trace now taking a stop as a gap of more than 1.5 of the port clock's last period. The scan shift bench states its period as the 25 MHz shift rate, which is the same at both grades, and ``make scan-shift-squilla_fmt`` passed on the final netlists with all 72 chains.

Each new check was seen to fail once. A temporary edit of the workload run, with port 0 at 1.2 of the range and port 1 at 0.9, failed on both::

   ERROR at 0.000 ns: bench: port_clk0 at 1.20 of the port range
   ERROR at 92050.100 ns: slowest lane drives 4.8780 Gb/s over the window, target 5.0000

A run without ``+period_ns`` fails with ``no +period_ns for core_clk``, the stream check failed in the first version of the read after ``DONE``, and the read across ``rst_n`` in test mode fails on a status bit tied high (``PORT_STATUS read waiting across the release of rst_n: response 0, 00000009``).

Not checked
~~~~~~~~~~~

The partition bench was not run. The mutant bar stays missed by one mutant at both grades, and the 125 MHz configuration fails rather than stays open until ``signoff/pending`` gains a row for it. The gate-level runs used the netlists of the build folder, the head's layouts, which were built at 115 MHz. Idle power was not measured, and the idle-power runs now need ``+period_ns``, which ``make`` passes from the grade's design description.

Release 2.1 register gates
--------------------------

The register gates of release 2.1 (the specification's section "Register gates") changed the RTL with the benches and the model locked. Each step of the change was run through ``make design-fmt_port``, ``design-squilla_fmt``, ``design-fmt_port-125`` and ``design-squilla_fmt-125`` (the sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks) before any layout of it was built. The draw follows the text of each expression, so each step drew again, and each draw was taken as it fell.

.. list-table::
   :header-rows: 1

   * - Step
     - ``fmt_port``
     - ``squilla_fmt``
     - Outcome
   * - request, answer, staging and read gates, lane settings, table write data, training count, cfg stages, context counters
     - 26 of 30, 17 of 20
     - 25 of 30, survivor in new logic: ``u_port3.u_cfg.reg_access`` inverted in ``setting_write``
     - the lane settings' gates withdrawn
   * - the same without the lane settings
     - 26 of 30, 17 of 20
     - the bar of 26 met at both grades (the command asked for the pending rows to go), with no survivor in new logic; the counts of that run were not kept
     - kept
   * - with the encoder's block and gearbox gate and a gate on the 128b/130b scrambler
     - 26 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - scrambler gate withdrawn for placement density (one 50 um window at 89.2%)
   * - with the encoder's block and gearbox gate alone (commit of the change)
     - 26 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - kept

The first step also found that a gated register with an asynchronous reset holds its random start value while its reset is low and its gate is closed, which the benches' runs from random start states show as a register read while ``rst_n`` is low (``request answer not cleared while rst_n is low``). Every gate's enable therefore includes its registers' reset, as the root gates' enables do.

The partition's survivors in the last draw are 4, 8, 20 and 30 over all modules and 99, 107 and 108 in control logic: the core band gate's hold count (two), the FIFO entry gate's test enable at the bypass of the reset synchronizer, ``read_pending`` without its reset, the drain count, the soft reset's quiesce and ``port_toggle`` without its reset. None is in the new logic, and each is of a kind listed in the tables above. The top's survivors are 2, 10, 11, 20 and 23 over all modules and 104, 105 and 109 in control logic. All but 23 are those of release 2.0 at the lines of the new RTL: port 3's band wake, port 2's gate hold count, ``head_valid``, memory 0's read enable in writes, ``u_cfg_stage3.port_req`` without its reset, port 2's drain count and a FIFO entry gate's enable. Survivor 23 is ``block_drive`` of lane 0 of ``u_port0``'s encoder without its reset. The change put that register behind the block gate and left its reset as it was. Read from the RTL and not run: the register's reset value reaches no port in either design, since in 8b/10b the output register takes the 8b/10b word and drive and the gate keeps ``held_drive`` at 0, and in 128b/130b the register loads on the first edge after the release, as it did before the change. It is listed with the top's pending mutant row.

The 1K derivative
-----------------

The model and the top bench take ``VEC_DEPTH`` and ``VEC_ADDR_BITS`` from the package, so the context sequence, the register model and the load pointer wrap at the depth of the configuration that runs them. Under ``SQUILLA_FMT_1K`` the bench instantiates ``squilla_fmt_1k`` and expects ``CONFIG`` to read 0x00000A44, and 0x00000944 otherwise. Every read of an address field compares bits [9:0], so bit 9 of ``squilla_fmt`` must read 0.

The derivative's design descriptions keep the 12 runs of ``squilla_fmt``, which is the bench's limit. The checks of the depth therefore run inside three of those runs, on both tops. ``squilla_fmt`` gets the same register values, where bit 9 is ignored and the bank boundary at 511 to 512 becomes the wrap from 511 to 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Added after the run's own test
   * - ``workload``
     - every port again at full rate with the bank changing on every read: a loop over 511 and 512 on ports 0 and 2, passes from 1,023 to 0 on ports 1 and 3, each lane held to the workload's rate over 460 core cycles (``bank_lane_gbps``)
   * - ``reinit``
     - bursts from ``LOAD_ADDR`` 480 across 511 to 512 and from 1,000 across the wrap into words 0 to 15, the pointer read with a burst held open from 1,020 across the wrap, then sequences across 511 to 512, a loop from 505 to 520, a sequence from 1,000 to 15 with a loop from 1,020 to 3, and words 480 to 543, which share their low nine bits with the wrapped burst's
   * - ``conflicts``
     - each address field of each context written and read back with bit 9 alone, bits 8 to 0, both mixed, bits above 9 set and byte 1 cleared by its strobe, then ``CONFIG``

Results
~~~~~~~

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants`` on commit 5d4d765, one configuration at a time. The bench time is the command's ``rtl_simulation_s`` for all 12 runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Bench time
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``squilla_fmt``, release 2.1
     - 12 of 12
     - 27.9 s
     - 99.7%
     - 99.5%
     - 25 of 30
     - 17 of 20
   * - ``squilla_fmt``
     - 12 of 12
     - 30.3 s
     - 99.713% (1,042 of 1,045)
     - 99.543% (436 of 438)
     - 25 of 30
     - 17 of 20
   * - ``squilla_fmt-125``
     - 12 of 12
     - 27.4 s
     - 99.713%
     - 99.543%
     - 25 of 30
     - 17 of 20
   * - ``squilla_fmt_1k``
     - 12 of 12
     - 28.7 s
     - 99.715% (1,048 of 1,051)
     - 99.549% (441 of 443)
     - 26 of 30
     - 17 of 20
   * - ``squilla_fmt_1k-125``
     - 12 of 12
     - 26.8 s
     - 99.715%
     - 99.549%
     - 26 of 30
     - 17 of 20

``bank_lane_gbps`` reads 4.6003 at 115 MHz and 5.0000 at 125 MHz on both tops, equal to ``lane_gbps``. The coverage and mutants of the release 2.1 row are from its record, and its bench time is that of commit ae9a6a0, before these changes. The same three lines stay uncovered on every top: the ``default`` item of the register file's write case and the stream loader's clear of ``skid_valid``.

``squilla_fmt`` drew the same survivors as release 2.1 at both grades, numbered 2, 10, 11, 20 and 23 over all modules and 104, 105 and 109 in control logic (``signoff/pending``). The derivative drew two mutants in the new logic, the bank bit stuck at 0 where it loads the select register and the upper bank's enable inverted, and the bank-alternating part of the ``workload`` run caught both (``port 3 lane 0: pattern 1 word 0`` and ``port 1 lane 0: pattern 1 word 0``). Its survivors are 2, 10, 12 and 23 over all modules and 104, 105 and 110 in control logic, each one of the base top's. No survivor lies in the banks, the select or the widened fields, and the derivative meets the bar of 26.

Planted faults
~~~~~~~~~~~~~~

``make bank-cases`` applies each patch of ``tests/cases/bank_*.patch`` to a copy of ``rtl/`` and runs one run of the top bench in the four-state simulator at both grades' periods. Each case passed, that is the bench failed with the error named, at 8.695 ns and at 8.000 ns, in 30 s for all seven on the sources of commit 5d4d765. A harmless patch and a text that the bench never prints both failed the target.

.. list-table::
   :header-rows: 1

   * - Case
     - Top
     - Run
     - First error
   * - bank select taken from address bit 9, not the registered select
     - ``squilla_fmt_1k``
     - ``workload``
     - ``port 0 lane 0: pattern 1 word 0``, unknown data
   * - context address wraps at 511
     - ``squilla_fmt_1k``
     - ``reinit``
     - ``port 0 lane 0: pattern 47 word 12``, the word after 511
   * - load pointer wraps at 511
     - ``squilla_fmt_1k``
     - ``reinit``
     - ``port 0 lane 0: pattern 47 word 0``
   * - a write enables both banks
     - ``squilla_fmt_1k``
     - ``reinit``
     - ``port 0 lane 0: pattern 47 word 0``
   * - ``CONFIG`` reads 0x944
     - ``squilla_fmt_1k``
     - ``conflicts``
     - ``CONFIG reads 00000944``
   * - ``LOOP_END`` reads bits 8 to 0
     - ``squilla_fmt_1k``
     - ``conflicts``
     - ``read of 0114 returned 00000000, expected 00000200``
   * - bit 9 of ``CTX_START`` kept and read back
     - ``squilla_fmt``
     - ``conflicts``
     - ``read of 0108 returned 00000200, expected 00000000``

Pattern 1 of each port in the ``workload`` run is the bank-alternating play, and pattern 47 of port 0 in the ``reinit`` run is the first play from 500 to 530, so each fault fails in the part of the run that checks it. The unregistered select and the 9-bit context address also fail the ``workload`` run. The partition bench (``signoff run signoff/fmt_port.toml --only bench``) passed 15 of 15 items with the added checks.

Not checked
~~~~~~~~~~~

The design check of ``squilla_fmt_1k`` and ``squilla_fmt_1k-125`` fails, because ``flow/squilla_fmt_1k/config.mk``, which the design description names, is not yet in the tree. A write that moves the bank select is not tested. No capture follows a write before the next read has loaded the select again, so the fault shows at no output. The bench sees the bank change on every read only through the words and the lane rate, since it does not reach inside the design. Gate-level runs of the new checks were not made.

Table accesses on a running port
--------------------------------

The top bench's ``conflicts`` run ends with the table cases of release 2.3, which ``+test=tablerun`` also runs alone, and the partition bench has a ``tablerun`` run of its own (``runs/p9_t15_d13.rst`` gives the cases and the failing lines on the old RTL). The top bench keeps its 12 runs, the bench's limit. Figures of the release run, S50 to S55:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``fmt_port``, ``fmt_port-125``
     - 100% (678 of 678)
     - 100% (286 of 286)
     - 26 of 30, 5 proved equivalent
     - 17 of 20
   * - ``squilla_fmt``, ``squilla_fmt-125``
     - 99.717% (1,057 of 1,060)
     - 99.550% (442 of 444)
     - 25 of 30 (open)
     - 17 of 20
   * - ``squilla_fmt_1k``, ``squilla_fmt_1k-125``
     - 99.719% (1,063 of 1,066)
     - 99.555% (447 of 449)
     - 26 of 30
     - 17 of 20

The partition's draw changed with the new logic. Its survivors over all modules are 4 and 31 (the core band's hold count), 8 (a test enable inverted at the reset bypass) and 20 (``read_pending`` without its reset), and 99 (bit 3 of the drain count), 107 (the soft reset's closed state stuck at 0 in the quiesce) and 108 (the port toggle without its reset) in control logic. The refused read's data gate, survivor 24 of a run without the table cases, is caught by them. ``squilla_fmt`` drew the same survivors as release 2.2 at both grades, 2, 10, 11, 20 and 23 over all modules and 104, 105 and 109 in control logic, once the cases refused a read on every port: with reads refused on port 2 alone, port 1's wait counter with bit 1 stuck at 0 in its increment survived, and the draw read 24 of 30. The derivative's survivors are those of release 2.2, 2, 10, 12 and 23 over all modules and 104, 105 and 110 in control logic. The partition's own bench alone catches 24 of 30 (80%), which is what a release run of the sign-off command would count.
