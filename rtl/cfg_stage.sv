module cfg_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  logic request_clk;
  logic answer_clk;

  // request toward the partition
  // The fields move on the edge that moves the request, so the partition
  // sees them stable from the edge that raises its cfg_req, as before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_req <= bridge_req;
      port_write <= bridge_write;
    end
  end

  // The bridge holds its fields while its request is high, so the stage
  // takes them only then. The bridge's request reaches this gate's enable
  // over the wire that the stage exists for.
  clock_gate u_request_gate (
    .clk(clk),
    .enable(~rst_n | bridge_req),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_addr <= 12'd0;
      port_wdata <= 32'd0;
      port_strb <= 4'd0;
    end else begin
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
    end else begin
      bridge_ack <= port_ack;
      bridge_err <= port_err;
    end
  end

  // read data, taken while the partition holds its answer
  clock_gate u_answer_gate (
    .clk(clk),
    .enable(~rst_n | port_ack),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_rdata <= 32'd0;
    end else begin
      bridge_rdata <= port_rdata;
    end
  end

endmodule
