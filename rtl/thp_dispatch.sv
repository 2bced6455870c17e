// Dispatch register that deals one tone per cycle slot to the six tiles.
module thp_dispatch (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              stage_valid,
  input  logic [10:0]       stage_tone,
  input  logic [127:0]      stage_point,
  input  logic [1:0][255:0] bank_word,
  input  logic [3:0]        line_mask,

  output logic [5:0]        disp_load,
  output logic [10:0]       disp_tone,
  output logic [127:0]      disp_point,
  output logic [255:0]      disp_coef
);

  logic [2:0]   slot;
  logic         dispatch_clock;
  logic [255:0] word;
  logic [255:0] masked_word;

  // SLOT COUNTER
  // The counter runs whether or not tones arrive, so every tile starts tones a multiple
  // of six cycles apart as its multiplier schedule requires.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot <= 3'd0;
    end else if (slot == 3'd5) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // TILE LOAD
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      disp_load <= '0;
    end else begin
      for (int t = 0; t < 6; t++) begin
        disp_load[t] <= stage_valid && (slot == 3'(t));
      end
    end
  end

  // LINE MASK
  // A disabled line j gets g_j = 0 and b_kj = 0 for every later line k, so its output is 0
  // and it feeds nothing forward. The modulo widths pass unmasked.
  assign word = bank_word[stage_tone[0]];

  always_comb begin
    masked_word = word;
    masked_word[23:0]    = word[23:0] & {24{line_mask[0]}};     // b10
    masked_word[47:24]   = word[47:24] & {24{line_mask[0]}};    // b20
    masked_word[71:48]   = word[71:48] & {24{line_mask[1]}};    // b21
    masked_word[95:72]   = word[95:72] & {24{line_mask[0]}};    // b30
    masked_word[119:96]  = word[119:96] & {24{line_mask[1]}};   // b31
    masked_word[143:120] = word[143:120] & {24{line_mask[2]}};  // b32
    for (int j = 0; j < 4; j++) begin
      masked_word[144 + 24*j +: 24] = word[144 + 24*j +: 24] & {24{line_mask[j]}};  // g_j
    end
  end

  // DISPATCH REGISTER
  thp_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    disp_tone <= stage_tone;
    disp_point <= stage_point;
    disp_coef <= masked_word;
  end

endmodule
