package squilla_scoreboard;

  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off WIDTHEXPAND */

  import squilla_pkg::*;
  import squilla_model::*;

  typedef enum int {
    LANE_OFF,
    LANE_WAIT,
    LANE_TRAIN,
    LANE_IDLE,
    LANE_RUN,
    LANE_RESYNC,
    LANE_LOST
  } lane_state_t;

  localparam int HISTORY = 32;
  localparam int RESYNC_LIMIT = 400;
  localparam int OPEN_LIMIT = 200000;

  int  errors = 0;
  int  error_limit = 40;
  bit  finished = 1'b0;
  real now_ns = 0.0;

  // raw words of one port printed over a time window, for diagnosis
  int  dump_port = -1;
  real dump_from_ns = 0.0;
  real dump_to_ns = 0.0;

  function automatic void fail(input string text);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR at %0.3f ns: %s", now_ns, text);
    end
  endfunction

  function automatic void note(input string text);
    if (finished) begin
      return;
    end
    $display("NOTE at %0.3f ns: %s", now_ns, text);
  endfunction

  // lane configuration as software last wrote it
  logic port_mode [PORTS];
  logic port_scramble [PORTS];
  int   port_train [PORTS];
  int   port_skip [PORTS];
  int   port_deskew [PORTS][LANES_PER_PORT];

  // a TRAIN_COUNT write that may land during training, as the fewest and most sets that it allows
  bit   train_moving [PORTS];
  int   train_fewest [PORTS];
  int   train_most [PORTS];

  // symbol tables, where an entry being rewritten may show either value until the lane sends the new one
  logic [39:0] table_new [PORTS][LANES_PER_PORT][TABLE_DEPTH];
  logic [39:0] table_old [PORTS][LANES_PER_PORT][TABLE_DEPTH];
  bit          table_known [PORTS][LANES_PER_PORT][TABLE_DEPTH];
  bit          table_either [PORTS][LANES_PER_PORT][TABLE_DEPTH];

  logic [63:0] memory [PORTS][VEC_DEPTH];
  bit          memory_known [PORTS][VEC_DEPTH];

  // expected vector words of each port as {last, data}, patterns back to back
  logic [64:0] expect_words [PORTS][$];
  int          pattern_first [PORTS][$];
  int          pattern_length [PORTS][$];
  int          pattern_uid [PORTS][$];
  int          next_uid = 1;

  // the last pattern of a port may run until STOP, so its words are generated on demand
  bit          open_active [PORTS];
  bit          open_done [PORTS];
  context_t    open_context [PORTS];
  sequence_t   open_iter [PORTS];
  logic [63:0] open_memory [PORTS][VEC_DEPTH];
  int          open_end [PORTS][LANES_PER_PORT];

  typedef struct {
    lane_state_t  state;
    int           width;
    logic         mode;
    logic         scramble;
    int           skip;
    int           train_total;
    int           train_least;
    int           train_done;
    longint       unit;
    logic         rd;
    logic [15:0]  scrambler16;
    logic [22:0]  scrambler23;
    longint       origin;
    longint       next_word;
    int           pattern;
    int           word;
    bit           block_ended;
    logic [191:0] block_data;
    logic [191:0] block_mask;
    int           block_fill;
    longint       block_count;
    longint       block_start;
    bit           reset_expected;
    longint       reset_cycle;
    longint       resync_scan;
    longint       resync_deadline;
    int           resyncs;
    int           measure;
    longint       restart_cycle;
    int           restart_edges;
    longint       train_end_cycle;
    longint       driven_bits;
    int           epoch;
    int           runs;
    real          gap_pending_ns;
  } lane_t;

  lane_t       lane [PORTS][LANES_PER_PORT];
  string       lane_pending [PORTS][LANES_PER_PORT];
  logic [39:0] history_data [PORTS][LANES_PER_PORT][HISTORY];
  logic [39:0] history_mask [PORTS][LANES_PER_PORT][HISTORY];
  longint      port_cycle [PORTS];
  int          port_epoch [PORTS];
  int          origin_epoch [PORTS];
  longint      origin_value [PORTS];
  bit          chip_seen_reset = 1'b0;

  // driven-bit window for the line rate
  bit          window_open [PORTS];
  longint      window_samples [PORTS];
  real         window_first_ns [PORTS];
  real         window_last_ns [PORTS];

  int          restart_edges_max = -1;
  longint      words_checked = 0;
  longint      skips_checked = 0;
  longint      blocks_checked = 0;

  longint      lockstep_position [longint];
  int          lockstep_lanes [longint];

  // the port range at either grade, from 100 MHz up to the core rate
  localparam int SLOWEST_PORT_PS = 10000;

  // UNDERRUN of each port, from the runs and idle units that the lanes show
  // A unit leaves the lanes at most about 20 port-clock cycles after the port takes it, and a pause of up to
  // 12 core cycles can hold it longer, so a change seen at the outputs is placed that much earlier.
  localparam int FLAG_LEAD_PORT_CYCLES = 20;
  localparam int FLAG_LEAD_CORE_CYCLES = 12;
  underrun_flag flag [PORTS];
  int          flag_runs [PORTS];
  int          flag_gap_run [PORTS];
  real         soft_from_ns [PORTS];

  function automatic void init(input real core_period_ns);
    real lead_ns;
    lead_ns = real'(FLAG_LEAD_PORT_CYCLES * SLOWEST_PORT_PS) / 1000.0 + real'(FLAG_LEAD_CORE_CYCLES) * core_period_ns;
    errors = 0;
    finished = 1'b0;
    next_uid = 1;
    chip_seen_reset = 1'b0;
    restart_edges_max = -1;
    words_checked = 0;
    skips_checked = 0;
    blocks_checked = 0;
    init_tables();
    for (int k = 0; k < PORTS; k++) begin
      flag[k] = new(lead_ns);
      flag_runs[k] = 0;
      flag_gap_run[k] = 0;
      soft_from_ns[k] = -1.0;
      port_cycle[k] = 0;
      port_epoch[k] = 0;
      origin_epoch[k] = -1;
      origin_value[k] = 0;
      window_open[k] = 1'b0;
      window_samples[k] = 0;
      window_first_ns[k] = 0.0;
      window_last_ns[k] = 0.0;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        lane[k][l].state = LANE_OFF;
        lane[k][l].pattern = 0;
        lane[k][l].word = 0;
        lane[k][l].reset_expected = 1'b0;
        lane[k][l].resyncs = 0;
        lane[k][l].restart_edges = -1;
        lane[k][l].measure = 0;
        lane[k][l].driven_bits = 0;
        lane[k][l].runs = 0;
        lane[k][l].gap_pending_ns = -1.0;
        lane_pending[k][l] = "";
        for (int h = 0; h < HISTORY; h++) begin
          history_data[k][l][h] = '0;
          history_mask[k][l][h] = '0;
        end
      end
    end
    clear_models();
  endfunction

  function automatic void clear_patterns(input int k);
    expect_words[k].delete();
    pattern_first[k].delete();
    pattern_length[k].delete();
    pattern_uid[k].delete();
    open_active[k] = 1'b0;
    open_done[k] = 1'b0;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      open_end[k][l] = -1;
    end
  endfunction

  // rst_n leaves memories and tables undefined and the lane registers at their reset values
  function automatic void clear_models();
    lockstep_position.delete();
    lockstep_lanes.delete();
    for (int k = 0; k < PORTS; k++) begin
      port_mode[k] = MODE_8B10B;
      port_scramble[k] = 1'b1;
      port_train[k] = 16;
      port_skip[k] = 'h127;
      train_moving[k] = 1'b0;
      clear_patterns(k);
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        port_deskew[k][l] = 0;
        for (int e = 0; e < TABLE_DEPTH; e++) begin
          table_known[k][l][e] = 1'b0;
          table_either[k][l][e] = 1'b0;
          table_new[k][l][e] = '0;
          table_old[k][l][e] = '0;
        end
      end
      for (int a = 0; a < VEC_DEPTH; a++) begin
        memory_known[k][a] = 1'b0;
        memory[k][a] = '0;
      end
    end
  endfunction

  function automatic string lane_name(input int k, input int l);
    return $sformatf("port %0d lane %0d", k, l);
  endfunction

  function automatic int train_sets(input int k);
    return (port_train[k] == 0) ? 1 : port_train[k];
  endfunction

  function automatic int train_units(input int k, input int sets);
    return (port_mode[k] == MODE_128B130B) ? sets : 4 * sets;
  endfunction

  // training may then end at any whole set between the two counts, but never inside a set
  function automatic void train_count_moving(input int k, input int new_count);
    int sets;
    sets = (new_count == 0) ? 1 : new_count;
    train_moving[k] = 1'b1;
    train_fewest[k] = (sets < train_sets(k)) ? sets : train_sets(k);
    train_most[k] = (sets > train_sets(k)) ? sets : train_sets(k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].state == LANE_TRAIN) begin
        lane[k][l].train_least = train_units(k, train_fewest[k]);
        lane[k][l].train_total = train_units(k, train_most[k]);
      end
    end
  endfunction

  function automatic void train_count_settled(input int k);
    train_moving[k] = 1'b0;
  endfunction

  // reset of every domain, on the falling edge of rst_n
  function automatic void chip_reset();
    chip_seen_reset = 1'b1;
    clear_models();
    for (int k = 0; k < PORTS; k++) begin
      flag[k].reset_window(now_ns, now_ns, 1'b1);
      flag_lanes_reset(k);
      soft_from_ns[k] = -1.0;
      port_epoch[k]++;
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        enter_wait(k, l);
        lane[k][l].reset_expected = 1'b0;
        lane[k][l].measure = 0;
        lane[k][l].pattern = 0;
        lane[k][l].word = 0;
      end
    end
  endfunction

  // a port reset ends every run, so the lanes count runs from the port's count again
  function automatic void flag_lanes_reset(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane[k][l].runs = flag_runs[k];
      lane[k][l].gap_pending_ns = -1.0;
    end
  endfunction

  function automatic void flag_run_started(input int k, input int l);
    lane[k][l].runs++;
    lane[k][l].gap_pending_ns = -1.0;
    if (lane[k][l].runs > flag_runs[k]) begin
      flag_runs[k] = lane[k][l].runs;
      flag[k].run_started(now_ns);
    end
  endfunction

  function automatic void flag_gap(input int k, input int l, input real seen_ns);
    if (lane[k][l].runs == flag_runs[k] && flag_gap_run[k] != flag_runs[k]) begin
      flag_gap_run[k] = flag_runs[k];
      flag[k].gap_seen(seen_ns);
    end
  endfunction

  // An idle unit of an open pattern may be the end of the run, which shows only later, so it counts as a gap
  // once a vector word follows it in the same run.
  function automatic void flag_idle_unit(input int k, input int l);
    if (lane[k][l].reset_expected) begin
      return;
    end
    if (!pattern_is_open(k, lane[k][l].pattern)) begin
      flag_gap(k, l, now_ns);
    end else if (lane[k][l].gap_pending_ns < 0.0) begin
      lane[k][l].gap_pending_ns = now_ns;
    end
  endfunction

  function automatic void flag_vector_unit(input int k, input int l);
    if (lane[k][l].gap_pending_ns >= 0.0) begin
      flag_gap(k, l, lane[k][l].gap_pending_ns);
      lane[k][l].gap_pending_ns = -1.0;
    end
  endfunction

  function automatic void soft_reset_began(input int k, input real from_ns);
    soft_from_ns[k] = from_ns;
  endfunction

  function automatic void soft_reset_ended(input int k, input real until_ns);
    if (soft_from_ns[k] >= 0.0) begin
      flag[k].reset_window(soft_from_ns[k], until_ns, 1'b1);
    end
    soft_from_ns[k] = -1.0;
  endfunction

  // a read of PORT_STATUS, whose UNDERRUN is judged at the end of the run
  function automatic void status_read(input int k, input real issued_ns, input real answered_ns, input logic value,
                                      input real sync_ns);
    flag[k].read_seen(issued_ns - sync_ns, answered_ns, value, $sformatf("port %0d PORT_STATUS", k));
  endfunction

  function automatic void flag_judge();
    for (int k = 0; k < PORTS; k++) begin
      void'(flag[k].judge(1.0e18));
      $display("NOTE port %0d UNDERRUN: %0d reads judged, %0d runs with a gap", k, flag[k].judged, flag[k].gaps);
      foreach (flag[k].faults[i]) begin
        fail(flag[k].faults[i]);
      end
      flag[k].faults.delete();
    end
  endfunction

  function automatic void enter_wait(input int k, input int l);
    lane[k][l].state = LANE_WAIT;
    lane[k][l].epoch = port_epoch[k];
    lane_pending[k][l] = "";
  endfunction

  // a port reset that has certainly happened, seen from the first edge after a long clock stop
  function automatic void port_reset_known(input int k, input int measure);
    port_epoch[k]++;
    flag_lanes_reset(k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      enter_wait(k, l);
      lane[k][l].reset_expected = 1'b0;
      lane[k][l].measure = measure;
      lane[k][l].restart_cycle = port_cycle[k] + 1;
      lane[k][l].restart_edges = -1;
    end
  endfunction

  // a port reset that may show at any later word, from a soft reset or a stop of 13 to 31 cycles
  function automatic void port_reset_expected(input int k, input int measure);
    port_epoch[k]++;
    flag_lanes_reset(k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane[k][l].reset_expected = 1'b1;
      lane[k][l].reset_cycle = port_cycle[k] + 1;
      if (lane[k][l].state == LANE_LOST) begin
        lane[k][l].state = LANE_RESYNC;
        lane[k][l].resync_scan = port_cycle[k] + 1;
        lane[k][l].resync_deadline = port_cycle[k] + RESYNC_LIMIT;
        lane_pending[k][l] = "lane out of step before the reset";
      end
      lane[k][l].measure = measure;
      lane[k][l].restart_cycle = port_cycle[k] + 1;
      lane[k][l].restart_edges = -1;
    end
  endfunction

  function automatic void port_reset_settled(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane[k][l].reset_expected = 1'b0;
      if (lane[k][l].state == LANE_RESYNC) begin
        fail($sformatf("%s: no training after the port reset, first fault: %s", lane_name(k, l), lane_pending[k][l]));
        lane[k][l].state = LANE_LOST;
      end
    end
  endfunction

  function automatic int lane_resyncs(input int k, input int l);
    return lane[k][l].resyncs;
  endfunction

  function automatic bit port_idle(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].state != LANE_IDLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit port_trained(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].state == LANE_WAIT || lane[k][l].state == LANE_TRAIN || lane[k][l].state == LANE_RESYNC) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit port_running(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].state != LANE_RUN) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // tables and memories

  function automatic void table_write(input int k, input int l, input int e, input logic [39:0] value,
                                      input bit in_use);
    table_old[k][l][e] = table_new[k][l][e];
    table_either[k][l][e] = in_use && table_known[k][l][e];
    table_new[k][l][e] = value;
    table_known[k][l][e] = 1'b1;
  endfunction

  function automatic void table_settle(input int k, input int l, input int e);
    table_either[k][l][e] = 1'b0;
  endfunction

  // a refused write leaves the old or the new entry, and the read-back decides
  function automatic void table_resolve(input int k, input int l, input int e, input logic [39:0] value);
    table_new[k][l][e] = value;
    table_either[k][l][e] = 1'b0;
  endfunction

  function automatic void memory_write(input int k, input int address, input logic [63:0] data);
    memory[k][address] = data;
    memory_known[k][address] = 1'b1;
  endfunction

  // patterns

  function automatic void check_word_known(input int k, input logic [63:0] data, input int address);
    if (!memory_known[k][address]) begin
      fail($sformatf("bench: port %0d plays memory word %0d, which was never loaded", k, address));
    end
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (!table_known[k][l][data[16*l +: 6]]) begin
        fail($sformatf("bench: port %0d memory word %0d uses entry %0d of lane %0d, which was never loaded",
                       k, address, data[16*l +: 6], l));
      end
    end
  endfunction

  function automatic int pattern_add(input int k, input context_t ctx, input bit open_pattern);
    sequence_t it;
    logic [63:0] data;
    int count;
    if (open_active[k]) begin
      fail($sformatf("bench: port %0d gets a pattern while its open one is not finished", k));
    end
    pattern_first[k].push_back(expect_words[k].size());
    pattern_uid[k].push_back(next_uid);
    next_uid++;
    if (open_pattern) begin
      pattern_length[k].push_back(-1);
      open_active[k] = 1'b1;
      open_done[k] = 1'b0;
      open_context[k] = ctx;
      open_iter[k] = sequence_first(ctx.start, ctx.loop_count);
      for (int a = 0; a < VEC_DEPTH; a++) begin
        open_memory[k][a] = memory[k][a];
      end
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        open_end[k][l] = -1;
      end
    end else begin
      it = sequence_first(ctx.start, ctx.loop_count);
      count = 0;
      forever begin
        data = memory[k][it.address];
        check_word_known(k, data, int'(it.address));
        it = sequence_step(ctx, it);
        expect_words[k].push_back({it.last, data});
        count++;
        if (it.last || count >= OPEN_LIMIT) begin
          break;
        end
      end
      pattern_length[k].push_back(count);
    end
    return pattern_first[k].size() - 1;
  endfunction

  function automatic void open_generate(input int k);
    logic [63:0] data;
    sequence_t next;
    data = open_memory[k][open_iter[k].address];
    check_word_known(k, data, int'(open_iter[k].address));
    next = sequence_step(open_context[k], open_iter[k]);
    expect_words[k].push_back({next.last, data});
    open_iter[k] = next;
    if (next.last) begin
      open_done[k] = 1'b1;
    end
  endfunction

  function automatic bit expected_word(input int k, input int p, input int w, output logic [63:0] data,
                                       output logic last);
    int index;
    data = '0;
    last = 1'b0;
    if (p >= pattern_first[k].size()) begin
      return 1'b0;
    end
    index = pattern_first[k][p] + w;
    if (pattern_length[k][p] >= 0) begin
      if (w >= pattern_length[k][p]) begin
        return 1'b0;
      end
    end else begin
      while (expect_words[k].size() <= index) begin
        if (open_done[k] || expect_words[k].size() - pattern_first[k][p] >= OPEN_LIMIT) begin
          return 1'b0;
        end
        open_generate(k);
      end
    end
    {last, data} = expect_words[k][index];
    return 1'b1;
  endfunction

  function automatic bit pattern_is_open(input int k, input int p);
    return p < pattern_length[k].size() && pattern_length[k][p] < 0;
  endfunction

  function automatic void lane_next_pattern(input int k, input int l);
    lane[k][l].pattern++;
    lane[k][l].word = 0;
  endfunction

  // an idle word where the run would send a skip ends an open pattern
  function automatic void open_lane_ended(input int k, input int l);
    open_end[k][l] = lane[k][l].word;
    lane[k][l].gap_pending_ns = -1.0;
    for (int m = 0; m < LANES_PER_PORT; m++) begin
      if (open_end[k][m] >= 0 && open_end[k][m] != open_end[k][l]) begin
        fail($sformatf("port %0d: lane %0d ended the stopped pattern after %0d words, lane %0d after %0d",
                       k, m, open_end[k][m], l, open_end[k][l]));
      end
    end
    lane_next_pattern(k, l);
  endfunction

  // after STOP and DONE, with the lanes drained, the open pattern gets its length
  function automatic int pattern_finalize(input int k);
    int p;
    int length;
    p = pattern_length[k].size() - 1;
    if (!open_active[k] || p < 0) begin
      return -1;
    end
    length = -1;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (open_end[k][l] < 0 && lane[k][l].pattern == p) begin
        open_end[k][l] = lane[k][l].word;
        lane[k][l].gap_pending_ns = -1.0;
        if (lane[k][l].state == LANE_RUN) begin
          lane[k][l].state = LANE_IDLE;
        end
        lane_next_pattern(k, l);
      end
      if (open_end[k][l] < 0) begin
        fail($sformatf("%s: stopped pattern not played", lane_name(k, l)));
      end else if (length < 0) begin
        length = open_end[k][l];
      end else if (open_end[k][l] != length) begin
        fail($sformatf("port %0d: lanes disagree on the length of the stopped pattern (%0d and %0d words)",
                       k, length, open_end[k][l]));
      end
    end
    if (length < 0) begin
      length = 0;
    end
    pattern_length[k][p] = length;
    while (expect_words[k].size() > pattern_first[k][p] + length) begin
      void'(expect_words[k].pop_back());
    end
    open_active[k] = 1'b0;
    return length;
  endfunction

  // a context stopped by a port reset; its words after the reset are lost
  function automatic void pattern_abort(input int k);
    int p;
    p = pattern_length[k].size() - 1;
    if (p < 0) begin
      return;
    end
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].pattern == p) begin
        if (lane[k][l].state == LANE_RUN) begin
          lane[k][l].state = LANE_IDLE;
        end
        lane[k][l].gap_pending_ns = -1.0;
        lane_next_pattern(k, l);
      end
    end
    if (pattern_length[k][p] < 0) begin
      pattern_length[k][p] = 0;
    end
    open_active[k] = 1'b0;
  endfunction

  function automatic bit port_lost(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].state == LANE_LOST) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit patterns_done(input int k);
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].pattern < pattern_first[k].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_pending(input int k);
    logic [63:0] data;
    logic last;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      if (lane[k][l].pattern < pattern_first[k].size()) begin
        void'(expected_word(k, lane[k][l].pattern, lane[k][l].word, data, last));
        fail($sformatf("%s: word %0d of pattern %0d never arrived (lane field %04h), lane state %s",
                       lane_name(k, l), lane[k][l].word, lane[k][l].pattern, data[16*l +: 16],
                       lane[k][l].state.name()));
      end
    end
  endfunction

  function automatic int pattern_count(input int k);
    return pattern_first[k].size();
  endfunction

  // all lanes of a port take a vector word in the same unit
  function automatic void lockstep(input int k, input int l, input longint position);
    longint key;
    key = (longint'(k) << 56) | (longint'(pattern_uid[k][lane[k][l].pattern]) << 24) | longint'(lane[k][l].word);
    if (!lockstep_lanes.exists(key)) begin
      lockstep_position[key] = position;
      lockstep_lanes[key] = 1;
    end else begin
      if (lockstep_position[key] != position) begin
        fail($sformatf("%s: word %0d of pattern %0d at stream unit %0d, another lane of the port has it at %0d",
                       lane_name(k, l), lane[k][l].word, lane[k][l].pattern, position, lockstep_position[key]));
      end
      lockstep_lanes[key] = lockstep_lanes[key] + 1;
      if (lockstep_lanes[key] == LANES_PER_PORT) begin
        lockstep_position.delete(key);
        lockstep_lanes.delete(key);
      end
    end
  endfunction

  // faults

  function automatic void lane_fault(input int k, input int l, input string text);
    if (lane[k][l].reset_expected) begin
      lane[k][l].state = LANE_RESYNC;
      lane_pending[k][l] = text;
      lane[k][l].resync_scan = lane[k][l].origin + port_deskew[k][l] + lane[k][l].next_word * lane[k][l].width;
      lane[k][l].resync_scan = lane[k][l].resync_scan / lane[k][l].width - 8;
      if (lane[k][l].resync_scan < lane[k][l].reset_cycle) begin
        lane[k][l].resync_scan = lane[k][l].reset_cycle;
      end
      lane[k][l].resync_deadline = port_cycle[k] + RESYNC_LIMIT;
    end else begin
      fail($sformatf("%s: %s", lane_name(k, l), text));
      lane[k][l].state = LANE_LOST;
    end
  endfunction

  // raw words and the realigned stream

  typedef struct packed {
    logic [39:0] data;
    logic [39:0] mask;
  } word_t;

  function automatic word_t raw_word(input int k, input int l, input longint cycle);
    word_t result;
    result.data = history_data[k][l][int'(cycle % HISTORY)];
    result.mask = history_mask[k][l][int'(cycle % HISTORY)];
    return result;
  endfunction

  // W bits of the output stream from absolute bit position
  function automatic word_t stream_bits(input int k, input int l, input longint position, input int width);
    longint cycle;
    int offset;
    word_t low;
    word_t high;
    logic [79:0] data;
    logic [79:0] mask;
    word_t result;
    cycle = position / width;
    offset = int'(position % width);
    low = raw_word(k, l, cycle);
    high = raw_word(k, l, cycle + 1);
    if (width == 40) begin
      data = {high.data, low.data};
      mask = {high.mask, low.mask};
    end else begin
      data = {16'd0, high.data[31:0], low.data[31:0]};
      mask = {16'd0, high.mask[31:0], low.mask[31:0]};
    end
    data = data >> offset;
    mask = mask >> offset;
    result.data = (width == 40) ? data[39:0] : {8'd0, data[31:0]};
    result.mask = (width == 40) ? mask[39:0] : {8'd0, mask[31:0]};
    return result;
  endfunction

  function automatic logic [39:0] full_mask(input int width);
    return (width == 40) ? {40{1'b1}} : {8'd0, {32{1'b1}}};
  endfunction

  // the stream of a lane begins at absolute bit position
  function automatic void begin_stream(input int k, input int l, input longint position);
    int width;
    int budget;
    longint first_full;
    width = (port_mode[k] == MODE_128B130B) ? 32 : 40;
    lane[k][l].width = width;
    lane[k][l].mode = port_mode[k];
    lane[k][l].scramble = port_scramble[k];
    lane[k][l].origin = position - port_deskew[k][l];
    lane[k][l].next_word = 0;
    lane[k][l].train_total = train_units(k, train_moving[k] ? train_most[k] : train_sets(k));
    lane[k][l].train_least = train_units(k, train_moving[k] ? train_fewest[k] : train_sets(k));
    lane[k][l].train_done = 0;
    lane[k][l].rd = 1'b0;
    lane[k][l].scrambler16 = SCRAMBLER16_SEED;
    lane[k][l].scrambler23 = SCRAMBLER23_SEED;
    lane[k][l].block_fill = 0;
    lane[k][l].block_count = 0;
    lane[k][l].block_start = 0;
    lane[k][l].block_data = '0;
    lane[k][l].block_mask = '0;
    lane[k][l].state = LANE_TRAIN;
    lane[k][l].epoch = port_epoch[k];
    lane[k][l].resyncs++;
    lane[k][l].reset_expected = 1'b0;
    lane_pending[k][l] = "";

    if (lane[k][l].origin % width != 0) begin
      fail($sformatf("%s: first driven bit at offset %0d of its word, DESKEW %0d puts it at %0d",
                     lane_name(k, l), position % width, port_deskew[k][l], port_deskew[k][l] % width));
    end
    if (origin_epoch[k] != port_epoch[k]) begin
      origin_epoch[k] = port_epoch[k];
      origin_value[k] = lane[k][l].origin;
    end else if (origin_value[k] != lane[k][l].origin) begin
      fail($sformatf("%s: stream starts %0d bits from the other lanes after DESKEW %0d is taken off",
                     lane_name(k, l), lane[k][l].origin - origin_value[k], port_deskew[k][l]));
    end

    // the 12-edge limit holds for stops of 32 cycles or more, because a clock that returns while the
    // detector still holds the port reset restarts later
    // Such a stop releases the port reset some cycles before the clock returns, so the synchronizer
    // never needs the edge for a late capture, and the restart is held to the budget without it.
    if (lane[k][l].measure != 0) begin
      first_full = (position + width - 1) / width;
      budget = 2 + 2 + ((width == 32) ? 1 : 0) + (port_deskew[k][l] + width - 1) / width + 1;
      lane[k][l].restart_edges = int'(first_full - lane[k][l].restart_cycle + 1);
      note($sformatf("%s: first training word %0d port-clock edges after the restart (%s, DESKEW %0d%s)",
                     lane_name(k, l), lane[k][l].restart_edges, (width == 40) ? "8b/10b" : "128b/130b",
                     port_deskew[k][l], (lane[k][l].measure == 1) ? "" : ", stop under 32 cycles"));
      if (lane[k][l].measure == 1 && port_deskew[k][l] == 79) begin
        if (lane[k][l].restart_edges > restart_edges_max) begin
          restart_edges_max = lane[k][l].restart_edges;
        end
        if (lane[k][l].restart_edges > 12) begin
          fail($sformatf("%s: first training word %0d edges after the restart, limit 12",
                         lane_name(k, l), lane[k][l].restart_edges));
        end
      end
      if (lane[k][l].measure == 1 && lane[k][l].restart_edges > budget) begin
        fail($sformatf("%s: first training word %0d edges after a restart from a stop of 32 cycles or more, budget %0d without a late capture",
                       lane_name(k, l), lane[k][l].restart_edges, budget));
      end
      lane[k][l].measure = 0;
    end
  endfunction

  // before the stream every bit is low with its mask low
  function automatic void wait_word(input int k, input int l);
    word_t raw;
    int first;
    int width;
    logic [39:0] below;
    width = (port_mode[k] == MODE_128B130B) ? 32 : 40;
    raw = raw_word(k, l, port_cycle[k]);
    if (raw.mask == '0) begin
      if (raw.data != '0) begin
        fail($sformatf("%s: data %010h with its mask low before the stream starts", lane_name(k, l), raw.data));
        lane[k][l].state = LANE_LOST;
      end
      return;
    end
    first = first_driven(raw.mask, width);
    below = (first > 0) ? ((40'd1 << first) - 40'd1) : 40'd0;
    if ((raw.data & below) != '0 || first < 0) begin
      fail($sformatf("%s: data %010h mask %010h in the first driven word", lane_name(k, l), raw.data, raw.mask));
      lane[k][l].state = LANE_LOST;
      return;
    end
    begin_stream(k, l, port_cycle[k] * width + first);
  endfunction

  // after a port reset a lane sends low words, then the first training word at bit DESKEW mod W
  function automatic bit training_start_at(input int k, input int l, input longint cycle);
    int width;
    int offset;
    word_t previous;
    word_t current;
    word_t bits;
    word_8b10b_t train;
    block_t block;
    logic [39:0] below;
    width = (port_mode[k] == MODE_128B130B) ? 32 : 40;
    offset = port_deskew[k][l] % width;
    if (offset > 0 && cycle + 1 > port_cycle[k]) begin
      return 1'b0;
    end
    previous = raw_word(k, l, cycle - 1);
    current = raw_word(k, l, cycle);
    below = (offset > 0) ? ((40'd1 << offset) - 40'd1) : 40'd0;
    if (previous.data != '0 || previous.mask != '0 || (current.data & below) != '0
        || (current.mask & below) != '0) begin
      return 1'b0;
    end
    bits = stream_bits(k, l, cycle * width + offset, width);
    if (bits.mask != full_mask(width)) begin
      return 1'b0;
    end
    if (width == 40) begin
      train = encode_symbols_8b10b(train_bytes_8b10b(0), train_control_8b10b(0), 1'b0);
      return bits.data == train.data;
    end
    block = ordered_set_block(1'b1);
    return bits.data[31:0] == block.data[31:0];
  endfunction

  function automatic void resync(input int k, input int l);
    int width;
    width = (port_mode[k] == MODE_128B130B) ? 32 : 40;
    while (lane[k][l].resync_scan <= port_cycle[k]) begin
      if (training_start_at(k, l, lane[k][l].resync_scan)) begin
        begin_stream(k, l, lane[k][l].resync_scan * width + port_deskew[k][l] % width);
        return;
      end
      if (port_deskew[k][l] % width > 0 && lane[k][l].resync_scan == port_cycle[k]) begin
        break;
      end
      lane[k][l].resync_scan++;
    end
    if (port_cycle[k] > lane[k][l].resync_deadline) begin
      fail($sformatf("%s: no training within %0d cycles of the fault %s", lane_name(k, l), RESYNC_LIMIT,
                     lane_pending[k][l]));
      lane[k][l].state = LANE_LOST;
    end
  endfunction

  // 8b/10b words

  function automatic string symbols_text(input decoded_word_t decoded);
    /* verilator no_inline_task */
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      if (!decoded.valid[i]) begin
        text = {text, " ???"};
      end else begin
        text = {text, $sformatf(" %s%0d.%0d", decoded.control[i] ? "K" : "D", decoded.bytes[8*i +: 5],
                                decoded.bytes[8*i + 5 +: 3])};
      end
    end
    return text;
  endfunction

  function automatic void train_word_8b10b(input int k, input int l, input word_t bits);
    decoded_word_t decoded;
    int index;
    index = lane[k][l].train_done;
    if (bits.data == '0 && bits.mask == '0 && index % 4 == 0 && index >= lane[k][l].train_least) begin
      note($sformatf("%s: training ended after %0d sets", lane_name(k, l), index / 4));
      lane[k][l].state = LANE_IDLE;
      lane[k][l].train_end_cycle = port_cycle[k];
      return;
    end
    decoded = decode_word_8b10b(bits.data, lane[k][l].rd);
    if (bits.mask != full_mask(40) || decoded.valid != 4'hF || decoded.bytes != train_bytes_8b10b(index)
        || decoded.control != train_control_8b10b(index)) begin
      lane_fault(k, l, $sformatf("training word %0d of %0d: got %010h mask %010h (%s), running disparity %s",
                                 index, lane[k][l].train_total, bits.data, bits.mask, symbols_text(decoded),
                                 lane[k][l].rd ? "+" : "-"));
      return;
    end
    lane[k][l].rd = decoded.rd;
    lane[k][l].train_done++;
    if (lane[k][l].train_done == lane[k][l].train_total) begin
      lane[k][l].state = LANE_IDLE;
      lane[k][l].train_end_cycle = port_cycle[k];
    end
  endfunction

  function automatic void start_run(input int k, input int l);
    flag_run_started(k, l);
    lane[k][l].state = LANE_RUN;
    lane[k][l].unit = 0;
    lane[k][l].skip = port_skip[k];
  endfunction

  function automatic bit skip_due(input int k, input int l);
    return lane[k][l].skip >= 2 && (lane[k][l].unit % lane[k][l].skip) == 0;
  endfunction

  // zeros while a port reset is pending may be that reset, so they end no pattern
  function automatic bit open_may_end(input int k, input int l);
    return pattern_is_open(k, lane[k][l].pattern) && lane[k][l].word > 0 && !lane[k][l].reset_expected;
  endfunction

  function automatic void run_word_8b10b(input int k, input int l, input word_t bits);
    decoded_word_t decoded;
    logic [63:0] vector;
    logic last;
    logic [15:0] field;
    int entry;
    symbols_t symbols;
    bytes16_t scrambled;
    word_8b10b_t expected;
    logic [39:0] mask;
    bit matched;
    bit old_seen;

    lane[k][l].unit++;
    if (skip_due(k, l)) begin
      if (bits.data == '0 && bits.mask == '0 && open_may_end(k, l)) begin
        open_lane_ended(k, l);
        lane[k][l].state = LANE_IDLE;
        return;
      end
      decoded = decode_word_8b10b(bits.data, lane[k][l].rd);
      if (bits.mask != full_mask(40) || decoded.valid != 4'hF || decoded.bytes != SKIP_BYTES_8B10B
          || decoded.control != SKIP_CONTROL_8B10B) begin
        lane_fault(k, l, $sformatf("unit %0d of the run (SKIP_INTERVAL %0d) is not a skip: %010h mask %010h (%s)",
                                   lane[k][l].unit, lane[k][l].skip, bits.data, bits.mask, symbols_text(decoded)));
        return;
      end
      lane[k][l].rd = decoded.rd;
      skips_checked++;
      return;
    end

    if (bits.data == '0 && bits.mask == '0) begin
      flag_idle_unit(k, l);
      return;
    end

    if (!expected_word(k, lane[k][l].pattern, lane[k][l].word, vector, last)) begin
      decoded = decode_word_8b10b(bits.data, lane[k][l].rd);
      lane_fault(k, l, $sformatf("word %010h mask %010h (%s) at unit %0d, with no vector word due",
                                 bits.data, bits.mask, symbols_text(decoded), lane[k][l].unit));
      return;
    end
    field = vector[16*l +: 16];
    entry = int'(field[5:0]);
    decoded = decode_word_8b10b(bits.data, lane[k][l].rd);
    matched = 1'b0;
    old_seen = 1'b0;
    scrambled = '0;
    for (int candidate = 0; candidate < 2 && !matched; candidate++) begin
      if (candidate == 1 && !table_either[k][l][entry]) begin
        break;
      end
      symbols = form_symbols(field[6], field[7], (candidate == 0) ? table_new[k][l][entry] : table_old[k][l][entry],
                             MODE_8B10B);
      scrambled = descramble_symbols(symbols.bytes, symbols.control, lane[k][l].scramble, lane[k][l].scrambler16);
      for (int i = 0; i < 4; i++) begin
        mask[10*i +: 10] = {10{symbols.drive[i]}};
      end
      if (decoded.valid == 4'hF && decoded.bytes == scrambled.bytes && decoded.control == symbols.control
          && bits.mask == mask) begin
        matched = 1'b1;
        old_seen = (candidate == 1);
      end
    end
    if (!matched) begin
      expected = data_word_8b10b(field[6], field[7], table_new[k][l][entry], lane[k][l].scramble, lane[k][l].rd,
                                 lane[k][l].scrambler16);
      lane_fault(k, l, $sformatf("pattern %0d word %0d (lane field %04h, entry %0d) at unit %0d: expected %010h mask %010h, got %010h mask %010h (%s)",
                                 lane[k][l].pattern, lane[k][l].word, field, entry, lane[k][l].unit,
                                 expected.data, expected.mask, bits.data, bits.mask, symbols_text(decoded)));
      return;
    end
    if (!old_seen) begin
      table_either[k][l][entry] = 1'b0;
    end
    lane[k][l].rd = decoded.rd;
    lane[k][l].scrambler16 = scrambled.scrambler;
    flag_vector_unit(k, l);
    lockstep(k, l, lane[k][l].next_word);
    words_checked++;
    lane[k][l].word++;
    if (last) begin
      if (pattern_is_open(k, lane[k][l].pattern)) begin
        open_end[k][l] = lane[k][l].word;
      end
      lane_next_pattern(k, l);
      lane[k][l].state = LANE_IDLE;
    end
  endfunction

  function automatic void word_8b10b(input int k, input int l, input word_t bits);
    case (lane[k][l].state)
      LANE_TRAIN: train_word_8b10b(k, l, bits);
      LANE_IDLE: begin
        if (bits.data != '0 || bits.mask != '0) begin
          start_run(k, l);
          run_word_8b10b(k, l, bits);
        end
      end
      LANE_RUN: run_word_8b10b(k, l, bits);
      default: ;
    endcase
  endfunction

  // 128b/130b blocks

  function automatic string kind_text(input block_kind_t kind);
    case (kind)
      BLOCK_IDLE: return "idle";
      BLOCK_DATA: return "data";
      BLOCK_SKIP: return "skip";
      BLOCK_TRAIN: return "training";
      default: return "malformed";
    endcase
  endfunction

  function automatic void data_block(input int k, input int l, input logic [129:0] data, input logic [129:0] mask);
    logic [31:0] unit_data;
    logic [31:0] unit_mask;
    logic [63:0] vector;
    logic last;
    logic [15:0] field;
    int entry;
    unit_128b_t expected;
    unit_128b_t old_expected;
    bit have;
    bit matched;
    for (int u = 0; u < 4; u++) begin
      unit_data = block_unit(data, u);
      unit_mask = block_unit(mask, u);
      if (lane[k][l].block_ended) begin
        if (unit_data != '0 || unit_mask != '0) begin
          lane_fault(k, l, $sformatf("unit %0d of the block after the last word is %08h mask %08h, not idle",
                                     u, unit_data, unit_mask));
          return;
        end
        continue;
      end
      have = expected_word(k, lane[k][l].pattern, lane[k][l].word, vector, last);
      field = vector[16*l +: 16];
      entry = int'(field[5:0]);
      matched = 1'b0;
      expected = '0;
      old_expected = '0;
      if (have) begin
        expected = data_unit_128b(field[6], field[7], table_new[k][l][entry], lane[k][l].scramble,
                                  lane[k][l].scrambler23);
        old_expected = data_unit_128b(field[6], field[7], table_old[k][l][entry], lane[k][l].scramble,
                                      lane[k][l].scrambler23);
        if (unit_data == expected.data && unit_mask == expected.mask) begin
          matched = 1'b1;
          table_either[k][l][entry] = 1'b0;
        end else if (table_either[k][l][entry] && unit_data == old_expected.data
                     && unit_mask == old_expected.mask) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        if (u > 0 && unit_data == '0 && unit_mask == '0) begin
          flag_idle_unit(k, l);
          continue;
        end
        if (!have) begin
          lane_fault(k, l, $sformatf("unit %0d of data block %0d of the run is %08h mask %08h, with no vector word due",
                                     u, lane[k][l].unit, unit_data, unit_mask));
        end else begin
          lane_fault(k, l, $sformatf("pattern %0d word %0d (lane field %04h, entry %0d) in unit %0d of block %0d of the run: expected %08h mask %08h, got %08h mask %08h",
                                     lane[k][l].pattern, lane[k][l].word, field, entry, u, lane[k][l].unit,
                                     expected.data, expected.mask, unit_data, unit_mask));
        end
        return;
      end
      lane[k][l].scrambler23 = expected.scrambler;
      flag_vector_unit(k, l);
      lockstep(k, l, lane[k][l].block_start * 4 + u);
      words_checked++;
      lane[k][l].word++;
      if (last) begin
        lane[k][l].block_ended = 1'b1;
      end
    end
  endfunction

  function automatic void run_block(input int k, input int l, input block_kind_t kind, input logic [129:0] data,
                                    input logic [129:0] mask);
    lane[k][l].unit++;
    if (skip_due(k, l)) begin
      if (kind == BLOCK_IDLE && open_may_end(k, l)) begin
        open_lane_ended(k, l);
        lane[k][l].state = LANE_IDLE;
        return;
      end
      if (kind != BLOCK_SKIP) begin
        lane_fault(k, l, $sformatf("block %0d of the run (SKIP_INTERVAL %0d) is a %s block, not a skip",
                                   lane[k][l].unit, lane[k][l].skip, kind_text(kind)));
        return;
      end
      skips_checked++;
      return;
    end
    case (kind)
      BLOCK_IDLE: flag_idle_unit(k, l);
      BLOCK_DATA: begin
        lane[k][l].block_ended = 1'b0;
        data_block(k, l, data, mask);
        if (lane[k][l].block_ended && lane[k][l].state == LANE_RUN) begin
          if (pattern_is_open(k, lane[k][l].pattern)) begin
            open_end[k][l] = lane[k][l].word;
          end
          lane_next_pattern(k, l);
          lane[k][l].state = LANE_IDLE;
        end
      end
      default: begin
        lane_fault(k, l, $sformatf("block %0d of the run is a %s block: header %0d%0d, data %033h mask %033h",
                                   lane[k][l].unit, kind_text(kind), data[0], data[1], data, mask));
      end
    endcase
  endfunction

  function automatic void block_128b(input int k, input int l, input logic [129:0] data, input logic [129:0] mask);
    block_kind_t kind;
    kind = block_kind(data, mask);
    blocks_checked++;
    case (lane[k][l].state)
      LANE_TRAIN: begin
        if (kind == BLOCK_IDLE && lane[k][l].train_done >= lane[k][l].train_least) begin
          note($sformatf("%s: training ended after %0d sets", lane_name(k, l), lane[k][l].train_done));
          lane[k][l].state = LANE_IDLE;
          lane[k][l].train_end_cycle = port_cycle[k];
        end else if (kind != BLOCK_TRAIN) begin
          lane_fault(k, l, $sformatf("training block %0d of %0d is a %s block: data %033h mask %033h",
                                     lane[k][l].train_done, lane[k][l].train_total, kind_text(kind), data, mask));
        end else begin
          lane[k][l].train_done++;
          if (lane[k][l].train_done == lane[k][l].train_total) begin
            lane[k][l].state = LANE_IDLE;
            lane[k][l].train_end_cycle = port_cycle[k];
          end
        end
      end
      LANE_IDLE: begin
        if (kind == BLOCK_DATA) begin
          start_run(k, l);
          run_block(k, l, kind, data, mask);
        end else begin
          lane_fault(k, l, $sformatf("%s block after electrical idle: data %033h mask %033h", kind_text(kind), data,
                                     mask));
        end
      end
      LANE_RUN: run_block(k, l, kind, data, mask);
      default: ;
    endcase
    lane[k][l].block_count++;
  endfunction

  // in electrical idle the lane keeps no block boundary, so its first driven bit is the H0 of the next block
  function automatic void word_128b(input int k, input int l, input word_t bits);
    int fill;
    int first;
    logic [191:0] below;
    fill = lane[k][l].block_fill;
    lane[k][l].block_data[fill +: 32] = bits.data[31:0];
    lane[k][l].block_mask[fill +: 32] = bits.mask[31:0];
    fill += 32;
    forever begin
      if (lane[k][l].state == LANE_IDLE) begin
        first = -1;
        for (int i = 0; i < fill; i++) begin
          if (lane[k][l].block_mask[i]) begin
            first = i;
            break;
          end
        end
        below = (first < 0) ? ((192'd1 << fill) - 192'd1) : ((192'd1 << first) - 192'd1);
        if ((lane[k][l].block_data & below) != '0) begin
          lane_fault(k, l, $sformatf("data %048h with its mask low in electrical idle", lane[k][l].block_data & below));
          fill = 0;
          break;
        end
        if (first < 0) begin
          lane[k][l].block_start += fill;
          fill = 0;
          break;
        end
        lane[k][l].block_data = lane[k][l].block_data >> first;
        lane[k][l].block_mask = lane[k][l].block_mask >> first;
        lane[k][l].block_start += first;
        fill -= first;
      end
      if (fill < 130 || !(lane[k][l].state == LANE_TRAIN || lane[k][l].state == LANE_IDLE
                          || lane[k][l].state == LANE_RUN)) begin
        break;
      end
      block_128b(k, l, lane[k][l].block_data[129:0], lane[k][l].block_mask[129:0]);
      lane[k][l].block_data = lane[k][l].block_data >> 130;
      lane[k][l].block_mask = lane[k][l].block_mask >> 130;
      lane[k][l].block_start += 130;
      fill -= 130;
    end
    lane[k][l].block_fill = fill;
  endfunction

  // one output word of every lane of port k, sampled between rising edges
  function automatic void sample(input int k, input logic [159:0] data, input logic [159:0] mask,
                                 input bit chip_in_reset, input real time_ns);
    word_t bits;
    longint position;
    int width;
    now_ns = time_ns;
    port_cycle[k]++;
    if (k == dump_port && time_ns >= dump_from_ns && time_ns <= dump_to_ns) begin
      for (int l = 0; l < LANES_PER_PORT; l++) begin
        $display("DUMP %0.3f port %0d cycle %0d lane %0d data %010h mask %010h state %s", time_ns, k, port_cycle[k],
                 l, data[40*l +: 40], mask[40*l +: 40], lane[k][l].state.name());
      end
    end
    if (window_open[k]) begin
      if (window_samples[k] == 0) begin
        window_first_ns[k] = time_ns;
      end
      window_samples[k]++;
      window_last_ns[k] = time_ns;
    end
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      history_data[k][l][int'(port_cycle[k] % HISTORY)] = data[40*l +: 40];
      history_mask[k][l][int'(port_cycle[k] % HISTORY)] = mask[40*l +: 40];
      if (window_open[k]) begin
        lane[k][l].driven_bits += $countones(mask[40*l +: 40]);
      end
      if (lane[k][l].state == LANE_OFF) begin
        continue;
      end
      if (chip_in_reset) begin
        if (data[40*l +: 40] != '0 || mask[40*l +: 40] != '0) begin
          fail($sformatf("%s: data %010h mask %010h while rst_n is low", lane_name(k, l), data[40*l +: 40],
                         mask[40*l +: 40]));
        end
        continue;
      end
      if (lane[k][l].mode == MODE_128B130B && lane[k][l].state != LANE_WAIT
          && (data[40*l + 32 +: 8] != '0 || mask[40*l + 32 +: 8] != '0)) begin
        lane_fault(k, l, $sformatf("bits 39:32 are %02h mask %02h in 128b/130b", data[40*l + 32 +: 8],
                                   mask[40*l + 32 +: 8]));
      end
      case (lane[k][l].state)
        LANE_WAIT: wait_word(k, l);
        LANE_RESYNC: resync(k, l);
        default: ;
      endcase
      while (lane[k][l].state == LANE_TRAIN || lane[k][l].state == LANE_IDLE || lane[k][l].state == LANE_RUN) begin
        width = lane[k][l].width;
        position = lane[k][l].origin + port_deskew[k][l] + lane[k][l].next_word * width;
        if ((position + width - 1) / width > port_cycle[k]) begin
          break;
        end
        bits = stream_bits(k, l, position, width);
        if (width == 40) begin
          word_8b10b(k, l, bits);
        end else begin
          word_128b(k, l, bits);
        end
        lane[k][l].next_word++;
      end
      if (lane[k][l].state == LANE_RESYNC) begin
        resync(k, l);
      end
    end
  endfunction

  function automatic void window_start(input int k);
    window_open[k] = 1'b1;
    window_samples[k] = 0;
    for (int l = 0; l < LANES_PER_PORT; l++) begin
      lane[k][l].driven_bits = 0;
    end
  endfunction

  function automatic void window_stop(input int k);
    window_open[k] = 1'b0;
  endfunction

  // driven bits over the window's port-clock cycles, in Gb/s
  function automatic real lane_rate(input int k, input int l);
    real period;
    if (window_samples[k] < 2) begin
      return 0.0;
    end
    period = (window_last_ns[k] - window_first_ns[k]) / real'(window_samples[k] - 1);
    return real'(lane[k][l].driven_bits) / (real'(window_samples[k]) * period);
  endfunction

endpackage
