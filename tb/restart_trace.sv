module restart_trace (
  input logic core_clk,
  input logic port_clk,
  input logic rst_n,
  input logic clock_stopped,
  input logic port_reset,
  input logic port_domain_rst_n,
  input logic link_up
);

  timeunit 1ns;
  timeprecision 1ps;

  // a gap between rising port-clock edges of more than this many times the clock's last period is a stop
  localparam real GAP_PERIODS = 1.5;

  longint core_cycle = 0;
  longint port_edge = 0;
  real    last_edge_ns = -1.0;
  real    last_period_ns = -1.0;
  longint last_edge_core = 0;

  // Nothing here is checked, so the bench passes or fails as it would
  // without this module.
  function automatic void event_line(input string name, input real at_ns, input longint core, input longint port);
    $display("TRACE %0.3f %m core %0d port %0d %s", at_ns, core, port, name);
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge port_clk) begin
    if (last_period_ns > 0.0 && $realtime - last_edge_ns > GAP_PERIODS * last_period_ns) begin
      event_line("port_clk_last_edge", last_edge_ns, last_edge_core, port_edge);
      event_line("port_clk_returns", $realtime, core_cycle, port_edge + 1);
    end
    if (last_edge_ns >= 0.0) begin
      last_period_ns = $realtime - last_edge_ns;
    end
    port_edge = port_edge + 1;
    last_edge_ns = $realtime;
    last_edge_core = core_cycle;
  end

  always @(rst_n) begin
    event_line(rst_n ? "rst_n_released" : "rst_n_asserted", $realtime, core_cycle, port_edge);
  end

  always @(clock_stopped) begin
    event_line(clock_stopped ? "clock_stopped_set" : "clock_stopped_clear", $realtime, core_cycle, port_edge);
  end

  always @(port_reset) begin
    event_line(port_reset ? "port_reset_asserted" : "port_reset_released", $realtime, core_cycle, port_edge);
  end

  always @(port_domain_rst_n) begin
    event_line(port_domain_rst_n ? "port_domain_released" : "port_domain_reset", $realtime, core_cycle, port_edge);
  end

  always @(link_up) begin
    event_line(link_up ? "link_up_set" : "link_up_clear", $realtime, core_cycle, port_edge);
  end

endmodule

bind fmt_port restart_trace u_restart_trace (
  .core_clk(core_clk),
  .port_clk(port_clk),
  .rst_n(rst_n),
  .clock_stopped(u_cfg.clock_stopped),
  .port_reset(u_cfg.port_reset),
  .port_domain_rst_n(port_domain_rst_n),
  .link_up(link_up)
);
