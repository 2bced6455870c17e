// Activity window of a gate-level power run.
module power_window;

  real from_ns;
  real to_ns;
  string saif;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_saif=%s", saif)) begin
      $display("POWER ERROR +power_from_ns, +power_to_ns and +power_saif are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, thp_tb.dut);
    $display("POWER window_start_ns %0.3f", $realtime);
    #(to_ns - from_ns);
    $display("POWER window_end_ns %0.3f", $realtime);
    $display("POWER bench_errors %0d", thp_tb.errors);
    $display("POWER latency_cycles %0d", thp_tb.latency_max);
    $finish;
  end

endmodule

bind thp_tb power_window power_window ();
