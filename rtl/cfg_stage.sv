module cfg_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  input  logic [3:0]  bridge_strb,
  output logic        bridge_ack,
  output logic        bridge_err,
  output logic [31:0] bridge_rdata,

  output logic        port_req,
  output logic        port_write,
  output logic [11:0] port_addr,
  output logic [31:0] port_wdata,
  output logic [3:0]  port_strb,
  input  logic        port_ack,
  input  logic        port_err,
  input  logic [31:0] port_rdata
);

  // request toward the partition
  // The fields move on the edge that moves the request, so the partition
  // sees them stable from the edge that raises its cfg_req, as before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
      port_write <= 1'b0;
      port_addr <= 12'd0;
      port_wdata <= 32'd0;
      port_strb <= 4'd0;
    end else begin
      port_req <= bridge_req;
      port_write <= bridge_write;
      port_addr <= bridge_addr;
      port_wdata <= bridge_wdata;
      port_strb <= bridge_strb;
    end
  end

  // answer toward the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_ack <= 1'b0;
      bridge_err <= 1'b0;
      bridge_rdata <= 32'd0;
    end else begin
      bridge_ack <= port_ack;
      bridge_err <= port_err;
      bridge_rdata <= port_rdata;
    end
  end

endmodule
