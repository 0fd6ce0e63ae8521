diff -ru a/rtl/fmt_port.sv b/rtl/fmt_port.sv
--- a/rtl/fmt_port.sv
+++ b/rtl/fmt_port.sv
@@ -95,6 +95,7 @@
   logic [LANES_PER_PORT-1:0]         unit_mask_off;
   logic [LANES_PER_PORT-1:0]         unit_invert;
   logic                              ctrl_busy;
+  logic                              underrun;
 
   // core band gate
   assign core_wake = link_band_wake | cfg_band_wake;
@@ -255,6 +256,7 @@
     .port_wake(cfg_port_wake),
     .port_up(port_up),
     .link_up(link_up),
+    .underrun(underrun),
     .cfg_req(cfg_req),
     .cfg_write(cfg_write),
     .cfg_addr(cfg_addr),
@@ -318,7 +320,8 @@
     .unit_entry(unit_entry),
     .unit_mask_off(unit_mask_off),
     .unit_invert(unit_invert),
-    .busy(ctrl_busy)
+    .busy(ctrl_busy),
+    .underrun(underrun)
   );
 
   // lanes
diff -ru a/rtl/port_cfg.sv b/rtl/port_cfg.sv
--- a/rtl/port_cfg.sv
+++ b/rtl/port_cfg.sv
@@ -25,6 +25,7 @@
 
   output logic                        port_up,
   input  logic                        link_up,
+  input  logic                        underrun,
 
   input  logic                        cfg_req,
   input  logic                        cfg_write,
@@ -109,6 +110,7 @@
   logic        staging_write;
   logic        port_ready;
   logic [31:0] status_word;
+  logic        underrun_seen;
   logic [1:0]  cfg_state;
   logic [31:0] staging;
 
@@ -285,6 +287,14 @@
     .q(port_up)
   );
 
+  // underrun flag of the port's last run, read on the ungated core clock
+  sync_bit u_underrun_sync (
+    .clk(core_clk),
+    .rst_n(core_rst_n),
+    .d(underrun),
+    .q(underrun_seen)
+  );
+
   // local address decode
   assign word_addr = cfg_addr[11:2];
   assign hit_port_ctrl = word_addr == 10'h000;
@@ -296,7 +306,7 @@
   assign port_access = hit_port_ctrl | hit_skip | hit_deskew | (hit_table & (~cfg_write | word_addr[0]));
   assign staging_write = hit_table & cfg_write & ~word_addr[0];
   assign port_ready = link_up & (soft_state != SOFT_QUIESCE);
-  assign status_word = {29'd0, soft_busy, clock_stopped, ~link_up};
+  assign status_word = {28'd0, underrun_seen, soft_busy, clock_stopped, ~link_up};
 
   // request and decode, registered on the ungated clock
   // The top holds the fields from the edge that raises cfg_req to the next request, so the
diff -ru a/rtl/port_ctrl.sv b/rtl/port_ctrl.sv
--- a/rtl/port_ctrl.sv
+++ b/rtl/port_ctrl.sv
@@ -35,7 +35,8 @@
   output logic [LANES_PER_PORT-1:0]      unit_mask_off,
   output logic [LANES_PER_PORT-1:0]      unit_invert,
 
-  output logic                           busy
+  output logic                           busy,
+  output logic                           underrun
 );
 
   localparam logic [1:0] STATE_TRAIN = 2'd0;
@@ -93,6 +94,8 @@
   logic       active;
   logic [3:0] drain;
 
+  logic       starved;
+
   // hold cadence
   // the count leaves reset at 4 because the hold issued at 64 reaches
   // os_insert three stages later, at edge 63 of every 65
@@ -125,6 +128,22 @@
 
   assign fifo_read = pop;
 
+  // underrun flag
+  // A payload unit of a run that finds the FIFO empty goes out as an idle
+  // unit. The flag keeps the last run's result until the read that starts
+  // the next run, so software can read it after DONE.
+  assign starved = run_slot & want_word & fifo_empty & ~hold;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      underrun <= 1'b0;
+    end else if (start_run) begin
+      underrun <= 1'b0;
+    end else if (starved) begin
+      underrun <= 1'b1;
+    end
+  end
+
   always_comb begin
     state_next = state;
     if (idle_slot) begin
