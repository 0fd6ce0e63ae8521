module scan_shift_tb #(
  parameter int    CHAINS = 16,
  parameter string LEVEL = "fmt_port"
) (
  output logic              shift_clk,
  output logic              rst_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  /* verilator lint_off UNUSEDSIGNAL */

  timeunit 1ns;
  timeprecision 10ps;

  // the specification's shift rate, the same at either speed grade
  localparam real SHIFT_MHZ = 25.0;
  localparam realtime PERIOD = 1us / SHIFT_MHZ;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_LENGTH = 1000;

  int  length [CHAINS];
  bit  inverted [CHAINS];
  int  pattern_length [CHAINS];
  bit  pattern [CHAINS][$];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  measured [CHAINS];
  int  shifts;
  int  failed;

  // shift clock, every root
  initial begin
    shift_clk = 1'b0;
    forever begin
      #(PERIOD / 2) shift_clk = ~shift_clk;
    end
  end

  // expected chains from the layout
  initial begin
    string path;
    string line;
    string rest;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    fields;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan shift %s: no +chains=FILE", LEVEL);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift %s: %s cannot be read", LEVEL, path);
    end
    foreach (length[i]) begin
      length[i] = -1;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      count++;
      fields = $sscanf(line, "%d %d %d %s", chain, chain_length, chain_inverted, rest);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "FAIL scan shift %s: line %0d of %s cannot be parsed", LEVEL, count, path);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] < 0) begin
        $fatal(1, "FAIL scan shift %s: chain %0d is not in %s", LEVEL, i, path);
      end
    end
  end

  // Each chain gets a walking one with its length of zeros on each side, an
  // alternating pattern and a pair pattern one flop longer than the chain,
  // and a pseudo-random stretch drawn from its own seed, so that a stuck,
  // inverted, missing, extra or crossed flop changes what comes out.
  function automatic void build_pattern(int chain);
    logic [15:0] lfsr;

    pattern[chain] = {};
    for (int i = 0; i < length[chain]; i++) begin
      pattern[chain].push_back(1'b0);
    end
    pattern[chain].push_back(1'b1);
    for (int i = 0; i <= length[chain]; i++) begin
      pattern[chain].push_back(1'b0);
    end
    for (int i = 0; i <= length[chain]; i++) begin
      pattern[chain].push_back(i[0]);
    end
    for (int i = 0; i <= length[chain]; i++) begin
      pattern[chain].push_back(i[1]);
    end
    lfsr = 16'hACE1 ^ 16'(chain * 40503);
    if (lfsr == 16'd0) begin
      lfsr = 16'd1;
    end
    for (int i = 0; i < length[chain]; i++) begin
      pattern[chain].push_back(lfsr[0]);
      lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
    end
    pattern_length[chain] = pattern[chain].size();
  endfunction

  // reset, then shift
  // rst_n is held still while the chains shift, as in the shift constraints,
  // and every input changes half a period away from the shift edge
  initial begin
    int longest;

    rst_n = 1'b0;
    scan_in = '0;
    #1ns;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain);
      errors[chain] = 0;
      first_error[chain] = -1;
      measured[chain] = -1;
      if (pattern_length[chain] + length[chain] > longest) begin
        longest = pattern_length[chain] + length[chain];
      end
    end

    repeat (RESET_CYCLES) @(negedge shift_clk);
    rst_n = 1'b1;

    // Bit t goes in before shift edge t and must come out after edge
    // t + length - 1.
    for (shifts = 0; shifts < longest; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shifts < pattern_length[chain] ? pattern[chain][shifts] : 1'b0;
      end
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, shifts - length[chain] + 1);
        measure(chain);
      end
    end

    report();
    $finish;
  end

  function automatic void compare(int chain, int bit_index);
    logic expected;
    logic seen;

    if (bit_index < 0 || bit_index >= pattern_length[chain]) begin
      return;
    end
    seen = scan_out[chain];
    expected = pattern[chain][bit_index] ^ inverted[chain];
    if (seen !== expected) begin
      errors[chain]++;
      if (first_error[chain] < 0) begin
        first_error[chain] = bit_index;
      end
    end
  endfunction

  // the walking one tells the length actually shifted
  function automatic void measure(int chain);
    if (measured[chain] < 0 && shifts >= length[chain] && (scan_out[chain] ^ inverted[chain]) === 1'b1) begin
      measured[chain] = shifts - length[chain] + 1;
    end
  endfunction

  function automatic void report();
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && measured[chain] == length[chain]) begin
        $display("chain %2d  length %4d  measured %4d  shifted %5d  PASS",
                 chain, length[chain], measured[chain], pattern_length[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %4d  measured %4d  shifted %5d  FAIL  %0d wrong bits, first at bit %0d",
                 chain, length[chain], measured[chain], pattern_length[chain], errors[chain], first_error[chain]);
      end
    end
    $display("scan shift %s: %0d chains, %0d failed", LEVEL, CHAINS, failed);
    if (failed == 0) begin
      $display("PASS scan shift %s", LEVEL);
    end else begin
      $error("FAIL scan shift %s", LEVEL);
    end
  endfunction

endmodule
