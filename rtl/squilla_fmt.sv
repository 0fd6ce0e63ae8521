// the 1K derivative is the same top with vector memories of 1,024 words
`ifdef SQUILLA_FMT_1K
module squilla_fmt_1k
`else
module squilla_fmt
`endif
  import squilla_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                port_clk0,
  input  logic                                port_clk1,
  input  logic                                port_clk2,
  input  logic                                port_clk3,

  input  logic [15:0]                         s_axi_awaddr,
  input  logic                                s_axi_awvalid,
  output logic                                s_axi_awready,
  input  logic [31:0]                         s_axi_wdata,
  input  logic [3:0]                          s_axi_wstrb,
  input  logic                                s_axi_wvalid,
  output logic                                s_axi_wready,
  output logic [1:0]                          s_axi_bresp,
  output logic                                s_axi_bvalid,
  input  logic                                s_axi_bready,
  input  logic [15:0]                         s_axi_araddr,
  input  logic                                s_axi_arvalid,
  output logic                                s_axi_arready,
  output logic [31:0]                         s_axi_rdata,
  output logic [1:0]                          s_axi_rresp,
  output logic                                s_axi_rvalid,
  input  logic                                s_axi_rready,

  output logic                                cfg_clk_phase,

  input  logic [63:0]                         vec_tdata,
  input  logic                                vec_tvalid,
  output logic                                vec_tready,
  input  logic                                vec_tlast,
  input  logic [1:0]                          vec_tdest,

  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser0_data,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser0_mask,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser1_data,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser1_mask,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser2_data,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser2_mask,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser3_data,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser3_mask,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  logic                                cfg_clk;
  logic                                core_rst_n;
  logic                                cfg_rst_n;
  logic                                command_rst_n;
  logic                                axi_awready;
  logic                                axi_wready;
  logic                                axi_bvalid;
  logic                                axi_arready;
  logic                                axi_rvalid;

  logic                                cfg_logic_clk;
  logic                                cfg_logic_rst_n;
  logic                                cfg_gate_enable;
  logic                                cfg_wake;

  logic                                loader_clk;
  logic                                loader_rst_n;
  logic                                loader_gate_enable;
  logic                                loader_wake;

  logic                                acc_valid;
  logic                                acc_write;
  logic [15:2]                         acc_addr;
  logic [31:0]                         acc_wdata;
  logic [3:0]                          acc_strb;
  logic                                acc_done;
  logic [1:0]                          acc_resp;
  logic [31:0]                         acc_rdata;

  logic [PORTS-1:0][VEC_ADDR_BITS-1:0] ctx_start;
  logic [PORTS-1:0][VEC_ADDR_BITS-1:0] ctx_end;
  logic [PORTS-1:0][VEC_ADDR_BITS-1:0] loop_start;
  logic [PORTS-1:0][VEC_ADDR_BITS-1:0] loop_end;
  logic [PORTS-1:0][15:0]              loop_count;
  logic [PORTS-1:0][15:0]              repeat_count;
  logic [PORTS-1:0]                    start_toggle;
  logic [PORTS-1:0]                    stop_toggle;
  logic [PORTS-1:0][4:0]               ctx_status;
  logic [PORTS-1:0][VEC_ADDR_BITS-1:0] load_addr;
  logic [PORTS-1:0]                    load_toggle;
  logic [PORTS-1:0][VEC_ADDR_BITS-1:0] load_pointer;

  logic [PORTS-1:0]                    mem_request;
  logic [PORTS-1:0]                    mem_grant;
  logic [PORTS-1:0]                    stream_write;
  logic [VEC_ADDR_BITS-1:0]            stream_addr;
  logic [63:0]                         stream_data;

  logic [PORTS-1:0]                    link_wake;
  logic [PORTS-1:0]                    link_valid;
  logic [PORTS-1:0][63:0]              link_data;
  logic [PORTS-1:0]                    link_last;
  logic [PORTS-1:0]                    link_credit;
  logic [PORTS-1:0]                    link_up;

  logic [PORTS-1:0]                    bridge_req;
  logic                                bridge_write;
  logic [11:0]                         bridge_addr;
  logic [31:0]                         bridge_wdata;
  logic [3:0]                          bridge_strb;
  logic [PORTS-1:0]                    bridge_ack;
  logic [PORTS-1:0]                    bridge_err;
  logic [PORTS-1:0][31:0]              bridge_rdata;

  logic [PORTS-1:0]                    cfg_req;
  logic [PORTS-1:0]                    cfg_write;
  logic [PORTS-1:0][11:0]              cfg_addr;
  logic [PORTS-1:0][31:0]              cfg_wdata;
  logic [PORTS-1:0][3:0]               cfg_strb;
  logic [PORTS-1:0]                    cfg_ack;
  logic [PORTS-1:0]                    cfg_err;
  logic [PORTS-1:0][31:0]              cfg_rdata;

  logic                                unused_scan;

  // core clock and the divided configuration clock
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  clock_divider u_divider (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .div_clk(cfg_clk),
    .phase(cfg_clk_phase)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_rst_n)
  );

  // core side of commands and requests
  // Released only after the cfg_clk domain has left reset. cfg_clk is held
  // during reset, so the cfg_clk registers settle on their first edges, and
  // the core side must not act on their toggles before then.
  reset_sync u_command_reset (
    .clk(core_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(command_rst_n)
  );

  // AXI handshake outputs
  // cfg_clk is held while rst_n is low, so the slave's registers can keep
  // their power-up state through the reset. The cfg_clk reset synchronizer is
  // cleared by rst_n itself and holds the readies and valids low until the
  // cfg_clk domain is out of reset.
  assign s_axi_awready = axi_awready & cfg_rst_n;
  assign s_axi_wready = axi_wready & cfg_rst_n;
  assign s_axi_bvalid = axi_bvalid & cfg_rst_n;
  assign s_axi_arready = axi_arready & cfg_rst_n;
  assign s_axi_rvalid = axi_rvalid & cfg_rst_n;

  // cfg_clk logic
  root_gate_ctrl u_cfg_gate_ctrl (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .wake(cfg_wake),
    .hold_closed(1'b0),
    .enable(cfg_gate_enable)
  );

  clock_gate u_cfg_gate (
    .clk(cfg_clk),
    .enable(cfg_gate_enable),
    .test_enable(test_mode),
    .gated_clk(cfg_logic_clk)
  );

  reset_sync u_cfg_logic_reset (
    .clk(cfg_logic_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(cfg_logic_rst_n)
  );

  axi_slave u_axi (
    .clk(cfg_logic_clk),
    .rst_n(cfg_logic_rst_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_strb(acc_strb),
    .acc_done(acc_done),
    .acc_resp(acc_resp),
    .acc_rdata(acc_rdata),
    .wake(cfg_wake)
  );

  reg_file u_regs (
    .clk(cfg_logic_clk),
    .rst_n(cfg_logic_rst_n),
    .core_clk(core_clk),
    .core_rst_n(command_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_strb(acc_strb),
    .acc_done(acc_done),
    .acc_resp(acc_resp),
    .acc_rdata(acc_rdata),
    .ctx_start(ctx_start),
    .ctx_end(ctx_end),
    .loop_start(loop_start),
    .loop_end(loop_end),
    .loop_count(loop_count),
    .repeat_count(repeat_count),
    .start_toggle(start_toggle),
    .stop_toggle(stop_toggle),
    .ctx_status(ctx_status),
    .load_addr(load_addr),
    .load_toggle(load_toggle),
    .load_pointer(load_pointer),
    .cfg_req(bridge_req),
    .cfg_write(bridge_write),
    .cfg_addr(bridge_addr),
    .cfg_wdata(bridge_wdata),
    .cfg_strb(bridge_strb),
    .cfg_ack(bridge_ack),
    .cfg_err(bridge_err),
    .cfg_rdata(bridge_rdata)
  );

  // stream loader
  root_gate_ctrl u_loader_gate_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .wake(loader_wake),
    .hold_closed(1'b0),
    .enable(loader_gate_enable)
  );

  clock_gate u_loader_gate (
    .clk(core_clk),
    .enable(loader_gate_enable),
    .test_enable(test_mode),
    .gated_clk(loader_clk)
  );

  reset_sync u_loader_reset (
    .clk(loader_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(loader_rst_n)
  );

  stream_loader u_loader (
    .clk(core_clk),
    .rst_n(command_rst_n),
    .gated_clk(loader_clk),
    .gated_rst_n(loader_rst_n),
    .vec_tdata(vec_tdata),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .vec_tlast(vec_tlast),
    .vec_tdest(vec_tdest),
    .load_addr(load_addr),
    .load_toggle(load_toggle),
    .load_pointer(load_pointer),
    .mem_request(mem_request),
    .mem_grant(mem_grant),
    .write_enable(stream_write),
    .write_addr(stream_addr),
    .write_data(stream_data),
    .wake(loader_wake)
  );

  // one context and vector memory per port
  for (genvar k = 0; k < PORTS; k++) begin : g_context
    logic                     context_clk;
    logic                     context_rst_n;
    logic                     gate_enable;
    logic                     context_wake;
    logic                     mem_enable;
    logic                     mem_write;
    logic [VEC_ADDR_BITS-1:0] mem_addr;
    logic [63:0]              mem_wdata;
    logic [63:0]              mem_rdata;

    root_gate_ctrl u_gate_ctrl (
      .clk(core_clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .wake(context_wake),
      .hold_closed(1'b0),
      .enable(gate_enable)
    );

    clock_gate u_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .test_enable(test_mode),
      .gated_clk(context_clk)
    );

    reset_sync u_reset (
      .clk(context_clk),
      .rst_n(cfg_rst_n),
      .test_mode(test_mode),
      .rst_sync_n(context_rst_n)
    );

    seq_context u_context (
      .clk(core_clk),
      .rst_n(command_rst_n),
      .gated_clk(context_clk),
      .gated_rst_n(context_rst_n),
      .scan_en(scan_en),
      .ctx_start(ctx_start[k]),
      .ctx_end(ctx_end[k]),
      .loop_start(loop_start[k]),
      .loop_end(loop_end[k]),
      .loop_count(loop_count[k]),
      .repeat_count(repeat_count[k]),
      .start_toggle(start_toggle[k]),
      .stop_toggle(stop_toggle[k]),
      .status(ctx_status[k]),
      .mem_request(mem_request[k]),
      .mem_grant(mem_grant[k]),
      .stream_write(stream_write[k]),
      .stream_addr(stream_addr),
      .stream_data(stream_data),
      .mem_enable(mem_enable),
      .mem_write(mem_write),
      .mem_addr(mem_addr),
      .mem_wdata(mem_wdata),
      .mem_rdata(mem_rdata),
      .link_wake(link_wake[k]),
      .link_valid(link_valid[k]),
      .link_data(link_data[k]),
      .link_last(link_last[k]),
      .link_credit(link_credit[k]),
      .link_up(link_up[k]),
      .wake(context_wake)
    );

    // the macro runs on the ungated clock because the stream writes it between runs
    vec_mem u_mem (
      .clk(core_clk),
      .rst_n(command_rst_n),
      .enable(mem_enable),
      .write(mem_write),
      .addr(mem_addr),
      .wdata(mem_wdata),
      .rdata(mem_rdata)
    );
  end

  // port partitions
  // Each partition's requests and answers pass a register stage of its own,
  // placed beside the partition, so that the long wire from the register file
  // has a whole cycle. The four-phase handshake leaves the latency free.
  cfg_stage u_cfg_stage0 (
    .clk(core_clk),
    .rst_n(command_rst_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req[0]),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_strb(bridge_strb),
    .bridge_ack(bridge_ack[0]),
    .bridge_err(bridge_err[0]),
    .bridge_rdata(bridge_rdata[0]),
    .port_req(cfg_req[0]),
    .port_write(cfg_write[0]),
    .port_addr(cfg_addr[0]),
    .port_wdata(cfg_wdata[0]),
    .port_strb(cfg_strb[0]),
    .port_ack(cfg_ack[0]),
    .port_err(cfg_err[0]),
    .port_rdata(cfg_rdata[0])
  );

  fmt_port u_port0 (
    .core_clk(core_clk),
    .port_clk(port_clk0),
    .rst_n(rst_n),
    .link_wake(link_wake[0]),
    .link_valid(link_valid[0]),
    .link_data(link_data[0]),
    .link_last(link_last[0]),
    .link_credit(link_credit[0]),
    .link_up(link_up[0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_strb(cfg_strb[0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_err(cfg_err[0]),
    .cfg_rdata(cfg_rdata[0]),
    .ser_data(ser0_data),
    .ser_mask(ser0_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  cfg_stage u_cfg_stage1 (
    .clk(core_clk),
    .rst_n(command_rst_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req[1]),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_strb(bridge_strb),
    .bridge_ack(bridge_ack[1]),
    .bridge_err(bridge_err[1]),
    .bridge_rdata(bridge_rdata[1]),
    .port_req(cfg_req[1]),
    .port_write(cfg_write[1]),
    .port_addr(cfg_addr[1]),
    .port_wdata(cfg_wdata[1]),
    .port_strb(cfg_strb[1]),
    .port_ack(cfg_ack[1]),
    .port_err(cfg_err[1]),
    .port_rdata(cfg_rdata[1])
  );

  fmt_port u_port1 (
    .core_clk(core_clk),
    .port_clk(port_clk1),
    .rst_n(rst_n),
    .link_wake(link_wake[1]),
    .link_valid(link_valid[1]),
    .link_data(link_data[1]),
    .link_last(link_last[1]),
    .link_credit(link_credit[1]),
    .link_up(link_up[1]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_strb(cfg_strb[1]),
    .cfg_ack(cfg_ack[1]),
    .cfg_err(cfg_err[1]),
    .cfg_rdata(cfg_rdata[1]),
    .ser_data(ser1_data),
    .ser_mask(ser1_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  cfg_stage u_cfg_stage2 (
    .clk(core_clk),
    .rst_n(command_rst_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req[2]),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_strb(bridge_strb),
    .bridge_ack(bridge_ack[2]),
    .bridge_err(bridge_err[2]),
    .bridge_rdata(bridge_rdata[2]),
    .port_req(cfg_req[2]),
    .port_write(cfg_write[2]),
    .port_addr(cfg_addr[2]),
    .port_wdata(cfg_wdata[2]),
    .port_strb(cfg_strb[2]),
    .port_ack(cfg_ack[2]),
    .port_err(cfg_err[2]),
    .port_rdata(cfg_rdata[2])
  );

  fmt_port u_port2 (
    .core_clk(core_clk),
    .port_clk(port_clk2),
    .rst_n(rst_n),
    .link_wake(link_wake[2]),
    .link_valid(link_valid[2]),
    .link_data(link_data[2]),
    .link_last(link_last[2]),
    .link_credit(link_credit[2]),
    .link_up(link_up[2]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_strb(cfg_strb[2]),
    .cfg_ack(cfg_ack[2]),
    .cfg_err(cfg_err[2]),
    .cfg_rdata(cfg_rdata[2]),
    .ser_data(ser2_data),
    .ser_mask(ser2_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  cfg_stage u_cfg_stage3 (
    .clk(core_clk),
    .rst_n(command_rst_n),
    .scan_en(scan_en),
    .bridge_req(bridge_req[3]),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_strb(bridge_strb),
    .bridge_ack(bridge_ack[3]),
    .bridge_err(bridge_err[3]),
    .bridge_rdata(bridge_rdata[3]),
    .port_req(cfg_req[3]),
    .port_write(cfg_write[3]),
    .port_addr(cfg_addr[3]),
    .port_wdata(cfg_wdata[3]),
    .port_strb(cfg_strb[3]),
    .port_ack(cfg_ack[3]),
    .port_err(cfg_err[3]),
    .port_rdata(cfg_rdata[3])
  );

  fmt_port u_port3 (
    .core_clk(core_clk),
    .port_clk(port_clk3),
    .rst_n(rst_n),
    .link_wake(link_wake[3]),
    .link_valid(link_valid[3]),
    .link_data(link_data[3]),
    .link_last(link_last[3]),
    .link_credit(link_credit[3]),
    .link_up(link_up[3]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_strb(cfg_strb[3]),
    .cfg_ack(cfg_ack[3]),
    .cfg_err(cfg_err[3]),
    .cfg_rdata(cfg_rdata[3]),
    .ser_data(ser3_data),
    .ser_mask(ser3_mask),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  // top chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1:0];

endmodule
