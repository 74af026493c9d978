module idle_power_trace;

  string activity;

  siracusa_ppb_tb bench ();

  // The simulator applies an asynchronous reset only on its edge, and a reset held from time zero would leave the
  // netlist's flops at their random start, so the reset is released for the first nanosecond and then falls.
  initial begin
    force bench.perst_n = 1'b1;
    #1ns;
    force bench.perst_n = 1'b0;
    #1us;
    release bench.perst_n;
  end

  // activity from the moment the link is up to the end of the run
  initial begin
    if (!$value$plusargs("activity=%s", activity)) begin
      $display("ACTIVITY FAIL no +activity file given");
      $finish;
    end
    wait (bench.lp.link_up && bench.lp.dl_up);
    $display("ACTIVITY from %0.0f ps", $realtime / 1ps);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

  final begin
    $display("ACTIVITY to %0.0f ps", $realtime / 1ps);
  end

endmodule
