`timescale 1ns/10ps
`celldefine
// The kit's function, read ahead of the kit's models, with delays on the
// inputs and on Q. cfg_clk is divided by a flop, so without them its edge
// comes in the same time step as the new outputs of the core_clk flops, and
// the cfg_clk flops capture those instead of the values before the edge. The
// input delay keeps the old values at the edge, as the timed layout does, and
// the Q delay keeps every update behind the whole clock tree.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input  CLK;
  input  D;
  input  RESET_B;
  input  SCD;
  input  SCE;

  wire data_late;
  wire scan_data_late;
  wire scan_enable_late;
  wire selected;
  wire clear;
  wire state;

  buf #(0.1) (data_late, D);
  buf #(0.1) (scan_data_late, SCD);
  buf #(0.1) (scan_enable_late, SCE);
  ihp_mux2 (selected, data_late, scan_data_late, scan_enable_late);
  not (clear, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, selected, clear, 1'b0);
  buf #(0.2) (Q, state);

endmodule
`endcelldefine
