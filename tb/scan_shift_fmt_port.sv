module scan_shift_fmt_port;

  import squilla_pkg::*;

  timeunit 1ns;
  timeprecision 10ps;

  logic                                shift_clk;
  logic                                rst_n;
  logic [PORT_SCAN_CHAINS-1:0]         scan_in;
  logic [PORT_SCAN_CHAINS-1:0]         scan_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                                link_credit;
  logic                                link_up;
  logic                                cfg_ack;
  logic                                cfg_err;
  logic [31:0]                         cfg_rdata;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser_data;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser_mask;
  /* verilator lint_on UNUSEDSIGNAL */

  scan_shift_tb #(
    .CHAINS(PORT_SCAN_CHAINS),
    .LEVEL("fmt_port")
  ) u_shift (
    .shift_clk(shift_clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both roots on the shift clock, functional inputs idle
  fmt_port u_dut (
    .core_clk(shift_clk),
    .port_clk(shift_clk),
    .rst_n(rst_n),
    .link_wake(1'b0),
    .link_valid(1'b0),
    .link_data(64'd0),
    .link_last(1'b0),
    .link_credit(link_credit),
    .link_up(link_up),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_strb(4'd0),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .ser_data(ser_data),
    .ser_mask(ser_mask),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
