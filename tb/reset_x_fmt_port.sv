module reset_x_fmt_port;

  import squilla_pkg::*;

  timeunit 1ns;
  timeprecision 10ps;

  localparam realtime PORT_PHASE = 3.1ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int SER_BITS = LANES_PER_PORT * LANE_BITS;

  logic                        core_clk;
  logic                        port_clk;
  logic                        rst_n;
  logic                        link_credit;
  logic                        link_up;
  logic                        cfg_ack;
  logic                        cfg_err;
  logic [31:0]                 cfg_rdata;
  logic [SER_BITS-1:0]         ser_data;
  logic [SER_BITS-1:0]         ser_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORT_SCAN_CHAINS-1:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // core_clk at the 115 MHz grade unless the run gives +period_ns, and the port clock at 107.5 MHz, inside
  // the port range of either grade, unless the run gives +port_ns
  real   core_ns = 8.695;
  real   port_ns = 9.3;
  bit    checking;
  int    core_cycles;
  int    port_cycles;
  int    unknowns;
  int    unknown_at_start;
  int    driven_cycles;
  string first_unknown;

  // functional mode, every bus idle
  fmt_port u_dut (
    .core_clk(core_clk),
    .port_clk(port_clk),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    void'($value$plusargs("port_ns=%f", port_ns));
    core_clk = 1'b0;
    forever begin
      #(core_ns / 2.0 * 1ns) core_clk = ~core_clk;
    end
  end

  initial begin
    port_clk = 1'b0;
    #(PORT_PHASE);
    forever begin
      #(port_ns / 2.0 * 1ns) port_clk = ~port_clk;
    end
  end

  // power-up reset at its minimum length
  initial begin
    rst_n = 1'b1;
    checking = 1'b0;
    unknowns = 0;
    repeat (2) @(posedge core_clk);
    unknown_at_start = unknown_bits(2048'({link_up, link_credit, cfg_ack, cfg_err, cfg_rdata, ser_mask, ser_data}));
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

  // Control outputs: the link and the configuration handshake on core_clk,
  // and the drive masks on port_clk. cfg_rdata and ser_data are registers
  // that reset clears and the training words then set, so they are checked
  // too. The scan outputs are not part of the functional interface.
  initial begin
    forever begin
      @(negedge core_clk);
      if (checking) begin
        core_cycles++;
        check("link_up", SER_BITS'(link_up), 1, "core_clk", core_cycles);
        check("link_credit", SER_BITS'(link_credit), 1, "core_clk", core_cycles);
        check("cfg_ack", SER_BITS'(cfg_ack), 1, "core_clk", core_cycles);
        check("cfg_err", SER_BITS'(cfg_err), 1, "core_clk", core_cycles);
        check("cfg_rdata", SER_BITS'(cfg_rdata), 32, "core_clk", core_cycles);
      end
    end
  end

  initial begin
    forever begin
      @(negedge port_clk);
      if (checking) begin
        port_cycles++;
        check("ser_mask", ser_mask, SER_BITS, "port_clk", port_cycles);
        check("ser_data", ser_data, SER_BITS, "port_clk", port_cycles);
        if (ser_mask !== '0) begin
          driven_cycles++;
        end
      end
    end
  end

  function automatic void finish_check();
    $display("reset x fmt_port: core_clk %0.3f ns, port clock %0.3f ns", core_ns, port_ns);
    $display("reset x fmt_port: %0d output bits unknown before reset", unknown_at_start);
    $display("reset x fmt_port: %0d core_clk and %0d port_clk cycles checked, %0d unknown output bits",
             core_cycles, port_cycles, unknowns);
    $display("reset x fmt_port: %0d port_clk cycles with the mask set, link_up %b at the end",
             driven_cycles, link_up);
    if (unknowns == 0) begin
      $display("PASS reset x fmt_port");
    end else begin
      $display("first unknown: %s", first_unknown);
      $error("FAIL reset x fmt_port");
    end
    $finish;
  endfunction

endmodule
