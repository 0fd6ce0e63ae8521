module fmt_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off WIDTHTRUNC */

  import squilla_pkg::*;
  import squilla_model::*;

  localparam int PORT_CTRL = 'h000;
  localparam int SKIP_INTERVAL = 'h004;
  localparam int PORT_STATUS = 'h008;
  localparam int SOFT_RESET = 'h00C;
  localparam int IN_RESET = 0;
  localparam int CLOCK_STOPPED = 1;
  localparam int SOFT_RESET_BUSY = 2;
  localparam int UNDERRUN = STATUS_UNDERRUN;
  localparam int REQUEST_LIMIT = 2000;
  localparam int TRAIN_LIMIT = 400;
  localparam int RESTART_EDGES = 12;

  // A table access in a run without skips and with a full FIFO finds no free table cycle and is refused after
  // 8,192 port-clock cycles. The bench waits this long for cfg_ack, plus the crossing into the port and back.
  localparam int TABLE_WAIT_PORT_CYCLES = 12000;
  localparam int TABLE_WAIT_CORE_CYCLES = 64;

  // UNDERRUN reaches PORT_STATUS through a two-flop synchronizer, so a read may show the flag as it was this
  // many core cycles before the request
  localparam int SYNC_CYCLES = 4;

  // The port range of either grade runs from 100 MHz up to the core rate. A run may set its own port period
  // with +port_ns, which is fixed text in the plusargs while +period_ns follows the grade, so the bench refuses
  // a port period outside this range at the grade that it runs.
  localparam real PORT_SLOWEST_NS = 10.0;

  // a unit leaves the lanes at most about 20 port-clock cycles after the port takes it, so a run start or a gap
  // is placed in a window of 30 periods of the slowest port clock
  localparam real FLAG_LEAD_NS = 30.0 * PORT_SLOWEST_NS;

  // watchdogs and polls in core_clk cycles
  localparam int WATCHDOG_CYCLES = 23000;
  localparam int UNDERRUN_WATCHDOG_CYCLES = 230000;
  localparam int TABLERUN_WATCHDOG_CYCLES = 69000;
  localparam int SOFT_RESET_CYCLES = 230;

  // words of a drain run, enough to empty a full FIFO at one word in 65 cycles
  localparam int DRAIN_WORDS = 1300;

  // inputs change this long after the core_clk edge, as the top's link and request registers would
  localparam time DRIVE_DELAY = 1ns;

  typedef enum int {
    REG_NONE,
    REG_CTRL,
    REG_SKIP,
    REG_STATUS,
    REG_SOFT,
    REG_DESKEW,
    REG_ENTRY0,
    REG_ENTRY1
  } reg_kind_t;

  typedef enum int {
    LANE_OFF,
    LANE_WAIT,
    LANE_TRAIN,
    LANE_IDLE,
    LANE_RUN
  } lane_state_t;

  // clocks and reset
  logic core_clk;
  logic port_clk;
  logic rst_n;
  logic reset_pin;
  logic test_mode;
  int   core_high_ps;
  int   core_low_ps;
  int   port_high_ps;
  int   port_low_ps;
  real  run_port_ns;
  int   port_phase_ps;
  bit   port_running;
  int   port_edges;
  bit   bench_ready;
  bit   monitors_on;

  // dut
  logic        link_wake;
  logic        link_valid;
  logic [63:0] link_data;
  logic        link_last;
  logic        link_credit;
  logic        link_up;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_strb;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser_data;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser_mask;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  // run control
  string test_name;
  int    seed;
  int    errors;
  bit    finished;
  logic [31:0] random_state;
  int    reset_epoch;
  int    gap_most;
  int    request_limit;
  bit    burst_open;

  // the partition's registers as written
  logic [15:0] ctrl_model;
  logic [11:0] skip_model;
  int          deskew_model [LANES_PER_PORT];
  logic [31:0] staging_model;
  logic [39:0] table_model [LANES_PER_PORT][TABLE_DEPTH];
  bit          table_known [LANES_PER_PORT][TABLE_DEPTH];

  // request handshake, sampled mid-cycle
  logic        ack_seen;
  logic        err_seen;
  logic [31:0] rdata_seen;
  logic        req_before;
  logic        ack_before;
  logic        err_before;
  logic [31:0] rdata_before;
  logic [48:0] request_before;
  bit          handshake_armed;
  int          requests_done;
  int          refusals_seen;

  // credit link, the top's side
  bit          up_seen;
  bit          credit_seen;
  bit          up_fell;
  int          credits;
  int          credits_returned;
  bit          link_send;
  int          link_gap_percent;
  int          wake_cycles;
  logic [64:0] to_send [$];
  logic [64:0] sent [$];

  // lanes
  lane_state_t  lane_state [LANES_PER_PORT];
  logic [159:0] history_data [LANES_PER_PORT];
  logic [159:0] history_mask [LANES_PER_PORT];
  logic         lane_mode [LANES_PER_PORT];
  int           lane_wait [LANES_PER_PORT];
  logic         lane_rd [LANES_PER_PORT];
  logic [15:0]  lane_scrambler16 [LANES_PER_PORT];
  logic [22:0]  lane_scrambler23 [LANES_PER_PORT];
  int           lane_train_total [LANES_PER_PORT];
  int           lane_train_done [LANES_PER_PORT];
  int           lane_unit [LANES_PER_PORT];
  int           lane_next [LANES_PER_PORT];
  int           lane_trainings [LANES_PER_PORT];
  logic [129:0] block_data [LANES_PER_PORT];
  logic [129:0] block_mask [LANES_PER_PORT];
  int           block_bits [LANES_PER_PORT];
  bit           restart_watch;
  int           restart_edge [LANES_PER_PORT];
  int           words_checked;
  int           skips_checked;

  // UNDERRUN as the lanes show it
  underrun_flag flag;
  int           lane_runs [LANES_PER_PORT];
  int           flag_runs;
  int           flag_gap_run;
  real          last_sent_ns;
  real          stop_from_ns;
  bit           link_hold;
  int           pace_period;
  int           pace_group;
  int           pace_phase;
  int           pace_delay;
  int           pace_cycle;
  int           burst_first;
  int           blocks_checked;
  int           sets_checked;
  string        read_context;

  // rst_n is passed on by a process of its own, as in the top's bench, where the simulator folded rst_n and
  // test_mode of the reset bypass muxes into a constant at time 0
  always begin
    @(rst_n);
    reset_pin = rst_n;
  end

  fmt_port dut (
    .core_clk(core_clk),
    .port_clk(port_clk),
    .rst_n(reset_pin),
    .link_wake(link_wake),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_last(link_last),
    .link_credit(link_credit),
    .link_up(link_up),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_strb(cfg_strb),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .ser_data(ser_data),
    .ser_mask(ser_mask),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in({PORT_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // reporting

  function automatic void fail(input string text);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    void'(flag.judge(1.0e18));
    foreach (flag.faults[i]) begin
      fail(flag.faults[i]);
    end
    $display("NOTE UNDERRUN: %0d reads judged, %0d runs with a gap", flag.judged, flag.gaps);
    $display("NOTE requests %0d (%0d refused), training sets %0d, words %0d, skips %0d, blocks %0d, errors %0d",
             requests_done, refusals_seen, sets_checked, words_checked, skips_checked, blocks_checked, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (bench_ready);
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // a stopped port clock stays low and restarts with a rising edge
  initial begin
    port_clk = 1'b0;
    wait (bench_ready);
    #(port_phase_ps * 1ps);
    forever begin
      if (!port_running) begin
        wait (port_running);
      end
      port_clk = 1'b1;
      port_edges++;
      #(port_high_ps * 1ps);
      port_clk = 1'b0;
      #(port_low_ps * 1ps);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // register map

  function automatic reg_kind_t decode(input int address, output int l, output int e);
    int word;
    word = address & 'hFFC;
    l = 0;
    e = 0;
    if (word >= 'h800) begin
      l = (word - 'h800) / 'h200;
      e = ((word - 'h800) % 'h200) / 8;
      return (word % 8 == 0) ? REG_ENTRY0 : REG_ENTRY1;
    end
    case (word)
      PORT_CTRL: return REG_CTRL;
      SKIP_INTERVAL: return REG_SKIP;
      PORT_STATUS: return REG_STATUS;
      SOFT_RESET: return REG_SOFT;
      'h010, 'h020, 'h030, 'h040: begin
        l = word / 'h10 - 1;
        return REG_DESKEW;
      end
      default: return REG_NONE;
    endcase
  endfunction

  function automatic int deskew_addr(input int l);
    return 'h010 + 'h010 * l;
  endfunction

  function automatic int entry_addr(input int l, input int e, input int word);
    return 'h800 + 'h200 * l + 8 * e + 4 * word;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  function automatic void reset_models();
    ctrl_model = 16'h1002;
    skip_model = 12'h127;
    staging_model = '0;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      deskew_model[l] = 0;
      for (int e = 0; e < TABLE_DEPTH; e++) begin
        table_known[l][e] = 1'b0;
      end
    end
  endfunction

  function automatic void model_write(input reg_kind_t kind, input int l, input int e, input logic [31:0] data,
                                      input logic [3:0] strobe);
    logic [31:0] merged;
    case (kind)
      REG_CTRL: begin
        merged = merge(32'(ctrl_model), data, strobe) & 32'hFF03;
        ctrl_model = merged[15:0];
      end
      REG_SKIP: begin
        merged = merge(32'(skip_model), data, strobe);
        skip_model = merged[11:0];
      end
      REG_DESKEW: begin
        merged = merge(32'(deskew_model[l]), data, strobe);
        deskew_model[l] = (merged[6:0] > 7'd79) ? 79 : int'(merged[6:0]);
      end
      REG_ENTRY0: staging_model = data;
      REG_ENTRY1: begin
        table_model[l][e] = {data[7:0], staging_model};
        table_known[l][e] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // request handshake, the top's side
  // The requester drops cfg_req in the cycle after it sees cfg_ack and then scrambles the request fields, so a
  // partition that takes a field after the handshake reads garbage.

  task automatic request(input logic write, input int address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic err, output logic [31:0] rdata, output bit answered);
    int waited;
    int epoch;
    epoch = reset_epoch;
    answered = 1'b0;
    err = 1'b0;
    rdata = '0;
    repeat (random_below(gap_most + 1)) @(posedge core_clk);
    do begin
      @(posedge core_clk);
    end while (ack_seen && reset_epoch == epoch);
    #(DRIVE_DELAY);
    if (reset_epoch != epoch || !rst_n) begin
      return;
    end
    cfg_write = write;
    cfg_addr = 12'(address);
    cfg_wdata = write ? data : random32();
    cfg_strb = write ? strobe : 4'(random32());
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!ack_seen && waited < request_limit && reset_epoch == epoch);
    if (reset_epoch != epoch) begin
      return;
    end
    if (!ack_seen) begin
      fail($sformatf("%s of local %03h: no cfg_ack in %0d core cycles", write ? "write" : "read", address,
                     request_limit));
      finish_bench();
    end
    err = err_seen;
    rdata = rdata_seen;
    answered = 1'b1;
    #(DRIVE_DELAY);
    cfg_req = 1'b0;
    cfg_write = 1'(random32());
    cfg_addr = 12'(random32());
    cfg_wdata = random32();
    cfg_strb = 4'(random32());
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (ack_seen && waited < REQUEST_LIMIT && reset_epoch == epoch);
    // rst_n during the handshake clears whatever the request wrote
    if (reset_epoch != epoch) begin
      answered = 1'b0;
      return;
    end
    if (ack_seen) begin
      fail($sformatf("cfg_ack still high %0d core cycles after cfg_req fell", REQUEST_LIMIT));
      finish_bench();
    end
    requests_done++;
    if (err) begin
      refusals_seen++;
    end
  endtask

  // four-phase rules of the interface manual, judged at each falling core_clk edge on what the partition takes
  // at the next rising edge and on what it launched at the last one
  always @(negedge core_clk) begin
    if (monitors_on) begin
      if (!rst_n) begin
        assert (!cfg_ack && !cfg_err && cfg_rdata == '0)
          else $error("request answer not cleared while rst_n is low: ack %b err %b rdata %08h", cfg_ack, cfg_err,
                      cfg_rdata);
        handshake_armed = 1'b0;
      end else begin
        if (handshake_armed) begin
          if (cfg_ack && !ack_before) begin
            assert (req_before && cfg_req) else $error("cfg_ack rose without a request");
            assert (!$isunknown(cfg_err)) else $error("cfg_err unknown with cfg_ack");
          end
          if (!cfg_ack && ack_before) begin
            assert (!req_before) else $error("cfg_ack fell while cfg_req was still high");
          end
          if (cfg_ack && ack_before) begin
            assert (cfg_err === err_before && cfg_rdata === rdata_before)
              else $error("answer changed while cfg_ack was high: err %b rdata %08h, then err %b rdata %08h",
                          err_before, rdata_before, cfg_err, cfg_rdata);
          end
          if (cfg_req && !req_before) begin
            assert (!ack_before) else $error("cfg_req rose while cfg_ack was still high");
          end
          if (!cfg_req && req_before) begin
            assert (ack_before) else $error("cfg_req fell before cfg_ack was seen");
          end
          if (cfg_req && req_before) begin
            assert ({cfg_write, cfg_addr, cfg_wdata, cfg_strb} === request_before)
              else $error("request fields changed while cfg_req was high");
          end
        end
        handshake_armed = 1'b1;
      end
    end
    req_before = cfg_req;
    ack_before = cfg_ack;
    err_before = cfg_err;
    rdata_before = cfg_rdata;
    request_before = {cfg_write, cfg_addr, cfg_wdata, cfg_strb};
    ack_seen = cfg_ack;
    err_seen = cfg_err;
    rdata_seen = cfg_rdata;
  end

  // register access with checks

  task automatic port_write(input int address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input bit refused = 1'b0);
    reg_kind_t kind;
    int l;
    int e;
    logic err;
    logic [31:0] rdata;
    bit answered;
    kind = decode(address, l, e);
    if (kind == REG_NONE) begin
      refused = 1'b1;
    end
    request(1'b1, address, data, strobe, err, rdata, answered);
    if (!answered) begin
      return;
    end
    if (err !== refused) begin
      fail($sformatf("write %08h (strobes %b) to local %03h: cfg_err %b, expected %b", data, strobe, address, err,
                     refused));
    end
    if (!err) begin
      model_write(kind, l, e, data, strobe);
    end
  endtask

  task automatic port_read(input int address, output logic [31:0] data, input bit refused = 1'b0);
    reg_kind_t kind;
    int l;
    int e;
    logic err;
    bit answered;
    logic [31:0] expected;
    logic [31:0] defined;
    real issued;
    kind = decode(address, l, e);
    if (kind == REG_NONE) begin
      refused = 1'b1;
    end
    issued = $realtime;
    request(1'b0, address, '0, 4'h0, err, data, answered);
    if (!answered) begin
      return;
    end
    if (kind == REG_STATUS && !err) begin
      flag.read_seen(issued - SYNC_CYCLES * core_period_ns(), $realtime, data[UNDERRUN],
                     {"PORT_STATUS", read_context});
    end
    if (err !== refused) begin
      fail($sformatf("read of local %03h: cfg_err %b, expected %b", address, err, refused));
      return;
    end
    if (err) begin
      return;
    end
    expected = '0;
    defined = '0;
    case (kind)
      REG_CTRL: begin
        expected = 32'(ctrl_model);
        defined = 32'hFF03;
      end
      REG_SKIP: begin
        expected = 32'(skip_model);
        defined = 32'hFFF;
      end
      REG_DESKEW: begin
        expected = 32'(deskew_model[l]);
        defined = 32'h7F;
      end
      REG_ENTRY0: begin
        expected = table_model[l][e][31:0];
        defined = table_known[l][e] ? 32'hFFFF_FFFF : '0;
      end
      REG_ENTRY1: begin
        expected = 32'(table_model[l][e][39:32]);
        defined = table_known[l][e] ? 32'hFF : '0;
      end
      default: ;
    endcase
    if ((data & defined) !== (expected & defined)) begin
      fail($sformatf("read of local %03h returned %08h, expected %08h in bits %08h", address, data, expected,
                     defined));
    end
  endtask

  task automatic read_status(output logic [3:0] status);
    logic [31:0] data;
    port_read(PORT_STATUS, data);
    status = data[3:0];
  endtask

  task automatic check_registers();
    logic [31:0] data;
    port_read(PORT_CTRL, data);
    port_read(SKIP_INTERVAL, data);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      port_read(deskew_addr(l), data);
    end
  endtask

  task automatic entry_write(input int l, input int e, input logic [39:0] value);
    port_write(entry_addr(l, e, 0), value[31:0], 4'(random32()));
    port_write(entry_addr(l, e, 1), {24'(random32()), value[39:32]}, 4'(random32()));
  endtask

  task automatic entry_check(input int l, input int e);
    logic [31:0] data;
    port_read(entry_addr(l, e, 0), data);
    port_read(entry_addr(l, e, 1), data);
  endtask

  // credit link, the top's side

  always @(negedge core_clk) begin
    if (monitors_on && rst_n) begin
      assert (!$isunknown({link_up, link_credit, cfg_ack})) else $error("link_up, link_credit or cfg_ack unknown");
      assert (link_up || !link_credit) else $error("link_credit high while link_up is low");
      if (up_seen && !link_up) begin
        up_fell = 1'b1;
      end
    end
    up_seen = link_up;
    credit_seen = link_credit;
  end

  always @(negedge rst_n) begin
    if (monitors_on) begin
      #(0.5ns);
      assert (!link_up && !link_credit && !cfg_ack && ser_data == '0 && ser_mask == '0)
        else $error("outputs not cleared as rst_n asserts: link_up %b link_credit %b cfg_ack %b ser_mask %040h",
                    link_up, link_credit, cfg_ack, ser_mask);
    end
  end

  always begin
    @(posedge core_clk);
    #(DRIVE_DELAY);
    link_valid = 1'b0;
    link_last = 1'(random32());
    link_data = {random32(), random32()};
    if (!rst_n || !up_seen) begin
      credits = 0;
      credits_returned = 0;
    end else begin
      if (credit_seen) begin
        credits++;
        credits_returned++;
      end
      assert (credits <= LINK_CREDITS) else $error("the partition returned more than %0d credits", LINK_CREDITS);
    end
    wake_cycles = link_wake ? wake_cycles + 1 : 0;
    pace_cycle++;
    if (rst_n && link_send && !link_hold && link_wake && wake_cycles > 4 && credits > 0 && to_send.size() > 0
        && random_below(100) >= link_gap_percent && pace_allows()) begin
      link_valid = 1'b1;
      link_data = to_send[0][63:0];
      link_last = to_send[0][64];
      if (link_last) begin
        last_sent_ns = $realtime;
      end
      if (sent.size() == burst_first) begin
        pace_cycle = 0;
      end
      sent.push_back(to_send.pop_front());
      credits--;
    end
  end

  // after the first word of a burst and a pause of pace_delay cycles, a paced link sends only in the first
  // pace_group cycles of every pace_period, counted from the first word and shifted by pace_phase
  function automatic bit pace_allows();
    if (pace_period == 0 || sent.size() == burst_first) begin
      return 1'b1;
    end
    if (pace_cycle <= pace_delay) begin
      return 1'b0;
    end
    return (pace_cycle + pace_period - pace_phase) % pace_period < pace_group;
  endfunction

  task automatic wait_link_up(input int limit = 300);
    int waited;
    waited = 0;
    while (!(up_seen && credits == LINK_CREDITS) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!up_seen) begin
      fail($sformatf("link_up not high %0d core cycles after the reset", limit));
    end else if (credits != LINK_CREDITS) begin
      fail($sformatf("%0d credits after link_up, expected %0d", credits, LINK_CREDITS));
    end
    core_cycles(8);
    if (credits != LINK_CREDITS) begin
      fail($sformatf("%0d credits after link_up settled, expected %0d", credits, LINK_CREDITS));
    end
  endtask

  // stimulus

  function automatic logic [39:0] random_entry(input logic mode);
    logic [31:0] payload;
    logic [3:0] control;
    logic [3:0] drive;
    logic [7:0] controls [12];
    controls = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    payload = random32();
    control = '0;
    for (int i = 0; i < 4; i++) begin
      case (random_below(5))
        0: begin
          payload[8*i +: 8] = controls[random_below(12)];
          control[i] = 1'b1;
        end
        1: control[i] = 1'b1;
        default: ;
      endcase
    end
    drive = 4'(random32());
    if (drive == 4'h0) begin
      drive = 4'hA;
    end
    // a 128b/130b unit of zeros with its mask low would read as an idle unit
    if (mode == MODE_128B130B && (payload == '0 || payload == '1)) begin
      payload = 32'h5A0F_1234;
    end
    return {drive, control, payload};
  endfunction

  task automatic load_tables(input int entries);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      for (int e = 0; e < entries; e++) begin
        entry_write(l, e, random_entry(ctrl_model[0]));
      end
    end
  endtask

  function automatic logic [63:0] random_vector(input int entries, input int mask_off_percent,
                                                input int invert_percent);
    logic [63:0] vector;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      vector[16*l +: 16] = {8'(random32()), 1'b0, 1'b0, 6'(random_below(entries))};
      vector[16*l + 6] = random_below(100) < mask_off_percent;
      vector[16*l + 7] = random_below(100) < invert_percent;
    end
    return vector;
  endfunction

  // words go out as credits allow, with link_wake from 4 cycles before the first until after the last
  task automatic send_burst(input int count, input int entries, input int gap_percent);
    int waited;
    burst_first = sent.size();
    for (int i = 0; i < count; i++) begin
      to_send.push_back({1'(i == count - 1), random_vector(entries, 15, 15)});
    end
    link_gap_percent = gap_percent;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    link_wake = 1'b1;
    link_send = 1'b1;
    waited = 0;
    while (to_send.size() > 0 && waited < 40 * count + 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (to_send.size() > 0) begin
      fail($sformatf("%0d of %0d words still unsent: %0d credits", to_send.size(), count, credits));
      to_send.delete();
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    link_send = 1'b0;
    link_wake = 1'b0;
  endtask

  // every word sent has left on every lane, and its credit has come back
  task automatic wait_drained(input int limit = 1500);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = 1'b1;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        if (lane_state[l] != LANE_OFF && (lane_next[l] < sent.size() || lane_state[l] != LANE_IDLE)) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < limit);
    if (!done) begin
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        fail($sformatf("lane %0d: %0d of %0d words sent out after %0d core cycles (state %s)", l, lane_next[l],
                       sent.size(), limit, lane_state[l].name()));
      end
    end
    core_cycles(40);
    if (credits != LINK_CREDITS) begin
      fail($sformatf("%0d credits back after the FIFO drained, expected %0d", credits, LINK_CREDITS));
    end
  endtask

  // UNDERRUN

  function automatic real core_period_ns();
    return real'(core_high_ps + core_low_ps) / 1000.0;
  endfunction

  // takes effect from the next edge of the port clock
  function automatic void set_port_clock(input real ns);
    port_high_ps = (int'(ns * 1000.0) + 1) / 2;
    port_low_ps = int'(ns * 1000.0) - port_high_ps;
  endfunction

  function automatic void flag_run_started(input int l);
    lane_runs[l]++;
    if (lane_runs[l] > flag_runs) begin
      flag_runs = lane_runs[l];
      flag.run_started($realtime);
    end
  endfunction

  function automatic void flag_gap(input int l);
    if (lane_runs[l] == flag_runs && flag_gap_run != flag_runs) begin
      flag_gap_run = flag_runs;
      flag.gap_seen($realtime);
    end
  endfunction

  // A stop of 32 core cycles or more restarts the port, one of 13 to 31 may, and a shorter one is a pause. The
  // reset lands somewhere between the stop and the first cycles of the returning clock.
  function automatic void flag_stop_ended();
    real cycles;
    cycles = ($realtime - stop_from_ns) / core_period_ns();
    if (cycles > 12.0) begin
      flag.reset_window(stop_from_ns, $realtime + 40.0 * core_period_ns(), cycles >= 32.0);
    end
  endfunction

  // lanes

  function automatic int lane_width(input int l);
    return (lane_mode[l] == MODE_128B130B) ? 32 : 40;
  endfunction

  function automatic bit skip_due(input int l);
    return skip_model >= 2 && (lane_unit[l] % int'(skip_model)) == 0;
  endfunction

  function automatic void lane_fault(input int l, input string text);
    fail($sformatf("lane %0d: %s", l, text));
    lane_state[l] = LANE_OFF;
  endfunction

  // a port reset: zeros, then TRAIN_COUNT training ordered sets in the coding that PORT_CTRL holds
  function automatic void lanes_expect_reset();
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane_runs[l] = flag_runs;
      lane_state[l] = LANE_WAIT;
      lane_mode[l] = ctrl_model[0];
      lane_wait[l] = 0;
      lane_rd[l] = 1'b0;
      lane_scrambler16[l] = SCRAMBLER16_SEED;
      lane_scrambler23[l] = SCRAMBLER23_SEED;
      lane_train_total[l] = (ctrl_model[15:8] == 8'd0) ? 1 : int'(ctrl_model[15:8]);
      lane_train_done[l] = 0;
      lane_next[l] = sent.size();
      block_bits[l] = 0;
      history_data[l] = '0;
      history_mask[l] = '0;
    end
  endfunction

  function automatic logic [63:0] next_vector(input int l, output logic last, output bit due);
    due = lane_next[l] < sent.size();
    if (!due) begin
      last = 1'b0;
      return '0;
    end
    last = sent[lane_next[l]][64];
    return sent[lane_next[l]][63:0];
  endfunction

  function automatic void run_word_8b10b(input int l, input logic [39:0] data, input logic [39:0] mask);
    word_8b10b_t expected;
    logic [63:0] vector;
    logic [15:0] field;
    logic last;
    bit due;
    lane_unit[l]++;
    if (skip_due(l)) begin
      expected = encode_symbols_8b10b(SKIP_BYTES_8B10B, SKIP_CONTROL_8B10B, lane_rd[l]);
      if (data !== expected.data || mask !== '1) begin
        lane_fault(l, $sformatf("unit %0d of the run should be a skip ordered set %010h, got %010h mask %010h",
                                lane_unit[l], expected.data, data, mask));
        return;
      end
      lane_rd[l] = expected.rd;
      skips_checked++;
      return;
    end
    if (data == '0 && mask == '0) begin
      flag_gap(l);
      return;
    end
    vector = next_vector(l, last, due);
    if (!due) begin
      lane_fault(l, $sformatf("word %010h mask %010h at unit %0d with no vector word sent", data, mask,
                              lane_unit[l]));
      return;
    end
    field = vector[16*l +: 16];
    expected = data_word_8b10b(field[6], field[7], table_model[l][field[5:0]], ctrl_model[1], lane_rd[l],
                               lane_scrambler16[l]);
    if (data !== expected.data || mask !== expected.mask) begin
      lane_fault(l, $sformatf("vector word %0d (field %04h) at unit %0d: expected %010h mask %010h, got %010h mask %010h",
                              lane_next[l], field, lane_unit[l], expected.data, expected.mask, data, mask));
      return;
    end
    lane_rd[l] = expected.rd;
    lane_scrambler16[l] = expected.scrambler;
    lane_next[l]++;
    words_checked++;
    if (last) begin
      lane_state[l] = LANE_IDLE;
    end
  endfunction

  function automatic void word_8b10b(input int l, input logic [39:0] data, input logic [39:0] mask);
    word_8b10b_t expected;
    int t;
    case (lane_state[l])
      LANE_WAIT, LANE_TRAIN: begin
        if (lane_state[l] == LANE_WAIT) begin
          if (data == '0 && mask == '0) begin
            return;
          end
          lane_state[l] = LANE_TRAIN;
        end
        t = lane_train_done[l];
        expected = encode_symbols_8b10b(train_bytes_8b10b(t), train_control_8b10b(t), lane_rd[l]);
        if (data !== expected.data || mask !== '1) begin
          lane_fault(l, $sformatf("training word %0d of %0d: expected %010h with its mask high, got %010h mask %010h",
                                  t, 4 * lane_train_total[l], expected.data, data, mask));
          return;
        end
        lane_rd[l] = expected.rd;
        lane_train_done[l]++;
        if (lane_train_done[l] % 4 == 0) begin
          sets_checked++;
        end
        if (lane_train_done[l] == 4 * lane_train_total[l]) begin
          lane_state[l] = LANE_IDLE;
          lane_trainings[l]++;
        end
      end
      LANE_IDLE: begin
        if (data == '0 && mask == '0) begin
          return;
        end
        lane_state[l] = LANE_RUN;
        lane_unit[l] = 0;
        flag_run_started(l);
        run_word_8b10b(l, data, mask);
      end
      LANE_RUN: run_word_8b10b(l, data, mask);
      default: ;
    endcase
  endfunction

  function automatic void run_block(input int l);
    block_t os;
    logic [63:0] vector;
    logic [15:0] field;
    logic [31:0] data;
    logic [31:0] mask;
    unit_128b_t expected;
    logic last;
    bit due;
    bit ended;
    lane_unit[l]++;
    if (skip_due(l)) begin
      os = ordered_set_block(1'b0);
      if (block_data[l] !== os.data || block_mask[l] !== os.mask) begin
        lane_fault(l, $sformatf("block %0d of the run should be a skip ordered set, got %033h mask %033h",
                                lane_unit[l], block_data[l], block_mask[l]));
        return;
      end
      skips_checked++;
      return;
    end
    if (block_data[l] == '0 && block_mask[l] == '0) begin
      flag_gap(l);
      return;
    end
    if (block_data[l][1:0] !== 2'b10 || block_mask[l][1:0] !== 2'b11) begin
      lane_fault(l, $sformatf("block %0d of the run has header %b mask %b, expected a driven data header 0 1",
                              lane_unit[l], block_data[l][1:0], block_mask[l][1:0]));
      return;
    end
    ended = 1'b0;
    for (int u = 0; u < 4; u++) begin
      data = block_unit(block_data[l], u);
      mask = block_unit(block_mask[l], u);
      if (ended || (u > 0 && data == '0 && mask == '0)) begin
        if (!ended) begin
          flag_gap(l);
        end
        if (data !== '0 || mask !== '0) begin
          lane_fault(l, $sformatf("unit %0d of block %0d after the last word is %08h mask %08h, not idle", u,
                                  lane_unit[l], data, mask));
          return;
        end
        continue;
      end
      vector = next_vector(l, last, due);
      if (!due) begin
        lane_fault(l, $sformatf("unit %0d of block %0d is %08h mask %08h with no vector word sent", u,
                                lane_unit[l], data, mask));
        return;
      end
      field = vector[16*l +: 16];
      expected = data_unit_128b(field[6], field[7], table_model[l][field[5:0]], ctrl_model[1],
                                lane_scrambler23[l]);
      if (data !== expected.data || mask !== expected.mask) begin
        lane_fault(l, $sformatf("vector word %0d (field %04h) in unit %0d of block %0d: expected %08h mask %08h, got %08h mask %08h",
                                lane_next[l], field, u, lane_unit[l], expected.data, expected.mask, data, mask));
        return;
      end
      lane_scrambler23[l] = expected.scrambler;
      lane_next[l]++;
      words_checked++;
      ended = last;
    end
    blocks_checked++;
    if (ended) begin
      lane_state[l] = LANE_IDLE;
    end
  endfunction

  function automatic void bit_128b(input int l, input logic data, input logic mask);
    block_t os;
    case (lane_state[l])
      LANE_TRAIN, LANE_RUN: begin
        block_data[l][block_bits[l]] = data;
        block_mask[l][block_bits[l]] = mask;
        block_bits[l]++;
        if (block_bits[l] < 130) begin
          return;
        end
        block_bits[l] = 0;
        if (lane_state[l] == LANE_RUN) begin
          run_block(l);
          return;
        end
        os = ordered_set_block(1'b1);
        if (block_data[l] !== os.data || block_mask[l] !== os.mask) begin
          lane_fault(l, $sformatf("training block %0d of %0d is %033h mask %033h", lane_train_done[l],
                                  lane_train_total[l], block_data[l], block_mask[l]));
          return;
        end
        lane_train_done[l]++;
        sets_checked++;
        if (lane_train_done[l] == lane_train_total[l]) begin
          lane_state[l] = LANE_IDLE;
          lane_trainings[l]++;
        end
      end
      LANE_IDLE: begin
        // the first driven bit after electrical idle is the H0 of a block
        if (mask === 1'b1) begin
          lane_state[l] = LANE_RUN;
          lane_unit[l] = 0;
          flag_run_started(l);
          block_data[l][0] = data;
          block_mask[l][0] = mask;
          block_bits[l] = 1;
        end else if (data !== 1'b0 || mask !== 1'b0) begin
          lane_fault(l, $sformatf("bit %b with mask %b in electrical idle", data, mask));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void word_128b(input int l, input logic [31:0] data, input logic [31:0] mask);
    if (lane_state[l] == LANE_WAIT) begin
      if (data == '0 && mask == '0) begin
        return;
      end
      lane_state[l] = LANE_TRAIN;
      block_bits[l] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      if (lane_state[l] == LANE_OFF) begin
        return;
      end
      bit_128b(l, data[i], mask[i]);
    end
  endfunction

  // Each output word is kept with the three before it, and the lane's own stream is read back from them with
  // the deskew that the bench wrote: bit j of stream word m is output bit W m + j + D.
  function automatic void lanes_sample();
    logic [39:0] data;
    logic [39:0] mask;
    logic [39:0] stream_data;
    logic [39:0] stream_mask;
    int width;
    int offset;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      data = ser_data[40*l +: 40];
      mask = ser_mask[40*l +: 40];
      if (restart_watch && restart_edge[l] < 0 && (mask == '1 || (lane_width(l) == 32 && mask[31:0] == '1))) begin
        restart_edge[l] = port_edges;
      end
      if (lane_state[l] == LANE_OFF) begin
        continue;
      end
      width = lane_width(l);
      if ($isunknown({data, mask})) begin
        lane_fault(l, $sformatf("unknown bits in %010h mask %010h", data, mask));
        continue;
      end
      if (width == 32 && (data[39:32] !== '0 || mask[39:32] !== '0)) begin
        lane_fault(l, $sformatf("bits 39:32 of a 128b/130b word are %02h mask %02h", data[39:32], mask[39:32]));
        continue;
      end
      history_data[l] = (history_data[l] >> width) | (160'(data) << (3 * width));
      history_mask[l] = (history_mask[l] >> width) | (160'(mask) << (3 * width));
      offset = 3 * width + deskew_model[l] - width * ((deskew_model[l] + width - 1) / width);
      stream_data = history_data[l][offset +: 40];
      stream_mask = history_mask[l][offset +: 40];
      if (lane_state[l] == LANE_WAIT) begin
        lane_wait[l]++;
        if (lane_wait[l] > TRAIN_LIMIT) begin
          lane_fault(l, $sformatf("no training word in %0d port-clock cycles after the port reset", TRAIN_LIMIT));
          continue;
        end
      end
      if (width == 40) begin
        word_8b10b(l, stream_data, stream_mask);
      end else begin
        word_128b(l, stream_data[31:0], stream_mask[31:0]);
      end
    end
  endfunction

  always @(negedge port_clk) begin
    if (bench_ready && !finished && rst_n) begin
      lanes_sample();
    end
  end

  task automatic wait_trained(input int limit = 3000);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = 1'b1;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        if (lane_state[l] == LANE_WAIT || lane_state[l] == LANE_TRAIN) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < limit);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane_state[l] != LANE_IDLE) begin
        fail($sformatf("lane %0d not trained within %0d core cycles: state %s, %0d training units of %0d", l,
                       limit, lane_state[l].name(), lane_train_done[l], lane_train_total[l]));
      end
    end
  endtask

  // resets

  // rst_n is asynchronous, so it moves away from both edges of core_clk
  task automatic reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period_ns() / 4.0 * 1ns);
    rst_n = 1'b0;
    monitors_on = 1'b1;
    reset_epoch++;
    flag.reset_window($realtime, $realtime, 1'b1);
    cfg_req = 1'b0;
    link_wake = 1'b0;
    link_send = 1'b0;
    to_send.delete();
    sent.delete();
    reset_models();
    lanes_expect_reset();
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns() / 4.0 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic chip_reset(input int cycles = 10);
    reset_pulse(cycles);
    wait_link_up();
    wait_trained();
  endtask

  // SOFT_RESET of a port in electrical idle
  task automatic soft_reset();
    logic [3:0] status;
    bit busy_seen;
    int polls;
    real soft_from;
    lanes_expect_reset();
    staging_model = '0;
    up_fell = 1'b0;
    soft_from = $realtime;
    port_write(SOFT_RESET, 32'd1, 4'(random32()) | 4'h1);
    busy_seen = 1'b0;
    polls = 0;
    do begin
      read_status(status);
      busy_seen |= status[SOFT_RESET_BUSY];
      polls++;
    end while (status[SOFT_RESET_BUSY] && polls < 60);
    flag.reset_window(soft_from, $realtime, 1'b1);
    if (!status[SOFT_RESET_BUSY] && status[UNDERRUN]) begin
      fail($sformatf("PORT_STATUS %04b once SOFT_RESET_BUSY has cleared, UNDERRUN still set", status));
    end
    if (!busy_seen) begin
      fail("SOFT_RESET_BUSY never read high after SOFT_RESET");
    end
    if (status[SOFT_RESET_BUSY]) begin
      fail($sformatf("SOFT_RESET_BUSY still high after %0d reads", polls));
    end
    wait_link_up();
    if (!up_fell) begin
      fail("link_up did not fall at SOFT_RESET");
    end
    wait_trained();
    read_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("PORT_STATUS %04b after SOFT_RESET completed, expected 0000", status));
    end
  endtask

  task automatic setup_port(input logic mode, input logic scramble, input int train, input int skip,
                            input int d0, input int d1, input int d2, input int d3);
    port_write(PORT_CTRL, {16'(random32()), 8'(train), 6'(random32()), scramble, mode});
    port_write(SKIP_INTERVAL, {20'(random32()), 12'(skip)}, 4'h3);
    port_write(deskew_addr(0), 32'(d0));
    port_write(deskew_addr(1), 32'(d1));
    port_write(deskew_addr(2), 32'(d2));
    port_write(deskew_addr(3), 32'(d3));
    soft_reset();
    check_registers();
  endtask

  // port clock stops, held low from a falling edge
  task automatic stop_port_clock();
    @(negedge port_clk);
    port_running = 1'b0;
    stop_from_ns = $realtime;
  endtask

  task automatic restart_port_clock(input bit measure);
    if (measure) begin
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        restart_edge[l] = -1;
      end
      port_edges = 0;
      restart_watch = 1'b1;
    end
    flag_stop_ended();
    port_running = 1'b1;
  endtask

  // tests

  task automatic test_registers();
    logic [31:0] data;
    logic [3:0] status;
    logic [39:0] value;
    int address;
    int refused [10] = '{'h014, 'h018, 'h01C, 'h050, 'h060, 'h0F0, 'h100, 'h400, 'h7FC, 'h44C};

    note("reset values");
    check_registers();
    read_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("PORT_STATUS %04b after rst_n, expected 0000", status));
    end

    note("lane configuration registers with strobes");
    for (int i = 0; i < 24; i++) begin
      case (random_below(3))
        0: address = PORT_CTRL;
        1: address = SKIP_INTERVAL;
        default: address = deskew_addr(random_below(LANES_PER_PORT));
      endcase
      port_write(address | random_below(4), random32(), 4'(random32()));
      port_read(address | random_below(4), data);
    end
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      port_write(deskew_addr(l), 32'(79 + l));
      port_read(deskew_addr(l), data);
      port_write(deskew_addr(l), 32'h7F);
      port_read(deskew_addr(l), data);
      port_write(deskew_addr(l), 32'(l * 26));
    end
    check_registers();

    note("refused local addresses");
    foreach (refused[i]) begin
      port_write(refused[i], random32());
      port_read(refused[i] | random_below(4), data);
    end
    check_registers();

    note("symbol table entries");
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      for (int n = 0; n < 6; n++) begin
        entry_write(l, (n == 5) ? TABLE_DEPTH - 1 : random_below(TABLE_DEPTH), random_entry(1'b0));
      end
    end
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      for (int e = 0; e < TABLE_DEPTH; e++) begin
        if (table_known[l][e]) begin
          entry_check(l, e);
        end
      end
    end

    // word 1 takes word 0 from the staging register, whichever entry word 0 was written for
    note("staging register");
    entry_write(2, 7, random_entry(1'b0));
    value = random_entry(1'b0);
    port_write(entry_addr(2, 7, 0), value[31:0]);
    port_write(entry_addr(1, 40, 1), {24'd0, value[39:32]});
    port_write(entry_addr(3, 9, 1), {24'd0, ~value[39:32]});
    entry_check(2, 7);
    entry_check(1, 40);
    entry_check(3, 9);

    note("SOFT_RESET keeps the lane configuration and the tables, and clears the staging register");
    port_write(PORT_CTRL, 32'h0000_0302);
    soft_reset();
    check_registers();
    port_write(entry_addr(0, 12, 1), 32'h0000_00F0);
    entry_check(0, 12);
    entry_check(1, 40);
    entry_check(3, 9);
    entry_check(2, 7);
  endtask

  task automatic traffic_8b10b();
    note("8b/10b traffic, scrambled, skip every 5th unit");
    setup_port(MODE_8B10B, 1'b1, 2, 5, 0, 13, 40, 79);
    load_tables(12);
    send_burst(120, 12, 10);
    wait_drained();
    send_burst(60, 12, 60);
    wait_drained();

    note("8b/10b traffic, plain, skip every 3rd unit, requests during the run");
    port_write(PORT_CTRL, 32'h0000_0100);
    port_write(SKIP_INTERVAL, 32'd3);
    port_write(deskew_addr(0), 32'd72);
    port_write(deskew_addr(1), 32'd55);
    port_write(deskew_addr(2), 32'd7);
    port_write(deskew_addr(3), 32'd39);
    fork
      send_burst(150, 12, 0);
      begin
        logic [31:0] data;
        core_cycles(30);
        for (int i = 0; i < 6; i++) begin
          port_read(PORT_CTRL, data);
          port_read(deskew_addr(i % LANES_PER_PORT), data);
        end
      end
    join
    wait_drained();
  endtask

  task automatic test_traffic();
    traffic_8b10b();
    note("training count 0 sends one set");
    port_write(PORT_CTRL, 32'h0000_0002, 4'h3);
    soft_reset();
    send_burst(20, 12, 20);
    wait_drained();
  endtask

  task automatic test_mode128();
    note("128b/130b traffic, scrambled, skip every 4th block");
    setup_port(MODE_128B130B, 1'b1, 3, 4, 79, 31, 32, 5);
    load_tables(10);
    send_burst(130, 10, 10);
    wait_drained();
    send_burst(40, 10, 70);
    wait_drained();

    note("128b/130b traffic, plain, no skips");
    port_write(PORT_CTRL, 32'h0000_0101);
    port_write(SKIP_INTERVAL, 32'd0);
    port_write(deskew_addr(0), 32'd8);
    port_write(deskew_addr(1), 32'd64);
    port_write(deskew_addr(2), 32'd47);
    port_write(deskew_addr(3), 32'd78);
    send_burst(90, 10, 0);
    wait_drained();

    note("back to 8b/10b");
    setup_port(MODE_8B10B, 1'b1, 1, 7, 3, 0, 77, 40);
    send_burst(40, 10, 20);
    wait_drained();
  endtask

  // every lane's first training word after a restart, against the limit
  task automatic restart_edges_check(input string what);
    int edges;
    restart_watch = 1'b0;
    edges = 0;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (restart_edge[l] < 0 || restart_edge[l] > RESTART_EDGES) begin
        fail($sformatf("%s, lane %0d: first training word at edge %0d of the restarted port clock, limit %0d", what,
                       l, restart_edge[l], RESTART_EDGES));
      end
      edges = (restart_edge[l] > edges) ? restart_edge[l] : edges;
    end
    note($sformatf("%s: first training word %0d edges after the restart, deskew %0d to %0d", what, edges, 0, 79));
  endtask

  // The stop and stop128 runs are made at both ends of the port range, at the core rate and with +port_ns=10
  // (100 MHz), so the stop detector is seen not to trip on a running clock and to call a stop in time at both.
  task automatic test_stop(input logic mode);
    logic [31:0] data;
    logic [3:0] status;
    logic [39:0] value;
    bit stopped_seen;
    int reads;

    setup_port(mode, 1'b1, 2, 6, 79, 0, 41, 17);
    load_tables(8);

    // 2,000 core cycles hold many beats of the port clock against core_clk at any rate of the range
    note("a running port clock is never called stopped");
    up_fell = 1'b0;
    stopped_seen = 1'b0;
    reads = 0;
    fork
      send_burst(600, 8, 0);
      begin
        real from;
        from = $realtime;
        while ($realtime - from < 2000.0 * core_period_ns()) begin
          read_status(status);
          stopped_seen |= status[CLOCK_STOPPED];
          reads++;
        end
      end
    join
    wait_drained();
    if (stopped_seen || up_fell) begin
      fail($sformatf("the stop detector tripped on a running port clock of %0.3f ns: CLOCK_STOPPED %0d, link_up fell %0d",
                     real'(port_high_ps + port_low_ps) / 1000.0, stopped_seen, up_fell));
    end
    note($sformatf("%0d reads of PORT_STATUS with the port clock running, CLOCK_STOPPED never set", reads));

    // a pause at the specification's longest, measured from the falling edge that stops the clock
    note("a pause of 12 core cycles in a run");
    up_fell = 1'b0;
    fork
      send_burst(120, 8, 0);
      begin
        core_cycles(60);
        stop_port_clock();
        core_cycles(12);
        restart_port_clock(1'b0);
      end
    join
    wait_drained();
    if (up_fell) begin
      fail("link_up fell at a pause of the port clock");
    end
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane_trainings[l] != 2) begin
        fail($sformatf("lane %0d trained %0d times, expected twice: the pause restarted the port", l,
                       lane_trainings[l]));
      end
    end

    note("a stop of 48 core cycles");
    up_fell = 1'b0;
    stop_port_clock();
    core_cycles(4);
    lanes_expect_reset();
    staging_model = '0;
    core_cycles(44);
    read_status(status);
    if (!status[CLOCK_STOPPED]) begin
      fail($sformatf("PORT_STATUS %04b with the port clock stopped, CLOCK_STOPPED low", status));
    end
    if (!up_fell || up_seen) begin
      fail("link_up still high with the port clock stopped");
    end
    port_read(PORT_CTRL, data, 1'b1);
    port_write(deskew_addr(2), 32'd5, 4'hF, 1'b1);
    port_read(entry_addr(1, 3, 0), data, 1'b1);
    port_write(entry_addr(1, 3, 1), 32'h0000_00FF, 4'hF, 1'b1);
    value = random_entry(mode);
    port_write(entry_addr(3, 63, 0), value[31:0]);
    restart_port_clock(1'b1);
    wait_link_up();
    wait_trained();
    restart_edges_check("a stop of 48 core cycles");
    read_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("PORT_STATUS %04b after the restart, expected 0000", status));
    end
    check_registers();
    port_write(entry_addr(3, 63, 1), {24'd0, value[39:32]});
    entry_check(3, 63);
    entry_check(1, 3);
    send_burst(50, 8, 30);
    wait_drained();

    // the shortest stop that the specification bounds, from the falling edge that stops the clock
    note("a stop of 32 core cycles");
    up_fell = 1'b0;
    stop_port_clock();
    core_cycles(4);
    lanes_expect_reset();
    staging_model = '0;
    core_cycles(28);
    restart_port_clock(1'b1);
    wait_link_up();
    wait_trained();
    if (!up_fell) begin
      fail("link_up did not fall at a stop of 32 core cycles");
    end
    restart_edges_check("a stop of 32 core cycles");
    read_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("PORT_STATUS %04b after the restart, expected 0000", status));
    end
    send_burst(50, 8, 0);
    wait_drained();

    note("SOFT_RESET with the port clock stopped");
    stop_port_clock();
    core_cycles(40);
    lanes_expect_reset();
    staging_model = '0;
    port_write(SOFT_RESET, 32'd1);
    for (int i = 0; i < 3; i++) begin
      core_cycles(10);
      read_status(status);
      if (!status[SOFT_RESET_BUSY] || !status[CLOCK_STOPPED]) begin
        fail($sformatf("PORT_STATUS %04b after SOFT_RESET with the port clock stopped", status));
      end
    end
    restart_port_clock(1'b0);
    wait_link_up();
    wait_trained();
    read_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("PORT_STATUS %04b after the port clock returned, expected 0000", status));
    end
    send_burst(30, 8, 0);
    wait_drained();
  endtask

  // rst_n at a random point of a request or of a run
  task automatic test_resets();
    logic [31:0] data;
    logic [3:0] status;
    int epoch;
    for (int n = 0; n < 4; n++) begin
      setup_port(MODE_8B10B, 1'b1, 1, 4 + n, random_below(80), random_below(80), random_below(80),
                 random_below(80));
      load_tables(6);
      epoch = reset_epoch;
      fork
        begin
          if (n % 2 == 0) begin
            for (int i = 0; i < 6 && reset_epoch == epoch; i++) begin
              port_write(deskew_addr(i % LANES_PER_PORT), random32());
              port_read(entry_addr(i % LANES_PER_PORT, 0, 1), data);
            end
          end else begin
            send_burst(200, 6, 0);
          end
        end
        begin
          core_cycles(10 + random_below(40));
          note("rst_n asserted");
          chip_reset(8 + random_below(4));
        end
      join
      check_registers();
      read_status(status);
      if (status !== 4'b0000) begin
        fail($sformatf("PORT_STATUS %04b after rst_n, expected 0000", status));
      end
    end
    load_tables(6);
    send_burst(40, 6, 10);
    wait_drained();
  endtask

  // Test mode opens every clock gate and lets every asynchronous reset follow rst_n. The FIFO entries' write
  // gates are open too, so no vector traffic is expected, only registers, the link and training after rst_n.
  task automatic test_testmode();
    logic [3:0] status;
    note("registers in test mode");
    port_write(PORT_CTRL, 32'h0000_0000, 4'h1);
    port_write(SKIP_INTERVAL, 32'd9);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      port_write(deskew_addr(l), 32'(20 * l + 19));
    end
    check_registers();
    load_tables(4);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      entry_check(l, random_below(4));
    end

    note("rst_n with the port clock held in electrical idle");
    stop_port_clock();
    core_cycles(4);
    reset_pulse(8);
    core_cycles(20);
    restart_port_clock(1'b0);
    wait_link_up();
    wait_trained();
    check_registers();

    note("rst_n with the port clock held in training");
    reset_pulse(8);
    while (lane_state[0] != LANE_TRAIN) begin
      @(posedge core_clk);
    end
    core_cycles(10 + random_below(20));
    stop_port_clock();
    core_cycles(4);
    reset_pulse(8);
    core_cycles(20);
    restart_port_clock(1'b0);
    wait_link_up();
    wait_trained();
    check_registers();
    read_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("PORT_STATUS %04b after the port clock returned, expected 0000", status));
    end
  endtask

  // UNDERRUN

  // a read whose UNDERRUN must be the value that the lanes have shown
  task automatic flag_expect(input bit value, input string when);
    logic [3:0] status;
    if (!flag.certain_now() || flag.value_now() != value) begin
      fail($sformatf("bench: %s, the lanes show UNDERRUN %0d where the test expects %0d", when, flag.value_now(),
                     value));
    end
    read_status(status);
    if (status[UNDERRUN] !== value) begin
      fail($sformatf("%s: PORT_STATUS %04b, expected UNDERRUN %0d", when, status, value));
    end
  endtask

  // a burst whose link words are withheld for a while after the given word, so that the FIFO runs empty
  task automatic burst_with_hold(input int count, input int entries, input int after, input int hold_cycles);
    int first;
    first = sent.size();
    fork
      send_burst(count, entries, 0);
      begin
        do begin
          @(posedge core_clk);
        end while (sent.size() < first + after && to_send.size() > 0);
        link_hold = 1'b1;
        core_cycles(hold_cycles);
        link_hold = 1'b0;
      end
    join
  endtask

  // The top sets DONE no later than the cycle in which the link_last word reaches the partition, so a request
  // raised UNDERRUN_FINAL_CYCLES core cycles after that word samples the flag at least that long after DONE.
  task automatic read_after_done(output logic [3:0] status);
    int most;
    while ($realtime < last_sent_ns + UNDERRUN_FINAL_CYCLES * core_period_ns() - core_period_ns()) begin
      @(posedge core_clk);
    end
    most = gap_most;
    gap_most = 0;
    read_status(status);
    gap_most = most;
  endtask

  // one burst whose UNDERRUN is read at DONE and judged once its last word has left
  task automatic burst_after_done(input int count, input int hold_after, input string what);
    logic [3:0] status;
    int gaps;
    gaps = flag.gaps;
    if (hold_after >= 0) begin
      burst_with_hold(count, 8, hold_after, 80);
    end else begin
      send_burst(count, 8, 0);
    end
    read_after_done(status);
    wait_drained();
    if (status[UNDERRUN] !== flag.value_now() || !flag.certain_now()) begin
      fail($sformatf("%s: PORT_STATUS %04b %0d core cycles after the link_last word, the lanes show UNDERRUN %0d",
                     what, status, UNDERRUN_FINAL_CYCLES, flag.value_now()));
    end
    if ((flag.gaps != gaps) != (hold_after >= 0)) begin
      fail($sformatf("bench: %s shows %0d runs with a gap", what, flag.gaps - gaps));
    end
    flag_expect(hold_after >= 0, {what, ", in electrical idle"});
  endtask

  // the link stops at once, and the words still queued are dropped
  task automatic link_stop();
    to_send.delete();
    link_send = 1'b0;
    link_wake = 1'b0;
  endtask

  task automatic gap_in_run(input int count);
    int runs;
    runs = flag_runs;
    fork
      burst_with_hold(count, 8, 40, 60);
      begin
        while (flag_runs == runs || flag_gap_run != flag_runs) begin
          @(posedge core_clk);
        end
        core_cycles(60);
        flag_expect(1'b1, "in a run after a gap");
        link_stop();
      end
    join
  endtask

  // The port wakes from electrical idle some cycles after the first word, so the FIFO holds a few words when
  // the run starts. A supply paced at the port's own rate after a pause drains that margin by about one word
  // for each period of the pause, so some pause leaves the FIFO empty at skip ordered sets with every vector
  // word still in time, and a longer one gives a gap. Every run's flag must be what its lanes show, and at
  // least one run of each sweep must be clean.
  task automatic paced_burst(input int count, input int period, input int group, input int phase, input int delay,
                             inout int clean);
    logic [3:0] status;
    int gaps;
    gaps = flag.gaps;
    pace_period = period;
    pace_group = group;
    pace_phase = phase;
    pace_delay = delay;
    send_burst(count, 8, 0);
    pace_period = 0;
    wait_drained();
    read_status(status);
    if (status[UNDERRUN] !== flag.value_now() || !flag.certain_now()) begin
      fail($sformatf("PORT_STATUS %04b after a burst paced %0d in %0d from cycle %0d after a pause of %0d, the lanes show UNDERRUN %0d",
                     status, group, period, phase, delay, flag.value_now()));
    end
    if (flag.gaps == gaps) begin
      clean++;
    end
  endtask

  task automatic paced_sweep(input int skip, input int period, input int group, input int phase_step,
                             input int delay_most);
    int clean;
    int runs;
    port_write(SKIP_INTERVAL, 32'(skip));
    clean = 0;
    runs = 0;
    for (int phase = 0; phase < period; phase += phase_step) begin
      for (int delay = 0; delay <= delay_most; delay++) begin
        paced_burst((period > 8) ? 70 : 40, period, group, phase, delay, clean);
        runs++;
      end
    end
    note($sformatf("paced runs at SKIP_INTERVAL %0d, %0d words in %0d cycles: %0d of %0d clean", skip, group,
                   period, clean, runs));
    if (clean == 0) begin
      fail($sformatf("bench: no paced run at SKIP_INTERVAL %0d was clean", skip));
    end
  endtask

  task automatic paced_runs(input logic mode);
    if (mode == MODE_8B10B) begin
      paced_sweep(2, 2, 1, 1, 6);
      paced_sweep(3, 3, 2, 2, 9);
    end else begin
      paced_sweep(2, 8, 4, 1, 10);

      // 64 words in every 65 cycles with no skips, so that in some run the missing word meets the hold cycle
      // with the FIFO empty
      paced_sweep(0, 65, 64, 1, 8);
    end
    port_write(SKIP_INTERVAL, 32'd0);
  endtask

  // A supply of 63 words in every 65 cycles, in 128b/130b without skips, drains the FIFO by one word in each
  // period of the hold cadence. The FIFO is lowest just before a hold, so in the phase of the supply that leaves
  // out the two words before a hold, the FIFO is first empty in that hold cycle alone, a whole hold period
  // before the first gap. PORT_STATUS is read back to back through each run and every read is judged against
  // the lanes, so a flag set in that hold cycle is read as 1 while the lanes show no gap. A run ends at its
  // first gap.
  // The hold cadence runs only while the port's gate is open, so its phase at the start of a run would follow
  // the runs before it. Each run therefore starts after a SOFT_RESET, which restarts the cadence, and the sweep
  // of the supply's phase meets every phase of the holds.
  task automatic drain_sweep();
    logic [3:0] status;
    int gaps;
    int most;
    bit draining;
    port_write(SKIP_INTERVAL, 32'd0);
    most = gap_most;
    for (int phase = 0; phase < 65; phase++) begin
      gap_most = most;
      soft_reset();
      gap_most = 0;
      gaps = flag.gaps;
      read_context = $sformatf(" in the drain run of phase %0d", phase);
      pace_period = 65;
      pace_group = 63;
      pace_phase = phase;
      pace_delay = 0;
      draining = 1'b1;
      fork
        begin
          send_burst(DRAIN_WORDS, 8, 0);
          draining = 1'b0;
        end
        begin
          while (draining && flag.gaps == gaps) begin
            read_status(status);
          end
          if (to_send.size() > 1) begin
            to_send.delete();
            to_send.push_back({1'b1, random_vector(8, 15, 15)});
          end
        end
      join
      pace_period = 0;
      wait_drained();
      read_status(status);
      read_context = "";
      if (flag.gaps == gaps) begin
        fail($sformatf("bench: the drain run of phase %0d ended without a gap", phase));
      end
      if (status[UNDERRUN] !== flag.value_now() || !flag.certain_now()) begin
        fail($sformatf("PORT_STATUS %04b after the drain run of phase %0d, the lanes show UNDERRUN %0d", status,
                       phase, flag.value_now()));
      end
    end
    gap_most = most;
  endtask

  task automatic test_underrun(input logic mode);
    logic [3:0] status;
    real issued;
    real stop_seen;
    int gaps;

    setup_port(mode, 1'b1, 2, 0, 79, 0, 41, 17);
    load_tables(8);

    note("training and electrical idle");
    core_cycles(200);
    flag_expect(1'b0, "after training and electrical idle");

    note("full rate, port clock equal to core_clk, no skips");
    gaps = flag.gaps;
    send_burst(300, 8, 0);
    wait_drained();
    if (flag.gaps != gaps) begin
      fail("the lanes show a gap in a run at full rate");
    end
    flag_expect(1'b0, "after a run at full rate");

    note("a gap, then a clean run, then a gap");
    burst_with_hold(120, 8, 60, 60);
    wait_drained();
    flag_expect(1'b1, "after a run with a gap");
    core_cycles(200);
    flag_expect(1'b1, "in electrical idle after a run with a gap");
    fork
      send_burst(200, 8, 0);
      begin
        while (lane_state[0] != LANE_RUN) begin
          @(posedge core_clk);
        end
        core_cycles(10);
        flag_expect(1'b0, "in the run after a run with a gap");
      end
    join
    wait_drained();
    flag_expect(1'b0, "after a clean run that follows a gap");
    burst_with_hold(120, 8, 100, 60);
    wait_drained();
    flag_expect(1'b1, "after a gap that follows a clean run");

    note("paced supply");
    paced_runs(mode);
    if (mode == MODE_128B130B) begin
      note("a supply that drains the FIFO into a hold cycle");
      drain_sweep();
    end

    note("skips and the 128b/130b block end, read at DONE, port clock at 100 MHz");
    set_port_clock(PORT_SLOWEST_NS);
    port_write(SKIP_INTERVAL, 32'd2);
    for (int count = 1; count <= 6; count++) begin
      burst_after_done(count, -1, $sformatf("a burst of %0d words", count));
    end
    burst_after_done(60, 30, "a burst of 60 words with a gap");
    burst_after_done(60, -1, "a burst of 60 words");
    burst_after_done(60, 58, "a burst of 60 words with a gap before its last word");
    burst_after_done(3, -1, "a burst of 3 words");
    set_port_clock(run_port_ns);

    note("SOFT_RESET in a run after a gap");
    gap_in_run(400);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane_state[l] = LANE_OFF;
    end
    port_write(SOFT_RESET, 32'd1);
    issued = $realtime;
    do begin
      read_status(status);
    end while (status[SOFT_RESET_BUSY] && $realtime - issued < SOFT_RESET_CYCLES * core_period_ns());
    flag.reset_window(issued, $realtime, 1'b1);
    if (status[SOFT_RESET_BUSY] || status[UNDERRUN]) begin
      fail($sformatf("PORT_STATUS %04b at the first read after SOFT_RESET_BUSY cleared", status));
    end
    wait_link_up();
    soft_reset();
    flag_expect(1'b0, "after SOFT_RESET in a run");

    note("clock-stop reset in a run after a gap");
    gap_in_run(400);
    stop_port_clock();
    stop_seen = -1.0;
    while ($realtime - stop_from_ns < 60.0 * core_period_ns()) begin
      issued = $realtime;
      read_status(status);
      if (stop_seen >= 0.0 && issued > stop_seen && status[UNDERRUN]) begin
        fail($sformatf("PORT_STATUS %04b with the port clock stopped, after CLOCK_STOPPED was read", status));
      end
      if (status[CLOCK_STOPPED] && stop_seen < 0.0) begin
        stop_seen = $realtime;
      end
    end
    if (stop_seen < 0.0) begin
      fail("CLOCK_STOPPED not read during a stop of 60 core cycles");
    end
    lanes_expect_reset();
    staging_model = '0;
    restart_port_clock(1'b0);
    gap_most = 0;
    read_status(status);
    if (status[UNDERRUN]) begin
      fail($sformatf("PORT_STATUS %04b in the first cycles after the port clock returned", status));
    end
    gap_most = 3;
    wait_link_up();
    wait_trained();
    flag_expect(1'b0, "after the clock-stop reset in a run");

    note("rst_n in a run after a gap");
    gap_in_run(400);
    reset_pulse(8);
    gap_most = 0;
    read_status(status);
    if (status[UNDERRUN]) begin
      fail($sformatf("PORT_STATUS %04b in the first cycle after rst_n", status));
    end
    gap_most = 3;
    wait_link_up();
    wait_trained();
    flag_expect(1'b0, "after rst_n in a run");
  endtask

  // table accesses in a run

  // an open burst, whose last word goes out once burst_open is cleared
  task automatic open_burst(input int entries);
    int waited;
    burst_first = sent.size();
    link_gap_percent = 0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    link_wake = 1'b1;
    link_send = 1'b1;
    while (burst_open) begin
      while (to_send.size() < 4) begin
        to_send.push_back({1'b0, random_vector(8, 15, 15)});
      end
      @(posedge core_clk);
    end
    to_send.push_back({1'b1, random_vector(8, 15, 15)});
    waited = 0;
    while (to_send.size() > 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (to_send.size() > 0) begin
      fail($sformatf("the last word of an open burst still unsent after 400 core cycles: %0d credits", credits));
      to_send.delete();
    end
    @(posedge core_clk);
    #(DRIVE_DELAY);
    link_send = 1'b0;
    link_wake = 1'b0;
  endtask

  // the given port-clock cycles and the crossings, in core cycles
  function automatic int table_wait_cycles(input int port_cycles);
    real port_ns;
    port_ns = real'(port_high_ps + port_low_ps) / 1000.0;
    return int'(real'(port_cycles) * port_ns / core_period_ns()) + 1 + TABLE_WAIT_CORE_CYCLES;
  endfunction

  // A table request in a run, answered within the given port-clock cycles and the crossings, with cfg_err as
  // given. A request that gets no cfg_ack in that time ends the run of the bench.
  task automatic table_request(input logic write, input int address, input logic [31:0] data, input bit refused,
                               input int port_cycles, input string what);
    logic [31:0] read_data;
    real from_ns;
    real waited;
    request_limit = table_wait_cycles(port_cycles);
    from_ns = $realtime;
    if (write) begin
      port_write(address, data, 4'hF, refused);
    end else begin
      port_read(address, read_data, refused);
    end
    request_limit = REQUEST_LIMIT;
    waited = ($realtime - from_ns) / (real'(port_high_ps + port_low_ps) / 1000.0);
    note($sformatf("%s answered after %0.0f port-clock cycles", what, waited));
    if (lane_state[0] != LANE_RUN) begin
      fail($sformatf("%s: the run ended before the answer", what));
    end
  endtask

  // An access with skips takes a skip ordered set at the latest, and in 128b/130b a hold cycle. In 8b/10b
  // without skips and with a full FIFO the run has no free table cycle, so the access is refused and the run goes
  // on undisturbed.
  task automatic table_run(input logic mode, input int skip, input bit write_case);
    logic [39:0] value;
    bit refused;
    int bound;
    int gaps;
    int l;
    int e;
    string coding;
    string what;
    coding = (mode == MODE_128B130B) ? "128b/130b" : "8b/10b";
    refused = mode == MODE_8B10B && skip < 2;
    if (refused) begin
      bound = TABLE_WAIT_PORT_CYCLES;
    end else begin
      bound = (mode == MODE_128B130B) ? 65 : skip;
    end
    l = write_case ? 2 : 1;
    e = 3;
    setup_port(mode, 1'b1, 2, skip, 5, 37, 79, 18);
    gaps = flag.gaps;
    burst_open = 1'b1;
    fork
      open_burst(8);
      begin
        while (lane_state[0] != LANE_RUN) begin
          @(posedge core_clk);
        end
        core_cycles(300);
        what = $sformatf("%s at SKIP_INTERVAL %0d, ENTRY%0d.%0d", coding, skip, l, e);
        if (!write_case || !refused) begin
          table_request(1'b0, entry_addr(l, e, 0), '0, refused, bound, {what, " read of word 0"});
        end
        if (!refused) begin
          table_request(1'b0, entry_addr(l, e, 1), '0, 1'b0, bound, {what, " read of word 1"});

          // the write goes to an entry that the burst does not send, so the lanes never choose between the old
          // and the new entry
          e = 40;
          what = $sformatf("%s at SKIP_INTERVAL %0d, ENTRY%0d.%0d", coding, skip, l, e);
        end
        if (write_case || !refused) begin
          value = random_entry(mode);
          request_limit = table_wait_cycles(0);
          port_write(entry_addr(l, e, 0), value[31:0]);
          request_limit = REQUEST_LIMIT;
          table_request(1'b1, entry_addr(l, e, 1), {24'd0, value[39:32]}, refused, bound,
                        {what, " write of word 1"});
        end
        if (!refused) begin
          table_request(1'b0, entry_addr(l, e, 0), '0, 1'b0, bound, {what, " read back of word 0"});
          table_request(1'b0, entry_addr(l, e, 1), '0, 1'b0, bound, {what, " read back of word 1"});
        end
        burst_open = 1'b0;
      end
    join
    wait_drained();
    if (flag.gaps != gaps) begin
      fail($sformatf("%s: the lanes show a gap in the run around the table access", what));
    end
    flag_expect(1'b0, {what, ", after the run with a table access"});
    entry_check(l, e);
  endtask

  task automatic test_tablerun();
    setup_port(MODE_8B10B, 1'b1, 2, 0, 5, 37, 79, 18);
    load_tables(8);
    for (int skip = 0; skip < 2; skip++) begin
      note($sformatf("table read in a run at SKIP_INTERVAL %0d", skip));
      table_run(MODE_8B10B, skip, 1'b0);
      note($sformatf("table write in a run at SKIP_INTERVAL %0d", skip));
      table_run(MODE_8B10B, skip, 1'b1);
    end
    note("table reads and a write in a run at SKIP_INTERVAL 16");
    table_run(MODE_8B10B, 16, 1'b0);
    note("table reads and a write in a 128b/130b run without skips");
    table_run(MODE_128B130B, 0, 1'b0);
  endtask

  // run

  initial begin
    real period;
    bench_ready = 1'b0;
    monitors_on = 1'b0;
    errors = 0;
    finished = 1'b0;
    reset_epoch = 0;
    requests_done = 0;
    refusals_seen = 0;
    words_checked = 0;
    skips_checked = 0;
    blocks_checked = 0;
    sets_checked = 0;
    read_context = "";
    rst_n = 1'b0;
    reset_pin = 1'b0;
    test_mode = 1'b0;
    port_running = 1'b1;
    port_edges = 0;
    restart_watch = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_strb = '0;
    link_wake = 1'b0;
    link_valid = 1'b0;
    link_data = '0;
    link_last = 1'b0;
    link_send = 1'b0;
    link_gap_percent = 0;
    wake_cycles = 0;
    credits = 0;
    credits_returned = 0;
    up_seen = 1'b0;
    credit_seen = 1'b0;
    up_fell = 1'b0;
    ack_seen = 1'b0;
    err_seen = 1'b0;
    rdata_seen = '0;
    handshake_armed = 1'b0;
    to_send.delete();
    sent.delete();
    reset_models();
    flag = new(FLAG_LEAD_NS);
    flag_runs = 0;
    flag_gap_run = 0;
    last_sent_ns = 0.0;
    stop_from_ns = 0.0;
    link_hold = 1'b0;
    pace_period = 0;
    pace_group = 0;
    pace_phase = 0;
    pace_delay = 0;
    pace_cycle = 0;
    burst_first = 0;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane_runs[l] = 0;
      lane_state[l] = LANE_OFF;
      lane_mode[l] = MODE_8B10B;
      lane_next[l] = 0;
      lane_trainings[l] = 0;
      restart_edge[l] = -1;
      history_data[l] = '0;
      history_mask[l] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h6A09E667 ^ 32'(seed);
    if (!$value$plusargs("period_ns=%f", period)) begin
      $display("ERROR: no +period_ns, the period of core_clk");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("port_ns=%f", run_port_ns)) begin
      run_port_ns = period;
    end
    test_mode = (test_name == "testmode");
    gap_most = 3;
    request_limit = REQUEST_LIMIT;
    burst_open = 1'b0;
    core_high_ps = (int'(period * 1000.0) + 1) / 2;
    core_low_ps = int'(period * 1000.0) - core_high_ps;
    set_port_clock(run_port_ns);
    port_phase_ps = 1300 + random_below(5000);
    bench_ready = 1'b1;

    core_cycles(3);
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, port clock %0.3f ns", test_name, seed, period,
                   run_port_ns));
    if (run_port_ns < period * 0.999 || run_port_ns > PORT_SLOWEST_NS * 1.001) begin
      fail($sformatf("+port_ns=%0.3f is outside the port range of this grade, %0.3f to %0.3f ns", run_port_ns,
                     period, PORT_SLOWEST_NS));
      finish_bench();
    end
    chip_reset();

    // Port rate and coding of the sign-off runs, at either grade. At 100 MHz (+port_ns=10): mode128 in
    // 128b/130b and then 8b/10b, stop (8b/10b) and stop128 (128b/130b) of seeds 10 and 11, and the reads after
    // DONE of underrun (8b/10b) and underrun128 (128b/130b). At the core rate: registers, traffic, resets and
    // testmode in 8b/10b, stop and stop128 of seeds 4 and 5, tablerun in 8b/10b, and the rest of underrun and
    // underrun128.
    case (test_name)
      "registers": test_registers();
      "traffic": test_traffic();
      "mode128": test_mode128();
      "stop": test_stop(1'b0);
      "stop128": test_stop(1'b1);
      "resets": test_resets();
      "testmode": test_testmode();
      "underrun": test_underrun(MODE_8B10B);
      "underrun128": test_underrun(MODE_128B130B);
      "tablerun": test_tablerun();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(50);
    finish_bench();
  end

  initial begin
    int limit;
    wait (bench_ready);
    if (test_name.substr(0, 7) == "underrun") begin
      limit = UNDERRUN_WATCHDOG_CYCLES;
    end else if (test_name == "tablerun") begin
      limit = TABLERUN_WATCHDOG_CYCLES;
    end else begin
      limit = WATCHDOG_CYCLES;
    end
    core_cycles(limit);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit));
    finish_bench();
  end

endmodule
