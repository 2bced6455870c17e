// Clock edges of an SRAM in each state of its enables, counted over the activity window.
module sram_edges (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read
);

  real from_ns;
  real to_ns;
  longint count [8];  // by {enable, write, read}

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
      $display("POWER ERROR +power_from_ns and +power_to_ns are needed");
    foreach (count[state])
      count[state] = 0;
  end

  // The enables are sampled as the macro samples them, before the edge's own updates.
  always @(posedge clock) begin
    if ($realtime >= from_ns && $realtime < to_ns)
      count[{enable, write, read}] += 1;
  end

  final begin
    $display("POWER sram_edges %m %0d %0d %0d %0d %0d %0d %0d %0d", count[0], count[1], count[2], count[3],
             count[4], count[5], count[6], count[7]);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_edges sram_edges (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
