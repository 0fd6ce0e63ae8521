module scan_shift_squilla_fmt;

  import squilla_pkg::*;

`ifdef SQUILLA_FMT_1K
  localparam string TOP_NAME = "squilla_fmt_1k";
`else
  localparam string TOP_NAME = "squilla_fmt";
`endif

  timeunit 1ns;
  timeprecision 10ps;

  logic                                shift_clk;
  logic                                rst_n;
  logic [SCAN_CHAINS-1:0]              scan_in;
  logic [SCAN_CHAINS-1:0]              scan_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                                s_axi_awready;
  logic                                s_axi_wready;
  logic [1:0]                          s_axi_bresp;
  logic                                s_axi_bvalid;
  logic                                s_axi_arready;
  logic [31:0]                         s_axi_rdata;
  logic [1:0]                          s_axi_rresp;
  logic                                s_axi_rvalid;
  logic                                cfg_clk_phase;
  logic                                vec_tready;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser0_data;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser0_mask;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser1_data;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser1_mask;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser2_data;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser2_mask;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser3_data;
  logic [LANES_PER_PORT*LANE_BITS-1:0] ser3_mask;
  /* verilator lint_on UNUSEDSIGNAL */

  scan_shift_tb #(
    .CHAINS(SCAN_CHAINS),
    .LEVEL(TOP_NAME)
  ) u_shift (
    .shift_clk(shift_clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // every root on the shift clock, functional inputs idle
`ifdef SQUILLA_FMT_1K
  squilla_fmt_1k u_dut (
`else
  squilla_fmt u_dut (
`endif
    .core_clk(shift_clk),
    .rst_n(rst_n),
    .port_clk0(shift_clk),
    .port_clk1(shift_clk),
    .port_clk2(shift_clk),
    .port_clk3(shift_clk),
    .s_axi_awaddr(16'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .cfg_clk_phase(cfg_clk_phase),
    .vec_tdata(64'd0),
    .vec_tvalid(1'b0),
    .vec_tready(vec_tready),
    .vec_tlast(1'b0),
    .vec_tdest(2'd0),
    .ser0_data(ser0_data),
    .ser0_mask(ser0_mask),
    .ser1_data(ser1_data),
    .ser1_mask(ser1_mask),
    .ser2_data(ser2_data),
    .ser2_mask(ser2_mask),
    .ser3_data(ser3_data),
    .ser3_mask(ser3_mask),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
