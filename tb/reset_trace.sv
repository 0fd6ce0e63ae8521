module reset_trace (
  input logic core_clk,
  input logic cfg_clk,
  input logic rst_n,
  input logic core_rst_n,
  input logic cfg_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  longint core_cycle = 0;
  longint cfg_edge = 0;

  // nothing here is checked
  function automatic void event_line(input string name);
    $display("TRACE %0.3f %m core %0d cfg %0d %s", $realtime, core_cycle, cfg_edge, name);
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edge <= cfg_edge + 1;
    if (cfg_edge == 0) begin
      event_line("cfg_clk_first_edge");
    end
  end

  always @(rst_n) begin
    event_line(rst_n ? "rst_n_released" : "rst_n_asserted");
  end

  always @(core_rst_n) begin
    event_line(core_rst_n ? "core_domain_released" : "core_domain_reset");
  end

  always @(cfg_rst_n) begin
    event_line(cfg_rst_n ? "cfg_domain_released" : "cfg_domain_reset");
  end

endmodule

bind squilla_fmt reset_trace u_reset_trace (
  .core_clk(core_clk),
  .cfg_clk(cfg_clk),
  .rst_n(rst_n),
  .core_rst_n(core_rst_n),
  .cfg_rst_n(cfg_rst_n)
);
