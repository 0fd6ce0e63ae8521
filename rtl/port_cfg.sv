module port_cfg
  import squilla_pkg::*;
(
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        band_clk,
  input  logic                        band_rst_n,
  input  logic                        link_rst_n,
  input  logic                        port_clk,
  input  logic                        port_on_rst_n,
  input  logic                        port_reset_seen_n,
  input  logic                        port_gated_clk,
  input  logic                        port_domain_rst_n,
  input  logic                        lane_rst_n,

  output logic                        port_rst_n,
  output logic                        port_gate_rst_n,
  output logic                        band_wake,
  input  logic                        port_gate_enable,
  output logic                        port_hold_closed,
  output logic                        port_wake,

  output logic                        port_up,
  input  logic                        link_up,
  input  logic                        underrun,

  input  logic                        cfg_req,
  input  logic                        cfg_write,
  // address bits 1:0 and strobes 3:2 select nothing in the local map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  input  logic [3:0]                  cfg_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        cfg_ack,
  output logic                        cfg_err,
  output logic [31:0]                 cfg_rdata,

  output logic                        mode,
  output logic                        scramble,
  output logic [7:0]                  train_count,
  output logic [11:0]                 skip_interval,
  output logic [LANES_PER_PORT*7-1:0] deskew,

  output logic                        tbl_req,
  output logic                        tbl_write,
  output logic [1:0]                  tbl_lane,
  output logic [5:0]                  tbl_entry,
  output logic [39:0]                 tbl_wdata,
  input  logic                        tbl_done,
  input  logic                        tbl_refused,
  input  logic [39:0]                 tbl_rdata
);

  localparam logic [4:0] STOP_CYCLES = 5'd16;
  localparam logic [3:0] STOP_RESET_CYCLES = 4'd8;
  localparam logic [3:0] SOFT_CLOSED_CYCLES = 4'd4;
  localparam logic [3:0] SOFT_OPEN_CYCLES = 4'd8;
  localparam logic [6:0] DESKEW_MAX = 7'd79;

  localparam logic [2:0] SOFT_IDLE = 3'd0;
  localparam logic [2:0] SOFT_QUIESCE = 3'd1;
  localparam logic [2:0] SOFT_CLOSED = 3'd2;
  localparam logic [2:0] SOFT_OPEN = 3'd3;
  localparam logic [2:0] SOFT_RELEASE = 3'd4;

  localparam logic [1:0] CFG_IDLE = 2'd0;
  localparam logic [1:0] CFG_CROSS = 2'd1;
  localparam logic [1:0] CFG_ANSWER = 2'd2;

  logic        request;
  logic        access_port;
  logic        answer_error;
  logic        answer_status;
  logic        soft_request;
  logic        staging_load;

  logic        port_toggle;
  logic        toggle_seen;
  logic        toggle_last;
  logic        toggle_change;
  logic [4:0]  quiet_cycles;
  logic        stop_detect;
  logic        clock_stopped;
  logic [3:0]  stop_count;
  logic [3:0]  stop_count_next;
  logic        stop_reset;

  logic        soft_start;
  logic [2:0]  soft_state;
  logic [2:0]  soft_state_next;
  logic [3:0]  soft_count;
  logic [3:0]  soft_count_next;
  logic        soft_busy;
  logic        quiesce;
  logic        quiesce_ack;
  logic        quiesce_ack_seen;
  logic        port_reset;

  logic [9:0]  word_addr;
  logic        hit_port_ctrl;
  logic        hit_skip;
  logic        hit_status;
  logic        hit_soft;
  logic        hit_deskew;
  logic        hit_table;
  logic        port_access;
  logic        staging_write;
  logic        port_ready;
  logic [31:0] status_word;
  logic        underrun_seen;
  logic [1:0]  cfg_state;
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_clk;
  logic        request_clk;
  logic        staging_clk;
  logic [31:0] staging;

  logic        cross_req;
  logic        cross_write;
  logic [9:0]  cross_addr;
  logic [39:0] cross_data;
  logic [1:0]  cross_strb;
  logic        cross_ack;
  logic        cross_ack_seen;
  logic        cross_answer;
  logic        read_clk;
  logic [31:0] cross_rdata;
  logic        cross_err;

  logic        request_seen;
  logic        port_alive;
  logic        request_new;
  logic        reg_access;
  logic [1:0]  deskew_lane;
  logic [6:0]  deskew_value;
  logic [31:0] reg_rdata;

  // toggle on the ungated port clock
  always_ff @(posedge port_clk or negedge port_on_rst_n) begin
    if (!port_on_rst_n) begin
      port_toggle <= 1'b0;
    end else begin
      port_toggle <= ~port_toggle;
    end
  end

  // stop detector
  sync_bit u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(port_toggle),
    .q(toggle_seen)
  );

  assign toggle_change = toggle_seen ^ toggle_last;
  assign stop_detect = ~toggle_change & (quiet_cycles == STOP_CYCLES - 5'd1);

  always_comb begin
    stop_count_next = stop_count;
    if (stop_detect) begin
      stop_count_next = STOP_RESET_CYCLES;
    end else if (stop_count != 4'd0) begin
      stop_count_next = stop_count - 4'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
      quiet_cycles <= '0;
      clock_stopped <= 1'b0;
      stop_count <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_change) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != STOP_CYCLES) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
      if (stop_detect) begin
        clock_stopped <= 1'b1;
      end else if (toggle_change) begin
        clock_stopped <= 1'b0;
      end
      stop_count <= stop_count_next;
    end
  end

  // soft reset sequence
  sync_bit u_quiesce_ack_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(quiesce_ack),
    .q(quiesce_ack_seen)
  );

  always_comb begin
    soft_state_next = soft_state;
    soft_count_next = soft_count;
    case (soft_state)
      SOFT_QUIESCE: begin
        if (quiesce_ack_seen | clock_stopped) begin
          soft_state_next = SOFT_CLOSED;
          soft_count_next = SOFT_CLOSED_CYCLES - 4'd1;
        end
      end
      SOFT_CLOSED: begin
        soft_count_next = soft_count - 4'd1;
        if (soft_count == 4'd0) begin
          soft_state_next = SOFT_OPEN;
          soft_count_next = SOFT_OPEN_CYCLES - 4'd1;
        end
      end
      SOFT_OPEN: begin
        soft_count_next = soft_count - 4'd1;
        if (soft_count == 4'd0) begin
          soft_state_next = SOFT_RELEASE;
        end
      end
      default: begin
        if (soft_start) begin
          // A port already in reset or without a clock has no clock edge
          // to avoid, so the whole length is run with the gate left alone.
          if (clock_stopped | ~link_up) begin
            soft_state_next = SOFT_OPEN;
            soft_count_next = SOFT_CLOSED_CYCLES + SOFT_OPEN_CYCLES - 4'd1;
          end else begin
            soft_state_next = SOFT_QUIESCE;
          end
        end else if (link_up) begin
          soft_state_next = SOFT_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_state <= SOFT_IDLE;
      soft_count <= '0;
      quiesce <= 1'b0;
      stop_reset <= 1'b0;
      port_reset <= 1'b0;
    end else begin
      soft_state <= soft_state_next;
      soft_count <= soft_count_next;
      quiesce <= (soft_state_next == SOFT_QUIESCE) | (soft_state_next == SOFT_CLOSED);
      stop_reset <= stop_count_next != 4'd0;
      port_reset <= (stop_count_next != 4'd0) | (soft_state_next == SOFT_CLOSED) | (soft_state_next == SOFT_OPEN);
    end
  end

  assign soft_busy = soft_state != SOFT_IDLE;

  // Each reset is a single register gated with the pin, so it cannot
  // glitch. Test mode leaves the pin alone in control of both.
  assign port_rst_n = rst_n & (test_mode | ~port_reset);
  assign port_gate_rst_n = rst_n & (test_mode | ~stop_reset);

  assign band_wake = request | port_reset | quiesce;

  // quiesce on the ungated port clock
  sync_bit u_hold_sync (
    .clk(port_clk),
    .rst_n(port_on_rst_n),
    .d(quiesce),
    .q(port_hold_closed)
  );

  always_ff @(posedge port_clk or negedge port_on_rst_n) begin
    if (!port_on_rst_n) begin
      quiesce_ack <= 1'b0;
    end else begin
      quiesce_ack <= port_hold_closed & ~port_gate_enable;
    end
  end

  // port state seen by the core
  always_ff @(posedge port_gated_clk or negedge port_domain_rst_n) begin
    if (!port_domain_rst_n) begin
      port_alive <= 1'b0;
    end else begin
      port_alive <= 1'b1;
    end
  end

  sync_bit u_alive_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(port_alive),
    .q(port_up)
  );

  // underrun flag of the port's last run, read on the ungated core clock
  sync_bit u_underrun_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(underrun),
    .q(underrun_seen)
  );

  // local address decode
  assign word_addr = cfg_addr[11:2];
  assign hit_port_ctrl = word_addr == 10'h000;
  assign hit_skip = word_addr == 10'h001;
  assign hit_status = word_addr == 10'h002;
  assign hit_soft = word_addr == 10'h003;
  assign hit_deskew = (word_addr[9:5] == 5'd0) & (word_addr[1:0] == 2'd0) & (word_addr[4:2] != 3'd0) & (word_addr[4:2] <= 3'd4);
  assign hit_table = word_addr[9];
  assign port_access = hit_port_ctrl | hit_skip | hit_deskew | (hit_table & (~cfg_write | word_addr[0]));
  assign staging_write = hit_table & cfg_write & ~word_addr[0];
  assign port_ready = link_up & (soft_state != SOFT_QUIESCE);
  assign status_word = {28'd0, underrun_seen, soft_busy, clock_stopped, ~link_up};

  // request and decode, registered on the ungated clock
  // The top holds the fields from the edge that raises cfg_req to the next request, so the
  // decode takes a cycle of its own. The band acts only on this registered request, which is
  // also its wake, so its gate is open on the edge after every one that takes a request.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      access_port <= 1'b0;
      answer_error <= 1'b0;
      answer_status <= 1'b0;
      soft_request <= 1'b0;
      staging_load <= 1'b0;
    end else begin
      request <= cfg_req;
      access_port <= port_access;
      answer_error <= ~(hit_status | hit_soft | staging_write);
      answer_status <= hit_status & ~cfg_write;
      soft_request <= hit_soft & cfg_write & cfg_strb[0] & cfg_wdata[0];
      staging_load <= staging_write;
    end
  end

  // answer of the request in hand
  always_comb begin
    answer = 1'b0;
    answer_data = '0;
    case (cfg_state)
      CFG_CROSS: begin
        answer = ~port_ready | cross_ack_seen;
        if (port_ready & ~cross_err) begin
          answer_data = cross_rdata;
        end
      end
      CFG_ANSWER: begin
      end
      default: begin
        answer = request & (~access_port | ~port_ready);
        if (!access_port & answer_status) begin
          answer_data = status_word;
        end
      end
    endcase
  end

  // top request, core half
  always_ff @(posedge band_clk or negedge band_rst_n) begin
    if (!band_rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      soft_start <= 1'b0;
      cross_req <= 1'b0;
    end else begin
      soft_start <= 1'b0;
      case (cfg_state)
        CFG_CROSS: begin
          if (answer) begin
            cross_req <= 1'b0;
            cfg_state <= CFG_ANSWER;
            cfg_ack <= 1'b1;
            cfg_err <= ~port_ready | cross_err;
          end
        end
        CFG_ANSWER: begin
          if (!request) begin
            cfg_state <= CFG_IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          if (answer) begin
            cfg_state <= CFG_ANSWER;
            cfg_ack <= 1'b1;
            cfg_err <= access_port | answer_error;
            soft_start <= ~access_port & soft_request;
          end else if (request & ~cross_ack_seen) begin
            cfg_state <= CFG_CROSS;
            cross_req <= 1'b1;
          end
        end
      endcase
    end
  end

  // answer data, loaded only on the edge that raises cfg_ack
  clock_gate u_answer_gate (
    .clk(band_clk),
    .enable(~band_rst_n | answer),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge band_rst_n) begin
    if (!band_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= answer_data;
    end
  end

  // request fields
  // They load on every edge while the request is held, which gives them the
  // fields of the top from the edge that raises cross_req.
  clock_gate u_request_gate (
    .clk(band_clk),
    .enable(~band_rst_n | request),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge band_rst_n) begin
    if (!band_rst_n) begin
      cross_write <= 1'b0;
      cross_addr <= '0;
      cross_data <= '0;
      cross_strb <= '0;
    end else begin
      cross_write <= cfg_write;
      cross_addr <= word_addr;
      cross_data <= {cfg_wdata[7:0], hit_table ? staging : cfg_wdata};
      cross_strb <= cfg_strb[1:0];
    end
  end

  // entry staging
  clock_gate u_staging_gate (
    .clk(band_clk),
    .enable(~link_rst_n | ((cfg_state == CFG_IDLE) & request & staging_load)),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      staging <= '0;
    end else begin
      staging <= cfg_wdata;
    end
  end

  sync_bit u_ack_sync (
    .clk(band_clk),
    .rst_n(link_rst_n),
    .d(cross_ack),
    .q(cross_ack_seen)
  );

  // The request synchronizer runs on the ungated clock, because its output
  // also opens the port gate. A port reset clears it, so that no request
  // from before the reset is seen after the release.
  sync_bit u_request_sync (
    .clk(port_clk),
    .rst_n(port_reset_seen_n),
    .d(cross_req),
    .q(request_seen)
  );

  assign port_wake = request_seen;

  // top request, port half
  assign request_new = request_seen & ~cross_ack & ~tbl_req;
  assign reg_access = request_new & ~cross_addr[9];
  assign deskew_lane = 2'(cross_addr[4:2] - 3'd1);
  assign deskew_value = (cross_data[6:0] > DESKEW_MAX) ? DESKEW_MAX : cross_data[6:0];

  assign tbl_write = cross_write;
  assign tbl_lane = cross_addr[8:7];
  assign tbl_entry = cross_addr[6:1];
  assign tbl_wdata = cross_data;

  always_comb begin
    case (cross_addr[1:0])
      2'd0: reg_rdata = (cross_addr[4:2] == 3'd0) ? {16'd0, train_count, 6'd0, scramble, mode} : {25'd0, deskew[7*deskew_lane +: 7]};
      2'd1: reg_rdata = {20'd0, skip_interval};
      default: reg_rdata = '0;
    endcase
  end

  assign cross_answer = reg_access | (tbl_req & tbl_done);

  always_ff @(posedge port_gated_clk or negedge port_domain_rst_n) begin
    if (!port_domain_rst_n) begin
      tbl_req <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      if (request_new & cross_addr[9]) begin
        tbl_req <= 1'b1;
      end else if (tbl_done) begin
        tbl_req <= 1'b0;
      end
      if (cross_answer) begin
        cross_ack <= 1'b1;
      end else if (!request_seen) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // read data, loaded with cross_ack
  clock_gate u_read_gate (
    .clk(port_gated_clk),
    .enable(~port_domain_rst_n | cross_answer),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge port_domain_rst_n) begin
    if (!port_domain_rst_n) begin
      cross_rdata <= '0;
      cross_err <= 1'b0;
    end else if (reg_access) begin
      cross_rdata <= reg_rdata;
      cross_err <= 1'b0;
    end else begin
      cross_rdata <= cross_addr[0] ? {24'd0, tbl_rdata[39:32]} : tbl_rdata[31:0];
      cross_err <= tbl_refused;
    end
  end

  // lane configuration registers
  always_ff @(posedge port_gated_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      mode <= MODE_8B10B;
      scramble <= 1'b1;
      train_count <= 8'h10;
      skip_interval <= 12'h127;
      deskew <= '0;
    end else if (reg_access & cross_write) begin
      if ((cross_addr == 10'h000) & cross_strb[0]) begin
        mode <= cross_data[0];
        scramble <= cross_data[1];
      end
      if ((cross_addr == 10'h000) & cross_strb[1]) begin
        train_count <= cross_data[15:8];
      end
      if ((cross_addr == 10'h001) & cross_strb[0]) begin
        skip_interval[7:0] <= cross_data[7:0];
      end
      if ((cross_addr == 10'h001) & cross_strb[1]) begin
        skip_interval[11:8] <= cross_data[11:8];
      end

      // Each lane's field is written under its own compare. Synthesis turns a field write at
      // 7*deskew_lane into a select at a negative offset, which the simulator reads wrongly.
      for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
        if ((cross_addr[1:0] == 2'd0) & (cross_addr[4:2] != 3'd0) & (deskew_lane == 2'(lane)) & cross_strb[0]) begin
          deskew[7*lane +: 7] <= deskew_value;
        end
      end
    end
  end

endmodule
