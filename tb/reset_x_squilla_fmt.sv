module reset_x_squilla_fmt;

  import squilla_pkg::*;

`ifdef SQUILLA_FMT_1K
  localparam string TOP_NAME = "squilla_fmt_1k";
`else
  localparam string TOP_NAME = "squilla_fmt";
`endif

  timeunit 1ns;
  timeprecision 10ps;

  // each port clock at its place in the port range, 0 for 100 MHz and 1 for the core rate, and its first edge
  // a fraction of the core period late
  localparam real SLOWEST_PORT_NS = 10.0;
  localparam real PORT_POSITION [PORTS] = '{0.0, 0.5, 0.85, 0.3};
  localparam real PORT_PHASE [PORTS] = '{0.2, 0.36, 0.5, 0.71};
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int SER_BITS = LANES_PER_PORT * LANE_BITS;

  logic                core_clk;
  logic                rst_n;
  logic [PORTS-1:0]    port_clk;
  logic                s_axi_awready;
  logic                s_axi_wready;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_bvalid;
  logic                s_axi_arready;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                s_axi_rvalid;
  logic                cfg_clk_phase;
  logic                vec_tready;
  logic [SER_BITS-1:0] ser_data [PORTS];
  logic [SER_BITS-1:0] ser_mask [PORTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  real   core_period_ns = 0.0;
  real   port_period_ns [PORTS] = '{default: 0.0};
  bit    checking;
  int    core_cycles;
  int    port_cycles [PORTS];
  int    driven_cycles [PORTS];
  int    phase_highs;
  int    unknowns;
  int    unknown_at_start;
  string first_unknown;

  // functional mode, every bus idle
`ifdef SQUILLA_FMT_1K
  squilla_fmt_1k u_dut (
`else
  squilla_fmt u_dut (
`endif
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_clk0(port_clk[0]),
    .port_clk1(port_clk[1]),
    .port_clk2(port_clk[2]),
    .port_clk3(port_clk[3]),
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
    .ser0_data(ser_data[0]),
    .ser0_mask(ser_mask[0]),
    .ser1_data(ser_data[1]),
    .ser1_mask(ser_mask[1]),
    .ser2_data(ser_data[2]),
    .ser2_mask(ser_mask[2]),
    .ser3_data(ser_data[3]),
    .ser3_mask(ser_mask[3]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks from the run's period, the port clocks apart from core_clk and from each other
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $fatal(1, "FAIL reset x %s: no +period_ns for core_clk", TOP_NAME);
    end
    for (int port = 0; port < PORTS; port++) begin
      port_period_ns[port] = SLOWEST_PORT_NS - PORT_POSITION[port] * (SLOWEST_PORT_NS - core_period_ns);
    end
    $display("reset x %s: core_clk %0.3f ns, port_clk %0.3f, %0.3f, %0.3f, %0.3f ns", TOP_NAME, core_period_ns,
             port_period_ns[0], port_period_ns[1], port_period_ns[2], port_period_ns[3]);
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_clock
    initial begin
      port_clk[port] = 1'b0;
      wait (port_period_ns[port] > 0.0);
      #(PORT_PHASE[port] * core_period_ns);
      forever begin
        #(port_period_ns[port] / 2.0) port_clk[port] = ~port_clk[port];
      end
    end
  end

  // power-up reset at its minimum length
  initial begin
    rst_n = 1'b1;
    checking = 1'b0;
    unknowns = 0;
    repeat (2) @(posedge core_clk);
    unknown_at_start = unknown_bits(2048'({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                                      s_axi_rdata, vec_tready, cfg_clk_phase, ser_mask[0], ser_mask[1], ser_mask[2], ser_mask[3],
                                      ser_data[0], ser_data[1], ser_data[2], ser_data[3]}));
    #(DRIVE_DELAY) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY) rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    finish_check();
  end

  function automatic int unknown_bits(logic [2047:0] value);
    int count;

    count = 0;
    foreach (value[i]) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check(string name, logic [SER_BITS-1:0] value, int width, string clock, int cycle);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknowns++;
        if (first_unknown == "") begin
          $sformat(first_unknown, "%s[%0d] is %b in %s cycle %0d after reset", name, i, value[i], clock, cycle);
        end
      end
    end
  endfunction

  // Control outputs: the AXI4-Lite handshakes and responses, vec_tready and
  // cfg_clk_phase on core_clk, which is as often as cfg_clk or more, and the
  // drive masks on each port clock. s_axi_rdata and the serializer data are
  // registers that reset clears and the training words then set, so they are
  // checked too. The scan outputs are not part of the functional interface.
  initial begin
    forever begin
      @(negedge core_clk);
      if (checking) begin
        core_cycles++;
        check("s_axi_awready", SER_BITS'(s_axi_awready), 1, "core_clk", core_cycles);
        check("s_axi_wready", SER_BITS'(s_axi_wready), 1, "core_clk", core_cycles);
        check("s_axi_bvalid", SER_BITS'(s_axi_bvalid), 1, "core_clk", core_cycles);
        check("s_axi_bresp", SER_BITS'(s_axi_bresp), 2, "core_clk", core_cycles);
        check("s_axi_arready", SER_BITS'(s_axi_arready), 1, "core_clk", core_cycles);
        check("s_axi_rvalid", SER_BITS'(s_axi_rvalid), 1, "core_clk", core_cycles);
        check("s_axi_rresp", SER_BITS'(s_axi_rresp), 2, "core_clk", core_cycles);
        check("s_axi_rdata", SER_BITS'(s_axi_rdata), 32, "core_clk", core_cycles);
        check("vec_tready", SER_BITS'(vec_tready), 1, "core_clk", core_cycles);
        check("cfg_clk_phase", SER_BITS'(cfg_clk_phase), 1, "core_clk", core_cycles);
        if (cfg_clk_phase === 1'b1) begin
          phase_highs++;
        end
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_check
    initial begin
      string mask_name;
      string data_name;
      string clock_name;

      $sformat(mask_name, "ser%0d_mask", port);
      $sformat(data_name, "ser%0d_data", port);
      $sformat(clock_name, "port_clk%0d", port);
      forever begin
        @(negedge port_clk[port]);
        if (checking) begin
          port_cycles[port]++;
          check(mask_name, ser_mask[port], SER_BITS, clock_name, port_cycles[port]);
          check(data_name, ser_data[port], SER_BITS, clock_name, port_cycles[port]);
          if (ser_mask[port] !== '0) begin
            driven_cycles[port]++;
          end
        end
      end
    end
  end

  function automatic void finish_check();
    $display("reset x %s: %0d output bits unknown before reset", TOP_NAME, unknown_at_start);
    $display("reset x %s: %0d core_clk cycles and %0d, %0d, %0d, %0d port_clk cycles checked, %0d unknown output bits", TOP_NAME,
             core_cycles, port_cycles[0], port_cycles[1], port_cycles[2], port_cycles[3], unknowns);
    $display("reset x %s: %0d, %0d, %0d, %0d port_clk cycles with the mask set, cfg_clk_phase high in %0d core_clk cycles", TOP_NAME,
             driven_cycles[0], driven_cycles[1], driven_cycles[2], driven_cycles[3], phase_highs);
    if (unknowns == 0) begin
      $display("PASS reset x %s", TOP_NAME);
    end else begin
      $display("first unknown: %s", first_unknown);
      $error("FAIL reset x %s", TOP_NAME);
    end
    $finish;
  endfunction

endmodule
