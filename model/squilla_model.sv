package squilla_model;

  import squilla_pkg::VEC_ADDR_BITS;

  localparam logic [15:0] SCRAMBLER16_SEED = 16'hFFFF;
  localparam logic [15:0] SCRAMBLER16_TAPS = 16'h0039;
  localparam logic [22:0] SCRAMBLER23_SEED = 23'h1DBFBC;
  localparam logic [22:0] SCRAMBLER23_TAPS = 23'h210125;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D10_2 = 8'h4A;

  // block kinds seen by the decoder
  typedef enum logic [2:0] {
    BLOCK_IDLE,
    BLOCK_DATA,
    BLOCK_SKIP,
    BLOCK_TRAIN,
    BLOCK_BAD
  } block_kind_t;

  typedef struct packed {
    logic [31:0] bytes;
    logic [3:0]  control;
    logic [3:0]  drive;
  } symbols_t;

  typedef struct packed {
    logic [9:0] code;
    logic       rd;
  } code_t;

  typedef struct packed {
    logic       valid;
    logic       control;
    logic [7:0] value;
    logic       rd;
  } decoded_t;

  typedef struct packed {
    logic [3:0]  valid;
    logic [3:0]  control;
    logic [31:0] bytes;
    logic        rd;
  } decoded_word_t;

  typedef struct packed {
    logic [39:0] data;
    logic [39:0] mask;
    logic        rd;
    logic [15:0] scrambler;
  } word_8b10b_t;

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] mask;
    logic [22:0] scrambler;
  } unit_128b_t;

  typedef struct packed {
    logic [31:0] bytes;
    logic [15:0] scrambler;
  } bytes16_t;

  typedef struct packed {
    logic [31:0] bytes;
    logic [22:0] scrambler;
  } bytes23_t;

  typedef struct packed {
    logic [129:0] data;
    logic [129:0] mask;
  } block_t;

  // 8b/10b sub-blocks in their negative disparity form, bit a or f on the left

  function automatic logic [5:0] code6_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_data_negative(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] code4_control_negative(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  function automatic logic is_control_char(input logic [7:0] value);
    case (value)
      8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC: return 1'b1;
      8'hF7, 8'hFB, 8'hFD, 8'hFE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // rd is 0 for negative and 1 for positive running disparity
  function automatic code_t encode_8b10b(input logic [7:0] value, input logic control, input logic rd);
    /* verilator no_inline_task */
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_mid;
    logic       rd_out;
    logic       alternate;
    code_t      result;

    x = value[4:0];
    y = value[7:5];

    six = (control && x == 5'd28) ? 6'b001111 : code6_negative(x);
    if (rd && (ones({4'd0, six}, 6) != 3 || x == 5'd7)) begin
      six = ~six;
    end
    rd_mid = (ones({4'd0, six}, 6) == 3) ? rd : ~rd;

    alternate = (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
             || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    if (control) begin
      four = code4_control_negative(y);
      if (rd_mid) begin
        four = ~four;
      end
    end else begin
      four = code4_data_negative(y, alternate);
      if (rd_mid && (ones({6'd0, four}, 4) != 2 || y == 3'd3)) begin
        four = ~four;
      end
    end
    rd_out = (ones({6'd0, four}, 4) == 2) ? rd_mid : ~rd_mid;

    // symbol bit 0 is code bit a
    for (int i = 0; i < 6; i++) begin
      result.code[i] = six[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      result.code[6 + i] = four[3 - i];
    end
    result.rd = rd_out;
    return result;
  endfunction

  // decode tables, filled by init_tables from the encoder
  logic [10:0] decode_table [2][1024];
  bit          tables_ready = 1'b0;

  function automatic void init_tables();
    code_t code;
    logic [7:0] value;
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) begin
        decode_table[rd][c] = 11'd0;
      end
      for (int v = 0; v < 256; v++) begin
        value = 8'(v);
        code = encode_8b10b(value, 1'b0, 1'(rd));
        decode_table[rd][code.code] = {1'b1, 1'b0, code.rd, value};
        if (is_control_char(value)) begin
          code = encode_8b10b(value, 1'b1, 1'(rd));
          decode_table[rd][code.code] = {1'b1, 1'b1, code.rd, value};
        end
      end
    end
    tables_ready = 1'b1;
  endfunction

  // a code is legal only as the encoder sends it at the current disparity
  function automatic decoded_t decode_8b10b(input logic [9:0] code, input logic rd);
    logic [10:0] entry;
    decoded_t    result;
    if (!tables_ready) begin
      init_tables();
    end
    entry = decode_table[rd][code];
    result.valid = entry[10];
    result.control = entry[9];
    result.rd = entry[10] ? entry[8] : rd;
    result.value = entry[7:0];
    return result;
  endfunction

  function automatic decoded_word_t decode_word_8b10b(input logic [39:0] data, input logic rd);
    decoded_word_t result;
    decoded_t      symbol;
    logic          running;
    running = rd;
    for (int i = 0; i < 4; i++) begin
      symbol = decode_8b10b(data[10*i +: 10], running);
      result.valid[i] = symbol.valid;
      result.control[i] = symbol.control;
      result.bytes[8*i +: 8] = symbol.value;
      running = symbol.rd;
    end
    result.rd = running;
    return result;
  endfunction

  function automatic word_8b10b_t encode_symbols_8b10b(input logic [31:0] bytes, input logic [3:0] control,
                                                       input logic rd);
    /* verilator no_inline_task */
    word_8b10b_t result;
    code_t       code;
    logic        running;
    running = rd;
    for (int i = 0; i < 4; i++) begin
      code = encode_8b10b(bytes[8*i +: 8], control[i], running);
      result.data[10*i +: 10] = code.code;
      running = code.rd;
    end
    result.mask = {40{1'b1}};
    result.rd = running;
    result.scrambler = 16'd0;
    return result;
  endfunction

  // scramblers, one step per byte bit from bit 0

  function automatic bytes16_t scramble16(input logic [31:0] bytes, input logic [3:0] control,
                                          input logic enable, input logic [15:0] state);
    /* verilator no_inline_task */
    bytes16_t result;
    logic [15:0] s;
    logic msb;
    s = state;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        result.bytes[8*i + j] = bytes[8*i + j] ^ (enable & ~control[i] & s[15]);
        msb = s[15];
        s = {s[14:0], 1'b0};
        if (msb) begin
          s = s ^ SCRAMBLER16_TAPS;
        end
      end
    end
    result.scrambler = s;
    return result;
  endfunction

  function automatic bytes23_t scramble23(input logic [31:0] bytes, input logic enable, input logic [22:0] state);
    /* verilator no_inline_task */
    bytes23_t result;
    logic [22:0] s;
    logic msb;
    s = state;
    for (int j = 0; j < 32; j++) begin
      result.bytes[j] = bytes[j] ^ (enable & s[22]);
      msb = s[22];
      s = {s[21:0], 1'b0};
      if (msb) begin
        s = s ^ SCRAMBLER23_TAPS;
      end
    end
    result.scrambler = s;
    return result;
  endfunction

  // entry formation, before scrambling

  function automatic symbols_t form_symbols(input logic mask_off, input logic invert, input logic [39:0] entry,
                                            input logic mode);
    /* verilator no_inline_task */
    symbols_t result;
    logic [7:0] value;
    for (int i = 0; i < 4; i++) begin
      value = entry[8*i +: 8];
      result.control[i] = (mode == 1'b0) && entry[32 + i] && is_control_char(value);
      result.bytes[8*i +: 8] = (invert && !result.control[i]) ? ~value : value;
      result.drive[i] = entry[36 + i] & ~mask_off;
    end
    return result;
  endfunction

  function automatic word_8b10b_t data_word_8b10b(input logic mask_off, input logic invert, input logic [39:0] entry,
                                                  input logic scramble, input logic rd, input logic [15:0] state);
    /* verilator no_inline_task */
    symbols_t    symbols;
    bytes16_t    scrambled;
    word_8b10b_t result;
    symbols = form_symbols(mask_off, invert, entry, 1'b0);
    scrambled = scramble16(symbols.bytes, symbols.control, scramble, state);
    result = encode_symbols_8b10b(scrambled.bytes, symbols.control, rd);
    for (int i = 0; i < 4; i++) begin
      result.mask[10*i +: 10] = {10{symbols.drive[i]}};
    end
    result.scrambler = scrambled.scrambler;
    return result;
  endfunction

  // control flags mean nothing in 128b/130b, so every byte is data
  function automatic unit_128b_t data_unit_128b(input logic mask_off, input logic invert, input logic [39:0] entry,
                                                input logic scramble, input logic [22:0] state);
    /* verilator no_inline_task */
    logic [31:0] bytes;
    bytes23_t   scrambled;
    unit_128b_t result;
    bytes = invert ? ~entry[31:0] : entry[31:0];
    scrambled = scramble23(bytes, scramble, state);
    result.data = scrambled.bytes;
    for (int i = 0; i < 4; i++) begin
      result.mask[8*i +: 8] = {8{entry[36 + i] & ~mask_off}};
    end
    result.scrambler = scrambled.scrambler;
    return result;
  endfunction

  // ordered sets

  function automatic logic [31:0] train_bytes_8b10b(input int word);
    return (word % 4 == 0) ? {D10_2, D10_2, D10_2, K28_5} : {4{D10_2}};
  endfunction

  function automatic logic [3:0] train_control_8b10b(input int word);
    return (word % 4 == 0) ? 4'b0001 : 4'b0000;
  endfunction

  localparam logic [31:0] SKIP_BYTES_8B10B = {K28_0, K28_0, K28_0, K28_5};
  localparam logic [3:0] SKIP_CONTROL_8B10B = 4'b1111;

  function automatic block_t ordered_set_block(input logic train);
    /* verilator no_inline_task */
    block_t result;
    result.data[1:0] = 2'b01;
    for (int b = 0; b < 16; b++) begin
      if (train) begin
        result.data[2 + 8*b +: 8] = (b == 0) ? 8'h1E : 8'h4A;
      end else begin
        result.data[2 + 8*b +: 8] = (b == 15) ? 8'hE1 : 8'hAA;
      end
    end
    result.mask = {130{1'b1}};
    return result;
  endfunction

  // header bit 0 is H0, sent first
  function automatic block_kind_t block_kind(input logic [129:0] data, input logic [129:0] mask);
    /* verilator no_inline_task */
    block_t os;
    case (data[1:0])
      2'b00: return (data == '0 && mask == '0) ? BLOCK_IDLE : BLOCK_BAD;
      2'b10: return (mask[1:0] == 2'b11) ? BLOCK_DATA : BLOCK_BAD;
      2'b01: begin
        os = ordered_set_block(1'b1);
        if (data == os.data && mask == os.mask) begin
          return BLOCK_TRAIN;
        end
        os = ordered_set_block(1'b0);
        if (data == os.data && mask == os.mask) begin
          return BLOCK_SKIP;
        end
        return BLOCK_BAD;
      end
      default: return BLOCK_BAD;
    endcase
  endfunction

  function automatic logic [31:0] block_unit(input logic [129:0] bits, input int unit);
    return bits[2 + 32*unit +: 32];
  endfunction

  function automatic bytes23_t descramble_unit(input logic [31:0] data, input logic enable, input logic [22:0] state);
    return scramble23(data, enable, state);
  endfunction

  function automatic bytes16_t descramble_symbols(input logic [31:0] bytes, input logic [3:0] control,
                                                  input logic enable, input logic [15:0] state);
    return scramble16(bytes, control, enable, state);
  endfunction

  // bit offset of the first driven bit of a word, -1 for none
  function automatic int first_driven(input logic [39:0] mask, input int width);
    /* verilator no_inline_task */
    for (int i = 0; i < width; i++) begin
      if (mask[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // context address sequence, modulo the configuration's memory depth

  typedef logic [VEC_ADDR_BITS-1:0] vector_address_t;

  typedef struct packed {
    vector_address_t start;
    vector_address_t finish;
    vector_address_t loop_start;
    vector_address_t loop_end;
    logic [15:0]     loop_count;
    logic [15:0]     repeats;
  } context_t;

  typedef struct packed {
    vector_address_t address;
    logic [15:0]     loop_left;
    int              passes;
    logic            last;
  } sequence_t;

  function automatic logic [15:0] loop_load(input logic [15:0] loop_count);
    return (loop_count > 16'd1) ? loop_count - 16'd1 : 16'd0;
  endfunction

  // step past the word at it.address, setting last when that word ends the sequence
  function automatic sequence_t sequence_step(input context_t ctx, input sequence_t it);
    /* verilator no_inline_task */
    sequence_t next;
    next = it;
    next.last = 1'b0;
    if (it.address == ctx.loop_end && it.loop_left != 16'd0) begin
      next.address = ctx.loop_start;
      next.loop_left = it.loop_left - 16'd1;
    end else if (it.address == ctx.finish) begin
      next.passes = it.passes + 1;
      if (ctx.repeats == 16'd0 || next.passes < int'(ctx.repeats)) begin
        next.address = ctx.start;
        next.loop_left = loop_load(ctx.loop_count);
      end else begin
        next.last = 1'b1;
      end
    end else begin
      next.address = it.address + 1'b1;
    end
    return next;
  endfunction

  function automatic sequence_t sequence_first(input vector_address_t start, input logic [15:0] loop_count);
    /* verilator no_inline_task */
    sequence_t it;
    it.address = start;
    it.loop_left = loop_load(loop_count);
    it.passes = 0;
    it.last = 1'b0;
    return it;
  endfunction

  // model checks
  function automatic int self_test();
    int faults;
    int weight;
    code_t code;
    logic [9:0] next;
    decoded_t back;
    logic [19:0] pair;
    int run;
    context_t wrap;
    sequence_t step;
    faults = 0;
    init_tables();

    // the last address steps to 0
    wrap = '{start: '1, finish: '0, loop_start: '0, loop_end: '0, loop_count: 16'd1, repeats: 16'd1};
    step = sequence_step(wrap, sequence_first(wrap.start, wrap.loop_count));
    if (step.address != '0 || step.last) faults++;
    step = sequence_step(wrap, step);
    if (!step.last) faults++;

    // codes from the standard tables
    code = encode_8b10b(K28_5, 1'b1, 1'b0);
    if (code.code != 10'b0101111100 || code.rd != 1'b1) faults++;
    code = encode_8b10b(K28_5, 1'b1, 1'b1);
    if (code.code != 10'b1010000011 || code.rd != 1'b0) faults++;
    code = encode_8b10b(D10_2, 1'b0, 1'b0);
    if (code.code != 10'b1010101010 || code.rd != 1'b0) faults++;
    code = encode_8b10b(8'h00, 1'b0, 1'b0);
    if (code.code != 10'b0010111001 || code.rd != 1'b0) faults++;
    code = encode_8b10b(8'hF1, 1'b0, 1'b0);
    if (code.code != 10'b1110110001 || code.rd != 1'b1) faults++;

    // balance and decode of every code, run length across every pair
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 512; v++) begin
        if (v >= 256 && !is_control_char(8'(v))) continue;
        code = encode_8b10b(8'(v), v >= 256, 1'(rd));
        weight = ones(code.code, 10);
        if (weight != 5 && !(rd == 0 && weight == 6) && !(rd == 1 && weight == 4)) faults++;
        if ((weight == 5) != (code.rd == 1'(rd))) faults++;
        back = decode_8b10b(code.code, 1'(rd));
        if (!back.valid || back.value != 8'(v) || back.control != (v >= 256) || back.rd != code.rd) faults++;
        for (int w = 0; w < 512; w++) begin
          if (w >= 256 && !is_control_char(8'(w))) continue;
          next = encode_8b10b(8'(w), w >= 256, code.rd).code;
          pair = {next, code.code};
          run = 1;
          for (int i = 1; i < 20; i++) begin
            run = (pair[i] == pair[i - 1]) ? run + 1 : 1;
            if (run > 5) faults++;
          end
        end
      end
    end
    return faults;
  endfunction

  // PORT_STATUS UNDERRUN

  localparam int STATUS_UNDERRUN = 3;

  // core_clk cycles from DONE after which a run's UNDERRUN no longer changes
  localparam int UNDERRUN_FINAL_CYCLES = 64;

  typedef enum logic [1:0] {
    FLAG_CLEAR,
    FLAG_SET,
    FLAG_RESET,
    FLAG_MAY_RESET
  } flag_event_t;

  typedef struct {
    real         from_ns;
    real         to_ns;
    flag_event_t kind;
    bit          either;
  } flag_change_t;

  typedef struct {
    real   from_ns;
    real   to_ns;
    logic  value;
    string text;
  } flag_read_t;

  // The port register as the serializer words show it. A run start or an idle unit in a run is seen at the
  // lanes' outputs some cycles after the port took it, so each such change is placed in a window that ends
  // where it was seen. A port reset clears the register somewhere in its own window, and a read samples it
  // through the synchronizer at some point of its request, so a read may return any value that the register
  // held across the read's window. Reads are judged once the words after them have been seen.
  class underrun_flag;
    flag_change_t changes [$];
    flag_read_t   reads [$];
    string        faults [$];
    real          lead_ns;
    int           gaps;
    int           judged;

    function new(input real lead);
      lead_ns = lead;
      gaps = 0;
      judged = 0;
    endfunction

    function void add(input real from_ns, input real to_ns, input flag_event_t kind, input bit either);
      flag_change_t change;
      int at;
      change.from_ns = from_ns;
      change.to_ns = to_ns;
      change.kind = kind;
      change.either = either;
      at = changes.size();
      while (at > 0 && changes[at - 1].to_ns > to_ns) begin
        at--;
      end
      changes.insert(at, change);
    endfunction

    // the FIFO read that starts a run
    function void run_started(input real seen_ns);
      add(seen_ns - lead_ns, seen_ns, FLAG_CLEAR, 1'b0);
    endfunction

    // a payload unit sent as an idle unit
    function void gap_seen(input real seen_ns);
      gaps++;
      add(seen_ns - lead_ns, seen_ns, FLAG_SET, 1'b0);
    endfunction

    // a port reset that certainly happened, or one that may have happened, between the two times
    function void reset_window(input real from_ns, input real to_ns, input bit certain);
      add(from_ns, to_ns, certain ? FLAG_RESET : FLAG_MAY_RESET, 1'b1);
    endfunction

    // the values that the register may hold from one time to another, bit 0 for 0 and bit 1 for 1
    function logic [1:0] values(input real from_ns, input real to_ns);
      logic [1:0] held;
      logic [1:0] seen;
      bit entered;
      held = 2'b01;
      seen = 2'b00;
      entered = 1'b0;
      foreach (changes[i]) begin
        if (changes[i].to_ns >= from_ns && !entered) begin
          seen |= held;
          entered = 1'b1;
        end
        if (changes[i].from_ns > to_ns) begin
          continue;
        end
        case (changes[i].kind)
          FLAG_CLEAR: held = 2'b01;
          FLAG_SET: held = 2'b10;
          FLAG_RESET: held = 2'b01;
          default: held = held | 2'b01;
        endcase
        if (changes[i].to_ns >= from_ns) begin
          seen |= held;
          if (changes[i].either) begin
            seen = 2'b11;
          end
        end
      end
      return seen | held;
    endfunction

    // the value at a time after every change so far
    function bit value_now();
      logic [1:0] held;
      held = values(1.0e18, 1.0e18);
      return held == 2'b10;
    endfunction

    function bit certain_now();
      logic [1:0] held;
      held = values(1.0e18, 1.0e18);
      return held != 2'b11;
    endfunction

    function void read_seen(input real from_ns, input real to_ns, input logic value, input string text);
      flag_read_t read;
      read.from_ns = from_ns;
      read.to_ns = to_ns;
      read.value = value;
      read.text = text;
      reads.push_back(read);
    endfunction

    // judge the reads that ended before the given time, and return how many were wrong
    function int judge(input real until_ns);
      logic [1:0] allowed;
      int wrong;
      wrong = 0;
      while (reads.size() > 0 && reads[0].to_ns + lead_ns < until_ns) begin
        allowed = values(reads[0].from_ns, reads[0].to_ns);
        judged++;
        if ($isunknown(reads[0].value) || !allowed[reads[0].value]) begin
          wrong++;
          faults.push_back($sformatf("%s read UNDERRUN %b between %0.1f and %0.1f ns, where it can only be %0d",
                                     reads[0].text, reads[0].value, reads[0].from_ns, reads[0].to_ns,
                                     allowed[1]));
        end
        void'(reads.pop_front());
      end
      return wrong;
    endfunction
  endclass

endpackage
