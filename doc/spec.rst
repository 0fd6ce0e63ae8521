Squilla-FMT specification
=========================

Squilla-FMT is the drive formatter of one 16-channel bank of the pin ASIC. It reads test vectors from four 512x64 vector memories, expands the 16-bit field of each lane through that lane's symbol table, codes the result in 8b/10b or 128b/130b, and gives each of 16 serializers one word in every cycle of its port clock. The block is built in IHP SG13G2 for two speed grades, 115 MHz and 125 MHz, at the slow corner (1.08 V, 125 C), and hold is also met at the fast corner. What is seen at the ports and registers is defined in *Squilla-FMT interface*, and this manual does not repeat it.

Levels and units
----------------

The block has two levels. The top, ``squilla_fmt``, contains the configuration slave, the vector memories and the sequencer. The port partition, ``fmt_port``, is hardened once and placed four times as ``u_port0`` to ``u_port3``, and each copy serves one port of ``LANES_PER_PORT`` lanes. ``LANES_PER_PORT`` is 4. A value of 3 is allowed if trial synthesis shows that 4 does not fit, which gives 12 to 16 lanes per block. The names of levels, instances, clocks and modes are fixed, because the sign-off limits refer to them.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``axi_slave``
     - AXI4-Lite slave on ``cfg_clk``, one read and one write outstanding
   * - top
     - ``reg_file``
     - global and context registers, address decode, bridge of partition requests into ``core_clk``
   * - top
     - ``cfg_stage`` (x4)
     - one register stage on a partition's requests and answers, placed beside the partition
   * - top
     - ``stream_loader``
     - writes the vector stream into the memory that ``vec_tdest`` selects, at that port's load pointer
   * - top
     - ``vec_mem`` (x4)
     - wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - top
     - ``seq_context`` (x4)
     - loop-and-repeat context of one port, one memory read per cycle, credit counter of the link
   * - top
     - ``clock_divider``, ``clock_gate``, ``reset_sync``, ``root_gate_ctrl``
     - clock and reset wrappers
   * - fmt_port
     - ``link_rx``, ``vec_fifo``
     - link registers and the 16-entry asynchronous FIFO from ``core_clk`` into ``port_clk``
   * - fmt_port
     - ``port_cfg``
     - ``core_clk`` half of configuration requests, table entry staging, clock-stop detector, handshake into ``port_clk``, lane configuration registers on the port side
   * - fmt_port
     - ``port_ctrl``
     - training, idle and run states, skip cadence, the 128b/130b hold cycle, table access, drain count of the root gate
   * - fmt_port
     - ``sym_table`` (x4)
     - wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist``, read every cycle, written through ``port_cfg``
   * - fmt_port
     - ``os_insert`` (x4)
     - skip and training ordered sets in place of table symbols
   * - fmt_port
     - ``encoder`` (x4)
     - 8b/10b with running disparity and the 16-bit scrambler, or 128b/130b with the 23-bit scrambler and the 130-to-32 gearbox
   * - fmt_port
     - ``deskew`` (x4)
     - delay of 0 to 79 UI on data and drive mask together, and the output register

The 20 macros are the four vector memories at the top and the 16 symbol tables, one per lane. Every unused BIST input of a macro is tied inactive and ``A_DLY`` is tied high, inside the wrappers.

Line rates
~~~~~~~~~~

In 8b/10b a lane sends a 40-bit word in every port-clock cycle, so its line rate is 40 x 115 MHz = 4.6 Gb/s at the 115 MHz grade and 40 x 125 MHz = 5.0 Gb/s at the 125 MHz grade. In 128b/130b the word has 32 bits. Because 65 x 32 = 16 x 130, the gearbox sends 16 blocks in 65 cycles, and the payload side holds in one cycle of 65. A context sends at most one 64-bit vector word per ``core_clk`` cycle, which matches the fastest port clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Sinks
   * - ``core_clk``
     - block pin, north edge
     - 115 MHz (8.695 ns), or 125 MHz (8.000 ns) at the 125 MHz grade
     - 25 MHz
     - top, and the ``core_clk`` band along the north edge of each partition
   * - ``cfg_clk``
     - ``core_clk`` divided by two at the top
     - 57.5 MHz (17.39 ns), or 62.5 MHz (16.000 ns), synchronous to ``core_clk``, paths between them timed
     - ``core_clk`` through the bypass mux, 25 MHz
     - top only
   * - ``port_clk0`` to ``port_clk3``
     - block pins, south edge, one under each partition, from the serializer's transmit PLL
     - 100 MHz up to the ``core_clk`` rate, timed at that rate
     - 25 MHz
     - partition k only

The port clocks are asynchronous to ``core_clk`` and to each other, and each can stop and restart on its own. Every crossing between ``core_clk`` and a port clock lies inside ``fmt_port``, and the top holds no register on a port clock. A crossing is a Gray-coded FIFO pointer, a two-flop synchronizer (``sync_bit`` or ``reset_sync``) or a four-phase request and acknowledge. Each is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the faster clock, so that the bits of a Gray pointer or of a handshake's data arrive within one period of each other. Hold is not checked on these paths (``set_false_path -hold``), because the clocks are unrelated.

Divider and configuration phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` comes from a ``core_clk`` register that toggles every cycle. Its output passes a ``sg13g2_mux2_1`` whose select is ``test_mode`` and whose other input is ``core_clk``, and the generated clock is declared on the mux output, so the ``cfg_clk`` tree starts after the mux in both modes. ``cfg_clk_phase`` is a ``core_clk`` register beside its pin. It is high in the ``core_clk`` cycle that ends on a rising edge of ``cfg_clk``, so an AXI master on ``core_clk`` can work in phase with the divided clock.

Root gates
~~~~~~~~~~

Every clock tree starts at a root gate, the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, with ``test_mode`` on its test enable. The enable is computed by ``root_gate_ctrl`` on the ungated clock. A root gate is open while its domain's reset is asserted and for 8 cycles after the release, so that the release and the first cycles after it are clocked through the same tree as their loads. Each wake restarts the 8-cycle count, and the gate closes when the count runs out.

.. list-table::
   :header-rows: 1

   * - Gated group
     - Clock
     - Wakes on
     - Closes
   * - port domain of each partition
     - ``port_clk``
     - vectors in the FIFO, training, a pending configuration or table request, the port reset
     - after the drain count, which starts in electrical idle with the FIFO empty, and never before the acknowledge of a pending request
   * - ``core_clk`` band of each partition
     - ``core_clk``
     - ``link_wake``, a configuration request, the port reset, credits still owed to the top
     - 8 cycles after the last wake
   * - each top context with its memory capture and link registers
     - ``core_clk``
     - ``START_PENDING``, ``RUNNING``
     - 8 cycles after the last wake
   * - stream loader
     - ``core_clk``
     - ``vec_tvalid``, a held beat, a write of ``LOAD_ADDR``
     - 8 cycles after the last wake
   * - ``cfg_clk`` logic
     - ``cfg_clk``
     - an AXI valid, a response not yet accepted, a partition request in flight
     - 8 cycles after the last wake

The port's wake requests are synchronized on the ungated port clock. The drain count covers the lane depth of the current coding (see Lane pipeline), so when the gate closes the output register and every deskew word hold mask-low data. Training is a wake, because a gate that closed during training would leave a driven training word on the serializer until the next wake.

The registers on the ungated clocks form the always-on group. It holds the root gate controls, the clock-stop detector and the ``link_wake`` receiver of each partition, and at the top the partition request bridge, the request stage of each partition, and the ``link_up`` and ``link_credit`` receivers with the credit counter of each context. The credit counters are always on because the 16 credits after ``link_up`` rises arrive while the context is idle.

Register gates
~~~~~~~~~~~~~~

Registers that hold their value for many cycles and load from one condition stand behind register gates, the same ``clock_gate`` wrapper placed inside the unit, after the root gate of their group or on the ungated clock. A register gate's enable is the only load term of its registers, so they load on every edge that the gate passes and hold otherwise, and an enable that sticks open changes a value that the testbench reads back. Each enable is also asserted while the registers' own reset is, so the registers clear behind a closed gate as they do behind an open one. The test enable is ``scan_en``, not ``test_mode``: the gate opens for shift, and in ``test_mode`` with ``scan_en`` low it follows its enable, so registers written in test mode keep their values.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock
     - Enable
   * - ``port_cfg`` (partition)
     - request fields ``cross_write``, ``cross_addr``, ``cross_data``, ``cross_strb`` (53 flops)
     - ``core_clk`` band
     - a request of the top is held
   * - ``port_cfg`` (partition)
     - answer data ``cfg_rdata`` (32)
     - ``core_clk`` band
     - the answer is given (the edge that raises ``cfg_ack``)
   * - ``port_cfg`` (partition)
     - table entry staging (32)
     - ``core_clk`` band
     - a write of the staging register
   * - ``port_cfg`` (partition)
     - read data ``cross_rdata`` (32)
     - port domain
     - a register access or a completed table access
   * - ``port_ctrl`` (partition)
     - table write data (40)
     - port domain
     - a table request is pending
   * - ``port_ctrl`` (partition)
     - training set count (8)
     - port domain
     - the last slot of a training set
   * - ``encoder`` (partition, each lane)
     - 128b/130b block and gearbox registers (93)
     - port domain
     - the port's coding is 128b/130b
   * - ``cfg_stage`` (top, each partition)
     - request address, write data and strobes (48)
     - ``core_clk``, ungated
     - the bridge's request to that partition is high
   * - ``cfg_stage`` (top, each partition)
     - read data (32)
     - ``core_clk``, ungated
     - the partition's acknowledge is high
   * - ``seq_context`` (top, each context)
     - inner loop counter with its zero flag (17)
     - context group
     - the start of a run, a loop taken or a pass ended
   * - ``seq_context`` (top, each context)
     - pass counter with its last-pass flag (17)
     - context group
     - the start of a run or a pass ended

The coding changes only while the port domain is held in reset, which clears the encoder, so in 8b/10b the block and gearbox registers keep their reset values behind a closed gate, the values that they would otherwise load. Their saving is therefore that of 8b/10b traffic, and in 128b/130b they clock in every cycle as before. This gate is the one exception to the rule above: held open in 8b/10b, its registers load their reset values again, and only power changes.

The lane settings (coding, scrambling, training count, skip interval and deskew delays) stay on the port domain's clock with a load term. Behind register gates of their own, a mutant of the write decode survived the top testbench, which writes the settings of every port but does not show a stray write of one (see *Squilla-FMT design review*, release 2.1).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - as in the clock table
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - every root at 25 MHz, ``cfg_clk`` taken from ``core_clk`` by the bypass mux, every root gate open

In ``shift`` each ``reset_sync`` passes ``rst_n`` through its bypass mux, so the tester controls every asynchronous reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Covers
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - block pin
     - every domain of both levels
     - asynchronous
     - one ``reset_sync`` per domain and level
     - 8 ``core_clk`` cycles
   * - port k reset
     - ``rst_n``, the stop detector of partition k, ``SOFT_RESET`` of port k
     - port k's domain and the ``core_clk`` side of its FIFO and link
     - asynchronous
     - its own ``reset_sync`` on each side
     - 8 ``core_clk`` cycles, timed by the partition

Each synchronizer is the two-stage ``reset_sync``, clocked after its root gate, and it drives a buffered tree of up to 2,529 flops in a partition (the port domain). The release is timed as recovery within one cycle at 115 MHz at the slow corner and as removal at the fast corner. This includes the first edges after a port clock comes back through its root gate.

A port reset acts on one port alone. It clears port k's lanes, FIFO, link state, credits and table staging register, and a running context k stops with ``ABORTED``. It keeps port k's lane configuration registers and symbol tables, memory k and the registers of context k. The lane configuration registers sit in the port domain behind a ``reset_sync`` of their own that only ``rst_n`` drives, so the lanes use them from the first edge after a restart without a handshake. The other ports, their contexts and the top's registers do not see a port reset.

``rst_n`` is released in each domain by that domain's synchronizer, so the domains leave reset at different edges. A port whose clock is stopped when ``rst_n`` is released stays in reset until its clock runs, and the rest of the block works normally meanwhile.

Minimum length
~~~~~~~~~~~~~~

Every register clears as its reset asserts, without a clock edge, so both sides of every crossing clear together and no pipeline or handshake needs an edge to clear. The length only has to cover the reset tree and the opening of the root gates. Each root gate's enable is set as the reset asserts, but the gate's latch passes it only while its clock is low, which takes up to one period of that clock (10 ns for a port clock at 100 MHz). Eight ``core_clk`` cycles (69.6 ns) are about seven periods of the slowest port clock, and the reset tree settles well inside that. The synchronizer stages and the 8 open cycles of the root gates are counted after the release, so they add nothing to the length. The partition times the port reset on ``core_clk`` itself, so neither the stop detector nor ``SOFT_RESET`` can make it shorter.

Interfaces during reset
~~~~~~~~~~~~~~~~~~~~~~~

No interface accepts a transfer while the logic behind it is in reset, or before that reset has been released on both sides of each crossing that it clears.

.. list-table::
   :header-rows: 1

   * - Interface
     - Held closed by
     - Until
   * - AXI4-Lite
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low
     - the ``cfg_clk`` domain has left reset
   * - vector stream
     - ``vec_tready`` low
     - the ``core_clk`` domain has left reset
   * - credit link of port k
     - ``link_up`` low, no credits returned
     - the port domain's release has been synchronized back into ``core_clk``
   * - configuration of port k
     - requests to lane configuration and tables refused with an error
     - port k is out of reset and its clock runs

A configuration request crosses into the port domain by a four-phase handshake. The ``core_clk`` half drops its request when the port reset asserts and answers with an error. A table write answered in this way leaves the entry holding the whole old or the whole new entry.

Soft reset
~~~~~~~~~~

A write of 1 to ``SOFT_RESET`` of a port with a running clock is carried out in this order:

1. The partition closes the port's root gate through the close input of ``root_gate_ctrl``, which overrides every wake, and waits until the closing has been seen on ``core_clk``.
2. It asserts the port reset.
3. It opens the gate again with the reset held, and releases the reset after 8 ``core_clk`` cycles.
4. The port domain leaves reset through its synchronizer, trains, and ``SOFT_RESET_BUSY`` clears.

The gate is closed first so that no register on the tables' access path changes near a clock edge. An assertion that is asynchronous to a running port clock could move a table address, enable or write data inside the macro's setup window and corrupt an entry. The registers that drive the table pins are reset by ``rst_n`` alone for the same reason, so a port reset never moves them. If the port clock is stopped, the reset asserts at once, and ``SOFT_RESET_BUSY`` stays high until the clock returns and the port has left reset.

While the gate is closed and the reset not yet asserted, the output register holds its last word. The closing is reported by ``quiesce_ack``, which rises on the port-clock edge after the last one that the gate passes, and it reaches the port reset through a two-stage ``sync_bit`` and the reset register on ``core_clk``. That takes up to 4 ``core_clk`` cycles: up to one cycle to the first capture, one for a late capture, one for the second stage and one for the register. The reset then clears the output register without a clock edge. Because no port clock is faster than ``core_clk``, the serializer receives the held word in up to 4 port-clock cycles after its own.

Clock stop and restart
----------------------

Each partition's ``core_clk`` band watches a register that toggles on every edge of the ungated port clock, through a two-flop synchronizer. After 16 ``core_clk`` cycles without a change it declares the clock stopped, sets ``CLOCK_STOPPED``, asserts the port reset for 8 cycles and releases it while the clock is still stopped. The port domain's synchronizer stages stay cleared until the clock returns, so the domain restarts from reset on its own first edges. The block has no reset pin per port.

.. list-table::
   :header-rows: 1

   * - Stop length, ``core_clk`` cycles from the last rising edge before the stop to the first rising edge after it
     - Outcome
   * - up to 12
     - pause, the port goes on where it stopped
   * - 13 to 31
     - pause or restart, with no bound on the first training word
   * - 32 or more
     - restart, first training word within 12 port-clock edges

In the port range a ``core_clk`` cycle holds at most one port-clock edge, so the detector sees every edge as a change, and the synchronizer adds up to one cycle of capture uncertainty. A stop of 12 cycles therefore shows at most 13 cycles without a change, which is below the 16 of the detector. A clean restart needs the reset to have been asserted and released before the first returning edge. That takes up to 3 cycles for the last change to pass the synchronizer, 16 to detect, 8 of reset and about 2 for the release to reach the port domain, 29 cycles in all. The restart limit is given from a stop of 32 cycles. The restart run holds the clock low for 32 cycles beyond its own low phase, which is a stop of 32 cycles and one port-clock period. A clock that returns while the port reset is held restarts the port later than 12 edges.

Port-rate range of the detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector samples the toggle register once per ``core_clk`` cycle, so it sees a change only in a cycle that holds an odd number of port-clock edges. Let r be the port rate divided by the core rate. Below the core rate every edge is a change, and changes are at most 1/r cycles apart. Between the core rate and twice it, a cycle holds one or two edges and only those with one show a change, which happens once in every 1/(2 - r) cycles. The quiet time therefore grows without bound as r nears 2, and the detector calls a running clock stopped once it reaches 16 cycles. With the cycle of capture uncertainty, a running clock is never called stopped while its changes are less than 15 cycles apart, which holds for 1/15 < r < 2 - 1/15. Below the core rate the last edge before a stop and the first edge after it are both changes, so a stop of 12 cycles shows at most 12 + 1 cycles without a change at any such rate. Above the core rate the edges next to a stop can fall in cycles with two edges, which show no change, and the spacing of changes, up to 1/(2 - r) cycles, then adds to the stop. A stop of 12 cycles then shows up to 12 + 1/(2 - r) + 1 cycles without a change, which is below 16 for r < 5/3. A stopped clock is called at most 19 cycles after its last edge at any rate (3 cycles through the synchronizer and 16 without a change), so the restart bound does not depend on the port rate.

The detector thus meets the table of stop lengths for port rates above 1/15 of the core rate and below 5/3 (1.67) times it. Both grades' port ranges lie inside, with a factor of 1.67 to spare at the core rate.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Port range
     - Port rates with a correct detector
   * - 115 MHz
     - 8.695 ns
     - 100 to 115 MHz, r = 0.87 to 1
     - 7.7 to 191.7 MHz
   * - 125 MHz
     - 8.000 ns
     - 100 to 125 MHz, r = 0.80 to 1
     - 8.3 to 208.3 MHz

Restart budget
~~~~~~~~~~~~~~

The 12 edges are counted from the first edge of the restarted clock. ``port_ctrl`` and ``os_insert`` leave reset holding the first training units, so the first ordered set enters the encoder on the first edge after the release, and no table read is on the path.

.. list-table::
   :header-rows: 1

   * - Step, port-clock edges
     - 8b/10b
     - 128b/130b
   * - reset synchronizer, with one edge for a late capture
     - 3
     - 3
   * - encoder, two stages
     - 2
     - 2
   * - gearbox
     - 0
     - 1
   * - deskew word delay at 79 UI
     - 2
     - 3
   * - output register
     - 1
     - 1
   * - total, against 12
     - 8
     - 10

The two-stage synchronizer releases on its second edge, or on its third when the release of the port reset lands too close to the first edge to be captured. The deskew word delay is ceil(79 / 40) = 2 words in 8b/10b and ceil(79 / 32) = 3 words in 128b/130b, because output word n holds stream bits from W n - 79 onward and is all training bits only once W n >= 79. The first training word is defined in *Squilla-FMT interface*, section "Clock stop and restart".

Data path
---------

A context reads its memory once per ``core_clk`` cycle while it holds a credit, and sends the word over the link with ``link_last`` on the last word. The link carries ``link_wake``, ``link_valid``, ``link_data[63:0]`` and ``link_last`` to the partition and ``link_credit`` and ``link_up`` back, all on ``core_clk`` and registered at both ends. The address sequence and the link rules are given in *Squilla-FMT interface*, sections "Sequencer contexts" and "The credit link".

All lanes of a port share its coding and take one vector word in the same payload unit. Bits [5:0] of a lane field select the table entry, and the other bits carry lane controls. A table entry holds 32 bits of payload, four control flags and four drive enables. Software writes an entry as two 32-bit words, and ``port_cfg`` stages the first word and writes the whole entry in one table cycle with the second, so a running lane never reads half an entry. ``port_ctrl`` grants a table access in a cycle without a FIFO read. The longest run of FIFO reads with skips enabled is one skip period, at most 4,095 units of one cycle each in 8b/10b, and 64 cycles between hold cycles in 128b/130b, so a request that has waited 8,192 port-clock cycles can only be one that no cycle will serve before the run ends. It is then refused, without a table cycle, so that it cannot hold the register path, and the refusal returns to ``core_clk`` with the read data. Where two requests meet on one address or resource, the outcome is given in *Squilla-FMT interface*, section "Requests that meet".

Credit loop
~~~~~~~~~~~

The partition returns 16 credits after ``link_up`` rises, one for each FIFO entry. A context keeps full rate if the credits cover the round trip from spending a credit to receiving it back, counted here in ``core_clk`` cycles with the port clock at 115 MHz.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - memory read and capture register
     - 2
   * - link registers, top and partition, both directions
     - 4
   * - FIFO write
     - 1
   * - write pointer into ``port_clk``, with a late capture
     - 2 to 3
   * - FIFO read
     - 1
   * - read pointer back into ``core_clk``, with a late capture
     - 2 to 3
   * - credit counter update
     - 1
   * - round trip
     - 13 to 15

Sixteen credits cover 15 cycles with one to spare. With a slower port clock the FIFO fills, and the credits pace the context at the port's rate.

Lane pipeline
~~~~~~~~~~~~~

The lane pipeline is the table read, ordered-set insertion, the encoder, deskew and the output register at the south edge. In 8b/10b the running disparity and the scrambler of four symbols are updated in one cycle, and a skip symbol freezes the scrambler. This loop cannot be pipelined. The code of each symbol is computed ahead for both disparities, so the loop reduces to an XOR chain over the four symbols and a mux per symbol. In 128b/130b four payload cycles form a block, and the gearbox emits 32 bits every cycle. The drive mask has one bit per UI, so that deskew shifts data and mask together. Deskew keeps the last 79 bits of the lane stream, data and mask together, which is as far back as the largest delay reaches in either coding. It selects its output window from that history and the incoming word in the cycle of the output register, so it adds only its word delay.

.. list-table::
   :header-rows: 1

   * - Stage, port-clock edges from the FIFO read
     - 8b/10b
     - 128b/130b
   * - table address register
     - 1
     - 1
   * - table read
     - 1
     - 1
   * - table capture register
     - 1
     - 1
   * - ordered-set insertion
     - 1
     - 1
   * - encoder
     - 2
     - 2
   * - gearbox
     - 0
     - 1
   * - deskew word delay at 79 UI
     - 2
     - 3
   * - output register
     - 1
     - 1
   * - lane depth
     - 9
     - 11

Logic between registers is kept to about 20 gate levels. At the slow corner a gate costs 0.15 to 0.3 ns and a flop's clock-to-output and setup about 0.6 ns, so a period of 8.695 ns less 0.261 ns of uncertainty holds about 26 of the slowest gates, and 20 leaves room for wires.

Memory read paths
~~~~~~~~~~~~~~~~~

A 512x64 read has 6.4 to 6.7 ns of clock-to-output at the slow corner, so its data is captured by a register within 50 um of the macro pins. At 6.48 ns, or 6.80 ns with 5% OCV, with 0.34 ns of setup and 0.261 ns of uncertainty, the capture leaves 8.695 - 6.80 - 0.34 - 0.261 = 1.29 ns, about 1.2 ns after the short wire. At 125 MHz it leaves 8.000 - 6.80 - 0.34 - 0.240 = 0.62 ns, which is the top's tightest path at that grade. Up to release 1.2 the macros were clocked with their capture registers and got no early clock. The tree reached them later than their capture registers, which stand behind the contexts' clock gates, by 0.26 ns in trial G1 at 125 MHz, and that came off the read path (+0.327 ns routed). The layouts of release 2.0 therefore build the four vector memories' clock pins 0.2 ns ahead of the tree (``flow/squilla_fmt/memory_clocks.tcl``). The paths into the memories, with 1.377 ns in G1, give up the same time and hold into the memories gains it. The pins still count in the skew of ``core_clk``, whose limit is 0.6 ns, and are now its earliest sinks. Placing the capture registers closer to the macro pins was not taken, since the path from pin to register is one buffer of 0.13 ns. A 64x64 read takes about 5.3 ns, which leaves about 2.5 ns after OCV, setup and uncertainty for the wire through the channel to the capture register. These figures come from the macros' slow Liberty and are estimates until the layout is extracted.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup uncertainty
     - 3% of each period, 0.261 ns at 115 MHz and 0.240 ns at 125 MHz, 0.522 ns and 0.480 ns for ``cfg_clk``, 1.2 ns in ``shift``
   * - hold uncertainty
     - 0.05 ns
   * - OCV
     - 5% early and late on cells and nets
   * - skew within a domain
     - 0.6 ns, macro clock pins included
   * - skew of ``core_clk`` across top and partitions
     - 0.8 ns
   * - insertion delay
     - 3.0 ns from ``core_clk`` to top sinks, 5.1 ns from a block pin to partition sinks
   * - recovery and removal
     - met on every asynchronous reset pin at both corners
   * - AXI4-Lite input and output delay
     - 8.7 ns against ``cfg_clk``
   * - vector stream input and output delay, ``cfg_clk_phase``
     - 3.9 ns against ``core_clk``
   * - serializer data and mask output delay
     - 3.5 ns against the port clock
   * - minimum input and output delay
     - 0 ns

The root gate sits at the start of each tree, inside these insertion limits. The partition's own ``core_clk`` insertion is about 1.5 ns, so the top delivers ``core_clk`` to the partition pin about 1.5 ns before its own sinks, and both sets of sinks see about 3.0 ns.

The port budgets leave 17.39 - 8.7 - 0.522 = 8.17 ns inside the block on the AXI4-Lite paths, 8.695 - 3.9 - 0.261 = 4.53 ns on the stream, and 8.695 - 3.5 - 0.261 = 4.93 ns on the serializer outputs at 115 MHz, and 6.82 ns, 3.86 ns and 4.26 ns at 125 MHz. The last figure holds the port clock's insertion to the output registers, their clock-to-output and the output buffers, so the port tree must reach the output registers in well under 4 ns. ``cfg_clk_phase`` changes on every ``core_clk`` edge. Against ``cfg_clk`` it would launch at 8.695 ns and be captured at 17.39 ns, leaving 8.695 - 8.7 - 0.261 = -0.27 ns before any delay and about -1.1 ns with clock-to-output and wire. It therefore takes the stream's 3.9 ns budget against ``core_clk``. With a minimum delay of 0 ns, each input register needs hold delay about equal to its clock insertion at the fast corner, and the setup budget leaves room for it.

Speed grades
~~~~~~~~~~~~

The block has two speed grades on one layout of each level. The 125 MHz grade serves 5.0 Gb/s lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz grade
     - 125 MHz grade
   * - ``core_clk``
     - 8.695 ns
     - 8.000 ns
   * - ``cfg_clk``
     - 17.39 ns
     - 16.000 ns
   * - ``port_clk0`` to ``port_clk3``
     - 100 to 115 MHz
     - 100 to 125 MHz
   * - setup uncertainty
     - 0.261 ns, 0.522 ns on ``cfg_clk``
     - 0.240 ns, 0.480 ns on ``cfg_clk``
   * - lane rate
     - 4.6 Gb/s
     - 5.0 Gb/s

Everything else is the same at both grades: the interface budgets in nanoseconds, hold uncertainty, the shift rate, skew, insertion, recovery and removal, the idle-power ratio, utilization, channels, static drop and the restart bound in port-clock edges. The functional constraints of each level take every clock's period and setup uncertainty from one grade period, which ``constraints/grade_115.sdc`` (8.695 ns, also the default) or ``constraints/grade_125.sdc`` (8.000 ns) sets when read first, so the grades differ in nothing else. From release 2.0 each level is built with the 125 MHz constraints (layouts P7 and T10), and the 115 MHz grade is signed off on the same layouts. Each level is signed off at both grades on the same GDS, netlists and views, by ``fmt_port`` and ``squilla_fmt`` at 115 MHz and by ``fmt_port-125`` and ``squilla_fmt-125`` at 125 MHz, whose design descriptions give every clock 8.000 ns so that the bench, the lane rate and power are measured at that grade's clocks.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition is signed off alone against budgets at its own ports. Its link and configuration ports count from the mean clock arrival at its registers, which is also the top's, because the top feeds ``core_clk`` to each partition pin early by the partition's own insertion. Its serializer outputs count from the port clock at its pin, and ``rst_n`` is bounded from the pin alone. The budgets come from the top's arrivals at the partition pins on the final top layout (run T10 of release 2.0, ``make partition-budgets``, slow corner with the flow's extraction), worst over the four partitions. Run T9 of the main line at 115 MHz read 1.46 ns, 1.38 ns, 0.04 and 0.18 ns, and 2.06 ns. The scan budgets were added in release 2.1 from the same T10 arrivals.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's measured share
     - Partition budget
     - Left inside the partition at 115 MHz
     - At 125 MHz
   * - link and configuration inputs
     - arrive 1.38 ns after the mean arrival
     - input delay 3.9 ns
     - 8.695 - 0.261 - 3.9 = 4.53 ns
     - 8.000 - 0.240 - 3.9 = 3.86 ns
   * - link and configuration outputs
     - required 1.06 ns before the next edge
     - output delay 3.9 ns
     - 4.53 ns
     - 3.86 ns
   * - serializer data and masks
     - 3.5 ns at the block pin, 0.02 ns of port clock to the partition pin, 0.18 ns from the partition pin to the block pin
     - output delay 4.0 ns from the clock at the partition pin
     - 8.695 - 0.261 - 4.0 = 4.43 ns
     - 8.000 - 0.240 - 4.0 = 3.76 ns
   * - scan inputs
     - arrive 5.73 ns after the mean arrival of the chain's root
     - input delay 5.8 ns
     - 8.695 - 0.261 - 5.8 = 2.63 ns
     - 8.000 - 0.240 - 5.8 = 1.96 ns
   * - scan outputs
     - required 5.07 ns before the next edge of the chain's root
     - output delay 5.1 ns
     - 8.695 - 0.261 - 5.1 = 3.33 ns
     - 8.000 - 0.240 - 5.1 = 2.66 ns
   * - ``rst_n``
     - 1.30 ns from the block pin
     - 3.0 ns
     - 5.7 ns of one period left to the top
     - 5.0 ns left to the top

The scan ports carry the stream's 3.9 ns at the block pins, and the top adds up to 1.8 ns of wire between a block pin and a partition pin, so their partition budgets are tighter than the stream's. Each chain counts from its own root, ``port_clk<k>`` for the partition's chains 0 to 11 and ``core_clk`` for the rest, in both modes. Timed against 3.9 ns, the partition showed +1.79 ns at its chain ends (run S20) while the top kept +0.354 ns on ``scan_out[47]`` from ``u_port2/scan_out[7]`` (run S22), so a slower port tree or a smaller chain-end driver could have passed the partition and failed the top.

The partition was signed off against these budgets, so both tops must meet them at every partition pin. On T11 the top's scan arrivals exceeded the scan budgets (6.104 ns against 5.8 ns at the inputs, 5.207 ns against 5.1 ns at the outputs, at 125 MHz) although each whole path passed, because the top's repair never saw the budget. From release 2.2 the functional constraints that both tops read carry the top's share of every budget as maximum delays between the block pins or top registers and the partition pins, and the shift constraints carry the scan budgets, which the partition's shift constraints keep. The budgets stand in one table (``constraints/fmt_port_budgets.tcl``), which ``make partition-budgets`` checks against the partition's own constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Maximum delay in the top's constraints
     - What the timer counts
   * - link and configuration inputs
     - 3.9 ns to the partition pin
     - from the top register's clock pin, and the view's setup at the pin
   * - link and configuration outputs
     - 3.9 ns less the setup uncertainty, from the partition pin
     - to the top register, with its setup
   * - serializer data and masks
     - 4.0 ns from the partition pin
     - to the block pin, with its 3.5 ns output delay
   * - scan inputs
     - 5.8 ns plus the mean arrival of the chain's root and the view's setup at the pin, from the block pin
     - the block pin's input delay from the mean, and the view's setup at the pin, which the bound cancels
   * - scan outputs
     - 5.1 ns less the setup uncertainty and 5% of the mean arrival of the chain's root, from the partition pin (5.1 ns less that 5% in ``shift``, where the partition takes the 1.2 ns uncertainty)
     - to the block pin, with its 3.9 ns output delay
   * - ``rst_n``
     - 8.0 ns, the period at which the partition's views are written, from the block pin
     - less the view's setup arc on ``rst_n`` against ``port_clk`` (4.92 ns at the slow corner on T11)

Every bound ignores clock latency and counts no uncertainty. A bound at a partition input replaces the top's setup check of the whole path at that pin. A bound at a partition output starts at the pin and lets the whole paths run on through it (``-probe``), so their setup and hold checks stay. Flat timing (``make flat-timing``) leaves the budgets out and times the whole paths across the hierarchy, as ``make partition-budgets`` does to measure the arrivals. Because the view's setup at a partition input stays in the check, an input bound differs from its budget by that setup. The view's setup at the chain inputs is negative (-0.29 to -0.59 ns at the slow corner on T12), so each chain input's bound adds the setup that the timer reads at its pin, for the tighter edge at the slow corner, and the flow then times the scan budget itself. Without that term the flow kept +0.400 ns on ``scan_in[46]`` to ``u_port2/scan_in[6]`` of the derivative's layout D6 while the arrival was 0.096 ns beyond the budget, because the repair does not hold its 0.5 ns setup margin at every endpoint. The link and configuration bounds read between 0.68 ns tighter and 0.53 ns looser than their budgets on T12, and 0.19 to 0.24 ns looser for ``rst_n``, well within what those arrivals keep on D6 (2.04 ns on the link and configuration inputs, 1.28 ns on ``rst_n``). A bound at a chain output ignores the latency of the capture clock, while the whole path's capture clock takes the 5% early derate on it, so each chain output's bound gives up 5% of its root's mean arrival (0.119 ns on ``core_clk`` at 2.377 ns). Without it the flow kept +0.035 ns on ``u_port0/scan_out[13]`` of the derivative's trial D8, whose arrival was 0.034 ns beyond the budget. With both terms the flow's slack at every chain pin of D8 was never above the budget's own margin. The routed repair took up no chain port miss that extraction showed (``scan_out[32]`` of trial D7 stayed 0.205 ns short behind a ``buf_1``), so after routing each ``buf_1`` or ``buf_2`` on a chain port path that misses setup at the slow corner becomes a ``buf_4``, its nets are routed again, and hold on the chain ports is checked at the fast corner (``flow/squilla_fmt/chain_ports.tcl``). ``make partition-budgets`` checks the arrivals themselves, at both grades. For ``rst_n`` it holds the top's arrival within 3.0 ns of the block pin, tighter than the rest of the period that the partition leaves.

The final layouts built with these constraints at 125 MHz on P8, T14 (``squilla_fmt``) and D12 (``squilla_fmt_1k``), meet every budget (``make partition-budgets``, slow corner with the flow's extraction, worst over the four partitions). T12 was the first layout of ``squilla_fmt`` with the budgets, before the chain bounds were made exact.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - T11
     - T12
     - T14
     - D12
   * - link and configuration inputs, after the mean arrival
     - 3.9 ns
     - 1.408 ns
     - 1.393 ns
     - 1.354 ns
     - 1.649 ns
   * - link and configuration outputs, before the next edge at 125 MHz
     - 3.9 ns
     - 1.307 ns
     - 1.376 ns
     - 1.450 ns
     - 1.341 ns
   * - serializer, port clock to the partition pin and data back to the block pin
     - 0.5 ns
     - 0.205 ns
     - 0.200 ns
     - 0.198 ns
     - 0.198 ns
   * - scan inputs, after the mean arrival of the chain's root
     - 5.8 ns
     - 6.104 ns
     - 5.361 ns
     - 5.396 ns
     - 5.633 ns
   * - scan outputs, before the next edge of the chain's root at 125 MHz
     - 5.1 ns
     - 5.207 ns
     - 4.716 ns
     - 4.679 ns
     - 4.826 ns
   * - ``rst_n``, from the block pin
     - 3.0 ns
     - 2.216 ns
     - 1.146 ns
     - 1.343 ns
     - 1.768 ns

At 115 MHz the outputs read about 0.021 ns more, the difference of the setup uncertainty (T14: 1.471 and 4.700 ns, D12: 1.362 and 4.847 ns). D10, the derivative's layout before D12, met every budget too (scan inputs 5.461 ns, scan outputs 4.782 ns, ``runs/t14_d10.rst``); D12 holds its input pins' buffers from the repairs (``runs/d12.rst``).

The hand-off constraints of both tops leave these bounds out and time the whole paths through the partitions' views, as flat timing does (*Squilla-FMT integration*, section "Hand-off views").

The top uses less than half of the 3.9 ns on the link and configuration ports, and 3.70 ns of the serializer's 4.0 ns, at either grade, because the layout and so the arrivals are the same at both. The budgets are therefore kept at both grades, and the partition's share shrinks by the change of period and uncertainty, 0.674 ns. The partition P7, built at 125 MHz, meets its ports at 125 MHz with +2.31 ns on the link and configuration inputs (``make final-classes-125``) and +1.68 ns on the serializer outputs (sign-off, run S20).

Idle power
----------

In idle, all clocks run and no pattern plays. Standard-cell idle power must then be at most 15% of full load, which is the tester's standby thermal budget. The root gates of the gated groups in the clock section close in idle, so only the always-on group and the trees up to the gates stay clocked.

Each FIFO entry also has its own write-enable clock gate. A FIFO holds 16 entries of 65 bits (64 data bits and ``link_last``), 1,040 flops per partition and 4,160 in the block. At about 35 fJ per clocked flop per cycle these alone would cost about 9% of full-load power in idle. With only the port trees gated, 6,700 to 7,400 of the block's 26,000 flops would stay clocked, and idle would come to about 16%.

The four request stages at the top add 336 flops on the ungated ``core_clk``, about 1.4 mW at 35 fJ per flop and cycle. From release 2.1, 320 of them stand behind register gates and clock only with a request or an answer.

Full-load power
---------------

From release 2.1 the block's standard cells must draw at most 121.4 mW at full load at 125 MHz and the typical corner, 10% below the 134.90 mW of release 2.0, and the memories no more than in release 2.0 (111.2 mW). Idle power must not exceed that of release 2.0 at either grade (7.10 mW at 125 MHz, 6.53 mW at 115 MHz), and the 15% ratio above holds. Full load at 115 MHz is reported without a limit.

Full load is measured on the final netlists of both levels with their antenna diodes, with the power engine of the sign-off command (the open timer), the typical corner's Liberty and the typical extraction of each level, and the activity of the testbench's ``workload`` run on those netlists over the run's own measured window of 920 ``core_clk`` cycles, which plays 8b/10b on all 16 lanes (``make idle-power-125``, ``make idle-power``). The power breakdown (``make power-breakdown-125``, ``make power-breakdown``) reads the same inputs and splits them by group, by unit and as switching, internal and leakage power, and with ``POWER_CORNER=fast`` gives the same figures at the kit's 1.32 V corner.

Floorplan
---------

Size
~~~~

Utilization is 52% at both levels, within two points. It is counted on the final layout, with every standard cell (tree and repair buffers included) and the macros, over the partitions' cores and over the top's core outside the partitions. The tree and repairs add 15 to 20% to the synthesized cell area, so a core is sized as (1.18 x synthesized cell area + macro area) / 0.52. Channels between partitions are at most 25 um. The block's die is between 1.8:1 and 2.2:1, width over height.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Macros
     - Core
     - Outline
   * - ``fmt_port``
     - 17,000 instances, about 500,000 um2 synthesized, of which 6,000 scan flops at 64 um2
     - four 64x64 tables of 784 x 64 um, 202,000 um2
     - (1.18 x 500,000 + 202,000) / 0.52 = 1.52 mm2
     - about 980 x 1,550 um
   * - ``squilla_fmt``
     - 14,000 instances, about 400,000 um2 with tree and repairs
     - four 512x64 memories of 784 x 191 um, 600,000 um2
     - (400,000 + 600,000) / 0.52 = 1.9 mm2
     - a strip of about 440 um over the partitions
   * - die
     -
     -
     -
     - about 4,030 x 2,010 um

The die width is four partitions and three channels, 4 x 980 + 3 x 25 = 3,995 um, plus the edge margin. Its height is 1,550 um of partitions, about 20 um of top rows below them and the 440 um strip. The top's core outside the partitions is then about 2.0 mm2 against the 1.9 mm2 needed, and the outline is about 2:1. These figures are estimates from instance counts.

The first synthesis and layout replaced them. A partition synthesizes to 514,321 um2 (19,595 cells, 3,296 flops before the scan swap), of which the tables take 201,957 um2, and its cells take 367,140 um2 once the flops are scan flops. On the routed partitions the tree, scan and repairs added 7.7 to 10.5% to the cell area rather than 18%. A core of 870.24 x 1,368.36 um (362 rows) read 53.3% by the rule above but 50.2% on the final layout of run P3, at the lower bound, so the partition's core is sized from the measured growth of 7.7%: 352 rows (870.24 x 1,330.56 um) give (1.077 x 367,140 + 201,957) / 1.158 mm2 = 51.6%, and 51.62% on the final layout of run P4. The top's strip is sized from the top's own cells, which the cfg stages enlarged, and 106 rows give 52.2% on the final layout of run T7.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Core
     - Die
     - Utilization
   * - ``fmt_port``
     - 19,595, 514,321 um2
     - 870.24 x 1,330.56 um
     - 879.84 x 1,338.12 um
     - 51.62% final (run P4)
   * - ``squilla_fmt``
     - 6,485
     - 3,599.04 x 1,757.70 um
     - 3,608.64 x 1,765.26 um
     - 52.19% final (run T7)

The top's cells grew by about 45% from synthesis to the final layout of run T5 (port buffers for the 1,280 serializer outputs, hold and tree buffers, and 3,420 antenna diodes at the partitions' nets), far over the 18% of the sizing rule, so the top's core is sized from its own cells on a final layout. In run T5 they took 218,559 um2 and the memories 600,410 um2, so the core outside the partitions needs (218,559 + 600,410) / 0.52 = 1.575 mm2.

With the partitions of run P2 the die was 2.59:1, because 784 um tables in R0 with side channels of 90 um set a partition 980 um wide. Turned tables let the partition stand 870.24 um wide, so that four partition dies and three channels of 20.16 um span 3,579.84 um (3,594 um with channels of 25 um) and the die can be about 2:1.

Four partition dies of 879.84 x 1,338.12 um with three channels of 20.16 um and 9.6 um at each end make the top's core 3,599.04 um wide. Five rows (18.9 um) under the partitions hold the output buffers, and a strip of 106 rows (400.68 um) over them holds the memories, the contexts, the cfg stages and the other units. The top's own cells and the memories took about 840,000 um2 with the cfg stages (53.2% on the outline of run T6), so the core outside the partitions needs about 1.615 mm2 at 52%. The core is then 465 rows (1,757.70 um) high and has 1.617 mm2 outside the partitions. With the die margins of 4.8 um and 3.78 um the die is 3,608.64 x 1,765.26 um, an aspect ratio of 2.04:1 and 6.37 mm2. A strip of 99 rows over partitions of 362 rows would have been 2.03:1 but already read 53.3% at global route without the cfg stages (run T6), which left no room for the cells that routing adds.

Placement
~~~~~~~~~

The four partitions stand in a row along the south edge, ``u_port0`` to the west, all in R0, with their lanes running west to east, so the 16 lanes are in order along the edge. About 20 um of top-level rows below them hold the output buffers. The north strip holds the vector memories in a row, each centred over its partition with its pins facing south, about 115 um apart. The contexts sit between each memory and its partition. The AXI slave, register file, stream loader, divider and ``core_clk`` root lie along the north edge. The memories stand 12 rows (45.36 um) below the core's north edge, and the contexts take the 40 rows (151.2 um) under them, because the read buses and the partitions' north pins crowd those rows while the other units spread along the whole edge and into the gaps between the memories. Rows shared by cell area (24 under the memories and 28 over them) gave 6% more wire at global route (run T6). The request stage of each partition, ``u_cfg_stage<k>``, is held to the 12 rows over that partition's ``cfg_*`` pins during global placement, so that the wire from the register file runs between registers over a whole cycle. Left free, the placer put each stage about halfway to the register file.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``core_clk``, ``rst_n``, ``s_axi_*``, ``cfg_clk_phase``, ``vec_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
   * - ``port_clk<k>``, ``ser<k>_data``, ``ser<k>_mask``
     - south, under partition k, lanes in order

Each partition has 320 serializer pins and its port clock along an 870 um edge, a pitch of about 2.7 um.

Partition
~~~~~~~~~

The ``core_clk`` band (link, FIFO and ``port_cfg``) lies along the north edge of the partition and takes the share of the rows that its cells take of all cells, 50 rows. The four symbol tables stand turned under it, one row below the band, as columns 64.36 um wide and 784.48 um tall. They form two pairs, each an R270 table (lanes 0 and 2) and an R90 table (lanes 1 and 3) back to back with their pins facing out. R90 puts a table's pins on its east edge and R270 on its west edge. Every table has a pin channel of its own of at least 57 um for its address, write and capture registers, because one table's 90 signal nets and 228 tied pins overflowed a 49 um channel under an R0 table and two tables facing one channel would leave each about 42 um.

The back-to-back lines of the pairs stand at a quarter and three quarters of the core width, so each lane's table, its pin channel and a strip of about 95 um beside the channel lie in the quarter of the width over the lane's serializer pins. The lanes fill these strips, the channels and the 93 rows below the tables, each in its own column, and each column ends in its output registers at the south edge. With the pairs closed up into one block in the middle, lanes 1 and 2 had no strip of their own and the channel between the pairs carried both of their tables' registers (run P3b).

.. list-table::
   :header-rows: 1

   * - Table
     - Orientation
     - x (um)
     - Pin channel
   * - lane 0
     - R270
     - 156.83 to 221.19
     - west, 152.0 um to the core edge
   * - lane 1
     - R90
     - 223.29 to 287.65
     - east, facing lane 2's across 304.5 um
   * - lane 2
     - R270
     - 592.19 to 656.55
     - west, facing lane 1's
   * - lane 3
     - R90
     - 658.65 to 723.01
     - east, 152.0 um to the core edge

Every table spans y = 393.12 to 1,177.60 um of the die. The gap between the two tables of a pair is 2.10 um, which puts the pins of both on Metal2 tracks. A hard blockage covers each table, runs 3.84 um past its pin edge and to the middle of the gap at its back.

Metal1 to Metal4 are blocked over the tables, so the signals between the band and the rows below pass in the strips and the channels, about 590 um of the width. The lanes are placed at the density of the band: grown by 18%, their cells take 45% of the area beside and below the tables, and the band's cells 44% of the band. The floorplan check holds the band, the strips beside the tables, the pin channels and the rows below each within 10 points of the whole on the placed partition. ``port_clk`` enters at the middle of the south edge, and its root gate sits beside the pin.

Spare cells
~~~~~~~~~~~

Spare cells let a later functional change be made in the metal layers alone, on the frozen base layers. Like taps and fill they are physical cells, placed by the flow and counted apart from the logic cells, though their area counts in the utilization. They stand in groups, and each group holds the cells that the usual fixes need: an inverted or missing term, an added enable or select, a register stage and a buffer on a long net.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - low
   * - ``sg13g2_buf_2``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - low
   * - ``sg13g2_sdfrbpq_1``, the design's scan flop with reset
     - 2
     - ``D``, ``SCD``, ``SCE`` and ``CLK`` low, ``RESET_B`` high
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - drive the 27 low and 2 high inputs, at most 8 each
   * - group
     - 17 cells, 67.2 um of row, 254 um2
     -

Every input of a spare is tied by a tie cell of its own group, so that a change cuts the tie's wire and joins the spare to its new net in metal. No tie cell drives more than eight loads, the kit's fanout limit, and the outputs are left open. A spare flop's clock, reset and scan inputs are tied inactive, so it joins no clock tree and no scan chain, and its state is unknown until a change connects it. Each group is set down as two rows of cells about 35 um wide, centred on a point of the plan below, and detailed placement then legalizes it among the logic, which spreads it over up to five rows and 48.5 um. Its cells are named ``spare_<group>_<cell>_<copy>``, its ties ``spare_<group>_tielo_<k>`` and ``spare_<group>_tiehi_<k>``. The flow creates the groups after the first global placement, once the scan chains are stitched. Spare gates and tie cells are marked dont_touch, so that buffer removal, resizing and repair leave them, and fill takes only the gaps around them. The flops are not marked, because a dont_touch flop stops the clock tree builder, and the spare measure confirms their master and place on the final layout instead.

Every row that holds logic lies within 150 um of a group centre, so that a change rarely needs a wire longer than about 150 um from the cells that it changes to its spares. A cell's own row is counted, with the distance taken in a straight line from any point of the row outside the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Groups
     - Spare cells
   * - ``fmt_port``
     - a grid of 6 columns (145.0 um) by 7 rows (190.1 um) over the core, without the 8 points on the table pairs, every row within 124 um of a point (123.5 um from the legalized groups of run P5, 126.1 um on P7)
     - 34
     - 578, 8,637 um2, 0.75% of the core
   * - ``squilla_fmt``
     - 13 points (276.8 um apart) on the output buffers' rows under the partitions, 16 (224.9 um) on the rows between the partitions and the memories, 13 on the rows over the memories, and one in each of the 5 gaps beside the memories, every row within about 140 um of a point (142.5 um from the legalized groups of run T8, 144.8 um on T10, where group 35 stands below the clock roots' rows)
     - 47
     - 799, 11,939 um2, 0.74% of the core outside the partitions
   * - block
     - four partitions and the top
     - 183
     - 3,111, 46,485 um2

With the spares, and with the repairs that their places changed, the final layouts read 52.67% (run P5) and 53.02% (run T8, outside the partitions), within the band, 52.28% (run P6) and 52.93% (run T9) on the main line at 115 MHz, and 52.22% (run P7) and 52.87% (run T10) in release 2.0, built at 125 MHz. The spare measure, ``scripts/check_spares.tcl`` (``make spares``), reads each final layout. It holds the number of groups to the plan and every group to its content, masters and ties, and checks that gates and ties are dont_touch and the flops are not, that every spare is placed, that no tie drives more than eight loads or anything but its group's spare inputs, and that every spare output is open. For the distance it samples each row that holds a logic cell every 5 um at mid-height outside the macros and partitions, and takes the straight-line distance to the nearest group centre, the centre of the group's cells.

Release 1.2's metal-only change connected 11 spares, and its measure read the change's spare map for them. Release 2.0 has no such change, so every spare is held to the rules above, and a later change brings its own map and the measure's reading of it.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power grid
     - Supply pins
     - Static IR drop
   * - ``fmt_port``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps on the rails, TopMetal1 straps, four of them over each table
     - TopMetal1
     - 2%
   * - ``squilla_fmt``
     - Metal1 to TopMetal1, TopMetal1 also over the vector memories
     - TopMetal2 straps 6 um wide in pairs 5 um apart at a 40 um pitch, onto the partitions' TopMetal1 pins
     -
     - 1%

The static IR-drop limit of 3% per rail is shared between the levels, because the drop inside a partition adds to the drop of the top grid that feeds it.

In the partition, TopMetal1 straps 6 um wide stand in pairs about 75 um apart in the spans between the table columns. They are the supply pins, and each has a stacked via on every rail of its net that it crosses. Metal5 straps 1.6 um wide lie on a rail of their net every ten rows, VDD on odd rows and VSS five rows on, across the band, the strips and the rows below. The stacked vias under the pins join them to the rails, and a via joins them to every TopMetal1 strap that they cross. A turned table's Metal4 supply stripes run east to west, parallel to Metal5, so four TopMetal1 straps 3 um wide and 15 um apart, two of each net, cross each table and are joined to the stripes. An R90 table has ``VDDARRAY!`` in the 18.9 um next to its west edge and ``VDD!`` in the 38.8 um next to its pins, and an R270 table the other way round, so the straps are placed from the table's orientation with one VDD strap over each. ``VDDARRAY!`` is tied to VDD. The table straps run the height of the core and reach the pins over the Metal5 straps above and below the tables. The floorplan check finds a via on every supply pin shape of every table.

The grid is sized at the slow corner, 1.08 V, against the partition's 2% of static drop, 21.6 mV. At full load a partition's standard cells draw about 30.6 mW in the workload run's sustained window (``make idle-power``, run A1), and four tables reading in every cycle add 4 x 33 pJ x 115 MHz = 15 mW. The partition thus draws at most about 46 mW, 42 mA, or 44 nA/um2 over its 0.96 mm2 of rows. The static drop limit is judged on the workload's activity, as the sign-off command computes it; a vectorless estimate of 107 mW reads about 20 mV (DR-23).

.. list-table::
   :header-rows: 1

   * - Path
     - Current
     - Drop
   * - Metal1 rail, 0.44 um (0.31 ohm/um), between pins up to 240 um apart
     - 0.15 uA/um
     - 0.3 mV
   * - TopMetal1 pin, 6 um (3.5 mohm/um), 1,368 um fed at its two ends alone
     - 3.0 uA/um of an 80 um column
     - 2.5 mV
   * - Metal5 strap, 1.6 um (64 mohm/um), up to 120 um from a table strap to a pin
     - 0.47 mA, a pair of tables over 15 straps of each net
     - 3.6 mV
   * - TopMetal1 table strap, 3 um (7 mohm/um), 784 um over the table
     - 1.75 mA
     - 1.2 mV

The worst table pin sees about 7 mV (0.7%) and the worst cell about 3 mV. The largest current per width, 0.29 mA/um on Metal5, is far under the layer's 2 mA/um. A Metal5 strap takes 5 of the 90 tracks in each 37.8 um of height, so the straps take 11% of the horizontal Metal5 tracks, which the global router counts as blocked. In run P3 Metal5 offers 344,062 track-gcells against 323,001 on Metal3, which the tables block, and 7.4% of them are used.

The two TopMetal2 straps of a pair stand 5 um apart, since the kit's layout rules ask for 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR). The top's grid holds its 1% even if the block is fed only at its east and west ends. A TopMetal2 strap of 6 um across the 3.60 mm core has 8.7 ohm at 0.0145 ohm per square, and the 45 straps of each net share about 200 mA (four partitions at up to 38 mA each, and the top's cells and memories), so the drop at the middle of a strap is 4.4 mA x 8.7 ohm / 8 = 4.8 mV, 0.45% of the slow corner's 1.08 V.

Placement density
~~~~~~~~~~~~~~~~~

Utilization is an average over the core, so the outline check also measures placement density in 50 um windows at a 25 um step over the core of the final layout. A window's density is its cell area over its free area, which is the window less the macros, the partitions and the hard placement blockages over and around the macros. Fill and decap cells are not counted. Every other cell counts where it stands, tie, antenna and spare cells included, and a cell across a window edge counts by its area on each side. A window that is less than half free is left out, because its figure rests on a few rows beside a macro that hold the ties and buffers of the macro's pins. The 15.8 um of rows under each memory read up to 96.9% in this way, and the check prints the densest window that it leaves out without judging it.

The routing usage of a window is read from the global route that the final layout keeps. It is the share of the tracks on all routing layers that wires and blockages take in the gcells (7.2 um) lying wholly in the window's free area, and the fullest of those gcells in either direction. The densest windows of the 1.0 layouts P4 and T7 and of the 1.1 layouts P5 and T8, which add the spare cells and the top's input diodes, are given below. All four routed without global route overflow and without detailed routing violations.

.. list-table::
   :header-rows: 1

   * - Layout
     - Densest window (die, um)
     - Density
     - Tracks used
     - Fullest gcell
   * - ``fmt_port``, run P4
     - 354.80, 853.78 to 404.80, 903.78
     - 73.9%
     - 40%
     - 70%
   * - ``fmt_port``, run P5
     - 354.80, 853.78 to 404.80, 903.78
     - 78.7%, of which 4.8% spare cells
     - 38%
     - 67%
   * - ``squilla_fmt``, run T7
     - 2,229.80, 1,478.78 to 2,279.80, 1,528.78
     - 64.6%
     - 42%
     - 78%
   * - ``squilla_fmt``, run T8
     - 1,954.80, 1,478.78 to 2,004.80, 1,528.78
     - 64.0%
     - 49%
     - 91%
   * - ``fmt_port``, run P6
     - 804.80, 978.78 to 854.80, 1,028.78
     - 70.9%
     - not read
     - not read
   * - ``squilla_fmt``, run T9
     - 1,804.80, 1,728.78 to 1,854.80, 1,761.48
     - 66.7%, of which 7.0% spare cells
     - 32%
     - 56%
   * - ``fmt_port``, run P7 (release 2.0)
     - 29.80, 1,003.78 to 79.80, 1,053.78
     - 75.4%, of which 4.1% spare cells
     - 31%
     - 60%
   * - ``squilla_fmt``, run T10 (release 2.0)
     - 2,404.80, 1,478.78 to 2,454.80, 1,528.78
     - 60.4%
     - 37%
     - 74%

In the partition the densest window lies in the middle strip, at the router's tightest area of run P4. The window where the ``core_clk`` band meets the middle strip reads 71.9% on P4 by this measure and 73.7% on P5. Windows over 70% use 20 to 40% of their tracks, with their fullest gcell at 41 to 70%, which is within the range of the windows at 50 to 70% (11 to 39%, fullest gcell 21 to 80%). At the top the densest windows lie in the contexts' rows under the memories, where the read buses run. The gcells of the top's windows over 60% are at 69 to 91% in their fullest direction, and the global route needed five extra rounds (T7) and six (T8) to clear its overflow.

Each level's bound is the density of its densest window that has routed, rounded up to a whole percent, plus one point. That is 80% for ``fmt_port`` (78.7%) and 66% for ``squilla_fmt`` (64.6%). A larger step would rest on no routed layout, and at the top the gcells of the densest windows leave little room. A layout that exceeds its bound has a window denser than any that has routed, and the global route in that window must be read before the layout is accepted. The main line's top T9 at 115 MHz exceeded it, in a window that the core's north edge cuts to 32.7 um beside the ``core_clk`` pin, where the contexts' clock gates, the first buffers of the trees, the scan input buffers and spare group 35 stand. Its global route used 32% of the tracks with the fullest gcell at 56%, below the windows that set the bound, and T9 routed without overflow or violation. The layouts of release 2.0 meet both bounds. At the top the cause was mended where it lay: the contexts' clock gates and the divider stay in the edge row beside the pin, and a partial placement blockage of 45% over the 36 um of rows under them (``flow/squilla_fmt/pins.tcl``) keeps the timing-driven placer from drawing the AXI4-Lite read registers and their logic in among the trees' first buffers, the scan input buffers and the input diodes. The blockage is not an obstacle to the measure, which counts its area as free. Legalization kept those rows almost clear, so the pin's windows read about 11% on T10, and spare group 35, whose centre falls there, was set down in the rows below it, 144.8 um from the farthest logic row that it serves. On T10 the densest window lies again in the contexts' rows under the memories.

Scan
----

Scan uses mux-D flops with reset (``sg13g2_sdfrbpq_1``), swapped in after the floorplan and stitched by location after the first global placement. Each chain stays in one clock domain and one level, holds at most 500 flops and never ends on the first stage of a synchronizer, so no lockup latch is needed. A partition has 16 chains for its 3,296 flops (191 to 211 a chain), shared between its ``core_clk`` band and its port domain by their flop counts. The port domain's 2,529 flops take chains 0 to 11 and the band's 767 take chains 12 to 15, and the top times the ports of each chain against the root of its flops. The top has 8 chains for about 2,000 flops on ``core_clk`` and ``cfg_clk``. Each partition's chains leave through its own scan ports, and the chain numbers at the block pins are given in *Squilla-FMT interface*, section "Ports of squilla_fmt". ``scan_en`` is buffered as a tree to every scan flop.

Underrun flag
-------------

``PORT_STATUS[3]`` ``UNDERRUN`` of each port, which *Squilla-FMT interface*, section "Underrun flag", defines, tells whether a payload unit of the last run found the FIFO empty. It first shipped in release 1.2 as a metal-only change of the release 1.1 partition layout, whose spare map and checks are given with that release's runs, and it has been part of the RTL since.

Implementation
~~~~~~~~~~~~~~

The flag is one register in ``port_ctrl``, ``u_ctrl.underrun``, on the port's gated clock and reset by the port domain's reset, so every port reset clears it. Its next state is held low by the read that starts a run (``start_run``) and otherwise set by a payload unit that finds the FIFO empty, the term ``run_slot & want_word & fifo_empty & ~hold``. ``want_word`` already leaves out skip ordered sets and, in 128b/130b, the units after the ``link_last`` word of the block. ``hold`` leaves out the hold cycles, and training and electrical idle are no run slots. The set and clear terms never meet, because ``start_run`` needs an idle slot and the set term a run slot. The flag is read on the ungated ``core_clk`` through a two-flop synchronizer of the ``sync_bit`` kind, ``u_cfg.u_underrun_sync``, reset by the reset of the ungated ``core_clk``, whose output is bit 3 of the status word in the existing ``PORT_STATUS`` read path. The flag is a level that changes at most twice in a run, so the synchronizer needs no handshake, and a read sees it at most three ``core_clk`` cycles late.

Final value after DONE
~~~~~~~~~~~~~~~~~~~~~~

When a context sets ``DONE`` it has sent its last word, and at most 16 words, one for each credit, are still in the link or the FIFO. The last of them leaves the FIFO latest with ``SKIP_INTERVAL`` at 2, where every second unit is a skip ordered set, and with the port clock at its lowest rate, 100 MHz.

.. list-table::
   :header-rows: 1

   * - Step
     - Port-clock cycles
     - ``core_clk`` cycles
   * - link registers and FIFO write of the last word
     -
     - 3
   * - write pointer into the port clock, with a late capture
     - 3
     -
   * - 16 words and 16 skip units, 8b/10b; 4 data and 4 skip blocks and one hold cycle, 128b/130b
     - 33
     -
   * - flag register
     - 1
     -
   * - synchronizer and status read register
     -
     - 3
   * - total, at 10 ns a port-clock cycle and 8.695 ns a ``core_clk`` cycle
     - 37, 370 ns
     - 43 + 6 = 49
   * - total at 8.000 ns a ``core_clk`` cycle
     - 37, 370 ns
     - 47 + 6 = 53

The value is therefore stated as final 64 ``core_clk`` cycles after ``DONE`` at both grades, which leaves 15 cycles at 115 MHz and 11 at 125 MHz for the FIFO's own pipeline and for reads that meet the request path. A clock stop of up to 12 cycles, a pause, is outside this bound.

The 1K derivative
-----------------

``squilla_fmt_1k`` is a derivative of the top whose four vector memories hold 1,024 words of 64 bits, for patterns of up to 1,024 words per port in one load. It is built from the same sources as ``squilla_fmt``, with ``VEC_DEPTH`` at 1,024 instead of 512, and it places the same partition, ``fmt_port`` as release 2.1 built it (layout P8), which is not hardened again. Its ports, clocks, speed grades, modes, port budgets and targets are those of ``squilla_fmt``, and its register map differs only in the address fields and in ``CONFIG`` (*Squilla-FMT interface*, section "Register map").

Depth
~~~~~

``VEC_DEPTH`` is a constant of the package that sizes the top's units, and ``VEC_ADDR_BITS`` is its base-2 logarithm. A configuration selects it when the sources are read: ``squilla_fmt`` is built with 512 and ``squilla_fmt_1k`` with 1,024, and the top module takes the configuration's name. The context address, the loop addresses, the load pointer and ``LOAD_ADDR`` are ``VEC_ADDR_BITS`` wide, so every address wraps modulo ``VEC_DEPTH``. In ``squilla_fmt`` bit 9 of the address fields is ignored on a write and reads as 0, as in release 2.1. ``CONFIG[11:8]`` holds ``VEC_ADDR_BITS``, so ``CONFIG`` reads 0x00000944 in ``squilla_fmt`` and 0x00000A44 in ``squilla_fmt_1k``.

Memory banks
~~~~~~~~~~~~

Each ``vec_mem`` of the derivative holds two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks, the lower bank ``u_sram`` for words 0 to 511, which is the only macro of ``squilla_fmt``'s wrapper, and the upper bank ``g_upper.u_sram`` for words 512 to 1,023. Address bit 9 selects the bank and bits 8 to 0 address the word inside it. Only the addressed bank is enabled in a read or a write, so an access costs about what it costs with one macro. A read also loads bit 9 into the bank-select register of the wrapper, on ``core_clk`` like the macros, and a 2:1 multiplexer driven by that register takes the addressed bank's output to the context's capture register in the next cycle. A write leaves the register as it is, because a bank's output holds its last read through a write. The register is reset with the context's ``core_clk`` registers.

A 1,024x64 macro was not taken. It reads in 7.27 to 7.43 ns at the slow corner, 0.86 ns more than the 512x64, and with 5% OCV, 0.34 ns of capture setup and 0.240 ns of uncertainty a one-cycle read misses 8.000 ns by about 0.3 ns before any clock lead. The 2,048x64 reads in 9.0 ns, more than either period.

The multiplexer stands where a buffer of about 0.13 ns stood between the macro pins and the capture register, and the select register launches at the read's edge, a full cycle ahead of the data. From the +0.579 ns that the read kept at 125 MHz on T11 the read through the multiplexer should keep about +0.43 ns at 125 MHz and about +1.1 ns at 115 MHz. It is reported as a path class of its own. On the derivative's layout D10 it kept +0.321 ns at 125 MHz and +0.995 ns at 115 MHz, less than estimated, because the multiplexer stage took a ``buf_1`` and three cells of 0.47 ns between the bank's output and the capture register. On the final layout D12 it keeps +0.300 ns at 125 MHz at sign-off (S42) and +0.974 ns at 115 MHz in flat timing.

Outline
~~~~~~~

Utilization counts the macros, so the core outside the partitions must hold the top's cells and all eight banks at 52%. On T11 the top's cells took about 254,000 um2 and its four memories 600,410 um2. The derivative adds four banks (600,410 um2) and 256 multiplexer bits, so the core outside the partitions needs about (256,000 + 1,200,820) / 0.52 = 2.80 mm2, against 1.62 mm2 on T11. With the partitions' 4.71 mm2 the core is about 7.51 mm2. At the width of T11 the die would be about 2,094 um tall (1.72:1), under the ratio's floor, so the die grows in both directions.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``squilla_fmt``
     - ``squilla_fmt_1k``
   * - vector macros
     - 4, 600,410 um2
     - 8, 1,200,820 um2
   * - core outside the partitions at 52%
     - 1.62 mm2
     - 2.80 mm2
   * - die
     - 3,608.64 x 1,765.26 um, 2.04:1, 6.37 mm2
     - about 3,790 x 2,000 um, 1.9:1, about 7.6 mm2

The partition row keeps its order, its 20.16 um channels and its place against the south edge, centred in the wider die with about 90 um of top rows at each end. The south-edge pins keep their positions relative to the row, and the north-edge pins keep their order, each group over its partition as on T11.

The first routed trial (D3) replaced the estimate of the top's cells. They grew to 310,054 um2 with repeaters, rebuffers and 5,042 antenna diodes, against 254,000 um2 on T11, and read 54.0% on an outline of 528 rows. The core outside the partitions is therefore sized as (310,054 + 1,200,819) / 0.52 = 2.906 mm2. With 188 sites (90.24 um) of top rows at each end of the partition row the core is 7,834 sites (3,760.32 um) wide, and 536 rows (2,026.08 um) give 2.909 mm2 outside the partitions. The die is 3,769.92 x 2,033.64 um, 1.854:1 and 7.67 mm2, under the derivative's goal of 7,850,000 um2. Over the partitions' north edge stand 35 rows of contexts and cfg stages, the south bank, a channel of 20 rows (77.04 um between the two pin edges), the north bank and 20 rows of the north units.

Placement of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port k's two banks stand over partition k as two rows that face each other across a row channel. The north bank, the lower one, stands in R0 with its pins on its south edge, and the south bank, the upper one, in MX with its pins on its north edge at the same x. R0 and MX are the only pair of orientations in which every ``A_DOUT[i]`` and ``A_CLK`` of the two banks share an x, since a bank mirrored about the y axis reverses its bit order. The channel holds only the capture register, the multiplexer and the bank-select register, within about 50 um of both pin rows. The rest of the context (address and loop counters, credit count, link registers) and the cfg stage stand south of the south bank, over the partition, where their paths keep more than 5 ns. The contexts' rows are already the top's densest windows on T11 (61.2%), and a channel between two macro pin edges that also held the counters would have to take about half its free rows. The link runs south over the south bank on Metal5 and TopMetal1 or in the 115.52 um gaps between the bank columns. The AXI slave, register file, stream loader and divider stand along the north edge. The memories' 0.2 ns clock lead holds for all eight banks. The top's power grid, spare groups and blockages are derived again for the new core, and the targets of utilization, aspect ratio, windowed density, skew, insertion, IR drop and idle power are those of ``squilla_fmt``.

Targets and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Measured by
   * - setup, hold, recovery and removal in ``func`` and ``shift``, slow and fast corners
     - sign-off at each level and grade, and the flat timing script across the hierarchy on sign-off's extraction at both grades
   * - periods, uncertainty and port budgets
     - sign-off of the top at each grade
   * - routing, antennas, DRC, LVS and IR drop of each level
     - sign-off at each level
   * - 4.6 Gb/s per lane, 5.0 Gb/s at the 125 MHz grade
     - sign-off goal of the top at each grade, from the ``lane_gbps`` figure of ``+test=workload``
   * - arrivals at the partition pins within the partition budgets, at each top
     - ``scripts/partition_budgets.tcl`` on each top's final layout (``make partition-budgets``)
   * - skew (macro clock pins included), insertion delay and clock slew
     - ``scripts/clock_report.tcl`` on the final layouts, insertion to partition sinks from the pins of ``squilla_fmt`` (``make clock-reports``)
   * - utilization, channel width, the die's aspect ratio and placement density in 50 um windows
     - ``scripts/check_outline.tcl`` on the final layouts (``make outlines``), and ``scripts/check_floorplan.tcl`` on the placed partition in CI
   * - spare groups: count, content, ties, open outputs, and every logic row within 150 um of a group
     - ``scripts/check_spares.tcl`` on the final layouts (``make spares``)
   * - antenna ratios under the stricter deck, in which only diffusion on the layer or below protects a net
     - ``make antenna-strict`` on the merged GDS of both levels
   * - the final layouts equal their recorded digests
     - ``make layout-digests`` against ``runs/layouts.sha256``
   * - idle power at most 15% of full load
     - ``scripts/idle_power.tcl`` on the final netlists at each grade, from the activity of ``+test=idle`` and ``+test=workload`` over each run's measured window, with the timer, corner and parasitics of sign-off's power check (``make idle-power``)
   * - first training word within 12 edges of a restart at 79 UI
     - ``+test=restart`` of the testbench, both codings, in the sign-off command's bench check
   * - scan shift through every chain, no unknown control output after reset
     - the scan shift simulation and the four-state simulation of the final netlists (``make scan-shift reset-x``)

RTL freeze
----------

The RTL is frozen at commit 5d8781a, the RTL of the layouts P2 and T5 and of their sign-off runs S3 and S4. Those runs called for no RTL change: every miss of the first full pass was met in the flow or the floorplan. From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.

The freeze was reopened once, for the register stage on each partition's requests and answers at the top (commit 1828c93). Run S4 passed the top's setup by only +0.041 ns, on the path from ``u_port3/cfg_ack`` over about 2 mm of top wire to the register bridge, and only with the flow's 12% aim on late data. The stage cuts that wire at a register beside each partition. It changes no function, because the request handshake leaves the latency free, and adds two ``cfg_clk`` cycles to each partition access at the AXI ports. The RTL is frozen again at that commit.

It was reopened a second time for release 1.2's underrun flag (commit eecba0e), which release 1.2 made as a metal-only change and the main line takes into its RTL, model and benches. The 125 MHz trial (run G1) met every path class at both levels without an RTL change, and so did the layouts of release 2.0 (P7 and T10), so release 2.0 carries the RTL of the main line unchanged. The ``lfsr23`` advance written as a parity of a fixed set of the present state's bits for each next-state bit, which G1 named as a candidate, was not needed: the partition's worst setup at 125 MHz is +1.33 ns (run S20).

The outlines join the limits with the freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Utilization, final layout
   * - ``fmt_port``
     - 870.24 x 1,330.56, at (4.80, 3.78)
     - 879.84 x 1,338.12
     - 51.62% (run P4)
   * - ``squilla_fmt``
     - 3,599.04 x 1,757.70, at (4.80, 3.78)
     - 3,608.64 x 1,765.26
     - 52.19%, outside the partitions (run T7)
