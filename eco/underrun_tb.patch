diff -ru a/tb/fmt_port_tb.sv b/tb/fmt_port_tb.sv
--- a/tb/fmt_port_tb.sv
+++ b/tb/fmt_port_tb.sv
@@ -17,10 +17,18 @@
   localparam int IN_RESET = 0;
   localparam int CLOCK_STOPPED = 1;
   localparam int SOFT_RESET_BUSY = 2;
+  localparam int UNDERRUN = STATUS_UNDERRUN;
   localparam int REQUEST_LIMIT = 2000;
   localparam int TRAIN_LIMIT = 400;
   localparam int RESTART_EDGES = 12;
 
+  // UNDERRUN reaches PORT_STATUS through a two-flop synchronizer, so a read may show the flag as it was this
+  // many core cycles before the request
+  localparam int SYNC_CYCLES = 4;
+
+  // a unit leaves the lanes at most about 20 port-clock cycles after the port takes it
+  localparam real FLAG_LEAD_NS = 300.0;
+
   // inputs change this long after the core_clk edge, as the top's link and request registers would
   localparam time DRIVE_DELAY = 1ns;
 
@@ -141,6 +149,21 @@
   int           restart_edge [LANES_PER_PORT];
   int           words_checked;
   int           skips_checked;
+
+  // UNDERRUN as the lanes show it
+  underrun_flag flag;
+  int           lane_runs [LANES_PER_PORT];
+  int           flag_runs;
+  int           flag_gap_run;
+  real          last_sent_ns;
+  real          stop_from_ns;
+  bit           link_hold;
+  int           pace_period;
+  int           pace_group;
+  int           pace_phase;
+  int           pace_delay;
+  int           pace_cycle;
+  int           burst_first;
   int           blocks_checked;
   int           sets_checked;
 
@@ -197,6 +220,11 @@
     if (finished) begin
       return;
     end
+    void'(flag.judge(1.0e18));
+    foreach (flag.faults[i]) begin
+      fail(flag.faults[i]);
+    end
+    $display("NOTE UNDERRUN: %0d reads judged, %0d runs with a gap", flag.judged, flag.gaps);
     $display("NOTE requests %0d (%0d refused), training sets %0d, words %0d, skips %0d, blocks %0d, errors %0d",
              requests_done, refusals_seen, sets_checked, words_checked, skips_checked, blocks_checked, errors);
     finished = 1'b1;
@@ -481,14 +509,19 @@
     bit answered;
     logic [31:0] expected;
     logic [31:0] defined;
+    real issued;
     kind = decode(address, l, e);
     if (kind == REG_NONE) begin
       refused = 1'b1;
     end
+    issued = $realtime;
     request(1'b0, address, '0, 4'h0, err, data, answered);
     if (!answered) begin
       return;
     end
+    if (kind == REG_STATUS && !err) begin
+      flag.read_seen(issued - SYNC_CYCLES * core_period_ns(), $realtime, data[UNDERRUN], "PORT_STATUS");
+    end
     if (err !== refused) begin
       fail($sformatf("read of local %03h: cfg_err %b, expected %b", address, err, refused));
       return;
@@ -527,10 +560,10 @@
     end
   endtask
 
-  task automatic read_status(output logic [2:0] status);
+  task automatic read_status(output logic [3:0] status);
     logic [31:0] data;
     port_read(PORT_STATUS, data);
-    status = data[2:0];
+    status = data[3:0];
   endtask
 
   task automatic check_registers();
@@ -593,16 +626,35 @@
       assert (credits <= LINK_CREDITS) else $error("the partition returned more than %0d credits", LINK_CREDITS);
     end
     wake_cycles = link_wake ? wake_cycles + 1 : 0;
-    if (rst_n && link_send && link_wake && wake_cycles > 4 && credits > 0 && to_send.size() > 0
-        && random_below(100) >= link_gap_percent) begin
+    pace_cycle++;
+    if (rst_n && link_send && !link_hold && link_wake && wake_cycles > 4 && credits > 0 && to_send.size() > 0
+        && random_below(100) >= link_gap_percent && pace_allows()) begin
       link_valid = 1'b1;
       link_data = to_send[0][63:0];
       link_last = to_send[0][64];
+      if (link_last) begin
+        last_sent_ns = $realtime;
+      end
+      if (sent.size() == burst_first) begin
+        pace_cycle = 0;
+      end
       sent.push_back(to_send.pop_front());
       credits--;
     end
   end
 
+  // after the first word of a burst and a pause of pace_delay cycles, a paced link sends only in the first
+  // pace_group cycles of every pace_period, counted from the first word and shifted by pace_phase
+  function automatic bit pace_allows();
+    if (pace_period == 0 || sent.size() == burst_first) begin
+      return 1'b1;
+    end
+    if (pace_cycle <= pace_delay) begin
+      return 1'b0;
+    end
+    return (pace_cycle + pace_period - pace_phase) % pace_period < pace_group;
+  endfunction
+
   task automatic wait_link_up(input int limit = 300);
     int waited;
     waited = 0;
@@ -674,6 +726,7 @@
   // words go out as credits allow, with link_wake from 4 cycles before the first until after the last
   task automatic send_burst(input int count, input int entries, input int gap_percent);
     int waited;
+    burst_first = sent.size();
     for (int i = 0; i < count; i++) begin
       to_send.push_back({1'(i == count - 1), random_vector(entries, 15, 15)});
     end
@@ -724,6 +777,37 @@
     end
   endtask
 
+  // UNDERRUN
+
+  function automatic real core_period_ns();
+    return real'(core_high_ps + core_low_ps) / 1000.0;
+  endfunction
+
+  function automatic void flag_run_started(input int l);
+    lane_runs[l]++;
+    if (lane_runs[l] > flag_runs) begin
+      flag_runs = lane_runs[l];
+      flag.run_started($realtime);
+    end
+  endfunction
+
+  function automatic void flag_gap(input int l);
+    if (lane_runs[l] == flag_runs && flag_gap_run != flag_runs) begin
+      flag_gap_run = flag_runs;
+      flag.gap_seen($realtime);
+    end
+  endfunction
+
+  // A stop of 32 core cycles or more restarts the port, one of 13 to 31 may, and a shorter one is a pause. The
+  // reset lands somewhere between the stop and the first cycles of the returning clock.
+  function automatic void flag_stop_ended();
+    real cycles;
+    cycles = ($realtime - stop_from_ns) / core_period_ns();
+    if (cycles > 12.0) begin
+      flag.reset_window(stop_from_ns, $realtime + 40.0 * core_period_ns(), cycles >= 32.0);
+    end
+  endfunction
+
   // lanes
 
   function automatic int lane_width(input int l);
@@ -742,6 +826,7 @@
   // a port reset: zeros, then TRAIN_COUNT training ordered sets in the coding that PORT_CTRL holds
   function automatic void lanes_expect_reset();
     for (int l = 0; l < LANES_PER_PORT; l++) begin
+      lane_runs[l] = flag_runs;
       lane_state[l] = LANE_WAIT;
       lane_mode[l] = ctrl_model[0];
       lane_wait[l] = 0;
@@ -786,6 +871,7 @@
       return;
     end
     if (data == '0 && mask == '0) begin
+      flag_gap(l);
       return;
     end
     vector = next_vector(l, last, due);
@@ -845,6 +931,7 @@
         end
         lane_state[l] = LANE_RUN;
         lane_unit[l] = 0;
+        flag_run_started(l);
         run_word_8b10b(l, data, mask);
       end
       LANE_RUN: run_word_8b10b(l, data, mask);
@@ -874,6 +961,7 @@
       return;
     end
     if (block_data[l] == '0 && block_mask[l] == '0) begin
+      flag_gap(l);
       return;
     end
     if (block_data[l][1:0] !== 2'b10 || block_mask[l][1:0] !== 2'b11) begin
@@ -886,6 +974,9 @@
       data = block_unit(block_data[l], u);
       mask = block_unit(block_mask[l], u);
       if (ended || (u > 0 && data == '0 && mask == '0)) begin
+        if (!ended) begin
+          flag_gap(l);
+        end
         if (data !== '0 || mask !== '0) begin
           lane_fault(l, $sformatf("unit %0d of block %0d after the last word is %08h mask %08h, not idle", u,
                                   lane_unit[l], data, mask));
@@ -951,6 +1042,7 @@
         if (mask === 1'b1) begin
           lane_state[l] = LANE_RUN;
           lane_unit[l] = 0;
+          flag_run_started(l);
           block_data[l][0] = data;
           block_mask[l][0] = mask;
           block_bits[l] = 1;
@@ -1062,6 +1154,7 @@
     rst_n = 1'b0;
     monitors_on = 1'b1;
     reset_epoch++;
+    flag.reset_window($realtime, $realtime, 1'b1);
     cfg_req = 1'b0;
     link_wake = 1'b0;
     link_send = 1'b0;
@@ -1082,12 +1175,14 @@
 
   // SOFT_RESET of a port in electrical idle
   task automatic soft_reset();
-    logic [2:0] status;
+    logic [3:0] status;
     bit busy_seen;
     int polls;
+    real soft_from;
     lanes_expect_reset();
     staging_model = '0;
     up_fell = 1'b0;
+    soft_from = $realtime;
     port_write(SOFT_RESET, 32'd1, 4'(random32()) | 4'h1);
     busy_seen = 1'b0;
     polls = 0;
@@ -1096,6 +1191,10 @@
       busy_seen |= status[SOFT_RESET_BUSY];
       polls++;
     end while (status[SOFT_RESET_BUSY] && polls < 60);
+    flag.reset_window(soft_from, $realtime, 1'b1);
+    if (!status[SOFT_RESET_BUSY] && status[UNDERRUN]) begin
+      fail($sformatf("PORT_STATUS %04b once SOFT_RESET_BUSY has cleared, UNDERRUN still set", status));
+    end
     if (!busy_seen) begin
       fail("SOFT_RESET_BUSY never read high after SOFT_RESET");
     end
@@ -1108,8 +1207,8 @@
     end
     wait_trained();
     read_status(status);
-    if (status !== 3'b000) begin
-      fail($sformatf("PORT_STATUS %03b after SOFT_RESET completed, expected 000", status));
+    if (status !== 4'b0000) begin
+      fail($sformatf("PORT_STATUS %04b after SOFT_RESET completed, expected 0000", status));
     end
   endtask
 
@@ -1129,6 +1228,7 @@
   task automatic stop_port_clock();
     @(negedge port_clk);
     port_running = 1'b0;
+    stop_from_ns = $realtime;
   endtask
 
   task automatic restart_port_clock(input bit measure);
@@ -1139,6 +1239,7 @@
       port_edges = 0;
       restart_watch = 1'b1;
     end
+    flag_stop_ended();
     port_running = 1'b1;
   endtask
 
@@ -1146,7 +1247,7 @@
 
   task automatic test_registers();
     logic [31:0] data;
-    logic [2:0] status;
+    logic [3:0] status;
     logic [39:0] value;
     int address;
     int refused [10] = '{'h014, 'h018, 'h01C, 'h050, 'h060, 'h0F0, 'h100, 'h400, 'h7FC, 'h44C};
@@ -1154,8 +1255,8 @@
     note("reset values");
     check_registers();
     read_status(status);
-    if (status !== 3'b000) begin
-      fail($sformatf("PORT_STATUS %03b after rst_n, expected 000", status));
+    if (status !== 4'b0000) begin
+      fail($sformatf("PORT_STATUS %04b after rst_n, expected 0000", status));
     end
 
     note("lane configuration registers with strobes");
@@ -1286,7 +1387,7 @@
 
   task automatic test_stop(input logic mode);
     logic [31:0] data;
-    logic [2:0] status;
+    logic [3:0] status;
     logic [39:0] value;
     int edges;
 
@@ -1324,7 +1425,7 @@
     core_cycles(44);
     read_status(status);
     if (!status[CLOCK_STOPPED]) begin
-      fail($sformatf("PORT_STATUS %03b with the port clock stopped, CLOCK_STOPPED low", status));
+      fail($sformatf("PORT_STATUS %04b with the port clock stopped, CLOCK_STOPPED low", status));
     end
     if (!up_fell || up_seen) begin
       fail("link_up still high with the port clock stopped");
@@ -1349,8 +1450,8 @@
     end
     note($sformatf("first training word %0d edges after the restart, deskew %0d to %0d", edges, 0, 79));
     read_status(status);
-    if (status !== 3'b000) begin
-      fail($sformatf("PORT_STATUS %03b after the restart, expected 000", status));
+    if (status !== 4'b0000) begin
+      fail($sformatf("PORT_STATUS %04b after the restart, expected 0000", status));
     end
     check_registers();
     port_write(entry_addr(3, 63, 1), {24'd0, value[39:32]});
@@ -1369,15 +1470,15 @@
       core_cycles(10);
       read_status(status);
       if (!status[SOFT_RESET_BUSY] || !status[CLOCK_STOPPED]) begin
-        fail($sformatf("PORT_STATUS %03b after SOFT_RESET with the port clock stopped", status));
+        fail($sformatf("PORT_STATUS %04b after SOFT_RESET with the port clock stopped", status));
       end
     end
     restart_port_clock(1'b0);
     wait_link_up();
     wait_trained();
     read_status(status);
-    if (status !== 3'b000) begin
-      fail($sformatf("PORT_STATUS %03b after the port clock returned, expected 000", status));
+    if (status !== 4'b0000) begin
+      fail($sformatf("PORT_STATUS %04b after the port clock returned, expected 0000", status));
     end
     send_burst(30, 8, 0);
     wait_drained();
@@ -1386,7 +1487,7 @@
   // rst_n at a random point of a request or of a run
   task automatic test_resets();
     logic [31:0] data;
-    logic [2:0] status;
+    logic [3:0] status;
     int epoch;
     for (int n = 0; n < 4; n++) begin
       setup_port(MODE_8B10B, 1'b1, 1, 4 + n, random_below(80), random_below(80), random_below(80),
@@ -1412,8 +1513,8 @@
       join
       check_registers();
       read_status(status);
-      if (status !== 3'b000) begin
-        fail($sformatf("PORT_STATUS %03b after rst_n, expected 000", status));
+      if (status !== 4'b0000) begin
+        fail($sformatf("PORT_STATUS %04b after rst_n, expected 0000", status));
       end
     end
     load_tables(6);
@@ -1424,7 +1525,7 @@
   // Test mode opens every clock gate and lets every asynchronous reset follow rst_n. The FIFO entries' write
   // gates are open too, so no vector traffic is expected, only registers, the link and training after rst_n.
   task automatic test_testmode();
-    logic [2:0] status;
+    logic [3:0] status;
     note("registers in test mode");
     port_write(PORT_CTRL, 32'h0000_0000, 4'h1);
     port_write(SKIP_INTERVAL, 32'd9);
@@ -1462,11 +1563,285 @@
     wait_trained();
     check_registers();
     read_status(status);
-    if (status !== 3'b000) begin
-      fail($sformatf("PORT_STATUS %03b after the port clock returned, expected 000", status));
+    if (status !== 4'b0000) begin
+      fail($sformatf("PORT_STATUS %04b after the port clock returned, expected 0000", status));
     end
   endtask
 
+  // UNDERRUN
+
+  // a read whose UNDERRUN must be the value that the lanes have shown
+  task automatic flag_expect(input bit value, input string when);
+    logic [3:0] status;
+    if (!flag.certain_now() || flag.value_now() != value) begin
+      fail($sformatf("bench: %s, the lanes show UNDERRUN %0d where the test expects %0d", when, flag.value_now(),
+                     value));
+    end
+    read_status(status);
+    if (status[UNDERRUN] !== value) begin
+      fail($sformatf("%s: PORT_STATUS %04b, expected UNDERRUN %0d", when, status, value));
+    end
+  endtask
+
+  // a burst whose link words are withheld for a while after the given word, so that the FIFO runs empty
+  task automatic burst_with_hold(input int count, input int entries, input int after, input int hold_cycles);
+    int first;
+    first = sent.size();
+    fork
+      send_burst(count, entries, 0);
+      begin
+        do begin
+          @(posedge core_clk);
+        end while (sent.size() < first + after && to_send.size() > 0);
+        link_hold = 1'b1;
+        core_cycles(hold_cycles);
+        link_hold = 1'b0;
+      end
+    join
+  endtask
+
+  // The top sets DONE no later than the cycle in which the link_last word reaches the partition, so a request
+  // raised UNDERRUN_FINAL_CYCLES core cycles after that word samples the flag at least that long after DONE.
+  task automatic read_after_done(output logic [3:0] status);
+    int most;
+    while ($realtime < last_sent_ns + UNDERRUN_FINAL_CYCLES * core_period_ns() - core_period_ns()) begin
+      @(posedge core_clk);
+    end
+    most = gap_most;
+    gap_most = 0;
+    read_status(status);
+    gap_most = most;
+  endtask
+
+  // one burst whose UNDERRUN is read at DONE and judged once its last word has left
+  task automatic burst_after_done(input int count, input int hold_after, input string what);
+    logic [3:0] status;
+    int gaps;
+    gaps = flag.gaps;
+    if (hold_after >= 0) begin
+      burst_with_hold(count, 8, hold_after, 80);
+    end else begin
+      send_burst(count, 8, 0);
+    end
+    read_after_done(status);
+    wait_drained();
+    if (status[UNDERRUN] !== flag.value_now() || !flag.certain_now()) begin
+      fail($sformatf("%s: PORT_STATUS %04b %0d core cycles after the link_last word, the lanes show UNDERRUN %0d",
+                     what, status, UNDERRUN_FINAL_CYCLES, flag.value_now()));
+    end
+    if ((flag.gaps != gaps) != (hold_after >= 0)) begin
+      fail($sformatf("bench: %s shows %0d runs with a gap", what, flag.gaps - gaps));
+    end
+    flag_expect(hold_after >= 0, {what, ", in electrical idle"});
+  endtask
+
+  // the link stops at once, and the words still queued are dropped
+  task automatic link_stop();
+    to_send.delete();
+    link_send = 1'b0;
+    link_wake = 1'b0;
+  endtask
+
+  task automatic gap_in_run(input int count);
+    int runs;
+    runs = flag_runs;
+    fork
+      burst_with_hold(count, 8, 40, 60);
+      begin
+        while (flag_runs == runs || flag_gap_run != flag_runs) begin
+          @(posedge core_clk);
+        end
+        core_cycles(60);
+        flag_expect(1'b1, "in a run after a gap");
+        link_stop();
+      end
+    join
+  endtask
+
+  // The port wakes from electrical idle some cycles after the first word, so the FIFO holds a few words when
+  // the run starts. A supply paced at the port's own rate after a pause drains that margin by about one word
+  // for each period of the pause, so some pause leaves the FIFO empty at skip ordered sets with every vector
+  // word still in time, and a longer one gives a gap. Every run's flag must be what its lanes show, and at
+  // least one run of each sweep must be clean.
+  task automatic paced_burst(input int count, input int period, input int group, input int phase, input int delay,
+                             inout int clean);
+    logic [3:0] status;
+    int gaps;
+    gaps = flag.gaps;
+    pace_period = period;
+    pace_group = group;
+    pace_phase = phase;
+    pace_delay = delay;
+    send_burst(count, 8, 0);
+    pace_period = 0;
+    wait_drained();
+    read_status(status);
+    if (status[UNDERRUN] !== flag.value_now() || !flag.certain_now()) begin
+      fail($sformatf("PORT_STATUS %04b after a burst paced %0d in %0d from cycle %0d after a pause of %0d, the lanes show UNDERRUN %0d",
+                     status, group, period, phase, delay, flag.value_now()));
+    end
+    if (flag.gaps == gaps) begin
+      clean++;
+    end
+  endtask
+
+  task automatic paced_sweep(input int skip, input int period, input int group, input int phase_step,
+                             input int delay_most);
+    int clean;
+    int runs;
+    port_write(SKIP_INTERVAL, 32'(skip));
+    clean = 0;
+    runs = 0;
+    for (int phase = 0; phase < period; phase += phase_step) begin
+      for (int delay = 0; delay <= delay_most; delay++) begin
+        paced_burst((period > 8) ? 70 : 40, period, group, phase, delay, clean);
+        runs++;
+      end
+    end
+    note($sformatf("paced runs at SKIP_INTERVAL %0d, %0d words in %0d cycles: %0d of %0d clean", skip, group,
+                   period, clean, runs));
+    if (clean == 0) begin
+      fail($sformatf("bench: no paced run at SKIP_INTERVAL %0d was clean", skip));
+    end
+  endtask
+
+  task automatic paced_runs(input logic mode);
+    if (mode == MODE_8B10B) begin
+      paced_sweep(2, 2, 1, 1, 6);
+      paced_sweep(3, 3, 2, 2, 9);
+    end else begin
+      paced_sweep(2, 8, 4, 1, 10);
+
+      // 64 words in every 65 cycles with no skips, so that in some run the missing word meets the hold cycle
+      // with the FIFO empty
+      paced_sweep(0, 65, 64, 1, 8);
+    end
+    port_write(SKIP_INTERVAL, 32'd0);
+  endtask
+
+  task automatic test_underrun(input logic mode);
+    logic [3:0] status;
+    real issued;
+    real stop_seen;
+    int gaps;
+
+    setup_port(mode, 1'b1, 2, 0, 79, 0, 41, 17);
+    load_tables(8);
+
+    note("training and electrical idle");
+    core_cycles(200);
+    flag_expect(1'b0, "after training and electrical idle");
+
+    note("full rate, port clock equal to core_clk, no skips");
+    gaps = flag.gaps;
+    send_burst(300, 8, 0);
+    wait_drained();
+    if (flag.gaps != gaps) begin
+      fail("the lanes show a gap in a run at full rate");
+    end
+    flag_expect(1'b0, "after a run at full rate");
+
+    note("a gap, then a clean run, then a gap");
+    burst_with_hold(120, 8, 60, 60);
+    wait_drained();
+    flag_expect(1'b1, "after a run with a gap");
+    core_cycles(200);
+    flag_expect(1'b1, "in electrical idle after a run with a gap");
+    fork
+      send_burst(200, 8, 0);
+      begin
+        while (lane_state[0] != LANE_RUN) begin
+          @(posedge core_clk);
+        end
+        core_cycles(10);
+        flag_expect(1'b0, "in the run after a run with a gap");
+      end
+    join
+    wait_drained();
+    flag_expect(1'b0, "after a clean run that follows a gap");
+    burst_with_hold(120, 8, 100, 60);
+    wait_drained();
+    flag_expect(1'b1, "after a gap that follows a clean run");
+
+    note("paced supply");
+    paced_runs(mode);
+
+    note("skips and the 128b/130b block end, read at DONE, port clock at 100 MHz");
+    port_high_ps = 5000;
+    port_low_ps = 5000;
+    port_write(SKIP_INTERVAL, 32'd2);
+    for (int count = 1; count <= 6; count++) begin
+      burst_after_done(count, -1, $sformatf("a burst of %0d words", count));
+    end
+    burst_after_done(60, 30, "a burst of 60 words with a gap");
+    burst_after_done(60, -1, "a burst of 60 words");
+    burst_after_done(60, 58, "a burst of 60 words with a gap before its last word");
+    burst_after_done(3, -1, "a burst of 3 words");
+    port_high_ps = (8695 + 1) / 2;
+    port_low_ps = 8695 - port_high_ps;
+
+    note("SOFT_RESET in a run after a gap");
+    gap_in_run(400);
+    for (int l = 0; l < LANES_PER_PORT; l++) begin
+      lane_state[l] = LANE_OFF;
+    end
+    port_write(SOFT_RESET, 32'd1);
+    issued = $realtime;
+    do begin
+      read_status(status);
+    end while (status[SOFT_RESET_BUSY] && $realtime - issued < 2000.0);
+    flag.reset_window(issued, $realtime, 1'b1);
+    if (status[SOFT_RESET_BUSY] || status[UNDERRUN]) begin
+      fail($sformatf("PORT_STATUS %04b at the first read after SOFT_RESET_BUSY cleared", status));
+    end
+    wait_link_up();
+    soft_reset();
+    flag_expect(1'b0, "after SOFT_RESET in a run");
+
+    note("clock-stop reset in a run after a gap");
+    gap_in_run(400);
+    stop_port_clock();
+    stop_seen = -1.0;
+    while ($realtime - stop_from_ns < 60.0 * core_period_ns()) begin
+      issued = $realtime;
+      read_status(status);
+      if (stop_seen >= 0.0 && issued > stop_seen && status[UNDERRUN]) begin
+        fail($sformatf("PORT_STATUS %04b with the port clock stopped, after CLOCK_STOPPED was read", status));
+      end
+      if (status[CLOCK_STOPPED] && stop_seen < 0.0) begin
+        stop_seen = $realtime;
+      end
+    end
+    if (stop_seen < 0.0) begin
+      fail("CLOCK_STOPPED not read during a stop of 60 core cycles");
+    end
+    lanes_expect_reset();
+    staging_model = '0;
+    restart_port_clock(1'b0);
+    gap_most = 0;
+    read_status(status);
+    if (status[UNDERRUN]) begin
+      fail($sformatf("PORT_STATUS %04b in the first cycles after the port clock returned", status));
+    end
+    gap_most = 3;
+    wait_link_up();
+    wait_trained();
+    flag_expect(1'b0, "after the clock-stop reset in a run");
+
+    note("rst_n in a run after a gap");
+    gap_in_run(400);
+    reset_pulse(8);
+    gap_most = 0;
+    read_status(status);
+    if (status[UNDERRUN]) begin
+      fail($sformatf("PORT_STATUS %04b in the first cycle after rst_n", status));
+    end
+    gap_most = 3;
+    wait_link_up();
+    wait_trained();
+    flag_expect(1'b0, "after rst_n in a run");
+  endtask
+
   // run
 
   initial begin
@@ -1513,7 +1888,20 @@
     to_send.delete();
     sent.delete();
     reset_models();
+    flag = new(FLAG_LEAD_NS);
+    flag_runs = 0;
+    flag_gap_run = 0;
+    last_sent_ns = 0.0;
+    stop_from_ns = 0.0;
+    link_hold = 1'b0;
+    pace_period = 0;
+    pace_group = 0;
+    pace_phase = 0;
+    pace_delay = 0;
+    pace_cycle = 0;
+    burst_first = 0;
     for (int l = 0; l < LANES_PER_PORT; l++) begin
+      lane_runs[l] = 0;
       lane_state[l] = LANE_OFF;
       lane_mode[l] = MODE_8B10B;
       lane_next[l] = 0;
@@ -1555,6 +1943,8 @@
       "stop128": test_stop(1'b1);
       "resets": test_resets();
       "testmode": test_testmode();
+      "underrun": test_underrun(MODE_8B10B);
+      "underrun128": test_underrun(MODE_128B130B);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(50);
@@ -1562,9 +1952,11 @@
   end
 
   initial begin
+    int limit_us;
     wait (bench_ready);
-    #200us;
-    fail($sformatf("watchdog: test %s still running after 200 us", test_name));
+    limit_us = (test_name.substr(0, 7) == "underrun") ? 1500 : 200;
+    #(limit_us * 1us);
+    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
     finish_bench();
   end
 
diff -ru a/tb/squilla_scoreboard.sv b/tb/squilla_scoreboard.sv
--- a/tb/squilla_scoreboard.sv
+++ b/tb/squilla_scoreboard.sv
@@ -117,6 +117,8 @@
     longint       train_end_cycle;
     longint       driven_bits;
     int           epoch;
+    int           runs;
+    real          gap_pending_ns;
   } lane_t;
 
   lane_t       lane [PORTS][LANES_PER_PORT];
@@ -143,6 +145,15 @@
   longint      lockstep_position [longint];
   int          lockstep_lanes [longint];
 
+  // UNDERRUN of each port, from the runs and idle units that the lanes show
+  // A unit leaves the lanes at most about 20 port-clock cycles after the port takes it, and a pause of up to
+  // 12 core cycles can hold it longer, so a change seen at the outputs is placed up to 300 ns earlier.
+  localparam real FLAG_LEAD_NS = 300.0;
+  underrun_flag flag [PORTS];
+  int          flag_runs [PORTS];
+  int          flag_gap_run [PORTS];
+  real         soft_from_ns [PORTS];
+
   function automatic void init();
     errors = 0;
     finished = 1'b0;
@@ -154,6 +165,10 @@
     blocks_checked = 0;
     init_tables();
     for (int k = 0; k < PORTS; k++) begin
+      flag[k] = new(FLAG_LEAD_NS);
+      flag_runs[k] = 0;
+      flag_gap_run[k] = 0;
+      soft_from_ns[k] = -1.0;
       port_cycle[k] = 0;
       port_epoch[k] = 0;
       origin_epoch[k] = -1;
@@ -171,6 +186,8 @@
         lane[k][l].restart_edges = -1;
         lane[k][l].measure = 0;
         lane[k][l].driven_bits = 0;
+        lane[k][l].runs = 0;
+        lane[k][l].gap_pending_ns = -1.0;
         lane_pending[k][l] = "";
         for (int h = 0; h < HISTORY; h++) begin
           history_data[k][l][h] = '0;
@@ -256,6 +273,9 @@
     chip_seen_reset = 1'b1;
     clear_models();
     for (int k = 0; k < PORTS; k++) begin
+      flag[k].reset_window(now_ns, now_ns, 1'b1);
+      flag_lanes_reset(k);
+      soft_from_ns[k] = -1.0;
       port_epoch[k]++;
       for (int l = 0; l < LANES_PER_PORT; l++) begin
         enter_wait(k, l);
@@ -267,6 +287,78 @@
     end
   endfunction
 
+  // a port reset ends every run, so the lanes count runs from the port's count again
+  function automatic void flag_lanes_reset(input int k);
+    for (int l = 0; l < LANES_PER_PORT; l++) begin
+      lane[k][l].runs = flag_runs[k];
+      lane[k][l].gap_pending_ns = -1.0;
+    end
+  endfunction
+
+  function automatic void flag_run_started(input int k, input int l);
+    lane[k][l].runs++;
+    lane[k][l].gap_pending_ns = -1.0;
+    if (lane[k][l].runs > flag_runs[k]) begin
+      flag_runs[k] = lane[k][l].runs;
+      flag[k].run_started(now_ns);
+    end
+  endfunction
+
+  function automatic void flag_gap(input int k, input int l, input real seen_ns);
+    if (lane[k][l].runs == flag_runs[k] && flag_gap_run[k] != flag_runs[k]) begin
+      flag_gap_run[k] = flag_runs[k];
+      flag[k].gap_seen(seen_ns);
+    end
+  endfunction
+
+  // An idle unit of an open pattern may be the end of the run, which shows only later, so it counts as a gap
+  // once a vector word follows it in the same run.
+  function automatic void flag_idle_unit(input int k, input int l);
+    if (lane[k][l].reset_expected) begin
+      return;
+    end
+    if (!pattern_is_open(k, lane[k][l].pattern)) begin
+      flag_gap(k, l, now_ns);
+    end else if (lane[k][l].gap_pending_ns < 0.0) begin
+      lane[k][l].gap_pending_ns = now_ns;
+    end
+  endfunction
+
+  function automatic void flag_vector_unit(input int k, input int l);
+    if (lane[k][l].gap_pending_ns >= 0.0) begin
+      flag_gap(k, l, lane[k][l].gap_pending_ns);
+      lane[k][l].gap_pending_ns = -1.0;
+    end
+  endfunction
+
+  function automatic void soft_reset_began(input int k, input real from_ns);
+    soft_from_ns[k] = from_ns;
+  endfunction
+
+  function automatic void soft_reset_ended(input int k, input real until_ns);
+    if (soft_from_ns[k] >= 0.0) begin
+      flag[k].reset_window(soft_from_ns[k], until_ns, 1'b1);
+    end
+    soft_from_ns[k] = -1.0;
+  endfunction
+
+  // a read of PORT_STATUS, whose UNDERRUN is judged at the end of the run
+  function automatic void status_read(input int k, input real issued_ns, input real answered_ns, input logic value,
+                                      input real sync_ns);
+    flag[k].read_seen(issued_ns - sync_ns, answered_ns, value, $sformatf("port %0d PORT_STATUS", k));
+  endfunction
+
+  function automatic void flag_judge();
+    for (int k = 0; k < PORTS; k++) begin
+      void'(flag[k].judge(1.0e18));
+      $display("NOTE port %0d UNDERRUN: %0d reads judged, %0d runs with a gap", k, flag[k].judged, flag[k].gaps);
+      foreach (flag[k].faults[i]) begin
+        fail(flag[k].faults[i]);
+      end
+      flag[k].faults.delete();
+    end
+  endfunction
+
   function automatic void enter_wait(input int k, input int l);
     lane[k][l].state = LANE_WAIT;
     lane[k][l].epoch = port_epoch[k];
@@ -276,6 +368,7 @@
   // a port reset that has certainly happened, seen from the first edge after a long clock stop
   function automatic void port_reset_known(input int k, input int measure);
     port_epoch[k]++;
+    flag_lanes_reset(k);
     for (int l = 0; l < LANES_PER_PORT; l++) begin
       enter_wait(k, l);
       lane[k][l].reset_expected = 1'b0;
@@ -288,6 +381,7 @@
   // a port reset that may show at any later word, from a soft reset or a stop of 13 to 31 cycles
   function automatic void port_reset_expected(input int k, input int measure);
     port_epoch[k]++;
+    flag_lanes_reset(k);
     for (int l = 0; l < LANES_PER_PORT; l++) begin
       lane[k][l].reset_expected = 1'b1;
       lane[k][l].reset_cycle = port_cycle[k] + 1;
@@ -473,6 +567,7 @@
   // an idle word where the run would send a skip ends an open pattern
   function automatic void open_lane_ended(input int k, input int l);
     open_end[k][l] = lane[k][l].word;
+    lane[k][l].gap_pending_ns = -1.0;
     for (int m = 0; m < LANES_PER_PORT; m++) begin
       if (open_end[k][m] >= 0 && open_end[k][m] != open_end[k][l]) begin
         fail($sformatf("port %0d: lane %0d ended the stopped pattern after %0d words, lane %0d after %0d",
@@ -494,6 +589,7 @@
     for (int l = 0; l < LANES_PER_PORT; l++) begin
       if (open_end[k][l] < 0 && lane[k][l].pattern == p) begin
         open_end[k][l] = lane[k][l].word;
+        lane[k][l].gap_pending_ns = -1.0;
         if (lane[k][l].state == LANE_RUN) begin
           lane[k][l].state = LANE_IDLE;
         end
@@ -531,6 +627,7 @@
         if (lane[k][l].state == LANE_RUN) begin
           lane[k][l].state = LANE_IDLE;
         end
+        lane[k][l].gap_pending_ns = -1.0;
         lane_next_pattern(k, l);
       end
     end
@@ -849,6 +946,7 @@
   endfunction
 
   function automatic void start_run(input int k, input int l);
+    flag_run_started(k, l);
     lane[k][l].state = LANE_RUN;
     lane[k][l].unit = 0;
     lane[k][l].skip = port_skip[k];
@@ -896,6 +994,7 @@
     end
 
     if (bits.data == '0 && bits.mask == '0) begin
+      flag_idle_unit(k, l);
       return;
     end
 
@@ -940,6 +1039,7 @@
     end
     lane[k][l].rd = decoded.rd;
     lane[k][l].scrambler16 = scrambled.scrambler;
+    flag_vector_unit(k, l);
     lockstep(k, l, lane[k][l].next_word);
     words_checked++;
     lane[k][l].word++;
@@ -1021,6 +1121,7 @@
       end
       if (!matched) begin
         if (u > 0 && unit_data == '0 && unit_mask == '0) begin
+          flag_idle_unit(k, l);
           continue;
         end
         if (!have) begin
@@ -1034,6 +1135,7 @@
         return;
       end
       lane[k][l].scrambler23 = expected.scrambler;
+      flag_vector_unit(k, l);
       lockstep(k, l, lane[k][l].block_start * 4 + u);
       words_checked++;
       lane[k][l].word++;
@@ -1061,7 +1163,7 @@
       return;
     end
     case (kind)
-      BLOCK_IDLE: ;
+      BLOCK_IDLE: flag_idle_unit(k, l);
       BLOCK_DATA: begin
         lane[k][l].block_ended = 1'b0;
         data_block(k, l, data, mask);
diff -ru a/tb/squilla_tb.sv b/tb/squilla_tb.sv
--- a/tb/squilla_tb.sv
+++ b/tb/squilla_tb.sv
@@ -39,6 +39,10 @@
   localparam logic [4:0] START_PENDING = 5'b10000;
   localparam int AXI_LIMIT = 400;
 
+  // UNDERRUN reaches PORT_STATUS through a two-flop synchronizer, so a read may show the flag as it was this
+  // many core cycles before the request
+  localparam int SYNC_CYCLES = 4;
+
   // inputs change this long after the core_clk edge, as a master's clock-to-output would, so that the
   // derived cfg_clk and the gated trees never race them
   localparam time DRIVE_DELAY = 1ns;
@@ -62,6 +66,7 @@
   int  stop_measure [PORTS];
   bit  stop_release [PORTS];
   bit  stopped [PORTS];
+  real stop_from_ns [PORTS];
   int  reset_count;
 
   // dut
@@ -462,7 +467,12 @@
     static task port_read(input int k, input int local_address, output logic [31:0] data,
                           input logic [1:0] expected = OKAY);
       logic [1:0] response;
+      real issued;
+      issued = $realtime;
       axi_read(port_base(k) + 16'(local_address), data, response);
+      if (local_address == PORT_STATUS && response == OKAY) begin
+        status_read(k, issued, $realtime, data[STATUS_UNDERRUN], SYNC_CYCLES * core_period_ns);
+      end
       if (response != expected) begin
         fail($sformatf("port %0d read of local %03h: response %0d, expected %0d", k, local_address, response,
                        expected));
@@ -557,6 +567,7 @@
       end
       note($sformatf("SOFT_RESET of port %0d", k));
       port_reset_expected(k, 0);
+      soft_reset_began(k, $realtime);
       port_write(k, SOFT_RESET, 32'd1);
       for (int i = 0; i < 100; i++) begin
         port_read(k, PORT_STATUS, data);
@@ -564,8 +575,12 @@
           break;
         end
       end
+      soft_reset_ended(k, $realtime);
       if (data[2]) begin
         fail($sformatf("port %0d SOFT_RESET_BUSY still set", k));
+      end else if (data[STATUS_UNDERRUN]) begin
+        fail($sformatf("port %0d PORT_STATUS reads %08h once SOFT_RESET_BUSY has cleared, UNDERRUN still set", k,
+                       data));
       end
       waited = 0;
       for (int l = 0; l < LANES_PER_PORT; l++) begin
@@ -779,6 +794,7 @@
       note("rst_n asserted");
       rst_n = 1'b0;
       reset_count++;
+      now_ns = $realtime;
       chip_reset();
       reset_register_model();
       s_axi_awvalid = 1'b0;
@@ -815,6 +831,7 @@
       #(DRIVE_DELAY);
       rst_n = 1'b0;
       reset_count++;
+      now_ns = $realtime;
       chip_reset();
       reset_register_model();
       clocks_run = 1'b1;
@@ -836,6 +853,16 @@
       end
     endtask
 
+    // A stop of 32 core cycles or more restarts the port, one of 13 to 31 may, and a shorter one is a pause. The
+    // reset lands somewhere between the stop and the first cycles of the returning clock.
+    static function void stop_window(input int k, input real cycles);
+      if (cycles >= 32.0 || stop_class[k] == 1) begin
+        flag[k].reset_window(stop_from_ns[k], $realtime + 40.0 * core_period_ns, 1'b1);
+      end else if (cycles > 12.0 || stop_class[k] == 2) begin
+        flag[k].reset_window(stop_from_ns[k], $realtime + 40.0 * core_period_ns, 1'b0);
+      end
+    endfunction
+
     static function void set_clock(input int k, input int period_ps, input int phase_ps);
       port_high_ps[k] = (period_ps + 1) / 2;
       port_low_ps[k] = period_ps - port_high_ps[k];
@@ -901,6 +928,9 @@
       for (int k = 0; k < PORTS; k++) begin
         finish_pattern(k);
       end
+      for (int k = 0; k < PORTS; k++) begin
+        flag_expect(k, 1'b0, "after the workload");
+      end
     endtask
 
     static task short_patterns(input int k, input int count);
@@ -1144,6 +1174,7 @@
       int resyncs;
       resyncs = lane_resyncs(k, 0);
       port_reset_expected(k, 0);
+      soft_reset_began(k, $realtime);
       fork
         axi_write(port_base(k) + 16'(SOFT_RESET), 32'd1, 4'hF, write_response);
         begin
@@ -1175,6 +1206,7 @@
           break;
         end
       end
+      soft_reset_ended(k, $realtime);
       for (int i = 0; i < 3000 && lane_resyncs(k, 0) == resyncs; i++) begin
         @(posedge core_clk);
       end
@@ -1253,6 +1285,7 @@
       hold_clock(0);
       core_cycles(10);
       port_reset_expected(1, 0);
+      soft_reset_began(1, $realtime);
       fork
         begin
           logic [1:0] response;
@@ -2130,10 +2163,269 @@
       end
     endtask
 
+    // UNDERRUN
+
+    // a read whose UNDERRUN must be the value that the lanes have shown
+    static task flag_expect(input int k, input bit value, input string when);
+      logic [31:0] data;
+      if (!flag[k].certain_now() || flag[k].value_now() != value) begin
+        fail($sformatf("bench: port %0d %s, the lanes show UNDERRUN %0d where the test expects %0d", k, when,
+                       flag[k].value_now(), value));
+      end
+      port_read(k, PORT_STATUS, data);
+      if (data[STATUS_UNDERRUN] !== value) begin
+        fail($sformatf("port %0d %s: PORT_STATUS reads %08h, expected UNDERRUN %0d", k, when, data, value));
+      end
+    endtask
+
+    // The port clock runs faster than core_clk for a while. The context sends at most one word per core cycle,
+    // so the port's FIFO runs empty and the port sends idle units in its run.
+    static task starve(input int k, input int fast_ps, input int length_ns, input int normal_ps);
+      note($sformatf("port_clk%0d at %0d ps for %0d ns", k, fast_ps, length_ns));
+      set_clock(k, fast_ps, 0);
+      #(length_ns * 1ns);
+      set_clock(k, normal_ps, 0);
+    endtask
+
+    static task wait_running(input int k, input int limit_cycles = 4000);
+      for (int i = 0; i < limit_cycles && !port_running(k); i++) begin
+        @(posedge core_clk);
+      end
+      if (!port_running(k)) begin
+        fail($sformatf("port %0d did not start its run", k));
+      end
+    endtask
+
+    // DONE is set in a core cycle after the issue of the last CTX_STATUS read without it, so a PORT_STATUS read
+    // issued UNDERRUN_FINAL_CYCLES after the answer of the first read with DONE samples the flag at least that
+    // long after DONE, and at most the returned number of cycles after it
+    static task read_after_done(input int k, output logic [31:0] data, output real latest_cycles);
+      logic [4:0] status;
+      real last_without;
+      real issued;
+      int polls;
+      last_without = $realtime;
+      issued = $realtime;
+      status = '0;
+      polls = 0;
+      while ((status & DONE) == 0 && polls < 4000) begin
+        last_without = issued;
+        issued = $realtime;
+        ctx_status(k, status);
+        polls++;
+      end
+      if ((status & DONE) == 0) begin
+        fail($sformatf("context %0d never set DONE", k));
+      end
+      core_cycles(UNDERRUN_FINAL_CYCLES);
+      port_read(k, PORT_STATUS, data);
+      latest_cycles = ($realtime - last_without) / core_period_ns;
+    endtask
+
+    // one pattern of the given length, its UNDERRUN read at DONE and judged once its last word has left
+    static task pattern_after_done(input int k, input int start, input int length, input int starve_at_ns,
+                                   input int slow_ps, inout real latest_cycles);
+      logic [31:0] data;
+      real latest;
+      context_t ctx;
+      ctx = make_context(start, start + length - 1, 0, 0, 1, 1);
+      note($sformatf("port %0d plays %0d to %0d", k, ctx.start, ctx.finish));
+      reg_write(context_base(k) + 16'(CTX_START), 32'(ctx.start));
+      reg_write(context_base(k) + 16'(CTX_END), 32'(ctx.finish));
+      void'(pattern_add(k, ctx, 1'b0));
+      start_context(k);
+      if (starve_at_ns > 0) begin
+        wait_running(k);
+        #(starve_at_ns * 1ns);
+        starve(k, 3000, 600, slow_ps);
+      end
+      read_after_done(k, data, latest);
+      wait_patterns(k);
+      if (latest > latest_cycles) begin
+        latest_cycles = latest;
+      end
+      if (data[STATUS_UNDERRUN] !== flag[k].value_now() || !flag[k].certain_now()) begin
+        fail($sformatf("port %0d PORT_STATUS reads %08h %0d core cycles after DONE of a %0d-word pattern, the lanes show UNDERRUN %0d",
+                       k, data, UNDERRUN_FINAL_CYCLES, length, flag[k].value_now()));
+      end
+      if (flag[k].value_now() != (starve_at_ns > 0)) begin
+        fail($sformatf("bench: port %0d's %0d-word pattern shows UNDERRUN %0d, the test expects %0d", k, length,
+                       flag[k].value_now(), starve_at_ns > 0));
+      end
+      flag_expect(k, starve_at_ns > 0, "in electrical idle after the pattern");
+    endtask
+
+    // PORT_STATUS read back to back from a stop of the port clock to its return, where every read issued after
+    // one that showed CLOCK_STOPPED has been answered must show UNDERRUN clear
+    static task stop_with_reads(input int k, input int cycles);
+      logic [31:0] data;
+      real issued;
+      real stop_seen_ns;
+      int reads;
+      hold_clock(k);
+      stop_seen_ns = -1.0;
+      reads = 0;
+      while ($realtime - stop_from_ns[k] < real'(cycles) * core_period_ns) begin
+        issued = $realtime;
+        port_read(k, PORT_STATUS, data);
+        reads++;
+        if (stop_seen_ns >= 0.0 && issued > stop_seen_ns && data[STATUS_UNDERRUN]) begin
+          fail($sformatf("port %0d PORT_STATUS reads %08h with its clock stopped, after CLOCK_STOPPED was read",
+                         k, data));
+        end
+        if (data[1] && stop_seen_ns < 0.0) begin
+          stop_seen_ns = $realtime;
+        end
+      end
+      if (stop_seen_ns < 0.0) begin
+        fail($sformatf("port %0d: CLOCK_STOPPED not read in %0d reads over a stop of %0d core cycles", k, reads,
+                       cycles));
+      end
+      release_clock(k, 1);
+      for (int i = 0; i < 4; i++) begin
+        port_read(k, PORT_STATUS, data);
+        if (data[STATUS_UNDERRUN]) begin
+          fail($sformatf("port %0d PORT_STATUS reads %08h just after its clock returned", k, data));
+        end
+      end
+      after_port_reset(k);
+    endtask
+
+    // the same pattern on every port, started together
+    static task play_all(input context_t ctx);
+      for (int k = 0; k < PORTS; k++) begin
+        write_context(k, ctx);
+        void'(pattern_add(k, ctx, 1'b0));
+      end
+      for (int k = 0; k < PORTS; k++) begin
+        start_context(k);
+      end
+    endtask
+
+    // a run with a gap, still running when the port reset comes
+    static task gap_in_open_run(input int k, input context_t ctx);
+      play(k, ctx, 1'b1);
+      wait_running(k);
+      #300ns;
+      starve(k, 5000, 600, 8695);
+      #600ns;
+      flag_expect(k, 1'b1, "in a run after a gap");
+    endtask
+
+    static task test_underrun(input logic mode);
+      context_t long_ctx;
+      context_t open_ctx;
+      logic [31:0] data;
+      logic [1:0] response;
+      real latest_cycles;
+      int lengths [6];
+
+      long_ctx = make_context(0, 199, 20, 59, 3, 2);
+      open_ctx = make_context(0, 255, 8, 15, 2, 0);
+      for (int k = 0; k < PORTS; k++) begin
+        setup_port(k, mode, 1'b1, 2, 0, 79, 13 * k, 40, 79 - 5 * k);
+        load_tables(k, 8, 1'b0);
+        load_memory(k, 0, 256, 8, 10, 20);
+      end
+
+      // training and electrical idle
+      #2000ns;
+      for (int k = 0; k < PORTS; k++) begin
+        flag_expect(k, 1'b0, "after training and electrical idle");
+      end
+
+      // full rate on every port, with port clocks equal to core_clk and no skips
+      play_all(long_ctx);
+      for (int k = 0; k < PORTS; k++) begin
+        finish_pattern(k);
+      end
+      for (int k = 0; k < PORTS; k++) begin
+        flag_expect(k, 1'b0, "after a full-rate pattern");
+      end
+
+      // a gap on one port at a time while the others play clean, so that each port also plays a clean run
+      // after its gap (port 3's comes in the last round) and a gap after a clean run
+      for (int round = 0; round < PORTS + 1; round++) begin
+        play_all(long_ctx);
+        for (int k = 0; k < PORTS; k++) begin
+          wait_running(k);
+        end
+        for (int k = 0; k < PORTS; k++) begin
+          flag_expect(k, 1'b0, "in the run that follows");
+        end
+        if (round < PORTS) begin
+          starve(round, 5000, 600, 8695);
+        end
+        for (int k = 0; k < PORTS; k++) begin
+          finish_pattern(k);
+        end
+        #1000ns;
+        for (int k = 0; k < PORTS; k++) begin
+          flag_expect(k, k == round, $sformatf("after round %0d", round));
+        end
+      end
+
+      // port resets in mid-run, each after a gap
+      gap_in_open_run(1, open_ctx);
+      soft_reset(1);
+      after_port_reset(1);
+      flag_expect(1, 1'b0, "after its soft reset");
+      gap_in_open_run(2, open_ctx);
+      stop_with_reads(2, 60);
+      flag_expect(2, 1'b0, "after its clock-stop reset");
+      gap_in_open_run(3, open_ctx);
+      gap_in_open_run(0, open_ctx);
+
+      // rst_n with a PORT_STATUS read waiting across the release
+      reset_assert();
+      fork
+        begin
+          real issued;
+          issued = $realtime;
+          axi_read(port_base(3) + 16'(PORT_STATUS), data, response, 1'b1);
+          status_read(3, issued, $realtime, data[STATUS_UNDERRUN], SYNC_CYCLES * core_period_ns);
+        end
+        begin
+          repeat (8) @(negedge core_clk);
+          rst_n = 1'b1;
+          note("rst_n released");
+        end
+      join
+      if (response != OKAY || data[STATUS_UNDERRUN]) begin
+        fail($sformatf("PORT_STATUS read waiting across the release of rst_n: response %0d, %08h", response, data));
+      end
+      for (int k = 0; k < PORTS; k++) begin
+        wait_trained(k);
+        wait_status(k, LINK_UP, LINK_UP);
+        flag_expect(k, 1'b0, "after rst_n");
+      end
+
+      // at the slowest port clock and the smallest skip interval, where the last word leaves latest after DONE
+      // a block of 128b/130b ends with the last word in each of its four units
+      lengths = '{1, 2, 3, 4, 5, 40};
+      latest_cycles = 0.0;
+      for (int k = 0; k < PORTS; k++) begin
+        set_clock(k, 10000, 0);
+        setup_port(k, mode, 1'b1, 1, 2, 79, 79, 3 * k, 79);
+        load_tables(k, 8, 1'b0);
+        load_memory(k, 0, 256, 8, 10, 20);
+        write_context(k, make_context(0, 0, 0, 0, 1, 1));
+        for (int i = 0; i < 6; i++) begin
+          pattern_after_done(k, 8 * i, lengths[i], 0, 10000, latest_cycles);
+        end
+        pattern_after_done(k, 0, 200, 800, 10000, latest_cycles);
+        pattern_after_done(k, 40 + k, 3 + k, 0, 10000, latest_cycles);
+        pattern_after_done(k, 20, 120, 400, 10000, latest_cycles);
+      end
+      note($sformatf("UNDERRUN read between %0d and %0.1f core cycles after DONE", UNDERRUN_FINAL_CYCLES,
+                     latest_cycles));
+    endtask
+
     static task finish_bench();
       if (finished) begin
         return;
       end
+      flag_judge();
       $display("NOTE words checked %0d, skips %0d, blocks %0d, errors %0d", words_checked, skips_checked,
                blocks_checked, errors);
       finished = 1'b1;
@@ -2199,6 +2491,14 @@
         bring_up();
         test_reinit();
       end
+      "underrun": begin
+        bring_up();
+        test_underrun(MODE_8B10B);
+      end
+      "underrun128": begin
+        bring_up();
+        test_underrun(MODE_128B130B);
+      end
       default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -2231,6 +2531,7 @@
         if (stop_request[k]) begin
           stop_request[k] = 1'b0;
           stopped[k] = 1'b1;
+          stop_from_ns[k] = $realtime;
           if (stop_cycles[k] > 0) begin
             #(real'(stop_cycles[k]) * core_period_ns);
           end else begin
@@ -2242,6 +2543,7 @@
             2: port_reset_expected(k, stop_measure[k]);
             default: ;
           endcase
+          bench::stop_window(k, ($realtime - stop_from_ns[k]) / core_period_ns);
           stopped[k] = 1'b0;
         end
       end
@@ -2576,7 +2878,7 @@
     for (int k = 0; k < PORTS; k++) begin
       bench::set_clock(k, 8695, 1300 * k + 200 * (k % 2));
     end
-    watchdog_us = 400;
+    watchdog_us = test_name.substr(0, 7) == "underrun" ? 600 : 400;
     bench_ready = 1'b1;
 
     bench::run(test_name);
