Squilla-FMT interface
=====================

This manual defines what is seen at the ports and registers of ``squilla_fmt`` and of its port partition ``fmt_port``. It is written so that a testbench can check the block from it alone. The derivative ``squilla_fmt_1k`` has the same ports and registers with vector memories of 1,024 words, and differs only where this manual says so. The block has four ports (``PORTS`` = 4) of ``LANES_PER_PORT`` = 4 lanes each. Port k is served by partition ``u_port<k>``, and its lanes are numbered 0 to 3 within the port.

Ports of squilla_fmt
--------------------

Every output is driven by a register. The AXI ready and valid outputs are also held low by the ``cfg_clk`` domain's reset until that domain is out of reset. ``rst_n`` is asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - chip reset, active low
   * - ``port_clk0`` to ``port_clk3``
     - in
     - 1
     -
     - port clocks, 100 to 115 MHz, each may stop and restart
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``cfg_clk_phase``
     - out
     - 1
     - ``core_clk``
     - high in each core cycle that ends on a rising edge of ``cfg_clk``
   * - ``vec_tdata``, ``vec_tvalid``, ``vec_tready``, ``vec_tlast``, ``vec_tdest``
     - in, in, out, in, in
     - 64, 1, 1, 1, 2
     - ``core_clk``
     - vector stream into the vector memories
   * - ``ser<k>_data``
     - out
     - 160
     - ``port_clk<k>``
     - serializer words, lane l in bits 40l to 40l+39
   * - ``ser<k>_mask``
     - out
     - 160
     - ``port_clk<k>``
     - drive mask, one bit per data bit
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     - chain's own
     - chains 0 to 7 at the top, chains 8+16k to 23+16k in partition k, of which 8+16k to 19+16k on ``port_clk<k>`` and 20+16k to 23+16k on ``core_clk``

``cfg_clk`` is ``core_clk`` divided by two on the block. The first rising edge of ``cfg_clk`` comes with the first rising edge of ``core_clk`` after the core domain leaves reset. An AXI master on ``core_clk`` changes its signals only at the end of a cycle in which ``cfg_clk_phase`` is high.

In functional mode ``test_mode`` and ``scan_en`` are low. With ``test_mode`` high every clock gate is open, ``cfg_clk`` is ``core_clk``, and every asynchronous reset follows ``rst_n`` directly.

Serializer words
----------------

Each lane gives its serializer one word in every port-clock cycle. Bit 0 of a word is sent first. In 8b/10b a word has 40 bits. In 128b/130b it has 32 bits in bits 0 to 31, and bits 32 to 39 of data and mask are low. A mask bit high means that the driver drives that bit; low means electrical idle for that bit.

AXI4-Lite slave
---------------

Addresses are byte addresses of 32-bit registers, and the two low address bits are ignored. The slave takes one write and one read at a time. It may accept the write address and write data in either order or together, and answers with ``s_axi_bresp``. Where a write and a read are both waiting in the same ``cfg_clk`` cycle, the write is performed first, so a read of the same address returns the written value. A write or read to an address that is not in the map returns DECERR (3); a read then returns 0. A partition access that the partition refuses returns SLVERR (2). Every other access returns OKAY (0).

Top registers honour ``s_axi_wstrb`` for each byte. A partition register applies the strobes to each byte, and the symbol table entries are written whole, whatever the strobes.

While ``rst_n`` is asserted, and until the ``cfg_clk`` domain has left reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x53464D01
     - block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - 0x00000944, 0x00000A44 in ``squilla_fmt_1k``
     - [3:0] lanes per port, [7:4] ports, [11:8] log2 of the vector memory depth
   * - 0x0100 + 0x40k
     - ``CTX_CTRL``
     - WO
     - 0
     - [0] ``START``, [1] ``STOP``; writing 1 requests the action, reads return 0
   * - 0x0104 + 0x40k
     - ``CTX_STATUS``
     - RO
     - 0
     - [0] ``RUNNING``, [1] ``DONE``, [2] ``ABORTED``, [3] ``LINK_UP``, [4] ``START_PENDING``
   * - 0x0108 + 0x40k
     - ``CTX_START``
     - RW
     - 0
     - [A:0] first address of the sequence
   * - 0x010C + 0x40k
     - ``CTX_END``
     - RW
     - 0
     - [A:0] last address of the sequence
   * - 0x0110 + 0x40k
     - ``LOOP_START``
     - RW
     - 0
     - [A:0] first address of the inner loop
   * - 0x0114 + 0x40k
     - ``LOOP_END``
     - RW
     - 0
     - [A:0] last address of the inner loop
   * - 0x0118 + 0x40k
     - ``LOOP_COUNT``
     - RW
     - 0
     - [15:0] passes of the inner loop in each pass of the sequence
   * - 0x011C + 0x40k
     - ``REPEAT``
     - RW
     - 0
     - [15:0] passes of the sequence, 0 plays until ``STOP``
   * - 0x0120 + 0x40k
     - ``LOAD_ADDR``
     - RW
     - 0
     - [A:0] write address of the stream into memory k
   * - 0x1000 + 0x1000k
     - partition k
     - see below
     -
     - 4 KB window into ``fmt_port`` of port k, local address = address - 0x1000 - 0x1000k

Every other address, 0x5000 to 0xFFFF included, is not in the map. Bits that the register tables do not name read as 0, and writes to them are ignored.

The address fields are [A:0] with A = 8 in ``squilla_fmt`` and A = 9 in ``squilla_fmt_1k``. In ``squilla_fmt`` bit 9 of a write is ignored and reads as 0. Software tells the two tops apart by ``CONFIG[11:8]``, since ``ID`` is the same in both.

Vector memories and the stream
------------------------------

Memory k holds 512 words of 64 bits in ``squilla_fmt`` and 1,024 in ``squilla_fmt_1k``, the depth that ``CONFIG[11:8]`` gives as its base-2 logarithm. A word carries one 16-bit lane field for each lane, lane l in bits 16l to 16l+15.

The stream writes ``vec_tdata`` into memory ``vec_tdest`` at that port's load pointer, one beat per ``core_clk`` cycle in which ``vec_tvalid`` and ``vec_tready`` are high. The pointer then steps by one, modulo the depth. A beat with ``vec_tlast`` high returns the pointer to the value of ``LOAD_ADDR``, so each burst starts at that address. A write to ``LOAD_ADDR`` sets the pointer, and a read returns the pointer.

``vec_tready`` is low while the core domain is in reset and while the stream is idle, and rises two cycles after ``vec_tvalid``, or three when the loader has been idle for 8 cycles or more (no beat held, no ``LOAD_ADDR`` write), because its clock gate has then closed. The loader holds up to two beats, and a beat is written in the cycle after it is taken. A beat for a memory whose context is running is held until that context stops, and ``vec_tready`` is then low, so the stream stalls behind it. In a continuous stream one more beat, for any memory, can be taken after the blocked one, and it waits behind it. Other beats are written as they come. A burst is the beats from the first after a ``vec_tlast`` beat, or after reset, up to the next ``vec_tlast`` beat for the same ``vec_tdest``.

Sequencer contexts
------------------

Context k plays memory k into port k. A write of ``START`` sets ``START_PENDING``. The context starts when the port's link is up and no burst into memory k is in progress. It then clears ``START_PENDING``, ``DONE`` and ``ABORTED`` and sets ``RUNNING``. A ``START`` while ``RUNNING`` is ignored. A ``START`` while a burst into memory k is in progress waits until that burst's ``vec_tlast`` beat has been written, and stream beats for memory k then stall until the context stops.

A running context sends one word each core cycle in which it holds a credit. Its address sequence is defined as follows, with all addresses modulo the depth:

1. A pass starts at ``CTX_START`` with the loop counter loaded to the larger of ``LOOP_COUNT`` and 1, less one.
2. After the word at ``LOOP_END``, if the loop counter is not zero, the next address is ``LOOP_START`` and the counter decrements.
3. Otherwise, after the word at ``CTX_END``, the pass ends. The next pass starts if ``REPEAT`` is 0 or fewer than ``REPEAT`` passes have been played.
4. Otherwise the next address is the current one plus one.

The last word of the last pass carries ``link_last``, and the context then clears ``RUNNING`` and sets ``DONE``. A write of ``STOP`` to a running context makes the next word sent the last one, with ``link_last``. If the port's link goes down while the context is running, the context stops at once without a last word, clears ``RUNNING`` and sets ``ABORTED``. A port reset sets ``ABORTED`` only on a running context. An idle context keeps ``DONE`` and ``ABORTED``, and a pending ``START`` waits for ``LINK_UP``.

The credit link
---------------

The top and each partition are joined by these ``core_clk`` signals, registered at both ends.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``link_wake``
     - top to partition
     - high while the context is running, and from 4 cycles before its first word
   * - ``link_valid``, ``link_data[63:0]``, ``link_last``
     - top to partition
     - one vector word per cycle
   * - ``link_credit``
     - partition to top
     - one pulse for each FIFO entry freed
   * - ``link_up``
     - partition to top
     - the port and its FIFO are out of reset on both sides

The top's credit count is 0 after reset and while ``link_up`` is low. After ``link_up`` rises the partition returns 16 credits, one a cycle, and after that one credit for each word that the port takes from its FIFO. The top sends a word only while its count is above 0.

Partition requests
------------------

The top reaches a partition's registers and tables over a request handshake on ``core_clk``. Every signal is registered at both ends.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Function
   * - ``cfg_req``
     - top to partition
     - high from the start of a request until ``cfg_ack`` is seen high
   * - ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_strb[3:0]``
     - top to partition
     - the request, held stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - partition to top
     - high from the answer until ``cfg_req`` is seen low
   * - ``cfg_err``, ``cfg_rdata[31:0]``
     - partition to top
     - the answer, valid and stable while ``cfg_ack`` is high

The handshake has four phases. ``cfg_ack`` rises together with a valid ``cfg_err`` and ``cfg_rdata``, and stays high until ``cfg_req`` has fallen. It then falls, and ``cfg_req`` rises again only after ``cfg_ack`` is low. A partition never raises ``cfg_ack`` while ``cfg_req`` is low. The number of cycles from a request to its answer, and from a ``SOFT_RESET`` write to the first training word, depend on the state of the clock gates and are not specified.

At the top, the register bridge reaches each partition through a register stage of its own, ``u_cfg_stage<k>``, placed beside the partition. The stage registers the request fields together with ``cfg_req`` and the answer together with ``cfg_ack``, so each of the four phases reaches the other side one ``core_clk`` cycle later and their order is kept. A partition access therefore takes four ``core_clk`` cycles (two ``cfg_clk`` cycles) longer at the AXI ports than it would without the stage. Accesses to the top's registers do not pass the stage. The time from an AXI address to its response is not specified for a partition access.

Port partition registers
------------------------

Local addresses within the 4 KB window of port k:

.. list-table::
   :header-rows: 1

   * - Local address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``PORT_CTRL``
     - RW
     - 0x00001002
     - [0] ``MODE`` (0 8b/10b, 1 128b/130b), [1] ``SCRAMBLE``, [15:8] ``TRAIN_COUNT``
   * - 0x004
     - ``SKIP_INTERVAL``
     - RW
     - 0x00000127
     - [11:0] skip period in units, idle units included (0 or 1 sends no skips)
   * - 0x008
     - ``PORT_STATUS``
     - RO
     - 0
     - [0] ``IN_RESET``, [1] ``CLOCK_STOPPED``, [2] ``SOFT_RESET_BUSY``, [3] ``UNDERRUN``
   * - 0x00C
     - ``SOFT_RESET``
     - WO
     - 0
     - [0] writing 1 starts a port reset
   * - 0x010 + 0x10l
     - ``DESKEW<l>``
     - RW
     - 0
     - [6:0] delay of lane l in UI, 0 to 79; larger values are stored as 79
   * - 0x800 + 0x200l + 8e
     - ``ENTRY<l>.<e>`` word 0
     - RW
     - none
     - [31:0] payload, byte i is symbol i
   * - 0x804 + 0x200l + 8e
     - ``ENTRY<l>.<e>`` word 1
     - RW
     - none
     - [3:0] control flags, [7:4] drive enables, symbol i in bit i of each

Every other local address is refused with an error. ``PORT_CTRL``, ``SKIP_INTERVAL`` and ``DESKEW`` are lane configuration registers. They are held in the port domain, are reset by ``rst_n`` alone and keep their values through a port reset. ``PORT_STATUS`` and ``SOFT_RESET`` are answered on ``core_clk`` without a port handshake. ``IN_RESET`` is high from the assertion of a port reset until the port domain's release has been synchronized back into ``core_clk`` (the port's link is up again), so it stays high while a port clock that was found stopped is still stopped.

A symbol table entry is written in two steps. A write of word 0 of any entry is held in a staging register of the port and is answered at once. A write of word 1 writes the entry addressed, with word 0 from the staging register, in one table cycle. Software writes word 0 and then word 1 of the same entry. A read of either word reads the entry from the table. On a running port the read and the write of word 1 wait for a cycle in which the lanes read no entry (section "Requests that meet").

``MODE`` takes effect at the next port reset, so the usual sequence is a write to ``PORT_CTRL`` and then ``SOFT_RESET``, after which the port trains in the new coding. ``SCRAMBLE`` and ``DESKEW`` are used directly by the lanes, and ``SKIP_INTERVAL`` is used directly as well, from the next unit. Change ``SCRAMBLE`` and ``DESKEW`` only while the port is in electrical idle, because a change during traffic corrupts the words in flight.

Requests to a port that is in reset or whose clock is stopped
---------------------------------------------------------------

A request to a lane configuration register or to a table entry needs the port clock. It is refused with an error if the port is in reset or its clock is stopped when the request arrives, or if the port reset asserts before the request completes. A table write that is refused after it reached the port leaves the entry holding either the whole old or the whole new entry. A table access on a running port can also be refused when the lanes leave it no free cycle (section "Requests that meet"). ``PORT_STATUS`` and ``SOFT_RESET`` are always answered, and a write of word 0 of an entry is always taken into the staging register.

Lane fields and table entries
-----------------------------

.. list-table::
   :header-rows: 1

   * - Lane field bits
     - Name
     - Function
   * - [5:0]
     - ``ENTRY``
     - symbol table entry to send
   * - [6]
     - ``MASK_OFF``
     - the word is sent with its drive mask low
   * - [7]
     - ``INVERT``
     - every data byte of the entry is inverted before scrambling
   * - [15:8]
     -
     - reserved, ignored

A table entry has 40 bits: payload [31:0], control flags [35:32] and drive enables [39:36]. Symbol i of a word is payload byte i, a control character if flag i is set, and is driven for its bits if drive enable i is set. ``INVERT`` does not change a control character. In 128b/130b the control flags are ignored and every byte is data.

Port states
-----------

Each port is in one of three states, and all its lanes follow it.

* Training. After a port reset each lane sends ``TRAIN_COUNT`` training ordered sets, then the port enters electrical idle. ``TRAIN_COUNT`` of 0 is sent as 1.
* Electrical idle. The lanes send idle words. A vector word in the FIFO starts a run.
* Run. In each payload unit the port takes the next vector word from its FIFO and each lane sends its entry. If the FIFO is empty the unit is an idle unit. A word with ``link_last`` ends the run, and the port returns to electrical idle after it.

During a run, every ``SKIP_INTERVAL``-th unit is a skip ordered set in place of a vector word, counted from the first unit of the run. A unit is a word in 8b/10b and a block in 128b/130b. No skip is sent in training or in electrical idle.

Underrun flag
~~~~~~~~~~~~~

``UNDERRUN`` tells software whether the port's last run was played without gaps. It is set when, during a run, a payload unit is sent as an idle unit because the port's FIFO is empty. It is cleared at the FIFO read that starts a run, so each run starts with the flag low, and by every port reset: a soft reset, the clock-stop reset and ``rst_n``. It keeps its value after the run ends, until the next run starts or the port is reset.

Only a payload unit that finds the FIFO empty sets the flag. Skip ordered sets, 128b/130b hold cycles, training, electrical idle and the idle units that follow the ``link_last`` word in the last 128b/130b block do not set it. A gap on one port never changes another port's flag.

The flag is held in the port domain and read on ``core_clk``, so the value for a run is final 64 ``core_clk`` cycles after the context sets ``DONE``, with the port clock at 100 MHz or faster and not stopped. Software reads ``PORT_STATUS`` after that time and before the serializer stops the port clock, because the clock-stop reset clears the flag. A read in the first cycle after a port reset ends returns ``UNDERRUN`` low. The field is present from release 1.2, and release 1.1 reads the bit as 0.

8b/10b coding
-------------

A word is four symbols, symbol i in bits 10i to 10i+9. Within a symbol, bit 0 is code bit a, sent first, followed by b c d e i f g h j. The codes are those of the standard 8b/10b code with running disparity. The running disparity is negative after a port reset, is carried from symbol 0 to symbol 3 within a word and on to the next word, and does not change in idle words. The only control characters are K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7. A control flag on any other byte is ignored, and the byte is sent as data.

.. list-table::
   :header-rows: 1

   * - Word
     - Symbols 0 to 3
     - Mask
     - Disparity
     - Scrambler
   * - data
     - entry symbols
     - drive enable of each symbol, 10 bits each; all low with ``MASK_OFF``
     - carried
     - advances, data bytes scrambled
   * - skip ordered set
     - K28.5 K28.0 K28.0 K28.0
     - all high
     - carried
     - frozen
   * - training ordered set, word 0
     - K28.5 D10.2 D10.2 D10.2
     - all high
     - carried
     - frozen
   * - training ordered set, words 1 to 3
     - D10.2 D10.2 D10.2 D10.2
     - all high
     - carried
     - frozen
   * - idle
     - all 40 bits low
     - all low
     - unchanged
     - frozen

A training ordered set is four words (16 symbols). The 16-bit scrambler is set to 0xFFFF by a port reset. For each symbol of a data word it steps eight times. Each step takes the byte's bits from bit 0 to bit 7. With ``SCRAMBLE`` set, a data byte's bit j is XORed with bit 15 of the scrambler before its step; a control character is not changed, but the scrambler still steps. A step shifts the register left by one and, if the bit that was shifted out was 1, XORs 0x0039 into it (the polynomial x^16 + x^5 + x^4 + x^3 + 1). The byte is inverted by ``INVERT`` before it is scrambled.

128b/130b coding
----------------

A block is 130 bits: the sync header H0 H1, then payload bytes 0 to 15, each sent bit 0 first. Four payload units of 32 bits make a block, and payload byte 4u+i of a block is byte i of unit u. The lane emits 32 bits of the block stream in every port-clock cycle, so the payload side holds in one cycle of 65, and 16 blocks are sent in every 65 cycles. The block stream starts at the first cycle after a port reset.

.. list-table::
   :header-rows: 1

   * - Block
     - H0 H1
     - Payload
     - Mask
     - Scrambler
   * - data
     - 0 1
     - the units' entries; an idle unit is 32 bits low
     - header high, each byte by its drive enable, idle units and ``MASK_OFF`` units low
     - advances on the bytes of vector units only
   * - skip ordered set
     - 1 0
     - 0xAA in bytes 0 to 14, 0xE1 in byte 15
     - all high
     - frozen
   * - training ordered set
     - 1 0
     - 0x1E in byte 0, 0x4A in bytes 1 to 15
     - all high
     - frozen
   * - idle
     - 0 0
     - all low
     - all low
     - frozen

In electrical idle the port may stop its lanes, and the serializer then receives idle bits that belong to no block. The block boundary is therefore not kept across electrical idle, and the first driven bit after electrical idle is the H0 of the first block of the run, at any bit position of a word. Within training and a run the block stream is continuous.

A block is of the kind of its first unit. A data block starts only with a vector word, and an empty FIFO later in the block gives idle units. The port returns to electrical idle after the block that holds the ``link_last`` word, whose later units are idle units.

The 23-bit scrambler is set to 0x1DBFBC by a port reset. It steps eight times for each byte of a vector unit. With ``SCRAMBLE`` set, bit j of the byte is XORed with bit 22 of the scrambler before its step. A step shifts the register left by one and, if the bit shifted out was 1, XORs 0x210125 into it (the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1).

Deskew
------

Lane l's stream of bits, data and mask together, is delayed by ``DESKEW<l>`` bit times (UI). Bit j of output word n is bit W n + j - D of the lane's undelayed stream, where W is the word width (40 or 32) and D is the delay. Bits before the first bit of the stream after a port reset are low, with their mask low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - stream beat for the memory of a running context
     - the beat, and at most one beat behind it, wait until the context stops, with ``vec_tready`` low
   * - ``START`` during a burst into the same memory
     - the start waits for the burst's ``vec_tlast`` beat
   * - ``START`` while ``RUNNING``, ``STOP`` while not ``RUNNING``
     - ignored
   * - AXI write and read waiting in the same cycle
     - the write is performed first
   * - table access (a read of either word, or a write of word 1) while the lanes read their tables
     - the access takes the next port-clock cycle in which the lanes read no entry (a skip ordered set, a 128b/130b hold cycle, an idle unit, training or electrical idle), and the lanes read either the whole old or the whole new entry. With skips enabled such a cycle comes within one skip period (at most 4,095 port-clock cycles), and in 128b/130b within 65 cycles. An access that finds no such cycle within 8,192 port-clock cycles, which can happen only in 8b/10b with ``SKIP_INTERVAL`` 0 or 1 and a FIFO that never runs empty, is refused with SLVERR. A refused read returns 0, a refused write leaves the whole old entry, and the run is not changed
   * - request to a port in reset or with its clock stopped
     - refused with an error, see above
   * - port reset during a request
     - refused with an error; a table write leaves the whole old or the whole new entry

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - pin
     - every register of the block
     - memory and table contents, which are then undefined
     - 8 ``core_clk`` cycles
   * - port k reset
     - ``rst_n``, the stop detector, ``SOFT_RESET``
     - port k lanes, FIFO, link, credits and the staging register; stops a running context k with ``ABORTED``
     - lane configuration registers, symbol tables, memory k and context k's registers
     - 8 ``core_clk`` cycles, made by the partition itself

Every register clears as its reset asserts, without a clock. Each domain releases its reset through its own synchronizer. The 8-cycle length covers the reset tree and the opening of the root gates, since no pipeline or handshake needs a clock edge to clear.

While a reset is asserted, and until it has been released on both sides of each crossing that it clears, no interface accepts a transfer behind it. The AXI slave holds its ready signals low, ``vec_tready`` is low, the partition holds ``link_up`` low and returns no credits, and requests to the port's lane configuration and tables are refused. ``link_up`` rises only after the port domain's release has been synchronized back into ``core_clk``.

Writing 1 to ``SOFT_RESET`` resets port k. If the port clock is running, the partition first closes the port's root gate, then asserts the port reset and opens the gate again with the reset held, so that no register of the tables' access path changes near a clock edge. From the closing of the gate until the port reset asserts, the output register holds, so each lane of a port in training or a run repeats its last word, mask included, for up to 4 port-clock cycles after the word's own, until the reset clears the register. ``SOFT_RESET_BUSY`` is high until the port has left reset. A write of 1 while ``SOFT_RESET_BUSY`` is high may start the port reset again, and the port leaves reset and trains either way.

Clock stop and restart
----------------------

The partition's core band counts ``core_clk`` cycles in which it sees no toggle of a register on the port clock. After 16 such cycles it declares the clock stopped, sets ``CLOCK_STOPPED``, asserts the port reset for 8 cycles and releases it, while the clock is still stopped. The port domain then restarts from reset on the first edges of its clock, and ``CLOCK_STOPPED`` clears when toggles are seen again.

.. list-table::
   :header-rows: 1

   * - Stop length, in ``core_clk`` cycles from the last rising edge of the port clock before the stop to the first rising edge after it
     - Outcome
   * - up to 12
     - pause; the port goes on where it stopped, without a reset
   * - 13 to 31
     - pause or restart
   * - 32 or more
     - restart, the first training word within 12 port-clock edges of the first edge of the restarted clock

The first training word is the first output word whose bits all belong to the training ordered set, with its mask high. The other ports are not affected by a stop or restart.
