diff -ru a/model/squilla_model.sv b/model/squilla_model.sv
--- a/model/squilla_model.sv
+++ b/model/squilla_model.sv
@@ -542,4 +542,155 @@
     return faults;
   endfunction
 
+  // PORT_STATUS UNDERRUN
+
+  localparam int STATUS_UNDERRUN = 3;
+
+  // core_clk cycles from DONE after which a run's UNDERRUN no longer changes
+  localparam int UNDERRUN_FINAL_CYCLES = 64;
+
+  typedef enum logic [1:0] {
+    FLAG_CLEAR,
+    FLAG_SET,
+    FLAG_RESET,
+    FLAG_MAY_RESET
+  } flag_event_t;
+
+  typedef struct {
+    real         from_ns;
+    real         to_ns;
+    flag_event_t kind;
+    bit          either;
+  } flag_change_t;
+
+  typedef struct {
+    real   from_ns;
+    real   to_ns;
+    logic  value;
+    string text;
+  } flag_read_t;
+
+  // The port register as the serializer words show it. A run start or an idle unit in a run is seen at the
+  // lanes' outputs some cycles after the port took it, so each such change is placed in a window that ends
+  // where it was seen. A port reset clears the register somewhere in its own window, and a read samples it
+  // through the synchronizer at some point of its request, so a read may return any value that the register
+  // held across the read's window. Reads are judged once the words after them have been seen.
+  class underrun_flag;
+    flag_change_t changes [$];
+    flag_read_t   reads [$];
+    string        faults [$];
+    real          lead_ns;
+    int           gaps;
+    int           judged;
+
+    function new(input real lead);
+      lead_ns = lead;
+      gaps = 0;
+      judged = 0;
+    endfunction
+
+    function void add(input real from_ns, input real to_ns, input flag_event_t kind, input bit either);
+      flag_change_t change;
+      int at;
+      change.from_ns = from_ns;
+      change.to_ns = to_ns;
+      change.kind = kind;
+      change.either = either;
+      at = changes.size();
+      while (at > 0 && changes[at - 1].to_ns > to_ns) begin
+        at--;
+      end
+      changes.insert(at, change);
+    endfunction
+
+    // the FIFO read that starts a run
+    function void run_started(input real seen_ns);
+      add(seen_ns - lead_ns, seen_ns, FLAG_CLEAR, 1'b0);
+    endfunction
+
+    // a payload unit sent as an idle unit
+    function void gap_seen(input real seen_ns);
+      gaps++;
+      add(seen_ns - lead_ns, seen_ns, FLAG_SET, 1'b0);
+    endfunction
+
+    // a port reset that certainly happened, or one that may have happened, between the two times
+    function void reset_window(input real from_ns, input real to_ns, input bit certain);
+      add(from_ns, to_ns, certain ? FLAG_RESET : FLAG_MAY_RESET, 1'b1);
+    endfunction
+
+    // the values that the register may hold from one time to another, bit 0 for 0 and bit 1 for 1
+    function logic [1:0] values(input real from_ns, input real to_ns);
+      logic [1:0] held;
+      logic [1:0] seen;
+      bit entered;
+      held = 2'b01;
+      seen = 2'b00;
+      entered = 1'b0;
+      foreach (changes[i]) begin
+        if (changes[i].to_ns >= from_ns && !entered) begin
+          seen |= held;
+          entered = 1'b1;
+        end
+        if (changes[i].from_ns > to_ns) begin
+          continue;
+        end
+        case (changes[i].kind)
+          FLAG_CLEAR: held = 2'b01;
+          FLAG_SET: held = 2'b10;
+          FLAG_RESET: held = 2'b01;
+          default: held = held | 2'b01;
+        endcase
+        if (changes[i].to_ns >= from_ns) begin
+          seen |= held;
+          if (changes[i].either) begin
+            seen = 2'b11;
+          end
+        end
+      end
+      return seen | held;
+    endfunction
+
+    // the value at a time after every change so far
+    function bit value_now();
+      logic [1:0] held;
+      held = values(1.0e18, 1.0e18);
+      return held == 2'b10;
+    endfunction
+
+    function bit certain_now();
+      logic [1:0] held;
+      held = values(1.0e18, 1.0e18);
+      return held != 2'b11;
+    endfunction
+
+    function void read_seen(input real from_ns, input real to_ns, input logic value, input string text);
+      flag_read_t read;
+      read.from_ns = from_ns;
+      read.to_ns = to_ns;
+      read.value = value;
+      read.text = text;
+      reads.push_back(read);
+    endfunction
+
+    // judge the reads that ended before the given time, and return how many were wrong
+    function int judge(input real until_ns);
+      logic [1:0] allowed;
+      int wrong;
+      wrong = 0;
+      while (reads.size() > 0 && reads[0].to_ns + lead_ns < until_ns) begin
+        allowed = values(reads[0].from_ns, reads[0].to_ns);
+        judged++;
+        if ($isunknown(reads[0].value) || !allowed[reads[0].value]) begin
+          wrong++;
+          faults.push_back($sformatf("%s read UNDERRUN %b between %0.1f and %0.1f ns, where it can only be %0d",
+                                     reads[0].text, reads[0].value, reads[0].from_ns, reads[0].to_ns,
+                                     allowed[1]));
+        end
+        void'(reads.pop_front());
+      end
+      return wrong;
+    endfunction
+  endclass
+
 endpackage
