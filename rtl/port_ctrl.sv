module port_ctrl
  import squilla_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           table_rst_n,
  input  logic                           scan_en,

  input  logic                           mode,
  input  logic [7:0]                     train_count,
  input  logic [11:0]                    skip_interval,

  input  logic                           fifo_empty,
  input  logic [63:0]                    fifo_data,
  input  logic                           fifo_last,
  output logic                           fifo_read,

  input  logic                           tbl_req,
  input  logic                           tbl_write,
  input  logic [1:0]                     tbl_lane,
  input  logic [5:0]                     tbl_entry,
  input  logic [39:0]                    tbl_wdata,
  output logic                           tbl_done,
  output logic                           tbl_refused,
  output logic [39:0]                    tbl_rdata,

  output logic [LANES_PER_PORT-1:0]      table_enable,
  output logic [LANES_PER_PORT-1:0]      table_write,
  output logic [LANES_PER_PORT*6-1:0]    table_addr,
  output logic [39:0]                    table_wdata,
  input  logic [LANES_PER_PORT*40-1:0]   table_rdata,

  output logic                           unit_valid,
  output logic [1:0]                     unit_kind,
  output logic [1:0]                     unit_index,
  output logic [LANES_PER_PORT*40-1:0]   unit_entry,
  output logic [LANES_PER_PORT-1:0]      unit_mask_off,
  output logic [LANES_PER_PORT-1:0]      unit_invert,

  output logic                           busy,
  output logic                           underrun
);

  localparam logic [1:0] STATE_TRAIN = 2'd0;
  localparam logic [1:0] STATE_IDLE = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;

  localparam logic [3:0] DRAIN_8B10B = 4'd8;
  localparam logic [3:0] DRAIN_128B130B = 4'd12;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  index;
  logic [7:0]  train_sets;
  logic        train_sets_clk;
  logic [11:0] unit_number;
  logic [11:0] unit_number_next;
  logic        skip_due;
  logic        block_skip;
  logic        block_data;
  logic        run_ending;
  logic [6:0]  hold_count;

  logic hold;
  logic block_start;
  logic block_end;
  logic train_done;
  logic idle_slot;
  logic train_slot;
  logic run_slot;
  logic skip_slot;
  logic want_word;
  logic pop;
  logic start_run;
  logic last_pop;
  logic run_end;

  logic       issue_valid;
  logic [1:0] issue_kind;

  logic                      tbl_taken;
  logic                      tbl_access;
  logic                      tbl_expire;
  logic [13:0]               tbl_wait;
  logic [1:0]                tbl_pipe;
  logic [LANES_PER_PORT-1:0] read_pending;
  logic                      table_wdata_clk;

  logic                      s1_valid;
  logic [1:0]                s1_kind;
  logic [1:0]                s1_index;
  logic [LANES_PER_PORT-1:0] s1_mask_off;
  logic [LANES_PER_PORT-1:0] s1_invert;
  logic                      s2_valid;
  logic [1:0]                s2_kind;
  logic [1:0]                s2_index;
  logic [LANES_PER_PORT-1:0] s2_mask_off;
  logic [LANES_PER_PORT-1:0] s2_invert;

  logic       active;
  logic [3:0] drain;

  logic       starved;

  // hold cadence
  // the count leaves reset at 4 because the hold issued at 64 reaches
  // os_insert three stages later, at edge 63 of every 65
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 7'd4;
    end else if (hold_count[6]) begin
      hold_count <= 7'd0;
    end else begin
      hold_count <= hold_count + 7'd1;
    end
  end

  // slot decode
  // train_sets leaves reset at 1 for the set already in the pipeline, which
  // also sends a TRAIN_COUNT of 0 as one set
  assign hold = (mode == MODE_128B130B) & hold_count[6];
  assign block_start = (mode == MODE_8B10B) | (index == 2'd0);
  assign block_end = (mode == MODE_8B10B) | (index == 2'd3);
  assign train_done = train_sets >= train_count;
  assign idle_slot = (state == STATE_IDLE) | ((state == STATE_TRAIN) & (index == 2'd0) & train_done);
  assign train_slot = (state == STATE_TRAIN) & ~idle_slot;
  assign run_slot = state == STATE_RUN;
  assign skip_slot = run_slot & (block_start ? skip_due : block_skip);
  assign want_word = (idle_slot & block_start) | (run_slot & (block_start ? ~skip_due : block_data));
  assign pop = ~hold & want_word & ~fifo_empty;
  assign start_run = pop & idle_slot;
  assign last_pop = pop & fifo_last;
  assign run_end = block_end & (last_pop | run_ending);

  assign fifo_read = pop;

  // underrun flag
  // A payload unit of a run that finds the FIFO empty goes out as an idle
  // unit. The flag keeps the last run's result until the read that starts
  // the next run, so software can read it after DONE.
  assign starved = run_slot & want_word & fifo_empty & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
    end else if (start_run) begin
      underrun <= 1'b0;
    end else if (starved) begin
      underrun <= 1'b1;
    end
  end

  always_comb begin
    state_next = state;
    if (idle_slot) begin
      state_next = STATE_IDLE;
    end
    if (pop) begin
      state_next = STATE_RUN;
    end
    if (run_end) begin
      state_next = STATE_IDLE;
    end
  end

  // port state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_TRAIN;
      index <= 2'd0;
      block_skip <= 1'b0;
      block_data <= 1'b0;
      run_ending <= 1'b0;
    end else if (!hold) begin
      state <= state_next;
      if (train_slot | (mode == MODE_128B130B)) begin
        index <= index + 2'd1;
      end
      if (block_start) begin
        block_skip <= skip_slot;
        block_data <= pop & ~fifo_last;
      end else if (last_pop) begin
        block_data <= 1'b0;
      end
      if (block_end) begin
        run_ending <= 1'b0;
      end else if (last_pop) begin
        run_ending <= 1'b1;
      end
    end
  end

  // training set count, clocked only at the end of each set
  clock_gate u_train_gate (
    .clk(clk),
    .enable(~rst_n | (~hold & train_slot & (index == 2'd3))),
    .test_enable(scan_en),
    .gated_clk(train_sets_clk)
  );

  always_ff @(posedge train_sets_clk or negedge rst_n) begin
    if (!rst_n) begin
      train_sets <= 8'd1;
    end else begin
      train_sets <= train_sets + 8'd1;
    end
  end

  // skip cadence
  always_comb begin
    unit_number_next = unit_number;
    if (!hold & block_start) begin
      if (start_run) begin
        unit_number_next = 12'd2;
      end else if (skip_slot) begin
        unit_number_next = 12'd1;
      end else if (run_slot) begin
        unit_number_next = unit_number + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_number <= 12'd0;
      skip_due <= 1'b0;
    end else begin
      unit_number <= unit_number_next;
      skip_due <= (skip_interval > 12'd1) & (unit_number_next >= skip_interval);
    end
  end

  // unit issue
  assign issue_valid = ~hold;

  always_comb begin
    issue_kind = KIND_IDLE;
    if (pop) begin
      issue_kind = KIND_DATA;
    end else if (train_slot & ~hold) begin
      issue_kind = KIND_TRAIN;
    end else if (skip_slot & ~hold) begin
      issue_kind = KIND_SKIP;
    end
  end

  // table request
  // A request waits for a cycle without a FIFO read. With skips off and a
  // FIFO that never runs empty no such cycle comes, so a request that has
  // waited 8,192 cycles is refused, which frees the register path. With
  // skips on, a free cycle comes within 4,095 cycles.
  assign tbl_access = tbl_req & ~tbl_taken & ~pop;
  assign tbl_expire = tbl_req & ~tbl_taken & pop & tbl_wait[13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_wait <= '0;
    end else if (tbl_req & ~tbl_taken) begin
      tbl_wait <= tbl_wait + 14'd1;
    end else begin
      tbl_wait <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_taken <= 1'b0;
      tbl_pipe <= 2'd0;
      tbl_done <= 1'b0;
      tbl_refused <= 1'b0;
    end else begin
      tbl_taken <= tbl_access | tbl_expire | (tbl_taken & tbl_req);
      tbl_pipe <= {tbl_pipe[0], tbl_access | tbl_expire};
      tbl_done <= tbl_pipe[1];
      if (tbl_expire) begin
        tbl_refused <= 1'b1;
      end else if (!tbl_req) begin
        tbl_refused <= 1'b0;
      end
    end
  end

  assign tbl_rdata = unit_entry[40*tbl_lane +: 40];

  // table pins
  // cleared by the chip reset only, because a port reset must never move a
  // table input near a clock edge
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_enable <= '0;
      table_write <= '0;
      table_addr <= '0;
    end else begin
      for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
        table_enable[lane] <= pop | (tbl_access & (tbl_lane == 2'(lane)));
        table_write[lane] <= tbl_access & tbl_write & (tbl_lane == 2'(lane));
        if (pop) begin
          table_addr[6*lane +: 6] <= fifo_data[16*lane +: 6];
        end else if (tbl_access & (tbl_lane == 2'(lane))) begin
          table_addr[6*lane +: 6] <= tbl_entry;
        end
      end
    end
  end

  // Write data loads on every edge of a table request, read or write, so
  // the gate's enable is a register and fifo_empty stays off its path.
  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(~table_rst_n | tbl_req),
    .test_enable(scan_en),
    .gated_clk(table_wdata_clk)
  );

  always_ff @(posedge table_wdata_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_wdata <= '0;
    end else begin
      table_wdata <= tbl_wdata;
    end
  end

  // table capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      unit_entry <= '0;
    end else begin
      read_pending <= table_enable & ~table_write;
      for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
        if (read_pending[lane]) begin
          unit_entry[40*lane +: 40] <= table_rdata[40*lane +: 40];
        end
      end
    end
  end

  // unit pipeline
  // the stages leave reset holding training units 3, 2 and 1 behind unit 0
  // in os_insert, and the first ordered set goes out from the first edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b1;
      s1_kind <= KIND_TRAIN;
      s1_index <= 2'd3;
      s1_mask_off <= '0;
      s1_invert <= '0;
      s2_valid <= 1'b1;
      s2_kind <= KIND_TRAIN;
      s2_index <= 2'd2;
      s2_mask_off <= '0;
      s2_invert <= '0;
      unit_valid <= 1'b1;
      unit_kind <= KIND_TRAIN;
      unit_index <= 2'd1;
      unit_mask_off <= '0;
      unit_invert <= '0;
    end else begin
      s1_valid <= issue_valid;
      s1_kind <= issue_kind;
      s1_index <= index;
      for (int lane = 0; lane < LANES_PER_PORT; lane++) begin
        s1_mask_off[lane] <= pop & fifo_data[16*lane + 6];
        s1_invert[lane] <= pop & fifo_data[16*lane + 7];
      end
      s2_valid <= s1_valid;
      s2_kind <= s1_kind;
      s2_index <= s1_index;
      s2_mask_off <= s1_mask_off;
      s2_invert <= s1_invert;
      unit_valid <= s2_valid;
      unit_kind <= s2_kind;
      unit_index <= s2_index;
      unit_mask_off <= s2_mask_off;
      unit_invert <= s2_invert;
    end
  end

  // lane drain
  // a one-word run starts and ends in the same idle slot, and its pop must
  // reload the count as well
  assign active = pop | (state != STATE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 4'd0;
      busy <= 1'b1;
    end else begin
      if (active) begin
        drain <= (mode == MODE_128B130B) ? DRAIN_128B130B : DRAIN_8B10B;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      busy <= active | tbl_req | (drain != 4'd0);
    end
  end

endmodule
