module fmt_port
  import squilla_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                port_clk,
  input  logic                                rst_n,

  input  logic                                link_wake,
  input  logic                                link_valid,
  input  logic [63:0]                         link_data,
  input  logic                                link_last,
  output logic                                link_credit,
  output logic                                link_up,

  input  logic                                cfg_req,
  input  logic                                cfg_write,
  input  logic [11:0]                         cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  input  logic [3:0]                          cfg_strb,
  output logic                                cfg_ack,
  output logic                                cfg_err,
  output logic [31:0]                         cfg_rdata,

  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser_data,
  output logic [LANES_PER_PORT*LANE_BITS-1:0] ser_mask,

  input  logic                                scan_en,
  input  logic                                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_SCAN_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0]         scan_out
);

  logic                              core_wake;
  logic                              core_gate_enable;
  logic                              core_band_clk;
  logic                              port_wake;
  logic                              port_hold_closed;
  logic                              port_gate_enable;
  logic                              port_gated_clk;

  logic                              port_rst_n;
  logic                              port_gate_rst_n;
  logic                              core_on_rst_n;
  logic                              band_rst_n;
  logic                              link_rst_n;
  logic                              port_on_rst_n;
  logic                              port_reset_seen_n;
  logic                              port_domain_rst_n;
  logic                              lane_rst_n;

  logic                              link_band_wake;
  logic                              cfg_band_wake;
  logic                              cfg_port_wake;
  logic                              vectors_waiting;
  logic                              fifo_wake;
  logic                              port_up;

  logic                              wr_en;
  logic [63:0]                       wr_data;
  logic                              wr_last;
  logic [4:0]                        wr_ptr;
  logic [4:0]                        wr_read_ptr;
  logic                              fifo_empty;
  logic [63:0]                       fifo_data;
  logic                              fifo_last;
  logic                              fifo_read;

  logic                              mode;
  logic                              coding;
  logic                              scramble;
  logic [7:0]                        train_count;
  logic [11:0]                       skip_interval;
  logic [LANES_PER_PORT*7-1:0]       deskew;

  logic                              tbl_req;
  logic                              tbl_write;
  logic [1:0]                        tbl_lane;
  logic [5:0]                        tbl_entry;
  logic [39:0]                       tbl_wdata;
  logic                              tbl_done;
  logic                              tbl_refused;
  logic [39:0]                       tbl_rdata;

  logic [LANES_PER_PORT-1:0]         table_enable;
  logic [LANES_PER_PORT-1:0]         table_write;
  logic [LANES_PER_PORT*6-1:0]       table_addr;
  logic [39:0]                       table_wdata;
  logic [LANES_PER_PORT*40-1:0]      table_rdata;

  logic                              unit_valid;
  logic [1:0]                        unit_kind;
  logic [1:0]                        unit_index;
  logic [LANES_PER_PORT*40-1:0]      unit_entry;
  logic [LANES_PER_PORT-1:0]         unit_mask_off;
  logic [LANES_PER_PORT-1:0]         unit_invert;
  logic                              ctrl_busy;
  logic                              underrun;

  // core band gate
  assign core_wake = link_band_wake | cfg_band_wake;

  root_gate_ctrl u_core_gate_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .wake(core_wake),
    .hold_closed(1'b0),
    .enable(core_gate_enable)
  );

  clock_gate u_core_gate (
    .clk(core_clk),
    .enable(core_gate_enable),
    .test_enable(test_mode),
    .gated_clk(core_band_clk)
  );

  // port gate
  // The gate control is reset by a clock stop but not by a soft reset, so a
  // restarted clock finds the gate open and a soft reset keeps it closed.
  sync_bit u_fifo_wake_sync (
    .clk(port_clk),
    .rst_n(port_on_rst_n),
    .d(vectors_waiting),
    .q(fifo_wake)
  );

  assign port_wake = fifo_wake | cfg_port_wake | ~port_reset_seen_n | ctrl_busy;

  root_gate_ctrl u_port_gate_ctrl (
    .clk(port_clk),
    .rst_n(port_gate_rst_n),
    .test_mode(test_mode),
    .wake(port_wake),
    .hold_closed(port_hold_closed),
    .enable(port_gate_enable)
  );

  clock_gate u_port_gate (
    .clk(port_clk),
    .enable(port_gate_enable),
    .test_enable(test_mode),
    .gated_clk(port_gated_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_on_rst_n)
  );

  reset_sync u_band_reset (
    .clk(core_band_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(band_rst_n)
  );

  reset_sync u_link_reset (
    .clk(core_band_clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(link_rst_n)
  );

  reset_sync u_port_on_reset (
    .clk(port_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(port_on_rst_n)
  );

  reset_sync u_port_seen_reset (
    .clk(port_clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(port_reset_seen_n)
  );

  reset_sync u_port_reset (
    .clk(port_gated_clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(port_domain_rst_n)
  );

  reset_sync u_lane_reset (
    .clk(port_gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(lane_rst_n)
  );

  // link and fifo
  link_rx u_link_rx (
    .core_clk(core_clk),
    .core_rst_n(core_on_rst_n),
    .band_clk(core_band_clk),
    .rst_n(link_rst_n),
    .link_wake(link_wake),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_last(link_last),
    .link_credit(link_credit),
    .link_up(link_up),
    .port_up(port_up),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_ptr(wr_ptr),
    .wr_read_ptr(wr_read_ptr),
    .vectors_waiting(vectors_waiting),
    .band_wake(link_band_wake)
  );

  vec_fifo u_fifo (
    .test_mode(test_mode),
    .wr_clk(core_band_clk),
    .wr_rst_n(link_rst_n),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_ptr(wr_ptr),
    .wr_read_ptr(wr_read_ptr),
    .rd_clk(port_gated_clk),
    .rd_rst_n(port_domain_rst_n),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_read(fifo_read)
  );

  // configuration, stop detector and soft reset
  port_cfg u_cfg (
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst_n(core_on_rst_n),
    .band_clk(core_band_clk),
    .band_rst_n(band_rst_n),
    .link_rst_n(link_rst_n),
    .port_clk(port_clk),
    .port_on_rst_n(port_on_rst_n),
    .port_reset_seen_n(port_reset_seen_n),
    .port_gated_clk(port_gated_clk),
    .port_domain_rst_n(port_domain_rst_n),
    .lane_rst_n(lane_rst_n),
    .port_rst_n(port_rst_n),
    .port_gate_rst_n(port_gate_rst_n),
    .band_wake(cfg_band_wake),
    .port_gate_enable(port_gate_enable),
    .port_hold_closed(port_hold_closed),
    .port_wake(cfg_port_wake),
    .port_up(port_up),
    .link_up(link_up),
    .underrun(underrun),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_strb(cfg_strb),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .mode(mode),
    .scramble(scramble),
    .train_count(train_count),
    .skip_interval(skip_interval),
    .deskew(deskew),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_lane(tbl_lane),
    .tbl_entry(tbl_entry),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tbl_done),
    .tbl_refused(tbl_refused),
    .tbl_rdata(tbl_rdata)
  );

  // coding in use
  // MODE is taken only while the port domain is held in reset, so a write
  // during traffic never changes the framing of words already in the lanes.
  always_ff @(posedge port_gated_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      coding <= MODE_8B10B;
    end else if (!port_domain_rst_n) begin
      coding <= mode;
    end
  end

  // port control
  port_ctrl u_ctrl (
    .clk(port_gated_clk),
    .rst_n(port_domain_rst_n),
    .table_rst_n(lane_rst_n),
    .scan_en(scan_en),
    .mode(coding),
    .train_count(train_count),
    .skip_interval(skip_interval),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_read(fifo_read),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_lane(tbl_lane),
    .tbl_entry(tbl_entry),
    .tbl_wdata(tbl_wdata),
    .tbl_done(tbl_done),
    .tbl_refused(tbl_refused),
    .tbl_rdata(tbl_rdata),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .unit_valid(unit_valid),
    .unit_kind(unit_kind),
    .unit_index(unit_index),
    .unit_entry(unit_entry),
    .unit_mask_off(unit_mask_off),
    .unit_invert(unit_invert),
    .busy(ctrl_busy),
    .underrun(underrun)
  );

  // lanes
  for (genvar lane = 0; lane < LANES_PER_PORT; lane++) begin : g_lane
    logic        os_valid;
    logic [1:0]  os_kind;
    logic [1:0]  os_index;
    logic [31:0] os_bytes;
    logic [3:0]  os_control;
    logic [3:0]  os_drive;
    logic [39:0] coded_data;
    logic [39:0] coded_mask;

    sym_table u_table (
      .clk(port_gated_clk),
      .enable(table_enable[lane]),
      .write(table_write[lane]),
      .addr(table_addr[6*lane +: 6]),
      .wdata(table_wdata),
      .rdata(table_rdata[40*lane +: 40])
    );

    os_insert u_os_insert (
      .clk(port_gated_clk),
      .rst_n(port_domain_rst_n),
      .mode(coding),
      .in_valid(unit_valid),
      .in_kind(unit_kind),
      .in_index(unit_index),
      .in_entry(unit_entry[40*lane +: 40]),
      .in_mask_off(unit_mask_off[lane]),
      .in_invert(unit_invert[lane]),
      .out_valid(os_valid),
      .out_kind(os_kind),
      .out_index(os_index),
      .out_bytes(os_bytes),
      .out_control(os_control),
      .out_drive(os_drive)
    );

    encoder u_encoder (
      .clk(port_gated_clk),
      .rst_n(port_domain_rst_n),
      .scan_en(scan_en),
      .mode(coding),
      .scramble(scramble),
      .in_valid(os_valid),
      .in_kind(os_kind),
      .in_index(os_index),
      .in_bytes(os_bytes),
      .in_control(os_control),
      .in_drive(os_drive),
      .out_data(coded_data),
      .out_mask(coded_mask)
    );

    deskew u_deskew (
      .clk(port_gated_clk),
      .rst_n(port_domain_rst_n),
      .mode(coding),
      .delay(deskew[7*lane +: 7]),
      .in_data(coded_data),
      .in_mask(coded_mask),
      .ser_data(ser_data[LANE_BITS*lane +: LANE_BITS]),
      .ser_mask(ser_mask[LANE_BITS*lane +: LANE_BITS])
    );
  end

  // Scan flops are swapped in and chained at placement, so the chain ports
  // have no function in the RTL.
  assign scan_out = '0;

endmodule
