module idle_power_trace;

  string activity;

  siracusa_ppb_tb bench ();

  // activity from the moment the link is up to the end of the run
  initial begin
    if (!$value$plusargs("activity=%s", activity)) begin
      $display("ACTIVITY FAIL no +activity file given");
      $finish;
    end
    wait (bench.lp.link_up && bench.lp.dl_up);
    $display("ACTIVITY from %0.1f us", $realtime / 1us);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
  end

  final begin
    $display("ACTIVITY to %0.1f us", $realtime / 1us);
  end

endmodule
