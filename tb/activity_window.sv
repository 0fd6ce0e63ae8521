module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  string file;
  real from_ns;
  real to_ns;

  // The run ends with the window, before the bench's own closing checks, so
  // the dump holds exactly the measured window. The bench is passed in a
  // run of its own without this module.
  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
        $fatal(1, "activity_vcd needs activity_from_ns and activity_to_ns");
      end
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, squilla_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end

endmodule

bind squilla_tb activity_window u_activity_window ();
