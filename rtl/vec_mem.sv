module vec_mem
  import squilla_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic                     write,
  input  logic [VEC_ADDR_BITS-1:0] addr,
  input  logic [63:0]              wdata,
  output logic [63:0]              rdata
);

  localparam int BANKS = VEC_DEPTH / 512;

  logic [BANKS-1:0] bank_enable;
  logic [63:0]      lower_rdata;

  // words 0 to 511
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(bank_enable[0]),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(addr[8:0]),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(lower_rdata),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  if (BANKS == 1) begin : g_single
    assign bank_enable = enable;
    assign rdata = lower_rdata;
  end else begin : g_upper
    logic        upper;
    logic        select;
    logic [63:0] upper_rdata;

    assign upper = addr[VEC_ADDR_BITS-1];
    assign bank_enable = {enable & upper, enable & ~upper};

    // only a read moves the select, since a bank holds its output through a write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 1'b0;
      end else if (enable & ~write) begin
        select <= upper;
      end
    end

    assign rdata = select ? upper_rdata : lower_rdata;

    // words 512 to 1,023
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
      .A_CLK(clk),
      .A_MEN(bank_enable[1]),
      .A_WEN(write),
      .A_REN(~write),
      .A_ADDR(addr[8:0]),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(upper_rdata),
      .A_BM({64{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(9'd0),
      .A_BIST_DIN(64'd0),
      .A_BIST_BM(64'd0)
    );
  end

endmodule
