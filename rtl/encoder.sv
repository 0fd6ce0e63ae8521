module encoder
  import squilla_pkg::*;
(
  input  logic        clk,
  // the gearbox checks also take rst_n as their disable condition
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        mode,
  input  logic        scramble,

  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_index,
  input  logic [31:0] in_bytes,
  input  logic [3:0]  in_control,
  input  logic [3:0]  in_drive,

  output logic [39:0] out_data,
  output logic [39:0] out_mask
);

  // 5b/6b data codes, abcdei with a in bit 5, for negative disparity
  function automatic logic [5:0] data_six(input logic [4:0] value);
    case (value)
      5'd0: data_six = 6'b100111;
      5'd1: data_six = 6'b011101;
      5'd2: data_six = 6'b101101;
      5'd3: data_six = 6'b110001;
      5'd4: data_six = 6'b110101;
      5'd5: data_six = 6'b101001;
      5'd6: data_six = 6'b011001;
      5'd7: data_six = 6'b111000;
      5'd8: data_six = 6'b111001;
      5'd9: data_six = 6'b100101;
      5'd10: data_six = 6'b010101;
      5'd11: data_six = 6'b110100;
      5'd12: data_six = 6'b001101;
      5'd13: data_six = 6'b101100;
      5'd14: data_six = 6'b011100;
      5'd15: data_six = 6'b010111;
      5'd16: data_six = 6'b011011;
      5'd17: data_six = 6'b100011;
      5'd18: data_six = 6'b010011;
      5'd19: data_six = 6'b110010;
      5'd20: data_six = 6'b001011;
      5'd21: data_six = 6'b101010;
      5'd22: data_six = 6'b011010;
      5'd23: data_six = 6'b111010;
      5'd24: data_six = 6'b110011;
      5'd25: data_six = 6'b100110;
      5'd26: data_six = 6'b010110;
      5'd27: data_six = 6'b110110;
      5'd28: data_six = 6'b001110;
      5'd29: data_six = 6'b101110;
      5'd30: data_six = 6'b011110;
      default: data_six = 6'b101011;
    endcase
  endfunction

  function automatic logic six_unbalanced(input logic [4:0] value, input logic comma);
    six_unbalanced = comma || (value inside {5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16,
                                             5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31});
  endfunction

  function automatic logic symbol_flip(input logic [7:0] value, input logic control);
    symbol_flip = six_unbalanced(value[4:0], control && (value[4:0] == 5'd28)) ^ (value[7:5] inside {3'd0, 3'd4, 3'd7});
  endfunction

  // code bits a to j in bits 9 to 0, for the disparity ahead of the symbol
  function automatic logic [9:0] symbol_code(input logic [7:0] value, input logic control, input logic positive);
    logic [4:0] low;
    logic [2:0] high;
    logic       comma;
    logic       unbalanced;
    logic       four_positive;
    logic       alternate;
    logic       four_invert;
    logic [5:0] six;
    logic [3:0] four;

    low = value[4:0];
    high = value[7:5];
    comma = control && (low == 5'd28);
    unbalanced = six_unbalanced(low, comma);
    six = comma ? 6'b001111 : data_six(low);
    six = (positive && (unbalanced || low == 5'd7)) ? ~six : six;

    four_positive = positive ^ unbalanced;
    alternate = control || (four_positive ? (low inside {5'd11, 5'd13, 5'd14}) : (low inside {5'd17, 5'd18, 5'd20}));
    case (high)
      3'd0: four = 4'b1011;
      3'd1: four = 4'b1001;
      3'd2: four = 4'b0101;
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: four = 4'b1010;
      3'd6: four = 4'b0110;
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase

    // K28 sends the complement of the balanced data codes at negative disparity
    if (four_positive) begin
      four_invert = (high inside {3'd0, 3'd3, 3'd4, 3'd7});
    end else begin
      four_invert = control && (high inside {3'd1, 3'd2, 3'd5, 3'd6});
    end
    four = four_invert ? ~four : four;

    symbol_code = {six, four};
  endfunction

  // scrambler keystream
  logic [15:0] lfsr16;
  logic [22:0] lfsr23;
  logic [15:0] state16;
  logic [22:0] state23;
  logic [31:0] keystream16;
  logic [31:0] keystream23;

  always_comb begin
    state16 = lfsr16;
    state23 = lfsr23;
    for (int b = 0; b < 32; b++) begin
      keystream16[b] = state16[15];
      keystream23[b] = state23[22];
      state16 = {state16[14:0], 1'b0} ^ ({16{state16[15]}} & 16'h0039);
      state23 = {state23[21:0], 1'b0} ^ ({23{state23[22]}} & 23'h210125);
    end
  end

  logic vector_unit;

  assign vector_unit = in_valid && (in_kind == KIND_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr16 <= 16'hFFFF;
      lfsr23 <= 23'h1DBFBC;
    end else begin
      if (vector_unit && mode == MODE_8B10B) begin
        lfsr16 <= state16;
      end
      if (vector_unit && mode == MODE_128B130B) begin
        lfsr23 <= state23;
      end
    end
  end

  // scramble stage
  logic [31:0] keystream;
  logic [31:0] scrambled;
  logic [31:0] unit_bytes;
  logic [3:0]  unit_control;
  logic [3:0]  unit_drive;
  logic [1:0]  unit_kind;
  logic        unit_first;
  logic        unit_valid;

  assign keystream = (mode == MODE_128B130B) ? keystream23 : keystream16;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scrambled[8*i +: 8] = in_bytes[8*i +: 8] ^ (keystream[8*i +: 8] & {8{scramble && vector_unit && !in_control[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_bytes <= '0;
      unit_control <= '0;
      unit_drive <= '0;
      unit_kind <= KIND_IDLE;
      unit_first <= 1'b0;
      unit_valid <= 1'b0;
    end else begin
      unit_bytes <= scrambled;
      unit_control <= in_control;
      unit_drive <= in_drive;
      unit_kind <= in_kind;
      unit_first <= (in_index == 2'd0);
      unit_valid <= in_valid;
    end
  end

  // 8b/10b symbols for both disparities, then the disparity chain
  logic [9:0]  code_negative [4];
  logic [9:0]  code_positive [4];
  logic [3:0]  flip;
  logic        running;
  logic        next_disparity;
  logic [9:0]  code;
  logic [39:0] word_code;
  logic [19:0] word_drive;
  logic        disparity;
  logic        idle_word;

  assign idle_word = (unit_kind == KIND_IDLE);

  always_comb begin
    running = disparity;
    for (int i = 0; i < 4; i++) begin
      code_negative[i] = symbol_code(unit_bytes[8*i +: 8], unit_control[i], 1'b0);
      code_positive[i] = symbol_code(unit_bytes[8*i +: 8], unit_control[i], 1'b1);
      flip[i] = symbol_flip(unit_bytes[8*i +: 8], unit_control[i]);
      code = running ? code_positive[i] : code_negative[i];
      running = running ^ flip[i];
      for (int b = 0; b < 10; b++) begin
        word_code[10*i + b] = code[9 - b] && !idle_word;
      end
      word_drive[5*i +: 5] = {5{unit_drive[i]}};
    end
    next_disparity = running;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
    end else if (mode == MODE_8B10B && !idle_word) begin
      disparity <= next_disparity;
    end
  end

  // block formation
  // The coding changes only while the port domain is held in reset, so in
  // 8b/10b the block and gearbox registers keep their reset values behind a
  // closed gate, which are the values they would load.
  logic        block_clk;
  logic [31:0] block_bytes;
  logic [1:0]  block_sync;
  logic [3:0]  block_drive;
  logic        block_first;
  logic        block_valid;
  logic        block_unit;
  logic        block_live;

  assign block_unit = (mode == MODE_128B130B) && unit_valid;
  assign block_live = block_unit && (unit_kind != KIND_IDLE);

  clock_gate u_block_gate (
    .clk(clk),
    .enable(~rst_n | (mode == MODE_128B130B)),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_bytes <= '0;
      block_sync <= '0;
      block_drive <= '0;
      block_first <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      block_bytes <= unit_bytes & {32{block_live}};
      block_sync[0] <= block_live && (unit_kind != KIND_DATA);
      block_sync[1] <= block_live && (unit_kind == KIND_DATA);
      block_drive <= unit_drive & {4{block_unit}};
      block_first <= unit_first;
      block_valid <= block_unit;
    end
  end

  // 130-to-32 gearbox
  // Every mask edge falls on an even bit (10-bit symbols, bytes and the 2-bit header),
  // so the mask is registered and shifted per bit pair.
  logic [33:0] chunk_data;
  logic [16:0] chunk_drive;
  logic [63:0] spread_data;
  logic [31:0] spread_drive;
  logic [31:0] held_data;
  logic [15:0] held_drive;
  logic [4:0]  held_count;
  logic [15:0] byte_drive;

  assign byte_drive = {{4{block_drive[3]}}, {4{block_drive[2]}}, {4{block_drive[1]}}, {4{block_drive[0]}}};
  assign chunk_data = block_first ? {block_bytes, block_sync} : {2'b00, block_bytes};
  assign chunk_drive = block_first ? {byte_drive, |block_sync} : {1'b0, byte_drive};
  assign spread_data = 64'(chunk_data) << {held_count, 1'b0};
  assign spread_drive = 32'(chunk_drive) << held_count;

  // held_count is in bit pairs, and a hold cycle always empties the buffer
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
      held_drive <= '0;
      held_count <= '0;
    end else begin
      held_data <= spread_data[63:32];
      held_drive <= spread_drive[31:16];
      held_count <= block_valid ? held_count + 5'(block_first) : 5'd0;
    end
  end

  // output register
  logic [19:0] drive_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      drive_pairs <= '0;
    end else if (mode == MODE_128B130B) begin
      out_data <= {8'h00, held_data | spread_data[31:0]};
      drive_pairs <= {4'h0, held_drive | spread_drive[15:0]};
    end else begin
      out_data <= word_code;
      drive_pairs <= word_drive;
    end
  end

  always_comb begin
    for (int p = 0; p < 20; p++) begin
      out_mask[2*p +: 2] = {2{drive_pairs[p]}};
    end
  end

  // gearbox holds at most 16 pairs, is exactly full ahead of a hold cycle and takes a unit after it
  // Each check judges the state one edge after its attempt starts. From a random start the reset
  // synchronizer is cleared only by the first edge, and the simulator judges a check on that edge
  // before the reset it causes, so the state ahead of the first edge is never judged.
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 (block_valid -> (held_count + 5'(block_first) <= 5'd16)));
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 ((block_valid && ~block_unit) -> (held_count + 5'(block_first) == 5'd16)));
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 ((~block_valid && held_count == 5'd16) -> block_unit));

endmodule
