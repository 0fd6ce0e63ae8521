Bench of release 1.2: the underrun flag
=======================================

Release 1.2 adds ``UNDERRUN``, bit 3 of ``PORT_STATUS``. It describes the port's last run: it is set when a payload unit of a run goes out as an idle unit because the port's FIFO is empty, cleared at the FIFO read that starts a run and by every port reset, and read through a two-flop synchronizer on ``core_clk``. Its value for a run is final 64 ``core_clk`` cycles after the context's ``DONE``. The benches learn the field through two patches, ``eco/underrun_model.patch`` (the reference model) and ``eco/underrun_tb.patch`` (the top's bench, its scoreboard and the partition bench), which ``make eco-sources`` applies with the RTL patch to the copy in ``build/1.2``. The benches of release 1.1 in ``tb/`` and ``model/`` are unchanged.

Prediction of the flag
----------------------

The model holds the flag of each port as the serializer words show it. A run start and the first idle unit of a run are seen at the lane outputs up to about 20 port-clock cycles after the port took them, so each is placed in a window of 300 ns that ends where it was seen. A soft reset is placed between its write and the first read that shows ``SOFT_RESET_BUSY`` clear, a clock-stop reset between the stop and 40 core cycles after the clock returns, and ``rst_n`` at its assertion. A stop of 13 to 31 core cycles may or may not reset the port, and the model then allows both values. Every ``PORT_STATUS`` read in every run of both benches is recorded with its request window, widened by 4 core cycles for the synchronizer, and judged at the end of the run against the values that the flag can hold across that window. An unknown bit fails.

Beyond that judgement, which allows either value near a change, the new runs hold reads to one exact value where the specification fixes it:

* after a run, in electrical idle and in the next run once it has started, the value that the lanes show,
* 64 core cycles after ``DONE``, the run's final value,
* at the first read that shows ``SOFT_RESET_BUSY`` clear after a soft reset, at every read issued after a read that showed ``CLOCK_STOPPED`` has been answered, at the first reads after the port clock returns, and at the first read after ``rst_n``, the value 0.

The first of these also checks the bench itself: a test that expects a gap fails when the lanes show none, and the reverse.

How a gap is made
-----------------

At the top a context sends at most one word per core cycle, so a gap is made by running the port clock faster than ``core_clk`` for a while in the middle of a run. In release 1.2 this clock ran at 5.0 ns for 600 ns with the port at 115 MHz, and at 3.0 ns for 600 ns with the port at 100 MHz and ``SKIP_INTERVAL`` 2. Since the bench takes its clocks from the run (section Both speed grades below), the gap clock runs at 0.575 of the core period for 69 core cycles: 5.000 ns for 600 ns at 8.695 ns, and 4.600 ns for 552 ns at 8.000 ns. It lies outside the port range of either grade, 100 MHz up to the core rate, serves only to starve the FIFO, and is the one place where the top bench leaves that range. At 100 MHz and ``SKIP_INTERVAL`` 2 this clock needs fewer words than the context sends, so the two patterns with a gap in that part of the runs are played without skips. In the partition bench the bench is the top's side of the link, and a gap is made by withholding link words for 60 or 80 core cycles after a given word. The partition bench also paces the link at the port's own rate after a pause of 0 to 10 cycles (one word in 2 cycles at ``SKIP_INTERVAL`` 2, two in 3 at 3, four in 8 in 128b/130b at 2, and 64 in 65 in 128b/130b without skips), so that some runs find the FIFO empty at a skip ordered set or a hold cycle while every vector word is still in time.

Runs
----

.. list-table::
   :header-rows: 1

   * - Bench
     - Run
     - Simulated, wall time in sign-off's Verilator
   * - top (``squilla_tb``)
     - ``+test=underrun`` (8b/10b), ``+test=underrun128``
     - 337 us each, 2.3 s of CPU each
   * - partition (``fmt_port_tb``)
     - ``+test=underrun +seed=8``, ``+test=underrun128 +seed=9``
     - 89 us in 0.11 s, 941 us in 0.81 s

The top's runs are in the bench plusargs of ``designs/fmt_port-1.2.json`` and ``designs/squilla_fmt-1.2.json``, and the partition's in the ``[[extra_bench]]`` of ``signoff/fmt_port-1.2.toml``. The top's bench has 12 runs at the top level, the most that the sign-off command takes. The workload run also reads every port's flag after its patterns, and the partition bench's earlier runs hold ``PORT_STATUS`` to 0000 after each reset.

Cases and where they are checked
--------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Top bench
     - Partition bench
   * - gap in mid-run sets the flag, every port, both codings
     - rounds 0 to 3, one port faster than ``core_clk`` in each
     - burst with the link held after word 60
   * - gap on one port leaves the other ports at 0
     - rounds 0 to 3, every port read after each round
     -
   * - clean full-rate run leaves 0 on every port
     - all ports at 115 MHz without skips, and the ``workload`` run
     - 300 words at full rate without skips, and no gap allowed in the lanes
   * - gap then clean, clean then gap, the flag kept in electrical idle
     - round k plays port k-1 clean after its gap and port k with a gap after a clean run, read in the run and after it
     - the same on the single port, read 200 cycles into electrical idle and 10 cycles into the next run
   * - training and electrical idle do not set it
     - all ports read after training and 230 core cycles of idle
     - read after training and 200 cycles of idle, and after every reset in the earlier runs
   * - skip ordered sets do not set it
     - runs at ``SKIP_INTERVAL`` 2, and gaps at ``SKIP_INTERVAL`` 3 that end while only skips have found the FIFO empty
     - paced runs at ``SKIP_INTERVAL`` 2 and 3 (8b/10b) and 2 (128b/130b)
   * - hold cycles do not set it
     - 128b/130b runs (no case with the FIFO empty at a hold, which the top cannot make in the port range)
     - paced runs of 64 words in 65 cycles, 585 runs, and on the main line 65 drain runs of ``underrun128``
   * - idle units after the ``link_last`` word of the last block do not set it
     - patterns of 1 to 5 and 37 to 40 words at 100 MHz and ``SKIP_INTERVAL`` 2 (the last word in units 0 to 3 of its block)
     - bursts of 1 to 6 and 60 words at 100 MHz and ``SKIP_INTERVAL`` 2
   * - value final 64 core cycles after ``DONE``, at 100 MHz and ``SKIP_INTERVAL`` 2
     - patterns of 37 to 40, 120 and 200 words: the read is issued 64 cycles after a stream beat that the context held until ``DONE``, and samples the flag 82 to 83 cycles after ``DONE``; patterns of 1 to 5 words: the read is issued 64 cycles after the first ``CTX_STATUS`` read with ``DONE`` is answered, and samples the flag 64 to at most 106 cycles after ``DONE``
     - the request rises 64 cycles after the ``link_last`` word reaches the partition
   * - soft reset in mid-run clears it, read in the first cycle after
     - port 1, first read with ``SOFT_RESET_BUSY`` clear
     - first read with ``SOFT_RESET_BUSY`` clear
   * - clock-stop reset in mid-run clears it
     - port 2, stop of 60 core cycles with reads back to back, and four reads after the clock returns
     - the same, and a read in the first cycle after the clock returns
   * - ``rst_n`` in mid-run clears it
     - ports 0 and 3 with gaps, a read waiting across the release, and in test mode a read of each port waiting across the release
     - read in the first cycle after the release

Sign-off runs
-------------

All on commit 6ff973b (the patches of commits d838af2 and 8b458b3 on the RTL patch of 0b5a035), build folder ``/var/cache/squilla/s5/hb``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/fmt_port-1.2.toml --only bench --out build/so-hb-bench``
     - bench 15 of 15 items, 29 s
   * - ``signoff run signoff/squilla_fmt-1.2.toml --only bench --out build/so-hb-bench-top``
     - bench 19 of 19 items, 32 s
   * - ``signoff run signoff/fmt_port-1.2.toml --only bench,mutants,coverage --out build/so-hb-mut``
     - PARTIAL, every check that ran passes; mutants 26 of 30 (3 proved equivalent, bar 26) and 17 of 20 in control logic (1 set aside, bar 14); lines 653 of 653 and branches 275 of 275; 6 min 52 s
   * - ``signoff run signoff/squilla_fmt-1.2.toml --only bench,mutants,coverage --out build/so-hb-mut-top``
     - FAIL on mutants alone, 25 of 30 (1 set aside, bar 26) and 18 of 20 in control logic; lines 1,020 of 1,023 and branches 421 of 423; 8 min 36 s

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The top misses its bar by one mutant, as release 1.1 does (``signoff/pending``, ``runs/bench.rst``), and its survivors are those of 1.1: port 3's band wake with its request term stuck at 1, port 2's gate hold count bit 2 stuck at 0, ``head_valid`` without reset, ``u_cfg_stage2.port_write`` and ``u_cfg_stage3.port_req`` without reset, memory 0's read enable stuck at 1 in writes, and port 2's drain count bit 3 stuck at 0. The partition's survivors are again 4, 8, 16 and 25 over all modules and 98, 107 and 108 in control logic of ``runs/bench.rst``, with the line numbers that the RTL patch moves (``port_ctrl.sv:278`` and ``:346``). Coverage leaves out at the top the write of a beat from the stream loader's second slot and the default item of the context register write decode, three lines and two branches, as many as in 1.1's record. Neither draw holds a mutant of the new logic, so the sign-off command's figures say nothing about it. At a release the command counts only the design's own bench, which for ``fmt_port-1.2`` is the top's, and gives 25 of 30, as for 1.1.

Planted faults
--------------

Because neither draw reached the new logic, faults were planted by hand in copies of ``build/1.2/rtl``, one at a time, and each copy was run in the four-state simulator through the partition bench's nine runs and through the top's ``underrun``, ``underrun128``, ``workload``, ``resets``, ``conflicts`` and ``handshake`` runs, stopping at the first failure. The faults hit every term of the set condition (each stuck at 0 and at 1, and the condition inverted), the clear at the run start (stuck at 0 and 1, inverted value), the set value, the flag's reset, the synchronizer's input, each stage's reset, each stage's output and its reset value, and bit 3 of the status word (stuck at 0 and 1, inverted). The module of the synchronizer was copied for the fault so that the other synchronizers stayed intact.

.. list-table::
   :header-rows: 1

   * - Faults
     - Partition bench
     - Top bench
   * - 24
     - 23 fail
     - 20 fail
   * - not caught
     - second stage without reset
     - second stage without reset, first stage without reset, both stages resetting to 1, hold term stuck at 0 (the flag set on a hold cycle)

The synchronizer's faults differ from the design only in the two core cycles after ``rst_n`` is released, while no request to the partition can be answered, so no bench at the ports can see the second stage's. The partition bench sees the other two by a request raised in the first cycle after the release, which the top cannot present that early through the AXI slave and the request stage. The hold fault is seen by one paced run of the 585 (64 words in 65 cycles, phase 20 after a pause of 7), because the FIFO must be empty exactly at the hold cycle with the next word in time. The top's bench has no such run.

Four of the faults are kept as patches in ``tests/cases`` (no clear at the run start, set on skip ordered sets, bit 3 tied low, set by the idle units after the last word of a 128b/130b block). ``make underrun-cases`` applies each to a copy of ``build/1.2`` and passes only when the partition bench's underrun run fails with the error that the fault causes; all four pass in 5 s. Run alone in Verilator, the top's ``underrun`` and ``underrun128`` runs pass the flag set on skips and on hold cycles, and the 8b/10b run passes the flag set after a block end, which only 128b/130b has.

What failed on the way
----------------------

The first rounds made no gap on ports 0 and 1, because the patterns were started one after the other and ports 0 and 1 had finished before the faster clock came. The contexts of a round are now written first and started together. A section that ran all port clocks at about twice ``core_clk`` with ``SKIP_INTERVAL`` 2, to bring the FIFO near empty at the top, reset every port: the stop detector samples a register that toggles on each port-clock edge, and at twice the core rate it reads the same value every cycle and declares the clock stopped. This is outside the port clock's range, where the specification's argument of one change in 10 ns holds, and the section was removed. The first version of the ``DONE`` poll reported ``DONE`` missing although the polls read it; written as a plain while loop it works, and the cause was not pursued. The partition's ``underrun128`` run passed the 200 us watchdog with the hold sweep, so the underrun runs of the partition bench have 1,500 us and those of the top 600 us.

Not checked in release 1.2
--------------------------

The top's read after ``DONE`` samples between 64 and 121.1 cycles after ``DONE``, because the bench sees ``DONE`` only through ``CTX_STATUS``. The tight read at 64 cycles is made only in the partition bench. The hold-cycle case rests on the partition bench alone, and in release 1.2 on one paced run. The gate-level runs were not made, because this build folder holds the patched partition's synthesized netlist but no final layout of it. The crossing from ``u_ctrl.underrun`` into its synchronizer is not listed among the crossings of ``signoff/fmt_port-1.2.toml``, and the crossings check was not run here.

Top bench at both speed grades
------------------------------

The top bench now takes every clock from the run, so its underrun runs play at 8.695 ns in ``signoff/squilla_fmt.toml`` and at 8.000 ns in ``signoff/squilla_fmt-125.toml``. Both keep the port clocks at the core rate in their rounds, port resets and near-gaps, and at 100 MHz in the part that reads the flag after ``DONE``. ``underrun`` plays 8b/10b and ``underrun128`` plays 128b/130b throughout. The other runs and the sign-off results at both grades are in *Bench and mutants*, section Both speed grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated at 8.695 ns
     - Simulated at 8.000 ns
   * - ``+test=underrun``
     - 441 us
     - 408 us
   * - ``+test=underrun128``
     - 444 us
     - 410 us

Read after DONE
~~~~~~~~~~~~~~~

The bench sees ``DONE`` at the ports through the vector stream. A beat for the memory of a running context is held until the context stops (*Squilla-FMT interface*, section Vector memories and the stream), so of three one-beat bursts sent while the run is under way, the first one taken after a wait is taken a fixed number of core cycles after ``DONE``. The ``PORT_STATUS`` read is issued 64 core cycles after that beat and so samples the flag at least 64 cycles after ``DONE``. The run fails if the three beats are taken in a row, because the context had then stopped before them. This check failed in the first version, which took the third beat as the held one, while the loader had held the second.

A trace of the context's ``DONE`` and of the partition's answer, bound into a build outside the bench, placed the beat 2 core cycles after ``DONE`` and the sample 82 or 83 cycles after it, in all 24 such reads of each run at both grades. The other 16 or 17 cycles are the path of a partition access from the AXI pins to the partition. The interface manual specifies neither the loader's delay nor that path, and no other port of the top shows ``DONE`` or the cycle in which a read samples a partition register, so the read at exactly 64 cycles stays with the partition bench. Patterns of 1 to 5 words end before the lanes show their run and are still read after ``CTX_STATUS`` polls, which sample the flag 64 to at most 106 cycles after ``DONE``.

Gaps that only skips see
~~~~~~~~~~~~~~~~~~~~~~~~

The bench of commit 7c9c80e passes a flag that skip ordered sets set (``tests/cases/underrun_skip_sets.patch``) in all twelve runs in Verilator, and in the six runs of the release 1.2 fault list in the four-state simulator, although the planted faults above count it among those that the top fails. At the top an empty FIFO was always seen first at a payload unit or not at all.

With ``SKIP_INTERVAL`` 3 the gap clock takes about 1.16 words a core cycle against the context's one, so the FIFO runs dry slowly, and a skip finds it empty one to three port-clock cycles before a payload unit does. Each underrun run therefore bisects on port 2, to a quarter of a core cycle, the shortest gap that leaves an idle unit in a 200-word pattern. Before each pattern the port clock pauses for 8 core cycles in electrical idle and starts again a fixed time after a ``core_clk`` edge, so that each pattern repeats the one before up to the end of its gap. The patterns just short of the shortest gap, and four more a quarter cycle apart below it, must read ``UNDERRUN`` 0 in electrical idle. The shortest gap is 33.69 core cycles in 8b/10b and 28.17 in 128b/130b at both grades, and the fault now fails both runs at both grades at gaps of 32.34, 27.92 and 25.88 core cycles.

Faults that the top cannot see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the flag's synchronizer change nothing that reaches a port of the top. A stage without its reset differs from the design only from the assertion of ``rst_n`` to the next ``core_clk`` edge, which clocks the cleared flag into both stages while every register behind them is held in reset. Both stages resetting to 1 read 1 only in the two ``core_clk`` edges after the partition's core reset ends. The earliest read that the top can make, a ``PORT_STATUS`` read waiting across the release of ``rst_n``, raises the partition's request 6 core edges after the release in test mode, where no synchronizer delays the resets, and 13 edges after the partition's core reset ends in functional mode, and the status is taken two edges later (traced outside the bench at both grades). The testmode run now makes that read on every port. It fails on a status bit stuck at 1, but not on these three faults.

The hold term stuck at 0 sets the flag when a 128b/130b hold cycle finds the FIFO empty. With the port clock at or below the core rate, a context that holds credits sends a word every core cycle and its 16 credits cover the round trip, so the FIFO gains a word at least as often as the port takes one. A hold cycle takes no word, so it finds the FIFO empty only after a payload unit of the same run has done so and set the flag. Only a port clock faster than ``core_clk`` can empty the FIFO exactly at a hold cycle with every word still in time. The gap clock drains the FIFO too fast for that, and a hold is one payload cycle in 65, so a sweep at the top would need hundreds of runs, as the partition bench needed 585 paced runs to meet it once. This fault is left to the partition bench.

Planted faults in the top bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 record keeps four of its 24 faults as patches and names the others by kind. They were planted again in copies of the main line's RTL at commit a5b6ad3, one for each kind that the record names, with the synchronizer copied into a module of its own for its faults, and a second stage bypassed added. Each copy ran the top bench's twelve runs in Verilator at 8.695 ns and at 8.000 ns, in the order underrun, underrun128, workload, resets, conflicts, handshake, testmode, mode128, restart, idle, review and reinit, and stopped at the first failure. The script and the copies were kept in the build folder only. Every fault gave the same result at both grades.

.. list-table::
   :header-rows: 1

   * - Faults
     - First failure at 8.695 ns and at 8.000 ns
   * - ``run_slot``, ``want_word`` or ``fifo_empty`` stuck at 0, ``hold`` stuck at 1, set value 0, clear term stuck at 1, bit 3 tied low
     - ``underrun``, after round 0: ``PORT_STATUS reads 00000000, expected UNDERRUN 1``
   * - ``run_slot`` stuck at 1
     - ``underrun``, after training and electrical idle
   * - ``want_word`` stuck at 1, set on skip ordered sets
     - ``underrun``, after 32.34 core cycles of the gap clock at ``SKIP_INTERVAL`` 3
   * - ``fifo_empty`` stuck at 1, clear value 1
     - ``underrun``, after a full-rate pattern
   * - set condition inverted, flag reset to 1, synchronizer input inverted, either stage's output inverted, bit 3 tied high, bit 3 inverted
     - ``underrun``, first read after the soft reset of port 0
   * - no clear at the run start
     - ``underrun``, in the run that follows a gap
   * - set by the idle units after the last word of a 128b/130b block
     - ``underrun128``, read after ``DONE`` of a 1-word pattern
   * - ``hold`` stuck at 0, first stage without reset, second stage without reset, both stages resetting to 1, second stage bypassed
     - none, all twelve runs pass

Of the 25 faults of the record's kinds, 21 fail at both grades, against 20 of 24 in release 1.2. The four that pass are those of the release 1.2 record. The bypassed second stage reads the flag one core cycle sooner, which every read window of the bench allows, so a synchronizer of one stage is not seen at the top either.

Partition bench on the main line at both grades
-----------------------------------------------

The flag is now part of ``rtl/``, ``model/`` and ``tb/``, and the partition bench runs at both speed grades (*Bench and mutants*, section "Both speed grades"). Its underrun runs keep the port clock at the core rate, 8.695 ns or 8.000 ns, except for the reads after ``DONE``, which are made at 100 MHz in both codings at both grades. The read is still raised exactly 64 core cycles after the ``link_last`` word reaches the partition.

A second stimulus for the hold cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``underrun128`` gains 65 drain runs. Each starts after a ``SOFT_RESET``, which starts the hold cadence again, since the cadence runs only while the port's gate is open and would otherwise meet the next supply in a phase left by the earlier runs. The supply is 63 words in every 65 cycles, in 128b/130b without skips, with its phase swept over all 65 cycles, so the FIFO loses one word per hold period. The FIFO is lowest just before a hold, so in the phase that leaves out the two words before a hold, it is first empty in that hold cycle alone, a whole hold period before the first gap. ``PORT_STATUS`` is read back to back through each run and every read is judged against the lanes, so a flag set in the hold cycle is read as 1 while the lanes show no gap. A run ends at its first gap, which each must show. A first version without the ``SOFT_RESET`` missed the fault: the hold met the empty FIFO in two phases, but each time with a gap in the next cycle.

With the hold term dropped from the set condition, the run fails in both sweeps at both grades::

   ERROR at 393861.762 ns: PORT_STATUS 1000 after a burst paced 64 in 65 from cycle 20 after a pause of 7, the lanes show UNDERRUN 0
   ERROR at 1250588.807 ns: PORT_STATUS in the drain run of phase 35 read UNDERRUN 1 between 1075662.8 and 1075758.4 ns, where it can only be 0

At 8.000 ns the same paced run and the same drain phase fail. Both stimuli still find the fault in one run each, because each needs the FIFO empty in exactly the hold cycle.

Failing cases
~~~~~~~~~~~~~

``make underrun-cases`` now applies each patch of ``tests/cases/underrun_*.patch`` to a copy of ``rtl/`` and runs the partition bench in the four-state simulator at the first clock's period of each grade's design description (8.695 ns and 8.000 ns). A case passes only when the run fails at both, each time with every error that the case names. The patches applied to the main line's RTL without change. A fifth case, ``hold_sets``, drops the hold term, and must fail with the error of the paced run and with that of a drain run. All five cases pass in 20 s, and a harmless patch and a case with a text the bench never prints were seen to fail the target.

Planted faults in the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copies of release 1.2's planted faults were not kept, so the 24 faults were planted again from the list above, one at a time, in copies of ``rtl/``: each of the four terms of the set condition stuck at 0 and at 1 and the condition inverted, the clear at the run start stuck at 0 and at 1 and its value inverted, the set value inverted, the flag without reset and reset to 1, the synchronizer's input inverted, each stage without reset, each stage's output inverted, both stages reset to 1, and status bit 3 stuck at 0 and at 1 and inverted. The synchronizer's faults went into a copy of its module. Each copy ran the partition bench's eleven runs in the four-state simulator at 8.695 ns and at 8.000 ns, in the order of the configuration and stopping at the first failure.

.. list-table::
   :header-rows: 1

   * - First failing run
     - Faults, the same at both grades
   * - ``registers``
     - 9: run term stuck at 1 and the condition inverted (the flag set outside a run), flag without reset (``x000``) or reset to 1, synchronizer input inverted, either stage's output inverted, bit 3 stuck at 1 or inverted
   * - ``stop`` (seed 4)
     - 2: FIFO-empty term stuck at 1, clear value inverted, each seen by a judged read
   * - ``underrun``
     - 11: run, payload and FIFO-empty terms stuck at 0, payload term stuck at 1, hold term stuck at 1, clear stuck at 0 and at 1, set value inverted, first stage without reset, both stages reset to 1, bit 3 stuck at 0
   * - ``underrun128``
     - 1: hold term stuck at 0
   * - none
     - 1: second stage without reset

So 23 of 24 fail at both grades, as in release 1.2, and the miss is the same: the second stage differs from the design only in the two core cycles after ``rst_n`` is released, before any request can be answered.

Not checked at the head
-----------------------

The read exactly 64 core cycles after ``DONE``, the hold-cycle fault and the three synchronizer faults are checked only by the partition bench. The faults were rerun in Verilator only, not in the four-state simulator of release 1.2, and ``make underrun-cases`` was not run. A synchronizer of one stage passes the top bench at both grades.

The planted faults were run in the four-state simulator, not in Verilator, and only through the partition bench. Neither sign-off draw holds a mutant of the flag's logic at either grade, so the mutant figures still say nothing about it.
