module seq_context
  import squilla_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gated_clk,
  input  logic                     gated_rst_n,
  input  logic                     scan_en,

  input  logic [VEC_ADDR_BITS-1:0] ctx_start,
  input  logic [VEC_ADDR_BITS-1:0] ctx_end,
  input  logic [VEC_ADDR_BITS-1:0] loop_start,
  input  logic [VEC_ADDR_BITS-1:0] loop_end,
  input  logic [15:0]              loop_count,
  input  logic [15:0]              repeat_count,
  input  logic                     start_toggle,
  input  logic                     stop_toggle,
  output logic [4:0]               status,

  output logic                     mem_request,
  input  logic                     mem_grant,
  input  logic                     stream_write,
  input  logic [VEC_ADDR_BITS-1:0] stream_addr,
  input  logic [63:0]              stream_data,

  output logic                     mem_enable,
  output logic                     mem_write,
  output logic [VEC_ADDR_BITS-1:0] mem_addr,
  output logic [63:0]              mem_wdata,
  input  logic [63:0]              mem_rdata,

  output logic                     link_wake,
  output logic                     link_valid,
  output logic [63:0]              link_data,
  output logic                     link_last,
  input  logic                     link_credit,
  input  logic                     link_up,

  output logic                     wake
);

  logic                     link_up_seen;
  logic                     credit_seen;
  logic [4:0]               credits;

  logic                     start_seen;
  logic                     stop_seen;
  logic                     pending;
  logic                     running;
  logic                     done;
  logic                     aborted;
  logic                     finished;
  logic                     stop_held;
  logic [VEC_ADDR_BITS-1:0] address;
  logic [15:0]              loop_left;
  logic                     loop_zero;
  logic [15:0]              passes_left;
  logic                     last_pass;
  logic                     read_valid;
  logic                     read_last;
  logic                     capture_valid;
  logic                     capture_last;
  logic [63:0]              capture_data;

  logic                     start_request;
  logic                     stop_request;
  logic                     begin_run;
  logic                     abort;
  logic                     stop_now;
  logic                     in_flight;
  logic                     credit_ready;
  logic                     issue;
  logic                     refund;
  logic                     sent_last;
  logic                     take_loop;
  logic                     pass_end;
  logic                     word_last;
  logic [15:0]              loop_reload;
  logic                     reload_zero;
  logic                     loop_load;
  logic                     pass_load;
  logic                     loop_clk;
  logic                     pass_clk;

  // link inputs and credits stay on the ungated clock, so no credit is lost while the gate opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up_seen <= 1'b0;
      credit_seen <= 1'b0;
      credits <= 5'd0;
    end else begin
      link_up_seen <= link_up;
      credit_seen <= link_credit;
      if (!link_up_seen) begin
        credits <= 5'd0;
      end else begin
        credits <= credits + 5'(credit_seen) + 5'(refund) - 5'(issue);
      end
    end
  end

  // commands and status
  assign start_request = start_toggle ^ start_seen;
  assign stop_request = stop_toggle ^ stop_seen;
  assign begin_run = pending & link_up_seen & mem_grant;
  assign abort = running & ~link_up_seen;
  assign mem_request = running | (pending & link_up_seen);
  assign status = {pending, link_up_seen, aborted, done, running};

  assign wake = start_request | stop_request | pending | running | link_wake;

  // a read is issued only against a credit, and a stop makes the oldest word in flight the last
  assign in_flight = read_valid | capture_valid;
  assign stop_now = running & ~finished & (stop_request | stop_held);
  assign credit_ready = (credits != 5'd0) | credit_seen;
  assign issue = running & ~finished & link_up_seen & credit_ready & ~(stop_now & in_flight);
  assign refund = stop_now & capture_valid & read_valid;
  assign sent_last = link_valid & link_last;

  // address sequence
  assign take_loop = (address == loop_end) & ~loop_zero;
  assign pass_end = ~take_loop & (address == ctx_end);
  assign word_last = (pass_end & last_pass) | stop_now;
  assign loop_reload = (loop_count == 16'd0) ? 16'd0 : loop_count - 16'd1;
  assign reload_zero = loop_count <= 16'd1;

  // memory port, shared with the stream between runs
  assign mem_enable = issue | stream_write;
  assign mem_write = stream_write;
  assign mem_addr = stream_write ? stream_addr : address;
  assign mem_wdata = stream_data;

  // run control
  always_ff @(posedge gated_clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      start_seen <= 1'b0;
      stop_seen <= 1'b0;
      pending <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      finished <= 1'b0;
      stop_held <= 1'b0;
      link_wake <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      stop_seen <= stop_toggle;

      if (begin_run) begin
        pending <= 1'b0;
      end else if (start_request & ~running) begin
        pending <= 1'b1;
      end

      if (abort) begin
        running <= 1'b0;
      end else if (begin_run) begin
        running <= 1'b1;
      end else if (sent_last) begin
        running <= 1'b0;
      end

      if (begin_run) begin
        done <= 1'b0;
      end else if (sent_last & ~abort) begin
        done <= 1'b1;
      end

      if (begin_run) begin
        aborted <= 1'b0;
      end else if (abort) begin
        aborted <= 1'b1;
      end

      if (begin_run | abort) begin
        finished <= 1'b0;
      end else if ((issue & word_last) | (stop_now & in_flight)) begin
        finished <= 1'b1;
      end

      if (begin_run | abort) begin
        stop_held <= 1'b0;
      end else if (stop_now) begin
        stop_held <= ~issue & ~in_flight;
      end

      link_wake <= (start_request & ~running) | pending | (running & ~abort & ~sent_last);
    end
  end

  // address
  always_ff @(posedge gated_clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      address <= '0;
    end else begin
      if (begin_run) begin
        address <= ctx_start;
      end else if (issue) begin
        if (take_loop) begin
          address <= loop_start;
        end else if (pass_end) begin
          address <= ctx_start;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // inner loop and pass counters
  // Each is clocked only on the words that move it, and its gate's enable
  // is its only load term.
  assign loop_load = begin_run | (issue & (take_loop | pass_end));
  assign pass_load = begin_run | (issue & pass_end);

  clock_gate u_loop_gate (
    .clk(gated_clk),
    .enable(~gated_rst_n | loop_load),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      loop_left <= 16'd0;
      loop_zero <= 1'b0;
    end else if (take_loop & ~begin_run) begin
      loop_left <= loop_left - 16'd1;
      loop_zero <= loop_left == 16'd1;
    end else begin
      loop_left <= loop_reload;
      loop_zero <= reload_zero;
    end
  end

  clock_gate u_pass_gate (
    .clk(gated_clk),
    .enable(~gated_rst_n | pass_load),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      passes_left <= 16'd0;
      last_pass <= 1'b0;
    end else if (begin_run) begin
      passes_left <= repeat_count - 16'd1;
      last_pass <= repeat_count == 16'd1;
    end else begin
      passes_left <= passes_left - 16'd1;
      last_pass <= (repeat_count != 16'd0) & (passes_left == 16'd1);
    end
  end

  // read, capture and link stages
  always_ff @(posedge gated_clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      capture_data <= 64'd0;
      link_valid <= 1'b0;
      link_last <= 1'b0;
      link_data <= 64'd0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_last <= word_last;
      end

      // the macro output goes straight into its capture register
      capture_data <= mem_rdata;
      capture_valid <= read_valid & ~abort & ~(stop_now & capture_valid);
      capture_last <= read_last | stop_now;

      link_valid <= capture_valid & ~abort;
      link_last <= capture_valid & (capture_last | stop_now);
      link_data <= capture_data;
    end
  end

endmodule
