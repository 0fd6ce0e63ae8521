module squilla_tb;

  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off ZERODLY */

  import squilla_pkg::*;
  import squilla_model::*;
  import squilla_scoreboard::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [1:0] KILLED = 2'd1;
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CONFIG_ADDR = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h53464D01;
`ifdef SQUILLA_FMT_1K
  localparam logic [31:0] CONFIG_VALUE = 32'h00000A44;
`else
  localparam logic [31:0] CONFIG_VALUE = 32'h00000944;
`endif
  localparam int CTX_CTRL = 'h00;
  localparam int CTX_STATUS = 'h04;
  localparam int CTX_START = 'h08;
  localparam int CTX_END = 'h0C;
  localparam int LOOP_START = 'h10;
  localparam int LOOP_END = 'h14;
  localparam int LOOP_COUNT = 'h18;
  localparam int REPEAT = 'h1C;
  localparam int LOAD_ADDR = 'h20;

  // bits [9:0] of an address field are compared in both tops, so bit 9 of squilla_fmt must read 0
  localparam logic [31:0] ADDRESS_BITS = 32'h3FF;
  localparam int PORT_CTRL = 'h000;
  localparam int SKIP_INTERVAL = 'h004;
  localparam int PORT_STATUS = 'h008;
  localparam int SOFT_RESET = 'h00C;
  localparam logic [4:0] RUNNING = 5'b00001;
  localparam logic [4:0] DONE = 5'b00010;
  localparam logic [4:0] ABORTED = 5'b00100;
  localparam logic [4:0] LINK_UP = 5'b01000;
  localparam logic [4:0] START_PENDING = 5'b10000;
  localparam int AXI_LIMIT = 400;

  // A context sends at most one word per core cycle, so at the top only a port clock faster than core_clk can
  // empty a FIFO in a run. The underrun gap is therefore the one place where a port clock leaves the port range:
  // for GAP_CYCLES core cycles it runs at 0.575 of the core period (5.000 ns at 8.695 ns), in simulation only.
  localparam real GAP_FRACTION = 0.575;
  localparam int GAP_CYCLES = 69;

  // watchdogs in core cycles, 400 us and 600 us at 8.695 ns
  localparam int WATCHDOG_CYCLES = 46000;
  localparam int UNDERRUN_WATCHDOG_CYCLES = 69000;
  localparam int TABLERUN_WATCHDOG_CYCLES = 150000;

  // A table access on a running port without skips and with a full FIFO finds no free table cycle and is
  // refused after 8,192 port-clock cycles. The bench waits this long for its answer, plus the crossings of the
  // slave, the register stage and the port handshake, and then calls the access lost.
  localparam int TABLE_WAIT_PORT_CYCLES = 12000;
  localparam int TABLE_WAIT_CORE_CYCLES = 64;
  localparam int TABLE_PORT = 2;

  // UNDERRUN reaches PORT_STATUS through a two-flop synchronizer, so a read may show the flag as it was this
  // many core cycles before the request
  localparam int SYNC_CYCLES = 4;

  // inputs change this long after the core_clk edge, as a master's clock-to-output would, so that the
  // derived cfg_clk and the gated trees never race them
  localparam time DRIVE_DELAY = 1ns;

  // clocks and reset
  logic core_clk;
  logic rst_n;
  logic port_clk [PORTS];
  int  core_high_ps;
  int  core_low_ps;
  real core_period_ns;
  int  port_high_ps [PORTS];
  int  port_low_ps [PORTS];
  int  port_phase_ps [PORTS];
  real port_position [PORTS];
  bit  clocks_run;

  // stop class: 0 pause, 1 certain restart, 2 pause or restart
  bit  stop_request [PORTS];
  int  stop_cycles [PORTS];
  int  stop_class [PORTS];
  int  stop_measure [PORTS];
  bit  stop_release [PORTS];
  bit  stop_align [PORTS];
  bit  stopped [PORTS];
  real stop_from_ns [PORTS];
  int  reset_count;

  // dut
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         cfg_clk_phase;
  logic [63:0]  vec_tdata;
  logic         vec_tvalid;
  logic         vec_tready;
  logic         vec_tlast;
  logic [1:0]   vec_tdest;
  logic [159:0] ser_data [PORTS];
  logic [159:0] ser_mask [PORTS];
  logic [SCAN_CHAINS-1:0] scan_out;

  // in test mode cfg_clk is core_clk, so the AXI master takes every core_clk edge as a cfg_clk edge
  logic         test_mode;

  // sampling
  bit armed [PORTS];

  // the words of a port around its soft reset, where the closed root gate holds the last word until the reset
  // clears it
  bit       freeze_watch [PORTS];
  logic [319:0] freeze_last [PORTS];
  int       freeze_repeats [PORTS];
  int       freeze_zeros [PORTS];
  int       freeze_held [PORTS];
  int       freeze_result [PORTS];

  logic [31:0] random_state;

  // AXI4-Lite requests
  bit write_busy;
  bit read_busy;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic        at_once;
  } request_t;
  request_t    write_requests [$];
  request_t    read_requests [$];
  int          write_issued;
  int          write_completed;
  int          read_issued;
  int          read_completed;
  int          axi_limit;
  logic [1:0]  write_results [int];
  logic [1:0]  read_results [int];
  logic [31:0] read_values [int];

  // accesses with a bound of their own, whose process outlives the caller when the slave stays held
  int          bounded_issued;
  bit          bounded_done [int];
  logic [1:0]  bounded_response [int];
  logic [31:0] bounded_data [int];

  int phase_cycles;
  logic phase_previous;
  bit reset_clocked;
  bit trace_axi;

  // vector stream
  typedef struct packed {
    logic [1:0]  dest;
    logic        last;
    logic [63:0] data;
  } beat_t;
  beat_t      stream_queue [$];
  bit         ready_seen;
  int         beats_accepted [PORTS];
  real        beat_taken_ns [PORTS];
  logic [VEC_ADDR_BITS-1:0] load_pointer [PORTS];
  logic [VEC_ADDR_BITS-1:0] load_addr_reg [PORTS];

  // register model of the top
  logic [VEC_ADDR_BITS-1:0] ctx_start_reg [PORTS];
  logic [VEC_ADDR_BITS-1:0] ctx_end_reg [PORTS];
  logic [VEC_ADDR_BITS-1:0] loop_start_reg [PORTS];
  logic [VEC_ADDR_BITS-1:0] loop_end_reg [PORTS];
  logic [15:0] loop_count_reg [PORTS];
  logic [15:0] repeat_reg [PORTS];
  logic [15:0] port_ctrl_reg [PORTS];
  logic [11:0] skip_reg [PORTS];

  // run control
  bit    bench_ready = 1'b0;
  string test_name;
  int    seed;
  int    watchdog_cycles;

  // rst_n reaches the dut through a process of its own, because the simulator otherwise folds rst_n and test_mode
  // of the reset bypass muxes into a term that it computes once at time 0 and never again
  logic reset_pin;

  always begin
    @(rst_n);
    reset_pin = rst_n;
  end

`ifdef SQUILLA_FMT_1K
  squilla_fmt_1k dut (
`else
  squilla_fmt dut (
`endif
    .core_clk(core_clk),
    .rst_n(reset_pin),
    .port_clk0(port_clk[0]),
    .port_clk1(port_clk[1]),
    .port_clk2(port_clk[2]),
    .port_clk3(port_clk[3]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_clk_phase(cfg_clk_phase),
    .vec_tdata(vec_tdata),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .vec_tlast(vec_tlast),
    .vec_tdest(vec_tdest),
    .ser0_data(ser_data[0]),
    .ser0_mask(ser_mask[0]),
    .ser1_data(ser_data[1]),
    .ser1_mask(ser_mask[1]),
    .ser2_data(ser_data[2]),
    .ser2_mask(ser_mask[2]),
    .ser3_data(ser_data[3]),
    .ser3_mask(ser_mask[3]),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // the bench procedures, kept in a class so that each exists once in the simulator
  /* verilator lint_off DECLFILENAME */
  class bench;

    static function logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_below(input int limit);
      return int'(random32() % limit);
    endfunction

    static task cfg_edge();
      do begin
        @(negedge core_clk);
      end while (!cfg_clk_phase && !test_mode);
      @(posedge core_clk);
    endtask

    static task core_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    // a wait of a number of core periods, not aligned to an edge
    static task wait_core(input real cycles);
      #(cycles * core_period_ns);
    endtask

    // a random wait of up to the given core periods, in tenths of a period
    static task wait_random(input int most_cycles);
      wait_core(real'(random_below(10 * most_cycles)) / 10.0);
    endtask

    static task axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [1:0] response, input bit at_once = 1'b0);
      int ticket;
      ticket = write_issued;
      write_issued++;
      write_requests.push_back({address, data, strobe, at_once});
      wait (write_completed > ticket);
      response = write_results[ticket];
      write_results.delete(ticket);
    endtask

    static task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                         input bit at_once = 1'b0);
      int ticket;
      ticket = read_issued;
      read_issued++;
      read_requests.push_back({address, 32'd0, 4'd0, at_once});
      wait (read_completed > ticket);
      response = read_results[ticket];
      data = read_values[ticket];
      read_results.delete(ticket);
      read_values.delete(ticket);
    endtask

    static task stream_drain(input int limit_cycles = 20000);
      int waited;
      waited = 0;
      while (stream_queue.size() > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit_cycles) begin
          fail($sformatf("stream stalled with %0d beats left", stream_queue.size()));
          stream_queue.delete();
          break;
        end
      end
      @(posedge core_clk);
    endtask

    static function logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                       input logic [3:0] strobe);
      logic [31:0] result;
      for (int b = 0; b < 4; b++) begin
        result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      end
      return result;
    endfunction

    static function void reset_register_model();
      for (int k = 0; k < PORTS; k++) begin
        ctx_start_reg[k] = '0;
        ctx_end_reg[k] = '0;
        loop_start_reg[k] = '0;
        loop_end_reg[k] = '0;
        loop_count_reg[k] = '0;
        repeat_reg[k] = '0;
        load_addr_reg[k] = '0;
        load_pointer[k] = '0;
        port_ctrl_reg[k] = 16'h1002;
        skip_reg[k] = 12'h127;
      end
    endfunction

    static function logic [15:0] context_base(input int k);
      return 16'(16'h0100 + 16'h0040 * k);
    endfunction

    static function logic [15:0] port_base(input int k);
      return 16'(16'h1000 + 16'h1000 * k);
    endfunction

    static function int deskew_addr(input int l);
      return 'h010 + 'h010 * l;
    endfunction

    static function int entry_addr(input int l, input int e, input int word);
      return 'h800 + 'h200 * l + 8 * e + 4 * word;
    endfunction

    // expected value, defined bits and response of a top register read
    static function void top_expect(input logic [15:0] address, output logic [31:0] value,
                                    output logic [31:0] defined, output logic [1:0] response);
      int k;
      int offset;
      value = '0;
      defined = '1;
      response = OKAY;
      if (address[15:2] == ID_ADDR[15:2]) begin
        value = ID_VALUE;
      end else if (address[15:2] == CONFIG_ADDR[15:2]) begin
        value = CONFIG_VALUE;
      end else if (address >= 16'h0100 && address < 16'h0200) begin
        k = int'((address - 16'h0100) >> 6);
        offset = int'(address[5:2]) * 4;
        case (offset)
          CTX_CTRL: value = '0;
          CTX_START: begin value = 32'(ctx_start_reg[k]); defined = ADDRESS_BITS; end
          CTX_END: begin value = 32'(ctx_end_reg[k]); defined = ADDRESS_BITS; end
          LOOP_START: begin value = 32'(loop_start_reg[k]); defined = ADDRESS_BITS; end
          LOOP_END: begin value = 32'(loop_end_reg[k]); defined = ADDRESS_BITS; end
          LOOP_COUNT: begin value = 32'(loop_count_reg[k]); defined = 32'hFFFF; end
          REPEAT: begin value = 32'(repeat_reg[k]); defined = 32'hFFFF; end
          LOAD_ADDR: begin value = 32'(load_pointer[k]); defined = ADDRESS_BITS; end
          CTX_STATUS: defined = '0;
          default: begin response = DECERR; value = '0; end
        endcase
      end else if (address >= 16'h1000 && address < 16'h5000) begin
        defined = '0;
      end else begin
        response = DECERR;
      end
    endfunction

    static function void top_model_write(input logic [15:0] address, input logic [31:0] data,
                                         input logic [3:0] strobe);
      int k;
      int offset;
      if (address < 16'h0100 || address >= 16'h0200) begin
        return;
      end
      k = int'((address - 16'h0100) >> 6);
      offset = int'(address[5:2]) * 4;
      case (offset)
        CTX_START: ctx_start_reg[k] = VEC_ADDR_BITS'(merge(32'(ctx_start_reg[k]), data, strobe));
        CTX_END: ctx_end_reg[k] = VEC_ADDR_BITS'(merge(32'(ctx_end_reg[k]), data, strobe));
        LOOP_START: loop_start_reg[k] = VEC_ADDR_BITS'(merge(32'(loop_start_reg[k]), data, strobe));
        LOOP_END: loop_end_reg[k] = VEC_ADDR_BITS'(merge(32'(loop_end_reg[k]), data, strobe));
        LOOP_COUNT: loop_count_reg[k] = 16'(merge(32'(loop_count_reg[k]), data, strobe));
        REPEAT: repeat_reg[k] = 16'(merge(32'(repeat_reg[k]), data, strobe));
        LOAD_ADDR: begin
          load_addr_reg[k] = VEC_ADDR_BITS'(merge(32'(load_addr_reg[k]), data, strobe));
          load_pointer[k] = load_addr_reg[k];
        end
        default: ;
      endcase
    endfunction

    static function void model_write(input logic [15:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
      if (address >= 16'h1000 && address < 16'h5000) begin
        port_model_write(int'(address[15:12]) - 1, int'(address[11:0]), data, strobe);
      end else begin
        top_model_write(address, data, strobe);
      end
    endfunction

    // register access with checks
    static task reg_write(input logic [15:0] address, input logic [31:0] data,
                          input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (response != expected) begin
        fail($sformatf("write %08h to %04h: response %0d, expected %0d", data, address, response, expected));
      end
    endtask

    static task reg_read(input logic [15:0] address, output logic [31:0] data,
                         input logic [1:0] expected = OKAY);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response != expected) begin
        fail($sformatf("read of %04h: response %0d, expected %0d", address, response, expected));
      end
    endtask

    static task top_check(input logic [15:0] address);
      logic [31:0] value;
      logic [31:0] defined;
      logic [1:0] response;
      logic [31:0] data;
      top_expect(address, value, defined, response);
      reg_read(address, data, response);
      if (response == DECERR && data != '0) begin
        fail($sformatf("read of unmapped %04h returned %08h, expected 0", address, data));
      end
      if ((data & defined) != (value & defined)) begin
        fail($sformatf("read of %04h returned %08h, expected %08h (bits %08h)", address, data, value, defined));
      end
    endtask

    static task ctx_status(input int k, output logic [4:0] status);
      logic [31:0] data;
      reg_read(context_base(k) + 16'(CTX_STATUS), data);
      status = data[4:0];
    endtask

    // partition registers
    static task port_write(input int k, input int local_address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axi_write(port_base(k) + 16'(local_address), data, strobe, response);
      if (response != expected) begin
        fail($sformatf("port %0d write %08h to local %03h: response %0d, expected %0d", k, data, local_address,
                       response, expected));
      end
    endtask

    static function void port_model_write(input int k, input int local_address, input logic [31:0] data,
                                          input logic [3:0] strobe);
      logic [31:0] merged;
      int l;
      if (local_address == PORT_CTRL) begin
        merged = merge(32'(port_ctrl_reg[k]), data, strobe) & 32'hFF03;
        port_ctrl_reg[k] = merged[15:0];
        port_mode[k] = merged[0];
        port_scramble[k] = merged[1];
        port_train[k] = int'(merged[15:8]);
      end else if (local_address == SKIP_INTERVAL) begin
        merged = merge(32'(skip_reg[k]), data, strobe);
        skip_reg[k] = merged[11:0];
        port_skip[k] = int'(merged[11:0]);
      end else if (local_address >= 'h010 && local_address <= 'h040 && local_address % 16 == 0) begin
        l = local_address / 16 - 1;
        merged = merge(32'(port_deskew[k][l]), data, strobe);
        port_deskew[k][l] = (merged[6:0] > 7'd79) ? 79 : int'(merged[6:0]);
      end
    endfunction

    static task port_read(input int k, input int local_address, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
      logic [1:0] response;
      real issued;
      issued = $realtime;
      axi_read(port_base(k) + 16'(local_address), data, response);
      if (local_address == PORT_STATUS && response == OKAY) begin
        status_read(k, issued, $realtime, data[STATUS_UNDERRUN], SYNC_CYCLES * core_period_ns);
      end
      if (response != expected) begin
        fail($sformatf("port %0d read of local %03h: response %0d, expected %0d", k, local_address, response,
                       expected));
      end
    endtask

    static task port_check(input int k);
      logic [31:0] data;
      port_read(k, PORT_CTRL, data);
      if ((data & 32'hFF03) != 32'(port_ctrl_reg[k])) begin
        fail($sformatf("port %0d PORT_CTRL reads %08h, expected %08h", k, data, port_ctrl_reg[k]));
      end
      port_read(k, SKIP_INTERVAL, data);
      if (data[11:0] != skip_reg[k]) begin
        fail($sformatf("port %0d SKIP_INTERVAL reads %08h, expected %03h", k, data, skip_reg[k]));
      end
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        port_read(k, deskew_addr(l), data);
        if (int'(data[6:0]) != port_deskew[k][l]) begin
          fail($sformatf("port %0d DESKEW%0d reads %0d, expected %0d", k, l, data[6:0], port_deskew[k][l]));
        end
      end
    endtask

    static task entry_write(input int k, input int l, input int e, input logic [39:0] value,
                            input bit in_use = 1'b0);
      port_write(k, entry_addr(l, e, 0), value[31:0]);
      table_write(k, l, e, value, in_use);
      port_write(k, entry_addr(l, e, 1), {24'd0, value[39:32]});
    endtask

    static task entry_check(input int k, input int l, input int e);
      logic [31:0] low;
      logic [31:0] high;
      port_read(k, entry_addr(l, e, 0), low);
      port_read(k, entry_addr(l, e, 1), high);
      if ({high[7:0], low} != table_new[k][l][e]) begin
        fail($sformatf("port %0d lane %0d entry %0d reads %010h, expected %010h", k, l, e, {high[7:0], low},
                       table_new[k][l][e]));
      end
    endtask

    // waits
    static task wait_trained(input int k, input int limit_cycles = 4000);
      int waited;
      waited = 0;
      while (!port_trained(k)) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit_cycles) begin
          for (int l = 0; l < LANES_PER_PORT; l++) begin
            fail($sformatf("port %0d lane %0d not trained after %0d core cycles (state %s, %0d of %0d training units)",
                           k, l, limit_cycles, lane[k][l].state.name(), lane[k][l].train_done,
                           lane[k][l].train_total));
          end
          break;
        end
      end
    endtask

    static task wait_status(input int k, input logic [4:0] care, input logic [4:0] value,
                            input int limit_reads = 200);
      logic [4:0] status;
      for (int i = 0; i < limit_reads; i++) begin
        ctx_status(k, status);
        if ((status & care) == value) begin
          return;
        end
      end
      fail($sformatf("context %0d status %05b, waited for %05b under %05b", k, status, value, care));
    endtask

    static task wait_patterns(input int k, input int limit_cycles = 40000);
      int waited;
      waited = 0;
      while (!patterns_done(k) && !port_lost(k)) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit_cycles) begin
          report_pending(k);
          break;
        end
      end
    endtask

    static task soft_reset(input int k);
      logic [31:0] data;
      int resyncs [LANES_PER_PORT];
      int waited;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        resyncs[l] = lane_resyncs(k, l);
      end
      note($sformatf("SOFT_RESET of port %0d", k));
      port_reset_expected(k, 0);
      soft_reset_began(k, $realtime);
      port_write(k, SOFT_RESET, 32'd1);
      for (int i = 0; i < 100; i++) begin
        port_read(k, PORT_STATUS, data);
        if (!data[2]) begin
          break;
        end
      end
      soft_reset_ended(k, $realtime);
      if (data[2]) begin
        fail($sformatf("port %0d SOFT_RESET_BUSY still set", k));
      end else if (data[STATUS_UNDERRUN]) begin
        fail($sformatf("port %0d PORT_STATUS reads %08h once SOFT_RESET_BUSY has cleared, UNDERRUN still set", k,
                       data));
      end
      waited = 0;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        while (lane_resyncs(k, l) == resyncs[l] && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      port_reset_settled(k);
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        if (lane_resyncs(k, l) != resyncs[l] + 1) begin
          fail($sformatf("port %0d lane %0d: %0d training starts after SOFT_RESET, expected 1", k, l,
                         lane_resyncs(k, l) - resyncs[l]));
        end
      end
    endtask

    // a clear is four all-low samples in a row, which no run sends, and the word before it must have stayed
    // on the outputs for a sample or more
    static function void freeze_sample(input int k);
      logic [319:0] word;
      word = {ser_data[k], ser_mask[k]};
      if (word == '0) begin
        if (freeze_zeros[k] == 0) begin
          freeze_held[k] = (freeze_last[k] != '0) ? freeze_repeats[k] : 0;
        end
        freeze_zeros[k]++;
        if (freeze_zeros[k] == 4) begin
          freeze_result[k] = freeze_held[k];
          freeze_watch[k] = 1'b0;
        end
      end else begin
        freeze_zeros[k] = 0;
      end
      freeze_repeats[k] = (word == freeze_last[k]) ? freeze_repeats[k] + 1 : 1;
      freeze_last[k] = word;
    endfunction

    // SOFT_RESET of a port that sends words closes its root gate before the reset, so the serializer sees the
    // last word repeated and then the clear
    static task soft_reset_frozen(input int k);
      freeze_last[k] = '0;
      freeze_repeats[k] = 0;
      freeze_zeros[k] = 0;
      freeze_result[k] = -1;
      freeze_watch[k] = 1'b1;
      soft_reset(k);
      freeze_watch[k] = 1'b0;
      if (freeze_result[k] < 0) begin
        fail($sformatf("port %0d: no clear of the outputs seen at its soft reset", k));
      end else if (freeze_result[k] < 2) begin
        fail($sformatf("port %0d: the words changed up to the clear of its soft reset, so the root gate was still open",
                       k));
      end else begin
        note($sformatf("port %0d: last word held for %0d samples before the clear", k, freeze_result[k]));
      end
    endtask

    static task setup_port(input int k, input logic mode, input logic scramble, input int train,
                           input int skip, input int d0, input int d1, input int d2, input int d3);
      port_write(k, PORT_CTRL, {16'd0, 8'(train), 6'd0, scramble, mode});
      port_write(k, SKIP_INTERVAL, 32'(skip));
      port_write(k, deskew_addr(0), 32'(d0));
      port_write(k, deskew_addr(1), 32'(d1));
      port_write(k, deskew_addr(2), 32'(d2));
      port_write(k, deskew_addr(3), 32'(d3));
      soft_reset(k);
      wait_trained(k);
    endtask

    // stimulus

    static function logic [39:0] random_entry(input bit all_driven, input logic mode);
      logic [31:0] payload;
      logic [3:0] control;
      logic [3:0] drive;
      logic [7:0] controls [12];
      controls = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
      payload = random32();
      control = '0;
      for (int i = 0; i < 4; i++) begin
        case (random_below(6))
          0: begin
            payload[8*i +: 8] = controls[random_below(12)];
            control[i] = 1'b1;
          end
          1: control[i] = 1'b1;
          default: ;
        endcase
      end
      drive = all_driven ? 4'hF : 4'(random32());
      if (drive == 4'h0) begin
        drive = 4'h5;
      end
      // a 128b/130b unit of zeros with its mask low reads as an idle unit
      if (mode == MODE_128B130B && (payload == '0 || payload == '1)) begin
        payload = 32'h0F0F_1234;
      end
      return {drive, control, payload};
    endfunction

    static task load_tables(input int k, input int entries, input bit all_driven);
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        for (int e = 0; e < entries; e++) begin
          entry_write(k, l, e, random_entry(all_driven, port_mode[k]));
        end
      end
    endtask

    static function logic [63:0] random_vector(input int entries, input int mask_off_percent,
                                               input int invert_percent);
      logic [63:0] vector;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        vector[16*l +: 16] = {8'(random32()), 1'b0, 1'b0, 6'(random_below(entries))};
        vector[16*l + 6] = random_below(100) < mask_off_percent;
        vector[16*l + 7] = random_below(100) < invert_percent;
      end
      return vector;
    endfunction

    static task load_memory(input int k, input int start, input int count, input int entries,
                            input int mask_off_percent, input int invert_percent);
      beat_t beat;
      reg_write(context_base(k) + 16'(LOAD_ADDR), 32'(start));
      for (int i = 0; i < count; i++) begin
        beat.dest = 2'(k);
        beat.last = (i == count - 1);
        beat.data = random_vector(entries, mask_off_percent, invert_percent);
        stream_queue.push_back(beat);
      end
      stream_drain();
    endtask

    static function context_t make_context(input int start, input int finish, input int loop_start,
                                           input int loop_end, input int loop_count, input int repeats);
      context_t ctx;
      ctx.start = VEC_ADDR_BITS'(start);
      ctx.finish = VEC_ADDR_BITS'(finish);
      ctx.loop_start = VEC_ADDR_BITS'(loop_start);
      ctx.loop_end = VEC_ADDR_BITS'(loop_end);
      ctx.loop_count = 16'(loop_count);
      ctx.repeats = 16'(repeats);
      return ctx;
    endfunction

    static task write_context(input int k, input context_t ctx);
      reg_write(context_base(k) + 16'(CTX_START), 32'(ctx.start));
      reg_write(context_base(k) + 16'(CTX_END), 32'(ctx.finish));
      reg_write(context_base(k) + 16'(LOOP_START), 32'(ctx.loop_start));
      reg_write(context_base(k) + 16'(LOOP_END), 32'(ctx.loop_end));
      reg_write(context_base(k) + 16'(LOOP_COUNT), 32'(ctx.loop_count));
      reg_write(context_base(k) + 16'(REPEAT), 32'(ctx.repeats));
    endtask

    static task start_context(input int k);
      reg_write(context_base(k) + 16'(CTX_CTRL), 32'd1);
    endtask

    static task stop_context(input int k);
      reg_write(context_base(k) + 16'(CTX_CTRL), 32'd2);
    endtask

    // the pattern is registered before START, so no word can come before it is expected
    static task play(input int k, input context_t ctx, input bit until_stop = 1'b0);
      note($sformatf("port %0d plays %0d to %0d, loop %0d to %0d x%0d, repeat %0d%s", k, ctx.start, ctx.finish,
                     ctx.loop_start, ctx.loop_end, ctx.loop_count, ctx.repeats, until_stop ? " until STOP" : ""));
      write_context(k, ctx);
      void'(pattern_add(k, ctx, until_stop));
      start_context(k);
    endtask

    static task finish_pattern(input int k, input int limit_cycles = 40000);
      wait_status(k, RUNNING | DONE, DONE, 400);
      wait_patterns(k, limit_cycles);
    endtask

    static task stop_open(input int k);
      int length;
      stop_context(k);
      wait_status(k, RUNNING | DONE, DONE);
      core_cycles(120);
      length = pattern_finalize(k);
      note($sformatf("port %0d: stopped pattern ended after %0d words", k, length));
    endtask

    static task after_port_reset(input int k);
      logic [4:0] status;
      wait_trained(k);
      wait_status(k, LINK_UP, LINK_UP);
      ctx_status(k, status);
      if ((status & RUNNING) != 0) begin
        fail($sformatf("context %0d still RUNNING after its port reset (status %05b)", k, status));
      end
      if ((status & ABORTED) != 0) begin
        pattern_abort(k);
      end
    endtask

    static task stop_clock(input int k, input int cycles, input int how, input int measure = 0);
      note($sformatf("port_clk%0d stops for %0d core cycles", k, cycles));
      stop_cycles[k] = cycles;
      stop_class[k] = how;
      stop_measure[k] = measure;
      stop_request[k] = 1'b1;
      wait (stopped[k]);
      wait (!stopped[k]);
    endtask

    static task reset_assert();
      @(negedge core_clk);
      note("rst_n asserted");
      rst_n = 1'b0;
      reset_count++;
      now_ns = $realtime;
      chip_reset();
      reset_register_model();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    endtask

    static task chip_reset_pulse(input int cycles);
      reset_assert();
      repeat (cycles) @(negedge core_clk);
      rst_n = 1'b1;
      note("rst_n released");
    endtask

    // a pause after which the port clock starts again at its phase after a core_clk edge
    static task align_clock(input int k);
      stop_align[k] = 1'b1;
      stop_clock(k, 8, 0);
    endtask

    static task hold_clock(input int k);
      stop_cycles[k] = 0;
      stop_class[k] = 0;
      stop_request[k] = 1'b1;
      wait (stopped[k]);
    endtask

    static task release_clock(input int k, input int how);
      stop_class[k] = how;
      stop_release[k] = 1'b1;
      wait (!stopped[k]);
    endtask

    static task bring_up(input int reset_cycles = 8);
      logic [31:0] data;
      // rst_n starts high and falls here, because the simulator clears an asynchronous reset register only on
      // a falling edge of its reset or at its next clock edge, and cfg_clk is held while rst_n is low
      #(DRIVE_DELAY);
      rst_n = 1'b0;
      reset_count++;
      now_ns = $realtime;
      chip_reset();
      reset_register_model();
      clocks_run = 1'b1;
      repeat (reset_cycles) @(negedge core_clk);
      rst_n = 1'b1;
      for (int k = 0; k < PORTS; k++) begin
        wait_trained(k);
      end
      reg_read(ID_ADDR, data);
      if (data != ID_VALUE) begin
        fail($sformatf("ID reads %08h", data));
      end
      reg_read(CONFIG_ADDR, data);
      if (data != CONFIG_VALUE) begin
        fail($sformatf("CONFIG reads %08h", data));
      end
      for (int k = 0; k < PORTS; k++) begin
        wait_status(k, LINK_UP, LINK_UP);
      end
    endtask

    // A stop of 32 core cycles or more restarts the port, one of 13 to 31 may, and a shorter one is a pause. The
    // reset lands somewhere between the stop and the first cycles of the returning clock.
    static function void stop_window(input int k, input real cycles);
      if (cycles >= 32.0 || stop_class[k] == 1) begin
        flag[k].reset_window(stop_from_ns[k], $realtime + 40.0 * core_period_ns, 1'b1);
      end else if (cycles > 12.0 || stop_class[k] == 2) begin
        flag[k].reset_window(stop_from_ns[k], $realtime + 40.0 * core_period_ns, 1'b0);
      end
    endfunction

    static function int core_ps();
      return core_high_ps + core_low_ps;
    endfunction

    static function void clock_period(input int k, input int period_ps);
      port_high_ps[k] = (period_ps + 1) / 2;
      port_low_ps[k] = period_ps - port_high_ps[k];
    endfunction

    // A port rate is given by its place in the port range, 0 for 100 MHz and 1 for the core rate, so that a run
    // keeps to the range at either grade. The phase, in core periods, delays the first edge.
    static function void set_clock(input int k, input real position, input real phase = 0.0);
      if (position < 0.0 || position > 1.0) begin
        fail($sformatf("bench: port_clk%0d at %0.2f of the port range", k, position));
      end
      port_position[k] = position;
      clock_period(k, int'(real'(SLOWEST_PORT_PS) - position * real'(SLOWEST_PORT_PS - core_ps())));
      port_phase_ps[k] = int'(phase * real'(core_ps()));
    endfunction

    // tests
    static task test_workload();
      context_t ctx [PORTS];
      real from_ns;
      real to_ns;
      real rate;
      real slowest;
      real target;
      for (int k = 0; k < PORTS; k++) begin
        setup_port(k, MODE_8B10B, 1'b1, 2, 64, (13 * k) % 80, (13 * k + 27) % 80, (13 * k + 54) % 80, 79 - 3 * k);
      end
      for (int k = 0; k < PORTS; k++) begin
        load_tables(k, 8, 1'b1);
        load_memory(k, 0, 240, 8, 0, 30);
        ctx[k] = make_context(0, 199 + 8 * k, 40, 79, 5, 5);
        write_context(k, ctx[k]);
      end
      for (int k = 0; k < PORTS; k++) begin
        void'(pattern_add(k, ctx[k], 1'b0));
        start_context(k);
      end
      while (!(port_running(0) && port_running(1) && port_running(2) && port_running(3))) begin
        @(posedge core_clk);
      end

      // lane_gbps counts the driven bits (mask high) of every lane over a window of sustained traffic and
      // divides by the port-clock cycles sampled in the window times their measured period
      wait_core(23);
      from_ns = $realtime;
      for (int k = 0; k < PORTS; k++) begin
        window_start(k);
      end
      wait_core(920);
      for (int k = 0; k < PORTS; k++) begin
        window_stop(k);
      end
      to_ns = $realtime;
      slowest = 1.0e9;
      for (int k = 0; k < PORTS; k++) begin
        for (int l = 0; l < LANES_PER_PORT; l++) begin
          rate = lane_rate(k, l);
          if (rate < slowest) begin
            slowest = rate;
          end
        end
      end
      $display("FIGURE lane_gbps %0.4f", slowest);
      $display("FIGURE workload_from_ns %0.1f", from_ns);
      $display("FIGURE workload_to_ns %0.1f", to_ns);

      // every port-clock cycle of the window drives all 40 bits of every lane, and one word lost in the
      // window would take 0.1% off
      target = real'(LANE_BITS) / core_period_ns;
      if (slowest < 0.9999 * target) begin
        fail($sformatf("slowest lane drives %0.4f Gb/s over the window, target %0.4f", slowest, target));
      end
      for (int k = 0; k < PORTS; k++) begin
        if (!port_running(k)) begin
          fail($sformatf("port %0d left its run inside the measured window", k));
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
      end
      for (int k = 0; k < PORTS; k++) begin
        flag_expect(k, 1'b0, "after the workload");
      end
    endtask

    static task short_patterns(input int k, input int count);
      context_t ctx;
      for (int i = 0; i < count; i++) begin
        ctx = make_context(i * 3, i * 3 + i % 6, i * 3, i * 3, 1, 1 + (i % 2));
        play(k, ctx);
        finish_pattern(k);
        wait_random(35);
      end
    endtask

    static task test_mode128();
      context_t ctx;
      setup_port(0, MODE_128B130B, 1'b1, 3, 6, 0, 79, 31, 64);
      setup_port(1, MODE_8B10B, 1'b0, 1, 5, 79, 0, 40, 17);
      setup_port(2, MODE_128B130B, 1'b0, 1, 0, 5, 37, 79, 0);
      setup_port(3, MODE_128B130B, 1'b1, 16, 2, 79, 79, 1, 33);
      for (int k = 0; k < PORTS; k++) begin
        load_tables(k, 8, 1'b0);
        load_memory(k, 0, 96, 8, 15, 25);
      end
      for (int k = 0; k < PORTS; k++) begin
        ctx = make_context(4 * k, 60 + k, 10, 17 + k, 3, 2);
        play(k, ctx);
      end
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
      end

      // pattern ends land in every unit of a block
      fork
        short_patterns(0, 8);
        short_patterns(2, 8);
        short_patterns(3, 8);
      join
      for (int k = 0; k < PORTS; k += 3) begin
        play(k, make_context(0, 95, 20, 30, 2, 0), 1'b1);
      end
      wait_core(345);
      stop_open(0);
      stop_open(3);

      long_counts();
      for (int delay = 0; delay < 32; delay++) begin
        requests_in_pause(1, delay);
        requests_in_pause(3, delay);
      end
    endtask

    static task restart_port(input int k, input int cycles, input context_t ctx);
      stop_clock(k, cycles, 1, 1);
      first_request(k);
      after_port_reset(k);
      play(k, ctx, 1'b1);
      wait_core(46);
      wait_random(46);
    endtask

    // requests from the first edge of the restarted clock are refused until the port leaves reset, then answered
    static task first_request(input int k);
      logic [31:0] data;
      logic [1:0] response;
      for (int i = 0; i < 40; i++) begin
        axi_read(port_base(k) + 16'(deskew_addr(i % LANES_PER_PORT)), data, response);
        if (response == OKAY) begin
          if (int'(data[6:0]) != port_deskew[k][i % LANES_PER_PORT]) begin
            fail($sformatf("port %0d DESKEW%0d reads %0d just after a restart, expected %0d", k,
                           i % LANES_PER_PORT, data[6:0], port_deskew[k][i % LANES_PER_PORT]));
          end
          return;
        end
        if (response != SLVERR) begin
          fail($sformatf("port %0d DESKEW read just after a restart answered %0d", k, response));
          return;
        end
      end
      fail($sformatf("port %0d still refuses requests 40 reads after its restart", k));
    endtask

    static task maybe_restart(input int k, input int cycles, input context_t ctx);
      logic [4:0] status;
      int earlier;
      earlier = lane_resyncs(k, 0);
      stop_clock(k, cycles, 2, 2);
      repeat (RESYNC_LIMIT + RESYNC_LIMIT / 10) @(posedge port_clk[k]);
      port_reset_settled(k);
      ctx_status(k, status);
      if (lane_resyncs(k, 0) != earlier) begin
        note($sformatf("port %0d: a stop of %0d core cycles restarted the port", k, cycles));
        after_port_reset(k);
        play(k, ctx, 1'b1);
      end else begin
        note($sformatf("port %0d: a stop of %0d core cycles was a pause", k, cycles));
        if ((status & (RUNNING | ABORTED)) != RUNNING) begin
          fail($sformatf("context %0d status %05b after a pause, expected RUNNING", k, status));
        end
      end
    endtask

    static task test_restart();
      context_t ctx;
      logic [4:0] status;
      ctx = make_context(0, 63, 8, 15, 3, 0);
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < PORTS; k++) begin
          setup_port(k, (pass == 0) ? MODE_8B10B : MODE_128B130B, 1'b1, 2, 32, 79, 79, 79, 79);
          if (pass == 0) begin
            load_tables(k, 4, 1'b0);
            load_memory(k, 0, 64, 4, 10, 20);
          end
        end
        for (int k = 0; k < PORTS; k++) begin
          play(k, ctx, 1'b1);
        end
        wait_core(115);
        for (int k = 0; k < PORTS; k++) begin
          restart_port(k, 32, ctx);
        end
        if (pass == 0) begin
          restart_port(1, 400, ctx);

          // pauses keep the stream and the context
          for (int k = 2; k < 4; k++) begin
            stop_clock(k, (k == 2) ? 8 : 12, 0);
            wait_core(58);
            ctx_status(k, status);
            if ((status & (RUNNING | ABORTED)) != RUNNING) begin
              fail($sformatf("context %0d status %05b after a short stop, expected RUNNING", k, status));
            end
          end

          // the clock returns while the detector holds the port reset
          maybe_restart(0, 20, ctx);
          maybe_restart(1, 26, ctx);
        end
        for (int k = 0; k < PORTS; k++) begin
          stop_open(k);
        end

        // restarts from electrical idle, with the root gate closed when the clock stops
        wait_core(115);
        for (int k = 0; k < PORTS; k++) begin
          stop_clock(k, 32, 1, 1);
          after_port_reset(k);
        end
      end
      $display("FIGURE restart_edges_max %0d", restart_edges_max);
      if (restart_edges_max < 0) begin
        fail("no restart was measured");
      end
    endtask

    static task test_idle();
      real from_ns;
      for (int k = 0; k < PORTS; k++) begin
        setup_port(k, (k % 2 == 0) ? MODE_8B10B : MODE_128B130B, 1'b1, 2, 64, 3 * k, 20 + k, 40, 79);
        load_tables(k, 2, 1'b1);
      end
      wait_core(230);
      from_ns = $realtime;
      wait_core(690);
      $display("FIGURE idle_from_ns %0.1f", from_ns);
      $display("FIGURE idle_to_ns %0.1f", $realtime);
      for (int k = 0; k < PORTS; k++) begin
        if (!port_idle(k)) begin
          fail($sformatf("port %0d left electrical idle with no pattern", k));
        end
      end
    endtask

    // resets

    // rst_n for the given cycles with an AXI write, an AXI read and a stream beat waiting across the release
    static task reset_with_accesses(input int cycles, input logic [8:0] start_value, input logic [63:0] beat_data);
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] data;
      beat_t beat;
      reset_assert();
      beat.dest = 2'd2;
      beat.last = 1'b1;
      beat.data = beat_data;
      stream_queue.delete();
      stream_queue.push_back(beat);
      fork
        axi_write(context_base(1) + 16'(CTX_START), 32'(start_value), 4'hF, write_response, 1'b1);
        axi_read(ID_ADDR, data, read_response, 1'b1);
        begin
          repeat (cycles) @(negedge core_clk);
          rst_n = 1'b1;
        end
      join
      if (write_response != OKAY || read_response != OKAY || data != ID_VALUE) begin
        fail($sformatf("accesses waiting across the release: write %0d, read %0d of ID %08h", write_response,
                       read_response, data));
      end
      stream_drain();
      if (!memory_known[2][0]) begin
        fail("stream beat waiting across the release was not taken");
      end
      top_check(context_base(1) + 16'(CTX_START));
      for (int k = 0; k < PORTS; k++) begin
        wait_trained(k);
      end
    endtask

    static task check_defaults();
      logic [4:0] status;
      for (int k = 0; k < PORTS; k++) begin
        port_check(k);
        for (int offset = CTX_START; offset <= LOAD_ADDR; offset += 4) begin
          top_check(context_base(k) + 16'(offset));
        end
        wait_status(k, LINK_UP, LINK_UP);
        ctx_status(k, status);
        if (status != LINK_UP) begin
          fail($sformatf("context %0d status %05b after reset, expected LINK_UP alone", k, status));
        end
      end
    endtask

    static task traffic_setup(input int entries);
      for (int k = 0; k < PORTS; k++) begin
        setup_port(k, MODE_8B10B, 1'b1, 1, 16, 9 * k, 20 + k, 41, 79 - k);
        load_tables(k, entries, 1'b0);
        load_memory(k, 0, 32, entries, 10, 20);
      end
    endtask

    static task check_replay(input int k);
      play(k, make_context(2, 9, 4, 5, 2, 2));
      finish_pattern(k);
    endtask

    // a read of DESKEW0 issued a number of cfg_clk cycles after a SOFT_RESET write is presented
    static task soft_reset_probe(input int k, input int delay, inout int first_okay);
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] data;
      logic [31:0] status;
      int resyncs;
      resyncs = lane_resyncs(k, 0);
      port_reset_expected(k, 0);
      soft_reset_began(k, $realtime);
      fork
        axi_write(port_base(k) + 16'(SOFT_RESET), 32'd1, 4'hF, write_response);
        begin
          wait (s_axi_awvalid);
          repeat (delay) cfg_edge();
          axi_read(port_base(k) + 16'(deskew_addr(0)), data, read_response);
        end
      join
      if (write_response != OKAY) begin
        fail($sformatf("SOFT_RESET write answered %0d", write_response));
      end
      if (read_response == OKAY) begin
        if (int'(data[6:0]) != port_deskew[k][0]) begin
          fail($sformatf("DESKEW0 read %0d cfg_clk cycles into a soft reset returned %0d, expected %0d", delay,
                         data[6:0], port_deskew[k][0]));
        end
        if (first_okay < 0) begin
          first_okay = delay;
        end
      end else if (read_response != SLVERR) begin
        fail($sformatf("DESKEW0 read %0d cfg_clk cycles into a soft reset answered %0d", delay, read_response));
      end else if (first_okay >= 0 && delay > first_okay + 40) begin
        fail($sformatf("DESKEW0 read refused %0d cfg_clk cycles into a soft reset, after an answer at %0d", delay,
                       first_okay));
      end
      for (int i = 0; i < 100; i++) begin
        port_read(k, PORT_STATUS, status);
        if (!status[2]) begin
          break;
        end
      end
      soft_reset_ended(k, $realtime);
      for (int i = 0; i < 3000 && lane_resyncs(k, 0) == resyncs; i++) begin
        @(posedge core_clk);
      end
      port_reset_settled(k);
      after_port_reset(k);
      port_read(k, deskew_addr(0), data);
      if (int'(data[6:0]) != port_deskew[k][0]) begin
        fail($sformatf("DESKEW0 read right after a soft reset returned %0d, expected %0d", data[6:0],
                       port_deskew[k][0]));
      end
    endtask

    static task test_resets();
      logic [31:0] data;
      int first_okay;
      context_t ctx;
      ctx = make_context(0, 31, 4, 9, 2, 0);

      // reset from the random start, at its minimum length, with accesses in the first cycle after it
      reset_with_accesses(8, 9'h155, 64'h0003_0002_0001_0000);
      check_defaults();

      // rst_n alone in mid-traffic
      traffic_setup(3);
      for (int k = 0; k < PORTS; k++) begin
        play(k, ctx, 1'b1);
      end
      wait_core(173);
      reset_with_accesses(8, 9'h0AA, 64'h0002_0001_0000_0002);
      check_defaults();

      // SOFT_RESET of each port in mid-traffic holds its last word, clears it, and keeps its lane registers and
      // tables
      traffic_setup(3);
      for (int k = 0; k < PORTS; k++) begin
        play(k, ctx, 1'b1);
      end
      wait_core(115);
      for (int k = 0; k < PORTS; k++) begin
        soft_reset_frozen(k);
        after_port_reset(k);
        port_check(k);
        for (int l = 0; l < LANES_PER_PORT; l++) begin
          entry_check(k, l, l % 3);
        end
        check_replay(k);
        if (k != 2) begin
          play(k, ctx, 1'b1);
        end
        wait_random(23);
      end

      // requests in each cycle after a soft reset of a port with traffic on the others
      first_okay = -1;
      for (int delay = 0; delay < 24; delay++) begin
        soft_reset_probe(3, delay, first_okay);
      end
      if (first_okay < 0) begin
        fail("no DESKEW0 read answered during the soft reset sweep");
      end
      check_replay(3);

      // clock-stop reset alone in mid-traffic
      play(2, ctx, 1'b1);
      wait_core(58);
      stop_clock(2, 40, 1);
      after_port_reset(2);
      check_replay(2);
      for (int k = 0; k < 2; k++) begin
        stop_open(k);
      end

      // rst_n together with a soft reset and with a stopped clock
      play(3, ctx, 1'b1);
      wait_core(35);
      hold_clock(0);
      core_cycles(10);
      port_reset_expected(1, 0);
      soft_reset_began(1, $realtime);
      fork
        begin
          logic [1:0] response;
          axi_write(port_base(1) + 16'(SOFT_RESET), 32'd1, 4'hF, response);
        end
        begin
          wait (s_axi_awvalid);
          core_cycles(3);
          chip_reset_pulse(8);
        end
      join
      core_cycles(30);
      release_clock(0, 0);
      for (int k = 0; k < PORTS; k++) begin
        wait_trained(k);
      end
      check_defaults();

      traffic_setup(2);
      for (int k = 0; k < PORTS; k++) begin
        check_replay(k);
      end
    endtask

    // requests meeting a port reset in each core cycle of a transfer between clocks
    static task test_handshake();
      logic [39:0] old_value;
      logic [39:0] new_value;
      logic [39:0] read_value;
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0] response;
      int answered;
      int refused;
      int l;
      int e;
      context_t ctx;

      setup_port(0, MODE_8B10B, 1'b1, 1, 16, 0, 11, 40, 79);
      for (int k = 1; k < PORTS; k++) begin
        setup_port(k, MODE_8B10B, 1'b1, 1, 16, 7, 0, 79, 23);
      end
      load_tables(0, 16, 1'b0);
      load_memory(0, 0, 16, 4, 10, 10);
      for (int k = 1; k < PORTS; k++) begin
        load_tables(k, 3, 1'b0);
        load_memory(k, 0, 32, 3, 10, 20);
        play(k, make_context(0, 31, 4, 9, 2, 0), 1'b1);
      end

      // DR-8, a clock stop long enough for a port reset, from each core cycle of an entry write
      answered = 0;
      refused = 0;
      for (int delay = 0; delay < 24; delay++) begin
        l = delay % 4;
        e = 8 + delay % 8;
        old_value = table_new[0][l][e];
        new_value = random_entry(1'b0, MODE_8B10B);
        port_write(0, entry_addr(l, e, 0), new_value[31:0]);
        table_write(0, l, e, new_value, 1'b1);
        fork
          axi_write(port_base(0) + 16'(entry_addr(l, e, 1)), {24'd0, new_value[39:32]}, 4'hF, response);
          begin
            wait (s_axi_awvalid);
            core_cycles(delay);
            stop_clock(0, 40, 1);
          end
        join
        after_port_reset(0);
        port_read(0, entry_addr(l, e, 0), low);
        port_read(0, entry_addr(l, e, 1), high);
        read_value = {high[7:0], low};
        if (response == OKAY) begin
          answered++;
          if (read_value != new_value) begin
            fail($sformatf("entry write answered OKAY around a port reset, entry reads %010h, written %010h",
                           read_value, new_value));
          end
        end else if (response == SLVERR) begin
          refused++;
          if (read_value != new_value && read_value != old_value) begin
            fail($sformatf("entry write refused around a port reset, entry reads %010h, old %010h, new %010h",
                           read_value, old_value, new_value));
          end
        end else begin
          fail($sformatf("entry write around a port reset answered %0d", response));
        end
        table_resolve(0, l, e, read_value);
      end
      note($sformatf("entry writes around a port reset: %0d answered OKAY, %0d refused", answered, refused));

      // table reads meeting a port reset
      for (int delay = 0; delay < 16; delay++) begin
        l = delay % 4;
        e = delay % 16;
        fork
          axi_read(port_base(0) + 16'(entry_addr(l, e, 0)), low, response);
          begin
            wait (s_axi_arvalid);
            core_cycles(delay);
            stop_clock(0, 40, 1);
          end
        join
        if (response == OKAY && low != table_new[0][l][e][31:0]) begin
          fail($sformatf("entry read around a port reset returned %08h, expected %08h", low,
                         table_new[0][l][e][31:0]));
        end else if (response != OKAY && response != SLVERR) begin
          fail($sformatf("entry read around a port reset answered %0d", response));
        end
        after_port_reset(0);
      end

      // a FIFO word on its way when the port clock stops
      for (int delay = 0; delay < 16; delay++) begin
        ctx = make_context(delay % 8, delay % 8 + 5, 0, 0, 1, 1);
        write_context(0, ctx);
        void'(pattern_add(0, ctx, 1'b0));
        fork
          start_context(0);
          begin
            wait (s_axi_awvalid);
            core_cycles(delay);
            stop_clock(0, 40, 1);
          end
        join
        after_port_reset(0);
        if (!patterns_done(0)) begin
          pattern_abort(0);
        end
        check_replay(0);
      end

      // a FIFO word on its way at a soft reset
      for (int delay = 0; delay < 16; delay++) begin
        ctx = make_context(delay % 8, delay % 8 + 7, 0, 0, 1, 1);
        write_context(0, ctx);
        void'(pattern_add(0, ctx, 1'b0));
        start_context(0);
        core_cycles(delay);
        soft_reset(0);
        after_port_reset(0);
        if (!patterns_done(0)) begin
          pattern_abort(0);
        end
      end
      check_replay(0);

      // rst_n in each cycle of a configuration handshake and of a FIFO word
      for (int delay = 0; delay < 12; delay++) begin
        fork
          axi_write(port_base(0) + 16'(deskew_addr(1)), 32'd33, 4'hF, response);
          begin
            wait (s_axi_awvalid);
            core_cycles(delay);
            chip_reset_pulse(8);
          end
        join
        if (response != OKAY && response != KILLED) begin
          fail($sformatf("DESKEW1 write cut by rst_n answered %0d", response));
        end
        wait_trained(0);
        port_check(0);
        port_write(0, deskew_addr(1), 32'd33);
        port_check(0);
      end
      for (int delay = 0; delay < 12; delay++) begin
        for (int m = 0; m < LANES_PER_PORT; m++) begin
          entry_write(0, m, 0, random_entry(1'b0, MODE_8B10B));
        end
        reg_write(context_base(0) + 16'(LOAD_ADDR), 32'd0);
        for (int i = 0; i < 4; i++) begin
          stream_queue.push_back({2'd0, i == 3, 64'd0});
        end
        stream_drain();
        ctx = make_context(0, 3, 0, 0, 1, 1);
        write_context(0, ctx);
        void'(pattern_add(0, ctx, 1'b0));
        fork
          axi_write(context_base(0) + 16'(CTX_CTRL), 32'd1, 4'hF, response);
          begin
            wait (s_axi_awvalid);
            core_cycles(delay);
            chip_reset_pulse(8);
          end
        join
        wait_trained(0);
        wait_status(0, LINK_UP | RUNNING, LINK_UP);
      end
      for (int m = 0; m < LANES_PER_PORT; m++) begin
        entry_write(0, m, 0, random_entry(1'b0, MODE_8B10B));
      end
      reg_write(context_base(0) + 16'(LOAD_ADDR), 32'd0);
      for (int i = 0; i < 4; i++) begin
        stream_queue.push_back({2'd0, i == 3, 64'd0});
      end
      stream_drain();
      play(0, make_context(0, 3, 1, 2, 3, 2));
      finish_pattern(0);
    endtask

    // review cases
    static task test_review();
      int m;
      logic [31:0] data;
      logic [39:0] old_value;
      logic [39:0] new_value;
      context_t ctx;
      beat_t beat;

      // DR-1, lane register and table writes just after training and in electrical idle
      setup_port(0, MODE_8B10B, 1'b1, 2, 16, 3, 30, 47, 79);
      setup_port(1, MODE_8B10B, 1'b1, 16, 32, 0, 0, 0, 0);
      setup_port(2, MODE_8B10B, 1'b1, 1, 8, 12, 5, 0, 66);
      setup_port(3, MODE_128B130B, 1'b1, 2, 4, 79, 0, 44, 13);
      for (int round = 0; round < 8; round++) begin
        soft_reset(0);
        repeat (2 * round) @(posedge port_clk[0]);
        entry_write(0, round % 4, round, random_entry(1'b0, MODE_8B10B));
        port_write(0, deskew_addr(round % 4), 32'(port_deskew[0][round % 4]));
        port_write(0, SKIP_INTERVAL, 32'(port_skip[0]));
        port_write(0, PORT_CTRL, 32'(port_ctrl_reg[0]));
      end
      wait_core(345);
      for (int e = 0; e < 8; e++) begin
        entry_write(0, e % 4, 8 + e, random_entry(1'b0, MODE_8B10B));
      end
      port_write(0, deskew_addr(2), 32'd46);
      port_check(0);
      for (int e = 0; e < 8; e++) begin
        entry_check(0, e % 4, e);
        entry_check(0, e % 4, 8 + e);
      end

      // training of TRAIN_COUNT sets with nothing queued, and TRAIN_COUNT 0 sent as one set
      port_write(1, PORT_CTRL, {16'd0, 8'd0, 8'h02});
      soft_reset(1);
      wait_trained(1);
      port_write(1, PORT_CTRL, {16'd0, 8'd16, 8'h02});
      soft_reset(1);
      wait_trained(1);

      // TRAIN_COUNT lowered during training, landing at a later port-clock edge each round
      for (int round = 0; round < 6; round++) begin
        m = (round % 2 == 0) ? 0 : 3;
        port_write(m, PORT_CTRL, {16'd0, 8'd40, port_ctrl_reg[m][7:0]});
        soft_reset(m);
        repeat (round) @(posedge port_clk[m]);
        train_count_moving(m, 1);
        port_write(m, PORT_CTRL, {16'd0, 8'd1, port_ctrl_reg[m][7:0]});
        wait_trained(m);
        train_count_settled(m);
      end
      wait_core(230);

      // DR-7, an entry in use rewritten from data to a control character between its two words, on every port
      // so that the staging register sees the other ports' writes in between
      for (int k = 0; k < PORTS; k++) begin
        load_tables(k, 3, 1'b0);
        entry_write(k, 1, 3, {4'hF, 4'h0, 32'h1C1C_1C1C});
        reg_write(context_base(k) + 16'(LOAD_ADDR), 32'd0);
        for (int i = 0; i < 32; i++) begin
          beat.dest = 2'(k);
          beat.last = (i == 31);
          beat.data = random_vector(3, 0, 20);
          beat.data[16 +: 8] = {i[0], 1'b0, 6'd3};
          stream_queue.push_back(beat);
        end
        stream_drain();
        play(k, make_context(0, 31, 0, 0, 1, 0), 1'b1);
      end
      wait_core(115);
      for (int k = 0; k < PORTS; k++) begin
        old_value = table_new[k][1][3];
        new_value = {4'hF, 4'hF, 32'hBCBC_BCBC};
        port_write(k, entry_addr(1, 3, 0), new_value[31:0]);
      end
      wait_core(92);
      for (int k = 0; k < PORTS; k++) begin
        table_write(k, 1, 3, {4'hF, 4'hF, 32'hBCBC_BCBC}, 1'b1);
        port_write(k, entry_addr(1, 3, 1), 32'h0000_00FF);
      end
      wait_core(92);
      for (int k = 0; k < PORTS; k++) begin
        if (table_either[k][1][3]) begin
          fail($sformatf("port %0d lane 1 still sends the old entry 92 core cycles after its write was answered", k));
        end
        table_settle(k, 1, 3);
      end
      wait_core(92);
      for (int k = 0; k < PORTS; k++) begin
        stop_open(k);
      end

      // DR-9, pattern ends in every unit position, with and without a gap
      load_tables(0, 6, 1'b0);
      load_memory(0, 0, 48, 6, 20, 20);
      load_memory(3, 0, 48, 3, 20, 20);
      fork
        short_patterns(0, 10);
        short_patterns(3, 10);
      join
      for (int k = 0; k < PORTS; k++) begin
        wait_patterns(k);
      end
    endtask

    // every writable context field under single-byte strobes, each byte kept once all low and once all high
    static task strobe_sweep();
      logic [15:0] address;
      logic [31:0] values [6];
      logic [3:0] strobes [6];
      values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_00FF, 32'h0000_0000, 32'hFFFF_FF00};
      strobes = '{4'hF, 4'h2, 4'h1, 4'hF, 4'h2, 4'h1};
      for (int k = 0; k < PORTS; k++) begin
        for (int offset = CTX_START; offset <= LOAD_ADDR; offset += 4) begin
          address = context_base(k) + 16'(offset);
          for (int i = 0; i < 6; i++) begin
            reg_write(address, values[i], OKAY, strobes[i]);
            top_check(address);
          end
          reg_write(address, random32(), OKAY, 4'hC);
          top_check(address);
        end
      end
    endtask

    // loop and pass counts with bits set above 64, on every context at once
    static task long_counts();
      context_t ctx [3];
      ctx[0] = make_context(40, 40, 40, 40, 1, 331);
      ctx[1] = make_context(41, 41, 41, 41, 181, 1);
      ctx[2] = make_context(44, 47, 45, 46, 70, 3);
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < PORTS; k++) begin
          play(k, ctx[i]);
        end
        for (int k = 0; k < PORTS; k++) begin
          finish_pattern(k);
        end
      end
    endtask

    // STOP while the context waits for credits: the port clock pauses with the FIFO full, and the STOP must still
    // end the pattern with one last word
    static task stop_in_stall(input int k, input int delay);
      int length;
      play(k, make_context(0, 63, 8, 15, 3, 0), 1'b1);
      wait_core(69);
      fork
        stop_context(k);
        begin
          wait (s_axi_awvalid);
          core_cycles(delay);
          stop_clock(k, 12, 0);
        end
      join
      wait_status(k, RUNNING | DONE, DONE);
      core_cycles(120);
      length = pattern_finalize(k);
      note($sformatf("port %0d: pattern stopped in a credit stall ended after %0d words", k, length));
    endtask

    // two requests to one port back to back, with its clock paused while the first acknowledge is up, so the
    // second must wait for that acknowledge to fall
    static task requests_in_pause(input int k, input int delay);
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0] first_response;
      logic [1:0] second_response;
      fork
        axi_read(port_base(k) + 16'(deskew_addr(0)), first, first_response);
        axi_read(port_base(k) + 16'(deskew_addr(2)), second, second_response);
        begin
          wait (s_axi_arvalid);
          core_cycles(delay);
          stop_clock(k, 12, 0);
        end
      join
      if (first_response != OKAY || int'(first[6:0]) != port_deskew[k][0] || second_response != OKAY
          || int'(second[6:0]) != port_deskew[k][2]) begin
        fail($sformatf("port %0d DESKEW0 and DESKEW2 read across a pause: %0d (%0d), %0d (%0d), expected %0d and %0d",
                       k, first[6:0], first_response, second[6:0], second_response, port_deskew[k][0],
                       port_deskew[k][2]));
      end
    endtask

    // requests that meet on one resource
    static task test_conflicts();
      logic [31:0] data;
      logic [31:0] read_data;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [4:0] status;
      logic [15:0] address;
      context_t ctx;
      beat_t beat;
      int held;

      for (int k = 0; k < PORTS; k++) begin
        setup_port(k, (k == 2) ? MODE_128B130B : MODE_8B10B, 1'b1, 1, 12, 7 * k, 3, 79, 50);
        load_tables(k, 4, 1'b0);
        load_memory(k, 0, 64, 4, 10, 20);
      end

      // register map, strobes and unmapped space
      top_check(ID_ADDR);
      top_check(16'h0003);
      top_check(CONFIG_ADDR);
      reg_write(ID_ADDR, 32'h1234_5678);
      top_check(ID_ADDR);
      for (int i = 0; i < 9; i++) begin
        case (i)
          0: address = 16'h0008;
          1: address = 16'h00FC;
          2: address = 16'h0124;
          3: address = 16'h013C;
          4: address = 16'h01FC;
          5: address = 16'h0200;
          6: address = 16'h0FFC;
          7: address = 16'h5000;
          default: address = 16'hFFFC;
        endcase
        reg_write(address, 32'hFFFF_FFFF, DECERR);
        top_check(address);
      end
      for (int i = 0; i < 4; i++) begin
        address = port_base(i) + 16'((i == 0) ? 'h014 : (i == 1) ? 'h050 : (i == 2) ? 'h100 : 'h7FC);
        reg_write(address, 32'h0, SLVERR);
        reg_read(address, data, SLVERR);
      end
      reg_write(context_base(1) + 16'(CTX_START), 32'hFFFF_FFFF);
      reg_write(context_base(1) + 16'(CTX_START), 32'h0000_0000, OKAY, 4'h1);
      top_check(context_base(1) + 16'(CTX_START));
      reg_write(context_base(1) + 16'(LOOP_COUNT), 32'h0000_ABCD, OKAY, 4'h2);
      top_check(context_base(1) + 16'(LOOP_COUNT));
      top_check(context_base(1) + 16'(CTX_CTRL));
      port_write(1, deskew_addr(3), 32'd100);
      port_write(1, PORT_CTRL, 32'h0000_0500, OKAY, 4'h2);
      port_check(1);
      port_write(1, deskew_addr(3), 32'd50);
      port_write(1, PORT_CTRL, 32'h0000_0102);
      soft_reset(1);
      strobe_sweep();

      // an AXI write and read of one address waiting in the same cycle
      fork
        axi_write(context_base(2) + 16'(CTX_START), 32'h0AB, 4'hF, write_response);
        axi_read(context_base(2) + 16'(CTX_START), read_data, read_response);
      join
      if (write_response != OKAY || read_response != OKAY || read_data[8:0] != 9'h0AB) begin
        fail($sformatf("write and read of CTX_START in one cycle: responses %0d %0d, read %03h", write_response,
                       read_response, read_data[8:0]));
      end
      fork
        axi_write(port_base(1) + 16'(deskew_addr(2)), 32'd55, 4'hF, write_response);
        axi_read(port_base(1) + 16'(deskew_addr(2)), read_data, read_response);
      join
      if (write_response != OKAY || read_response != OKAY || read_data[6:0] != 7'd55) begin
        fail($sformatf("write and read of DESKEW2 in one cycle: responses %0d %0d, read %0d", write_response,
                       read_response, read_data[6:0]));
      end

      // a stream beat for the memory of a running context waits until the context stops
      play(0, make_context(0, 63, 8, 15, 2, 0), 1'b1);
      wait_status(0, RUNNING, RUNNING);
      start_context(0);
      reg_write(context_base(0) + 16'(LOAD_ADDR), 32'd60);
      for (int i = 0; i < 4; i++) begin
        beat.dest = (i < 2) ? 2'd0 : 2'd1;
        beat.last = (i == 1 || i == 3);
        beat.data = random_vector(4, 0, 50);
        stream_queue.push_back(beat);
      end
      held = beats_accepted[0];
      core_cycles(200);
      if (beats_accepted[0] - held > 1 || stream_queue.size() < 3) begin
        fail($sformatf("stream took %0d beats for the running memory and left %0d queued", beats_accepted[0] - held,
                       stream_queue.size()));
      end
      stop_open(0);
      stream_drain();
      play(0, make_context(58, 63, 0, 0, 1, 1));
      finish_pattern(0);

      // register writes in each cfg_clk cycle after a START and after a SOFT_RESET
      for (int gap = 0; gap < 24; gap++) begin
        play(0, make_context(gap, gap + 5, 0, 0, 1, 1));
        repeat (gap) cfg_edge();
        reg_write(context_base(3) + 16'(LOOP_COUNT), 32'(gap));
        top_check(context_base(3) + 16'(LOOP_COUNT));
        finish_pattern(0);
      end
      for (int gap = 0; gap < 24; gap++) begin
        soft_reset(1);
        repeat (gap) cfg_edge();
        port_write(2, deskew_addr(gap % LANES_PER_PORT), 32'(gap));
        port_check(2);
      end

      // STOP in a credit stall, landing in each cycle of the pause
      for (int delay = 0; delay < 6; delay++) begin
        stop_in_stall(3, delay);
        stop_in_stall(0, delay);
      end

      // STOP while not RUNNING is ignored
      stop_context(3);
      check_replay(3);

      // START during a burst into the same memory waits for its last beat
      reg_write(context_base(1) + 16'(LOAD_ADDR), 32'd100);
      for (int i = 0; i < 3; i++) begin
        stream_queue.push_back({2'd1, 1'b0, random_vector(4, 0, 0)});
      end
      stream_drain();
      ctx = make_context(100, 105, 0, 0, 1, 2);
      write_context(1, ctx);
      start_context(1);
      core_cycles(100);
      ctx_status(1, status);
      if ((status & RUNNING) != 0 || (status & START_PENDING) == 0) begin
        fail($sformatf("context 1 status %05b during a burst into its memory, expected START_PENDING", status));
      end
      for (int i = 3; i < 6; i++) begin
        beat.dest = 2'd1;
        beat.last = (i == 5);
        beat.data = random_vector(4, 0, 0);
        memory_write(1, 100 + i, beat.data);
        stream_queue.push_back(beat);
      end
      void'(pattern_add(1, ctx, 1'b0));
      stream_drain();
      finish_pattern(1);

      // a context started while its port clock is stopped waits or aborts, and other ports go on
      hold_clock(3);
      core_cycles(60);
      port_read(3, PORT_STATUS, data);
      if (!data[1]) begin
        fail($sformatf("PORT_STATUS of a stopped port reads %08h, CLOCK_STOPPED clear", data));
      end
      port_write(3, deskew_addr(0), 32'd5, SLVERR);
      port_read(3, PORT_CTRL, data, SLVERR);
      port_write(3, entry_addr(2, 1, 0), 32'h0102_0304);
      port_write(3, entry_addr(2, 1, 1), 32'h0000_00F0, SLVERR);
      ctx = make_context(0, 15, 0, 0, 1, 1);
      write_context(3, ctx);
      void'(pattern_add(3, ctx, 1'b0));
      start_context(3);
      core_cycles(40);
      ctx_status(3, status);
      if ((status & (RUNNING | LINK_UP)) != 0) begin
        fail($sformatf("context 3 status %05b with its port clock stopped", status));
      end
      load_memory(1, 200, 16, 4, 0, 0);
      play(1, make_context(200, 215, 0, 0, 1, 1));
      finish_pattern(1);
      release_clock(3, 1);
      wait_trained(3);
      ctx_status(3, status);
      if ((status & ABORTED) != 0) begin
        pattern_abort(3);
      end else begin
        finish_pattern(3);
      end
      entry_check(3, 2, 1);
      for (int k = 0; k < PORTS; k++) begin
        check_replay(k);
      end
    endtask

    // test mode opens every clock gate, runs cfg_clk from core_clk and lets rst_n drive every asynchronous reset
    // directly, so a port whose clock is held through rst_n leaves reset with it and trains from its first edge
    // The FIFO entries take their writes through clock gates, which test mode holds open, so no pattern is played.
    static task test_testmode();
      logic [4:0] status;
      for (int k = 0; k < PORTS; k++) begin
        port_write(k, deskew_addr(k), 32'(20 * k + 19));
        port_write(k, SKIP_INTERVAL, 32'(16 + k));
        port_check(k);
        for (int offset = CTX_START; offset <= REPEAT; offset += 4) begin
          reg_write(context_base(k) + 16'(offset), random32());
          reg_write(context_base(k) + 16'(offset), random32(), OKAY, 4'(1 + k % 2));
          top_check(context_base(k) + 16'(offset));
        end
      end

      // each port in turn has its clock held through rst_n, with the others running, and its PORT_STATUS read
      // waiting across the release, which test mode lets through with no synchronizer
      for (int k = 0; k < PORTS; k++) begin
        wait_random(23);
        hold_clock(k);
        core_cycles(4);
        status_across_release(k, 8);
        core_cycles(20);
        release_clock(k, 0);
        for (int m = 0; m < PORTS; m++) begin
          wait_trained(m);
          wait_status(m, LINK_UP, LINK_UP);
        end
        check_defaults();
        port_write(k, deskew_addr(3 - k), 32'(7 * k + 30));
        port_check(k);
      end
      for (int k = 0; k < PORTS; k++) begin
        ctx_status(k, status);
        if (status != LINK_UP) begin
          fail($sformatf("context %0d status %05b at the end of the test-mode run", k, status));
        end
      end
    endtask

    // every memory loaded at its own address for the round and played twice, so that any beat left over from
    // an earlier reset would be written between the two plays
    static function int reload_base(input int k, input int round);
      return 32 * ((k + round) % 3) + 8 * round;
    endfunction

    static task reload(input int round);
      for (int k = 0; k < PORTS; k++) begin
        load_tables(k, 4, 1'b0);
        load_memory(k, reload_base(k, round), 32, 4, 10, 20);
      end
      for (int k = 0; k < PORTS; k++) begin
        play(k, make_context(reload_base(k, round), reload_base(k, round) + 31, reload_base(k, round) + 4,
                             reload_base(k, round) + 9, 2, 1));
      end
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
        play(k, make_context(reload_base(k, round), reload_base(k, round) + 31, 0, 0, 1, 1));
      end
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
      end
    endtask

    // rst_n in the middle of a vector stream, with a beat held for the memory of a running context and one behind
    // it, after which the block must come up as from power-up
    static task reset_in_stream(input int round);
      beat_t beat;
      int blocked;
      blocked = round % PORTS;
      for (int k = 0; k < PORTS; k++) begin
        play(k, make_context(reload_base(k, round), reload_base(k, round) + 31, reload_base(k, round) + 4,
                             reload_base(k, round) + 9, 2, 0), 1'b1);
      end
      wait_core(35);
      wait_random(35);
      for (int i = 0; i < 6; i++) begin
        beat.dest = 2'((i < 3) ? blocked : (blocked + 1 + i % 2) % PORTS);
        beat.last = (i == 2 || i == 5);
        beat.data = random_vector(4, 0, 0);
        stream_queue.push_back(beat);
      end
      core_cycles(12 + random_below(30));
      if (stream_queue.size() < 4) begin
        fail($sformatf("stream took %0d beats with memory %0d in use", 6 - stream_queue.size(), blocked));
      end
      reset_assert();
      stream_queue.delete();
      repeat (8 + round % 2) @(negedge core_clk);
      rst_n = 1'b1;
      note("rst_n released");
      for (int k = 0; k < PORTS; k++) begin
        wait_trained(k);
      end
      check_defaults();
    endtask

    // START landing in each core cycle of a stream of one-beat bursts into the same memory; the beats rewrite an
    // address that the context does not play, so the words played do not depend on which comes first
    static task start_in_stream(input int k, input int delay);
      context_t ctx;
      beat_t beat;
      reg_write(context_base(k) + 16'(LOAD_ADDR), 32'd200);
      ctx = make_context(delay % 16, delay % 16 + 9, delay % 16 + 2, delay % 16 + 4, 2, 1);
      write_context(k, ctx);
      void'(pattern_add(k, ctx, 1'b0));
      fork
        start_context(k);
        begin
          wait (s_axi_awvalid);
          core_cycles(delay);
          for (int i = 0; i < 10; i++) begin
            beat.dest = 2'(k);
            beat.last = 1'b1;
            beat.data = random_vector(4, 0, 0);
            stream_queue.push_back(beat);
          end
        end
      join
      stream_drain();
      finish_pattern(k);
    endtask

    // START during a burst into the same memory, with the burst's last beat landing a number of cycles later; the
    // burst rewrites the words that the context plays, so the context must start only after its last beat
    static task start_in_burst(input int k, input int delay);
      context_t ctx;
      beat_t beat;
      int first;
      first = 4 * (delay % 8);
      reg_write(context_base(k) + 16'(LOAD_ADDR), 32'(first));
      for (int i = 0; i < 3; i++) begin
        stream_queue.push_back({2'(k), 1'b0, random_vector(4, 0, 0)});
      end
      stream_drain();
      ctx = make_context(first + 1, first + 6, first + 2, first + 3, 2, 1);
      write_context(k, ctx);
      start_context(k);
      core_cycles(delay);
      for (int i = 3; i < 6; i++) begin
        beat.dest = 2'(k);
        beat.last = (i == 5);
        beat.data = random_vector(4, 0, 0);
        memory_write(k, first + i, beat.data);
        stream_queue.push_back(beat);
      end
      void'(pattern_add(k, ctx, 1'b0));
      stream_drain();
      finish_pattern(k);
    endtask

    // beats for memories m and k arrive as context m starts, so that the beat for m may be held and the beat for
    // k taken behind it; START of context k must then wait until that beat has been written, and a beat for k
    // that was not taken waits until context k stops
    static task start_behind_held(input int k, input int m, input int delay);
      context_t ctx;
      beat_t beat;
      int first;
      int taken;
      first = 8 * (delay % 4);
      reg_write(context_base(k) + 16'(LOAD_ADDR), 32'(first + 1));
      reg_write(context_base(m) + 16'(LOAD_ADDR), 32'd300);
      write_context(m, make_context(0, 31, 4, 9, 2, 0));
      void'(pattern_add(m, make_context(0, 31, 4, 9, 2, 0), 1'b1));
      beat.dest = 2'(k);
      beat.last = 1'b1;
      beat.data = random_vector(4, 0, 0);
      taken = beats_accepted[k];
      fork
        start_context(m);
        begin
          wait (s_axi_awvalid);
          core_cycles(delay);
          stream_queue.push_back({2'(m), 1'b1, random_vector(4, 0, 0)});
          stream_queue.push_back(beat);
        end
      join
      core_cycles(30);
      ctx = make_context(first, first + 5, first + 1, first + 2, 2, 1);
      write_context(k, ctx);
      if (beats_accepted[k] != taken) begin
        memory_write(k, first + 1, beat.data);
      end
      note($sformatf("beat for memory %0d %s before START", k, (beats_accepted[k] != taken) ? "taken" : "not taken"));
      void'(pattern_add(k, ctx, 1'b0));
      start_context(k);
      core_cycles(delay % 3);
      stop_open(m);
      stream_drain();
      finish_pattern(k);
    endtask

    // a context that ends in a credit stall with beats for its memory held behind it, by DONE or by STOP
    static task end_in_stall(input int k, input int delay, input bit by_stop);
      context_t ctx;
      beat_t beat;
      reg_write(context_base(k) + 16'(LOAD_ADDR), 32'd201);
      ctx = make_context(delay % 8, delay % 8 + 40, delay % 8 + 3, delay % 8 + 5, 3, 1);
      play(k, ctx, by_stop);
      wait_status(k, RUNNING, RUNNING);
      for (int i = 0; i < 4; i++) begin
        beat.dest = 2'(k);
        beat.last = (i == 3);
        beat.data = random_vector(4, 0, 0);
        stream_queue.push_back(beat);
      end
      if (by_stop) begin
        fork
          stop_context(k);
          begin
            wait (s_axi_awvalid);
            core_cycles(delay);
            stop_clock(k, 12, 0);
          end
        join
        wait_status(k, RUNNING | DONE, DONE);
        core_cycles(120);
        void'(pattern_finalize(k));
      end else begin
        core_cycles(delay);
        stop_clock(k, 12, 0);
        finish_pattern(k);
      end
      stream_drain();
    endtask

    // a stream with random memories, burst ends and gaps while contexts start and stop, so that beats are held for
    // running contexts and taken behind held ones; the stream writes from address 256 and the contexts play below
    // it, then every memory plays back what the stream left there
    static task stream_feed(input int count);
      beat_t beat;
      for (int i = 0; i < count; i++) begin
        beat.dest = 2'(random_below(PORTS));
        beat.last = random_below(4) == 0;
        beat.data = random_vector(4, 0, 0);
        stream_queue.push_back(beat);
        if (random_below(8) == 0) begin
          core_cycles(1 + random_below(3));
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        stream_queue.push_back({2'(k), 1'b1, random_vector(4, 0, 0)});
      end
    endtask

    static task context_churn(input int rounds);
      int k;
      for (int i = 0; i < rounds; i++) begin
        k = random_below(PORTS);
        play(k, make_context(random_below(8), 20 + random_below(40), 0, 0, 1, 0), 1'b1);
        wait_status(k, RUNNING, RUNNING, 400);
        wait_random(46);
        stop_open(k);
      end
    endtask

    static task stream_under_contexts();
      int length;
      for (int k = 0; k < PORTS; k++) begin
        reg_write(context_base(k) + 16'(LOAD_ADDR), 32'd256);
      end
      fork
        stream_feed(160);
        context_churn(8);
      join
      stream_drain();
      for (int k = 0; k < PORTS; k++) begin
        length = 0;
        while (length < 64 && memory_known[k][256 + length]) begin
          length++;
        end
        if (length > 0) begin
          play(k, make_context(256, 256 + length - 1, 0, 0, 1, 1));
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
      end
    endtask

    static task test_reinit();
      for (int round = 0; round < 2; round++) begin
        reload(round);
        reset_in_stream(round);
      end
      reload(2);
      for (int k = 0; k < PORTS; k++) begin
        load_memory(k, 0, 64, 4, 10, 20);
      end
      stream_under_contexts();
      for (int delay = 0; delay < 10; delay++) begin
        start_behind_held(0, 1 + delay % 3, delay);
      end
      for (int delay = 0; delay < 12; delay++) begin
        start_in_burst(0, delay);
        start_in_burst(1, delay);
      end
      for (int delay = 0; delay < 12; delay++) begin
        start_in_stream(0, delay);
        start_in_stream(2, delay);
      end
      for (int delay = 0; delay < 8; delay++) begin
        end_in_stall(0, delay, delay % 2);
        end_in_stall(1, delay, 1 - delay % 2);
      end
    endtask

    // UNDERRUN

    // a read whose UNDERRUN must be the value that the lanes have shown
    static task flag_expect(input int k, input bit value, input string when);
      logic [31:0] data;
      if (!flag[k].certain_now() || flag[k].value_now() != value) begin
        fail($sformatf("bench: port %0d %s, the lanes show UNDERRUN %0d where the test expects %0d", k, when,
                       flag[k].value_now(), value));
      end
      port_read(k, PORT_STATUS, data);
      if (data[STATUS_UNDERRUN] !== value) begin
        fail($sformatf("port %0d %s: PORT_STATUS reads %08h, expected UNDERRUN %0d", k, when, data, value));
      end
    endtask

    // the port clock at GAP_FRACTION of the core period for GAP_CYCLES, then back at its rate in the port range
    static task starve(input int k);
      note($sformatf("port_clk%0d at %0.3f of the core period for %0d core cycles", k, GAP_FRACTION, GAP_CYCLES));
      clock_period(k, int'(GAP_FRACTION * real'(core_ps())));
      wait_core(GAP_CYCLES);
      set_clock(k, port_position[k]);
    endtask

    static task wait_running(input int k, input int limit_cycles = 4000);
      for (int i = 0; i < limit_cycles && !port_running(k); i++) begin
        @(posedge core_clk);
      end
      if (!port_running(k)) begin
        fail($sformatf("port %0d did not start its run", k));
      end
    endtask

    // DONE is set in a core cycle after the issue of the last CTX_STATUS read without it, so a PORT_STATUS read
    // issued UNDERRUN_FINAL_CYCLES after the answer of the first read with DONE samples the flag at least that
    // long after DONE, and at most the returned number of cycles after it
    static task read_after_done(input int k, output logic [31:0] data, output real latest_cycles);
      logic [4:0] status;
      real last_without;
      real issued;
      int polls;
      last_without = $realtime;
      issued = $realtime;
      status = '0;
      polls = 0;
      while ((status & DONE) == 0 && polls < 4000) begin
        last_without = issued;
        issued = $realtime;
        ctx_status(k, status);
        polls++;
      end
      if ((status & DONE) == 0) begin
        fail($sformatf("context %0d never set DONE", k));
      end
      core_cycles(UNDERRUN_FINAL_CYCLES);
      port_read(k, PORT_STATUS, data);
      latest_cycles = ($realtime - last_without) / core_period_ns;
    endtask

    // A beat for the memory of a running context waits until the context stops, and one more beat can be taken
    // behind it. Of three one-beat bursts, the first taken after a wait is then taken a fixed number of core
    // cycles after DONE, so a PORT_STATUS read issued UNDERRUN_FINAL_CYCLES after it samples the flag that long
    // after DONE plus that fixed delay and the read's own. The beats go to the memory's LOAD_ADDR, above every
    // pattern.
    static task read_after_stream(input int k, output logic [31:0] data, output real issued_cycles,
                                  output real answered_cycles);
      real taken [3];
      real released;
      real issued;
      int first;
      first = beats_accepted[k];
      for (int i = 0; i < 3; i++) begin
        stream_queue.push_back({2'(k), 1'b1, random_vector(8, 0, 0)});
      end
      released = -1.0;
      for (int i = 0; i < 3; i++) begin
        wait (beats_accepted[k] > first + i);
        taken[i] = beat_taken_ns[k];
        if (i > 0 && released < 0.0 && taken[i] - taken[i - 1] > 1.5 * core_period_ns) begin
          released = taken[i];
        end
      end
      if (released < 0.0) begin
        fail($sformatf("bench: the stream took three beats for memory %0d in a row, so context %0d had stopped before them",
                       k, k));
        released = taken[2];
      end
      if (released + real'(UNDERRUN_FINAL_CYCLES) * core_period_ns > $realtime) begin
        #(released + real'(UNDERRUN_FINAL_CYCLES) * core_period_ns - $realtime);
      end
      issued = $realtime;
      port_read(k, PORT_STATUS, data);
      issued_cycles = (issued - released) / core_period_ns;
      answered_cycles = ($realtime - released) / core_period_ns;
    endtask

    // One pattern of the given length, its UNDERRUN read after DONE and judged once its last word has left. A
    // pattern of STREAM_LENGTH words or more is long enough to be running when the lanes show it, and is read
    // through the stream; a shorter one is read after polls of CTX_STATUS. A pattern with a gap is played without
    // skips, because at SKIP_INTERVAL 2 the gap clock needs fewer words than the context sends.
    localparam int STREAM_LENGTH = 37;

    static task pattern_after_done(input int k, input int start, input int length, input int starve_at,
                                   inout real latest_cycles, inout real stream_first, inout real stream_last);
      logic [31:0] data;
      real latest;
      real issued;
      context_t ctx;
      ctx = make_context(start, start + length - 1, 0, 0, 1, 1);
      note($sformatf("port %0d plays %0d to %0d", k, ctx.start, ctx.finish));
      if (starve_at > 0) begin
        port_write(k, SKIP_INTERVAL, 32'd0);
      end
      reg_write(context_base(k) + 16'(CTX_START), 32'(ctx.start));
      reg_write(context_base(k) + 16'(CTX_END), 32'(ctx.finish));
      void'(pattern_add(k, ctx, 1'b0));
      start_context(k);
      if (length < STREAM_LENGTH) begin
        read_after_done(k, data, latest);
        if (latest > latest_cycles) begin
          latest_cycles = latest;
        end
      end else begin
        wait_running(k);
        fork
          begin
            if (starve_at > 0) begin
              wait_core(starve_at);
              starve(k);
            end
          end
          read_after_stream(k, data, issued, latest);
        join
        wait_status(k, RUNNING | DONE, DONE);
        if (issued < stream_first) begin
          stream_first = issued;
        end
        if (latest > stream_last) begin
          stream_last = latest;
        end
      end
      wait_patterns(k);
      if (data[STATUS_UNDERRUN] !== flag[k].value_now() || !flag[k].certain_now()) begin
        fail($sformatf("port %0d PORT_STATUS reads %08h %0d core cycles after DONE of a %0d-word pattern, the lanes show UNDERRUN %0d",
                       k, data, UNDERRUN_FINAL_CYCLES, length, flag[k].value_now()));
      end
      if (flag[k].value_now() != (starve_at > 0)) begin
        fail($sformatf("bench: port %0d's %0d-word pattern shows UNDERRUN %0d, the test expects %0d", k, length,
                       flag[k].value_now(), starve_at > 0));
      end
      flag_expect(k, starve_at > 0, "in electrical idle after the pattern");
      if (starve_at > 0) begin
        port_write(k, SKIP_INTERVAL, 32'd2);
      end
    endtask

    // PORT_STATUS read back to back from a stop of the port clock to its return, where every read issued after
    // one that showed CLOCK_STOPPED has been answered must show UNDERRUN clear
    static task stop_with_reads(input int k, input int cycles);
      logic [31:0] data;
      real issued;
      real stop_seen_ns;
      int reads;
      hold_clock(k);
      stop_seen_ns = -1.0;
      reads = 0;
      while ($realtime - stop_from_ns[k] < real'(cycles) * core_period_ns) begin
        issued = $realtime;
        port_read(k, PORT_STATUS, data);
        reads++;
        if (stop_seen_ns >= 0.0 && issued > stop_seen_ns && data[STATUS_UNDERRUN]) begin
          fail($sformatf("port %0d PORT_STATUS reads %08h with its clock stopped, after CLOCK_STOPPED was read",
                         k, data));
        end
        if (data[1] && stop_seen_ns < 0.0) begin
          stop_seen_ns = $realtime;
        end
      end
      if (stop_seen_ns < 0.0) begin
        fail($sformatf("port %0d: CLOCK_STOPPED not read in %0d reads over a stop of %0d core cycles", k, reads,
                       cycles));
      end
      release_clock(k, 1);
      for (int i = 0; i < 4; i++) begin
        port_read(k, PORT_STATUS, data);
        if (data[STATUS_UNDERRUN]) begin
          fail($sformatf("port %0d PORT_STATUS reads %08h just after its clock returned", k, data));
        end
      end
      after_port_reset(k);
    endtask

    // rst_n with a PORT_STATUS read of a port waiting across the release, the earliest read of the flag that the
    // AXI slave can pass on after the reset
    static task status_across_release(input int k, input int cycles);
      logic [31:0] data;
      logic [1:0] response;
      real issued;
      reset_assert();
      fork
        begin
          issued = $realtime;
          axi_read(port_base(k) + 16'(PORT_STATUS), data, response, 1'b1);
          if (response == OKAY) begin
            status_read(k, issued, $realtime, data[STATUS_UNDERRUN], SYNC_CYCLES * core_period_ns);
          end
        end
        begin
          repeat (cycles) @(negedge core_clk);
          rst_n = 1'b1;
          note("rst_n released");
        end
      join
      if (response != OKAY || data[STATUS_UNDERRUN] !== 1'b0) begin
        fail($sformatf("port %0d PORT_STATUS read waiting across the release of rst_n: response %0d, %08h", k,
                       response, data));
      end
    endtask

    // One pattern with the gap clock for the given number of core cycles, played with the port clock realigned
    // to core_clk, so that runs with the same gap repeat each other. UNDERRUN must show whether the lanes sent
    // an idle unit.
    static task near_gap_run(input int k, input real cycles, output bit gap);
      align_clock(k);
      play(k, make_context(0, 199, 0, 0, 1, 1));
      wait_running(k);
      wait_core(23);
      clock_period(k, int'(GAP_FRACTION * real'(core_ps())));
      wait_core(cycles);
      set_clock(k, port_position[k]);
      finish_pattern(k);
      gap = flag[k].value_now();
      flag_expect(k, gap, $sformatf("after %0.2f core cycles of the gap clock at SKIP_INTERVAL %0d", cycles,
                                    port_skip[k]));
    endtask

    // With SKIP_INTERVAL 3 the gap clock takes words a little faster than the context sends them, so the FIFO
    // runs dry slowly, and a skip ordered set finds it empty before a payload unit does. The shortest gap that
    // leaves an idle unit is found to a quarter cycle by bisection, so that the runs just short of it end the
    // gap while only skips have found the FIFO empty.
    static task near_gaps(input int k, input logic mode);
      real low;
      real high;
      real middle;
      bit gap;
      setup_port(k, mode, 1'b1, 1, 3, 79, 79, 40, 0);
      load_tables(k, 8, 1'b0);
      load_memory(k, 0, 256, 8, 10, 20);
      low = 0.0;
      high = 2.0 * real'(GAP_CYCLES);
      near_gap_run(k, high, gap);
      if (!gap) begin
        fail($sformatf("bench: port %0d shows no idle unit after %0.2f core cycles of the gap clock", k, high));
      end
      while (high - low > 0.25) begin
        middle = (low + high) / 2.0;
        near_gap_run(k, middle, gap);
        if (gap) begin
          high = middle;
        end else begin
          low = middle;
        end
      end
      for (int i = 1; i <= 4; i++) begin
        near_gap_run(k, high - 0.25 * real'(i), gap);
      end
      note($sformatf("port %0d: the shortest gap clock that leaves an idle unit at SKIP_INTERVAL 3 is %0.2f core cycles",
                     k, high));
    endtask

    // the same pattern on every port, started together
    static task play_all(input context_t ctx);
      for (int k = 0; k < PORTS; k++) begin
        write_context(k, ctx);
        void'(pattern_add(k, ctx, 1'b0));
      end
      for (int k = 0; k < PORTS; k++) begin
        start_context(k);
      end
    endtask

    // a run with a gap, still running when the port reset comes
    static task gap_in_open_run(input int k, input context_t ctx);
      play(k, ctx, 1'b1);
      wait_running(k);
      wait_core(35);
      starve(k);
      wait_core(69);
      flag_expect(k, 1'b1, "in a run after a gap");
    endtask

    static task test_underrun(input logic mode);
      context_t long_ctx;
      context_t open_ctx;
      real latest_cycles;
      real stream_first;
      real stream_last;
      int lengths [9];

      long_ctx = make_context(0, 199, 20, 59, 3, 2);
      open_ctx = make_context(0, 255, 8, 15, 2, 0);
      for (int k = 0; k < PORTS; k++) begin
        setup_port(k, mode, 1'b1, 2, 0, 79, 13 * k, 40, 79 - 5 * k);
        load_tables(k, 8, 1'b0);
        load_memory(k, 0, 256, 8, 10, 20);
      end

      // training and electrical idle
      wait_core(230);
      for (int k = 0; k < PORTS; k++) begin
        flag_expect(k, 1'b0, "after training and electrical idle");
      end

      // full rate on every port, with port clocks equal to core_clk and no skips
      play_all(long_ctx);
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
      end
      for (int k = 0; k < PORTS; k++) begin
        flag_expect(k, 1'b0, "after a full-rate pattern");
      end

      // a gap on one port at a time while the others play clean, so that each port also plays a clean run
      // after its gap (port 3's comes in the last round) and a gap after a clean run
      for (int round = 0; round < PORTS + 1; round++) begin
        play_all(long_ctx);
        for (int k = 0; k < PORTS; k++) begin
          wait_running(k);
        end
        for (int k = 0; k < PORTS; k++) begin
          flag_expect(k, 1'b0, "in the run that follows");
        end
        if (round < PORTS) begin
          starve(round);
        end
        for (int k = 0; k < PORTS; k++) begin
          finish_pattern(k);
        end
        wait_core(115);
        for (int k = 0; k < PORTS; k++) begin
          flag_expect(k, k == round, $sformatf("after round %0d", round));
        end
      end

      // port resets in mid-run, each after a gap
      gap_in_open_run(1, open_ctx);
      soft_reset(1);
      after_port_reset(1);
      flag_expect(1, 1'b0, "after its soft reset");
      gap_in_open_run(2, open_ctx);
      stop_with_reads(2, 60);
      flag_expect(2, 1'b0, "after its clock-stop reset");
      gap_in_open_run(3, open_ctx);
      gap_in_open_run(0, open_ctx);

      status_across_release(3, 8);
      for (int k = 0; k < PORTS; k++) begin
        wait_trained(k);
        wait_status(k, LINK_UP, LINK_UP);
        flag_expect(k, 1'b0, "after rst_n");
      end

      // gaps that end while only skips have found the FIFO empty
      near_gaps(2, mode);

      // At 100 MHz and the smallest skip interval the last word leaves latest after DONE. A block of 128b/130b
      // ends with the last word in each of its four units, in short patterns and in those read through the stream.
      lengths = '{1, 2, 3, 4, 5, 37, 38, 39, 40};
      latest_cycles = 0.0;
      stream_first = 1.0e9;
      stream_last = 0.0;
      for (int k = 0; k < PORTS; k++) begin
        set_clock(k, 0.0);
        setup_port(k, mode, 1'b1, 1, 2, 79, 79, 3 * k, 79);
        load_tables(k, 8, 1'b0);
        load_memory(k, 0, 256, 8, 10, 20);
        reg_write(context_base(k) + 16'(LOAD_ADDR), 32'd300);
        write_context(k, make_context(0, 0, 0, 0, 1, 1));
        for (int i = 0; i < 9; i++) begin
          pattern_after_done(k, 8 * i, lengths[i], 0, latest_cycles, stream_first, stream_last);
        end
        pattern_after_done(k, 0, 200, 92, latest_cycles, stream_first, stream_last);
        pattern_after_done(k, 40 + k, 3 + k, 0, latest_cycles, stream_first, stream_last);
        pattern_after_done(k, 20, 120, 46, latest_cycles, stream_first, stream_last);
      end
      note($sformatf("UNDERRUN read between %0d and %0.1f core cycles after DONE", UNDERRUN_FINAL_CYCLES,
                     latest_cycles));
      note($sformatf("UNDERRUN read through the stream issued %0.1f core cycles or more after the held beat was taken, and answered %0.1f or less after it",
                     stream_first, stream_last));
    endtask

    // table accesses on a running port

    static function real port_period_ns(input int k);
      return real'(port_high_ps[k] + port_low_ps[k]) / 1000.0;
    endfunction

    static task bounded_process(input int id, input bit write, input logic [15:0] address, input logic [31:0] data);
      logic [1:0] response;
      logic [31:0] read_data;
      read_data = '0;
      if (write) begin
        axi_write(address, data, 4'hF, response);
      end else begin
        axi_read(address, read_data, response);
      end
      bounded_response[id] = response;
      bounded_data[id] = read_data;
      bounded_done[id] = 1'b1;
    endtask

    // An access that must be answered within the given port-clock cycles of port k and the crossings. A lost
    // access holds the slave, so its process ends only when the caller resets the chip.
    static task bounded_access(input int k, input bit write, input logic [15:0] address, input logic [31:0] data,
                               input string what, input int port_cycles, output logic [1:0] response,
                               output logic [31:0] read_data, output bit answered, output real waited_cycles);
      int id;
      real from_ns;
      real limit_ns;
      id = bounded_issued;
      bounded_issued++;
      bounded_done[id] = 1'b0;
      from_ns = $realtime;
      limit_ns = real'(port_cycles) * port_period_ns(k) + real'(TABLE_WAIT_CORE_CYCLES) * core_period_ns;
      fork
        bounded_process(id, write, address, data);
      join_none
      while (!bounded_done[id] && $realtime - from_ns < limit_ns) begin
        @(posedge core_clk);
      end
      waited_cycles = ($realtime - from_ns) / port_period_ns(k);
      answered = bounded_done[id];
      response = KILLED;
      read_data = '0;
      if (answered) begin
        response = bounded_response[id];
        read_data = bounded_data[id];
      end else begin
        fail($sformatf("%s: not answered within %0d port-clock cycles and %0d core cycles", what, port_cycles,
                       TABLE_WAIT_CORE_CYCLES));
      end
    endtask

    // rst_n ends the accesses that a held slave never answers
    static task table_recover();
      note("rst_n, to end the accesses that were not answered");
      chip_reset_pulse(8);
      for (int k = 0; k < PORTS; k++) begin
        wait_trained(k);
      end
      for (int k = 0; k < PORTS; k++) begin
        wait_status(k, LINK_UP, LINK_UP);
      end
      for (int id = 0; id < bounded_issued; id++) begin
        wait (bounded_done[id]);
      end
    endtask

    static task table_port_setup(input int k, input logic mode, input int skip, inout bit loaded);
      setup_port(k, mode, 1'b1, 2, skip, 5, 37, 79, 18);
      if (!loaded) begin
        load_tables(k, 8, 1'b0);
        load_memory(k, 0, 64, 8, 10, 20);
        loaded = 1'b1;
      end
    endtask

    // a pattern until STOP, played long enough for the FIFO to fill
    static task table_run_start(input int k);
      play(k, make_context(0, 63, 8, 15, 3, 0), 1'b1);
      wait_running(k);
      core_cycles(300);
      if (!port_running(k)) begin
        fail($sformatf("port %0d left its run before the table access", k));
      end
    endtask

    // With SKIP_INTERVAL 0 or 1 an idle unit in a run looks like electrical idle. UNDERRUN low after DONE shows
    // that the run ended at the link_last word and that no idle unit went into it.
    static task table_run_stop(input int k, input string what, output bit answered);
      logic [1:0] response;
      logic [31:0] data;
      real waited;
      int length;
      bounded_access(k, 1'b1, context_base(k) + 16'(CTX_CTRL), 32'd2, $sformatf("%s, STOP of context %0d", what, k),
                     TABLE_WAIT_PORT_CYCLES, response, data, answered, waited);
      if (!answered) begin
        fail($sformatf("%s: port %0d %s its run", what, k, port_running(k) ? "is still in" : "has left"));
        return;
      end
      if (response != OKAY) begin
        fail($sformatf("%s: STOP answered %0d, expected OKAY", what, response));
      end
      wait_status(k, RUNNING | DONE, DONE);
      core_cycles(120);
      length = pattern_finalize(k);
      note($sformatf("%s: STOP answered after %0.0f port-clock cycles, pattern ended after %0d words", what, waited,
                     length));
      flag_expect(k, 1'b0, {what, ", after DONE"});
    endtask

    // a read of word 0 of an entry that the run sends, refused with 0, and the STOP after it
    static task table_read_case(input int k, input int skip, inout bit loaded, output bit lost);
      string what;
      logic [15:0] address;
      logic [1:0] response;
      logic [31:0] data;
      bit answered;
      bit stop_answered;
      real waited;
      int l;
      int e;
      table_port_setup(k, MODE_8B10B, skip, loaded);
      table_run_start(k);
      l = 1;
      e = int'(memory[k][0][16*l +: 6]);
      address = port_base(k) + 16'(entry_addr(l, e, 0));
      what = $sformatf("port %0d at SKIP_INTERVAL %0d, read of ENTRY%0d.%0d word 0 (%04h) in a run", k, skip, l, e,
                       address);
      bounded_access(k, 1'b0, address, '0, what, TABLE_WAIT_PORT_CYCLES, response, data, answered, waited);
      if (answered) begin
        note($sformatf("%s: answered %0d after %0.0f port-clock cycles", what, response, waited));
        if (response != SLVERR || data != '0) begin
          fail($sformatf("%s: answered %0d with %08h, expected SLVERR (2) with 0", what, response, data));
        end
      end
      table_run_stop(k, what, stop_answered);
      lost = !answered || !stop_answered;
      if (lost) begin
        table_recover();
        loaded = 1'b0;
        return;
      end
      entry_check(k, l, e);
    endtask

    // word 0 of an entry that the run sends, answered at once, then word 1, refused with the old entry kept
    static task table_write_case(input int k, input int skip, inout bit loaded, output bit lost);
      string what;
      logic [15:0] address;
      logic [1:0] response;
      logic [31:0] data;
      logic [39:0] new_value;
      bit answered;
      bit stop_answered;
      real waited;
      int l;
      int e;
      table_port_setup(k, MODE_8B10B, skip, loaded);
      table_run_start(k);
      l = 2;
      e = int'(memory[k][0][16*l +: 6]);
      do begin
        new_value = random_entry(1'b0, MODE_8B10B);
      end while (new_value == table_new[k][l][e]);
      address = port_base(k) + 16'(entry_addr(l, e, 0));
      what = $sformatf("port %0d at SKIP_INTERVAL %0d, write of ENTRY%0d.%0d word 0 (%04h) in a run", k, skip, l, e,
                       address);
      bounded_access(k, 1'b1, address, new_value[31:0], what, 0, response, data, answered, waited);
      if (answered && response != OKAY) begin
        fail($sformatf("%s: answered %0d, expected OKAY", what, response));
      end
      if (answered) begin
        address = port_base(k) + 16'(entry_addr(l, e, 1));
        what = $sformatf("port %0d at SKIP_INTERVAL %0d, write of ENTRY%0d.%0d word 1 (%04h) in a run", k, skip, l,
                         e, address);
        bounded_access(k, 1'b1, address, {24'd0, new_value[39:32]}, what, TABLE_WAIT_PORT_CYCLES, response, data,
                       answered, waited);
      end
      if (answered) begin
        note($sformatf("%s: answered %0d after %0.0f port-clock cycles", what, response, waited));
        if (response != SLVERR) begin
          fail($sformatf("%s: answered %0d, expected SLVERR (2)", what, response));
          if (response == OKAY) begin
            table_resolve(k, l, e, new_value);
          end
        end
      end
      table_run_stop(k, what, stop_answered);
      lost = !answered || !stop_answered;
      if (lost) begin
        table_recover();
        loaded = 1'b0;
        return;
      end
      entry_check(k, l, e);
    endtask

    // With skips a table access takes a skip ordered set at the latest, and in 128b/130b a hold cycle, so it is
    // answered within one skip period or 65 port-clock cycles and the crossings, and a write goes into the run.
    static task table_skip_case(input int k, input logic mode, input int skip, inout bit loaded, output bit lost);
      string what;
      logic [1:0] response;
      logic [31:0] data;
      logic [39:0] old_value;
      logic [39:0] new_value;
      bit answered [3];
      bit stop_answered;
      real waited;
      int bound;
      int l;
      int e;
      bound = (mode == MODE_128B130B) ? 65 : skip;
      table_port_setup(k, mode, skip, loaded);
      table_run_start(k);
      l = 3;
      e = int'(memory[k][0][16*l +: 6]);
      old_value = table_new[k][l][e];
      do begin
        new_value = random_entry(1'b0, mode);
      end while (new_value == old_value);
      what = $sformatf("port %0d in %s at SKIP_INTERVAL %0d, ENTRY%0d.%0d in a run", k,
                       (mode == MODE_128B130B) ? "128b/130b" : "8b/10b", skip, l, e);
      answered = '{default: 1'b0};
      for (int word = 0; word < 2; word++) begin
        bounded_access(k, 1'b0, port_base(k) + 16'(entry_addr(l, e, word)), '0,
                       $sformatf("%s, read of word %0d", what, word), bound, response, data, answered[word], waited);
        if (answered[word]) begin
          note($sformatf("%s: read of word %0d answered %0d after %0.0f port-clock cycles", what, word, response,
                         waited));
          if (response != OKAY || data != ((word == 0) ? old_value[31:0] : {24'd0, old_value[39:32]})) begin
            fail($sformatf("%s: read of word %0d answered %0d with %08h, expected OKAY with %010h", what, word,
                           response, data, old_value));
          end
        end
      end
      port_write(k, entry_addr(l, e, 0), new_value[31:0]);
      table_write(k, l, e, new_value, 1'b1);
      bounded_access(k, 1'b1, port_base(k) + 16'(entry_addr(l, e, 1)), {24'd0, new_value[39:32]},
                     $sformatf("%s, write of word 1", what), bound, response, data, answered[2], waited);
      if (answered[2]) begin
        note($sformatf("%s: write of word 1 answered %0d after %0.0f port-clock cycles", what, response, waited));
        if (response != OKAY) begin
          fail($sformatf("%s: write of word 1 answered %0d, expected OKAY", what, response));
          table_resolve(k, l, e, old_value);
        end
      end
      core_cycles(200);
      if (table_either[k][l][e]) begin
        fail($sformatf("%s: the lane still sends the old entry 200 core cycles after the write was answered", what));
      end
      table_settle(k, l, e);
      table_run_stop(k, what, stop_answered);
      lost = !answered[0] || !answered[1] || !answered[2] || !stop_answered;
      if (lost) begin
        table_recover();
        loaded = 1'b0;
        return;
      end
      entry_check(k, l, e);
    endtask

    static task test_tablerun();
      bit loaded;
      bit other_loaded;
      bit lost;
      loaded = 1'b0;
      axi_limit = TABLE_WAIT_PORT_CYCLES + TABLE_WAIT_CORE_CYCLES;

      // a neighbour plays with skips through the first held access
      setup_port(0, MODE_8B10B, 1'b1, 1, 8, 0, 40, 79, 11);
      load_tables(0, 4, 1'b0);
      load_memory(0, 0, 32, 4, 10, 20);
      play(0, make_context(0, 31, 4, 9, 2, 0), 1'b1);
      wait_running(0);
      table_read_case(TABLE_PORT, 0, loaded, lost);
      if (!lost) begin
        stop_open(0);
      end

      table_write_case(TABLE_PORT, 0, loaded, lost);
      table_read_case(TABLE_PORT, 1, loaded, lost);
      table_write_case(TABLE_PORT, 1, loaded, lost);
      table_skip_case(TABLE_PORT, MODE_8B10B, 16, loaded, lost);
      table_skip_case(TABLE_PORT, MODE_128B130B, 0, loaded, lost);

      // every other port refuses its own held read, since each partition counts the wait itself
      for (int k = 0; k < PORTS; k++) begin
        if (k != TABLE_PORT) begin
          other_loaded = 1'b0;
          table_read_case(k, 0, other_loaded, lost);
        end
      end
      axi_limit = AXI_LIMIT;
    endtask

    // memory depth
    // The same register values run on both tops. squilla_fmt drops bit 9 of each address, so there the bank
    // boundary at 511 to 512 becomes the wrap from 511 to 0.

    // context fields written as given, and the pattern taken from what the registers hold
    static task write_fields(input int k, input int start, input int finish, input int loop_start,
                             input int loop_end, input int loop_count, input int repeats, output context_t ctx);
      reg_write(context_base(k) + 16'(CTX_START), 32'(start));
      reg_write(context_base(k) + 16'(CTX_END), 32'(finish));
      reg_write(context_base(k) + 16'(LOOP_START), 32'(loop_start));
      reg_write(context_base(k) + 16'(LOOP_END), 32'(loop_end));
      reg_write(context_base(k) + 16'(LOOP_COUNT), 32'(loop_count));
      reg_write(context_base(k) + 16'(REPEAT), 32'(repeats));
      for (int offset = CTX_START; offset <= LOOP_END; offset += 4) begin
        top_check(context_base(k) + 16'(offset));
      end
      ctx = make_context(int'(ctx_start_reg[k]), int'(ctx_end_reg[k]), int'(loop_start_reg[k]),
                         int'(loop_end_reg[k]), loop_count, repeats);
      note($sformatf("port %0d plays %0d to %0d, loop %0d to %0d x%0d, repeat %0d", k, ctx.start, ctx.finish,
                     ctx.loop_start, ctx.loop_end, ctx.loop_count, ctx.repeats));
    endtask

    static task play_fields(input int k, input int start, input int finish, input int loop_start,
                            input int loop_end, input int loop_count, input int repeats);
      context_t ctx;
      write_fields(k, start, finish, loop_start, loop_end, loop_count, repeats, ctx);
      void'(pattern_add(k, ctx, 1'b0));
      start_context(k);
    endtask

    // every address field with bit 9 alone, bits 8 to 0 alone and mixed, then byte 1 cleared by its strobe
    static task address_fields();
      logic [31:0] values [5];
      logic [15:0] address;
      values = '{32'h0000_0200, 32'h0000_01FF, 32'h0000_0355, 32'hFFFF_FCAA, 32'h0000_03FF};
      for (int k = 0; k < PORTS; k++) begin
        for (int offset = CTX_START; offset <= LOAD_ADDR; offset += 4) begin
          if (offset == LOOP_COUNT || offset == REPEAT) begin
            continue;
          end
          address = context_base(k) + 16'(offset);
          for (int i = 0; i < 5; i++) begin
            reg_write(address, values[i]);
            top_check(address);
          end
          reg_write(address, 32'h0, OKAY, 4'h2);
          top_check(address);
        end
      end
      top_check(CONFIG_ADDR);
    endtask

    // bursts across 511 to 512 and from 1000 across the wrap, a burst held open across the wrap with its
    // pointer read, then sequences and loops across both; the last play reads back the words of the other bank
    // that share the low nine address bits with the wrapped burst's
    static task depth_sequences();
      beat_t beat;
      for (int k = 0; k < PORTS; k++) begin
        load_tables(k, 4, 1'b0);
        load_memory(k, 480, 64, 4, 10, 20);
        load_memory(k, 1000, 40, 4, 10, 20);
        top_check(context_base(k) + 16'(LOAD_ADDR));
        reg_write(context_base(k) + 16'(LOAD_ADDR), 32'd1020);
        for (int i = 0; i < 7; i++) begin
          beat.dest = 2'(k);
          beat.last = (i == 6);
          beat.data = random_vector(4, 10, 20);
          stream_queue.push_back(beat);
          if (i == 5) begin
            stream_drain();
            top_check(context_base(k) + 16'(LOAD_ADDR));
          end
        end
        stream_drain();
        top_check(context_base(k) + 16'(LOAD_ADDR));
      end
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < PORTS; k++) begin
          case (i)
            0: play_fields(k, 500, 530, 0, 0, 1, 1);
            1: play_fields(k, 490, 540, 505, 520, 3, 2);
            2: play_fields(k, 1000, 15, 1020, 3, 3, 1);
            default: play_fields(k, 480, 543, 0, 0, 1, 1);
          endcase
        end
        for (int k = 0; k < PORTS; k++) begin
          finish_pattern(k);
        end
      end
    endtask

    // The workload's ports again at full rate, with every read in another bank than the one before: ports 0 and
    // 2 loop over 511 and 512, and ports 1 and 3 repeat a pass from 1023 to 0.
    static task bank_workload();
      context_t ctx [PORTS];
      real slowest;
      real rate;
      for (int k = 0; k < PORTS; k++) begin
        load_memory(k, 510, 4, 8, 0, 30);
        load_memory(k, 1022, 4, 8, 0, 30);
      end
      for (int k = 0; k < PORTS; k++) begin
        if (k % 2 == 0) begin
          write_fields(k, 511, 512, 511, 512, 800, 1, ctx[k]);
        end else begin
          write_fields(k, 1023, 0, 0, 0, 1, 800, ctx[k]);
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        void'(pattern_add(k, ctx[k], 1'b0));
        start_context(k);
      end
      while (!(port_running(0) && port_running(1) && port_running(2) && port_running(3))) begin
        @(posedge core_clk);
      end
      wait_core(23);
      for (int k = 0; k < PORTS; k++) begin
        window_start(k);
      end
      wait_core(460);
      for (int k = 0; k < PORTS; k++) begin
        window_stop(k);
      end
      slowest = 1.0e9;
      for (int k = 0; k < PORTS; k++) begin
        for (int l = 0; l < LANES_PER_PORT; l++) begin
          rate = lane_rate(k, l);
          if (rate < slowest) begin
            slowest = rate;
          end
        end
        if (!port_running(k)) begin
          fail($sformatf("port %0d left its bank-alternating run inside the measured window", k));
        end
      end
      $display("FIGURE bank_lane_gbps %0.4f", slowest);
      if (slowest < 0.9999 * real'(LANE_BITS) / core_period_ns) begin
        fail($sformatf("slowest lane drives %0.4f Gb/s with the bank changing on every read, target %0.4f", slowest,
                       real'(LANE_BITS) / core_period_ns));
      end
      for (int k = 0; k < PORTS; k++) begin
        finish_pattern(k);
      end
    endtask

    static task finish_bench();
      if (finished) begin
        return;
      end
      flag_judge();
      $display("NOTE words checked %0d, skips %0d, blocks %0d, errors %0d", words_checked, skips_checked,
               blocks_checked, errors);
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // Every port clock runs at the core rate unless a run sets its own, and then within the port range.
    // 8b/10b at the core rate: workload, restart, idle, resets, handshake, review, conflicts, testmode, reinit,
    // underrun, tablerun.
    // 8b/10b at 100 MHz: restart (port 2), mode128 (port 1), handshake (port 0), conflicts (port 3), reinit
    // (port 1), underrun after its rounds.
    // 128b/130b at the core rate: mode128 (port 0), restart (ports 0 and 3), idle, review (port 3), conflicts
    // (port 2), underrun128.
    // 128b/130b at 100 MHz: restart (port 2), underrun128 after its rounds.
    static task run(input string name);
      case (name)
      "workload": begin
        bring_up();
        test_workload();
        bank_workload();
      end
      "mode128": begin
        set_clock(0, 1.0, 0.0);
        set_clock(1, 0.0, 0.26);
        set_clock(2, 0.5, 0.47);
        set_clock(3, 0.9, 0.77);
        bring_up();
        test_mode128();
      end
      "restart": begin
        set_clock(0, 1.0, 0.0);
        set_clock(1, 0.7, 0.2);
        set_clock(2, 0.0, 0.36);
        set_clock(3, 1.0, 0.61);
        bring_up();
        test_restart();
      end
      "idle": begin
        bring_up();
        test_idle();
      end
      "resets": begin
        bring_up();
        test_resets();
      end
      "handshake": begin
        set_clock(0, 0.0, 0.08);
        bring_up();
        test_handshake();
      end
      "review": begin
        bring_up();
        test_review();
      end
      "testmode": begin
        test_mode = 1'b1;
        bring_up();
        test_testmode();
      end
      "conflicts": begin
        set_clock(3, 0.0, 0.29);
        bring_up();
        test_conflicts();
        address_fields();
        bring_up();
        test_tablerun();
      end
      "reinit": begin
        set_clock(1, 0.0, 0.38);
        bring_up();
        test_reinit();
        depth_sequences();
      end
      "underrun": begin
        bring_up();
        test_underrun(MODE_8B10B);
      end
      "underrun128": begin
        bring_up();
        test_underrun(MODE_128B130B);
      end
      "tablerun": begin
        bring_up();
        test_tablerun();
      end
      default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // clock generators
  initial begin
    core_clk = 1'b0;
    wait (clocks_run);
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // a stop of n core cycles holds the clock low for n core periods beyond its own low phase
  for (genvar k = 0; k < PORTS; k++) begin : g_port_clock
    initial begin
      port_clk[k] = 1'b0;
      wait (clocks_run);
      #(port_phase_ps[k] * 1ps);
      forever begin
        port_clk[k] = 1'b1;
        #(port_high_ps[k] * 1ps);
        port_clk[k] = 1'b0;
        #(port_low_ps[k] * 1ps);
        if (stop_request[k]) begin
          stop_request[k] = 1'b0;
          stopped[k] = 1'b1;
          stop_from_ns[k] = $realtime;
          if (stop_cycles[k] > 0) begin
            #(real'(stop_cycles[k]) * core_period_ns);
          end else begin
            wait (stop_release[k]);
            stop_release[k] = 1'b0;
          end
          if (stop_align[k]) begin
            @(posedge core_clk);
            #(port_phase_ps[k] * 1ps);
            stop_align[k] = 1'b0;
          end
          case (stop_class[k])
            1: port_reset_known(k, stop_measure[k]);
            2: port_reset_expected(k, stop_measure[k]);
            default: ;
          endcase
          bench::stop_window(k, ($realtime - stop_from_ns[k]) / core_period_ns);
          stopped[k] = 1'b0;
        end
      end
    end

    always begin
      @(posedge port_clk[k]);
      armed[k] = 1'b1;
    end
  end

  always begin
    @(negedge port_clk[0] or negedge port_clk[1] or negedge port_clk[2] or negedge port_clk[3]);
    for (int k = 0; k < PORTS; k++) begin
      if (armed[k] && !port_clk[k]) begin
        armed[k] = 1'b0;
        sample(k, ser_data[k], ser_mask[k], !rst_n, $realtime);
        if (freeze_watch[k]) begin
          bench::freeze_sample(k);
        end
      end
    end
  end

  // a lost handshake leaves the slave stuck, so the run ends at the first one
  initial begin : write_server
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    bit          at_once;
    bit          address_done;
    bit          data_done;
    bit          address_ready;
    bit          data_ready;
    int          waited;
    int          resets;
    write_busy = 1'b0;
    forever begin
      wait (write_requests.size() > 0);
      {address, data, strobe, at_once} = write_requests[0];
      write_busy = 1'b1;
      resets = reset_count;
      response = KILLED;
      if (!at_once) begin
        bench::cfg_edge();
        #(DRIVE_DELAY);
      end
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done) && resets == reset_count) begin
        @(negedge core_clk);
        if (!cfg_clk_phase && !test_mode) begin
          continue;
        end
        address_ready = s_axi_awready;
        data_ready = s_axi_wready;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        if (resets != reset_count) begin
          break;
        end
        if (!address_done && address_ready) begin
          address_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (!data_done && data_ready) begin
          data_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        waited++;
        if (waited > axi_limit) begin
          fail($sformatf("AXI write to %04h not accepted in %0d cfg_clk cycles", address, axi_limit));
          bench::finish_bench();
          break;
        end
      end
      waited = 0;
      while (address_done && data_done && resets == reset_count) begin
        @(negedge core_clk);
        if (!cfg_clk_phase && !test_mode) begin
          continue;
        end
        if (s_axi_bvalid) begin
          response = s_axi_bresp;
          @(posedge core_clk);
          #(DRIVE_DELAY);
          s_axi_bready = 1'b0;
          break;
        end
        @(posedge core_clk);
        waited++;
        if (waited > axi_limit) begin
          fail($sformatf("AXI write to %04h: no response in %0d cfg_clk cycles", address, axi_limit));
          bench::finish_bench();
          break;
        end
      end
      if (resets != reset_count) begin
        response = KILLED;
      end
      if (response == OKAY) begin
        bench::model_write(address, data, strobe);
      end
      write_results[write_completed] = response;
      void'(write_requests.pop_front());
      write_busy = 1'b0;
      write_completed++;
    end
  end

  initial begin : read_server
    logic [15:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          at_once;
    bit          address_done;
    bit          address_ready;
    int          waited;
    int          resets;
    read_busy = 1'b0;
    forever begin
      wait (read_requests.size() > 0);
      {address, data, at_once} = {read_requests[0].address, read_requests[0].data, read_requests[0].at_once};
      read_busy = 1'b1;
      resets = reset_count;
      response = KILLED;
      data = '0;
      if (!at_once) begin
        bench::cfg_edge();
        #(DRIVE_DELAY);
      end
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      address_done = 1'b0;
      waited = 0;
      while (!address_done && resets == reset_count) begin
        @(negedge core_clk);
        if (!cfg_clk_phase && !test_mode) begin
          continue;
        end
        address_ready = s_axi_arready;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        if (resets != reset_count) begin
          break;
        end
        if (address_ready) begin
          address_done = 1'b1;
          s_axi_arvalid = 1'b0;
        end
        waited++;
        if (waited > axi_limit) begin
          fail($sformatf("AXI read of %04h not accepted in %0d cfg_clk cycles", address, axi_limit));
          bench::finish_bench();
          break;
        end
      end
      waited = 0;
      while (address_done && resets == reset_count) begin
        @(negedge core_clk);
        if (!cfg_clk_phase && !test_mode) begin
          continue;
        end
        if (s_axi_rvalid) begin
          response = s_axi_rresp;
          data = s_axi_rdata;
          @(posedge core_clk);
          #(DRIVE_DELAY);
          s_axi_rready = 1'b0;
          break;
        end
        @(posedge core_clk);
        waited++;
        if (waited > axi_limit) begin
          fail($sformatf("AXI read of %04h: no response in %0d cfg_clk cycles", address, axi_limit));
          bench::finish_bench();
          break;
        end
      end
      if (resets != reset_count) begin
        response = KILLED;
      end
      read_results[read_completed] = response;
      read_values[read_completed] = data;
      void'(read_requests.pop_front());
      read_busy = 1'b0;
      read_completed++;
    end
  end

  // handshakes during reset and responses with nothing outstanding
  // the handshake outputs are judged only from the first core_clk edge after rst_n falls, since a core_clk
  // register holds them low
  always begin
    @(posedge core_clk or posedge rst_n);
    reset_clocked = !rst_n;
  end

  always begin
    @(negedge core_clk);
    if (chip_seen_reset) begin
      if (!rst_n && reset_clocked) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || vec_tready) begin
          fail($sformatf("handshake high while rst_n is low: awready %b wready %b arready %b bvalid %b rvalid %b tready %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, vec_tready));
        end
      end else if (cfg_clk_phase || test_mode) begin
        if (s_axi_bvalid && !write_busy) begin
          fail("write response without a write");
        end
        if (s_axi_rvalid && !read_busy) begin
          fail("read response without a read");
        end
      end
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_cycles <= 0;
    end else begin
      phase_previous <= cfg_clk_phase;
      if (phase_cycles < 8) begin
        phase_cycles <= phase_cycles + 1;
      end else if (cfg_clk_phase == phase_previous) begin
        fail("cfg_clk_phase did not alternate");
      end
    end
  end

  always begin
    @(negedge core_clk);
    ready_seen = vec_tready;
  end

  always begin
    @(posedge core_clk);
    #(DRIVE_DELAY);
    if (vec_tvalid && ready_seen && rst_n) begin
      memory_write(int'(vec_tdest), int'(load_pointer[vec_tdest]), vec_tdata);
      beat_taken_ns[vec_tdest] = $realtime;
      beats_accepted[vec_tdest]++;
      load_pointer[vec_tdest] = vec_tlast ? load_addr_reg[vec_tdest] : load_pointer[vec_tdest] + 1'b1;
      void'(stream_queue.pop_front());
    end
    if (stream_queue.size() > 0) begin
      vec_tvalid = 1'b1;
      vec_tdata = stream_queue[0].data;
      vec_tdest = stream_queue[0].dest;
      vec_tlast = stream_queue[0].last;
    end else begin
      vec_tvalid = 1'b0;
    end
  end

  initial begin
    real period;
    clocks_run = 1'b0;
    rst_n = 1'b1;
    reset_pin = 1'b1;
    test_mode = 1'b0;
    reset_count = 0;
    write_issued = 0;
    write_completed = 0;
    read_issued = 0;
    read_completed = 0;
    axi_limit = AXI_LIMIT;
    bounded_issued = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    vec_tdata = '0;
    vec_tvalid = 1'b0;
    vec_tlast = 1'b0;
    vec_tdest = '0;
    ready_seen = 1'b0;
    phase_previous = 1'b0;
    reset_clocked = 1'b0;
    stream_queue.delete();
    for (int k = 0; k < PORTS; k++) begin
      stop_request[k] = 1'b0;
      stop_cycles[k] = 0;
      stop_class[k] = 0;
      stop_measure[k] = 0;
      stop_release[k] = 1'b0;
      stop_align[k] = 1'b0;
      stopped[k] = 1'b0;
      beats_accepted[k] = 0;
      beat_taken_ns[k] = 0.0;
      armed[k] = 1'b0;
      freeze_watch[k] = 1'b0;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.0;
    end
    init(period);
    bench::reset_register_model();
    if (self_test() != 0) begin
      fail("reference model self test failed");
    end
    if (period <= 0.0) begin
      fail("no +period_ns for core_clk");
      bench::finish_bench();
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ 32'(seed);
    trace_axi = $test$plusargs("trace_axi");
    if (!$value$plusargs("dump=%d", dump_port)) begin
      dump_port = -1;
    end
    if (!$value$plusargs("dump_from=%f", dump_from_ns)) begin
      dump_from_ns = 0.0;
    end
    if (!$value$plusargs("dump_to=%f", dump_to_ns)) begin
      dump_to_ns = 1.0e9;
    end
    core_period_ns = period;
    core_high_ps = (int'(period * 1000.0) + 1) / 2;
    core_low_ps = int'(period * 1000.0) - core_high_ps;
    for (int k = 0; k < PORTS; k++) begin
      bench::set_clock(k, 1.0, 0.15 * k + 0.02 * (k % 2));
    end
    if (test_name.substr(0, 7) == "underrun") begin
      watchdog_cycles = UNDERRUN_WATCHDOG_CYCLES;
    end else if (test_name == "tablerun") begin
      watchdog_cycles = TABLERUN_WATCHDOG_CYCLES;
    end else if (test_name == "conflicts") begin
      watchdog_cycles = WATCHDOG_CYCLES + TABLERUN_WATCHDOG_CYCLES;
    end else begin
      watchdog_cycles = WATCHDOG_CYCLES;
    end
    bench_ready = 1'b1;

    bench::run(test_name);
    bench::core_cycles(200);
    bench::finish_bench();
  end

  // AXI handshakes at the pins, for diagnosis
  always @(negedge core_clk) begin
    if (trace_axi && cfg_clk_phase && (s_axi_awvalid || s_axi_wvalid || s_axi_bvalid || s_axi_arvalid
                                       || s_axi_rvalid)) begin
      $display("AXI %0.3f aw %b%b %04h w %b%b %08h b %b%b %0d ar %b%b %04h r %b%b %0d %08h", $realtime,
               s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_bvalid,
               s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready,
               s_axi_rresp, s_axi_rdata);
    end
  end

  initial begin
    wait (bench_ready);
    wait (errors > error_limit);
    bench::finish_bench();
  end

  initial begin
    wait (bench_ready);
    #(real'(watchdog_cycles) * core_period_ns);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    bench::finish_bench();
  end

endmodule
