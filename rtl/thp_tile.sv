// Precoder tile that runs the four-line feedback chain for one tone every six cycles.
module thp_tile #(
  parameter int MULTIPLIERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  input  logic         disp_load,
  input  logic [10:0]  disp_tone,
  input  logic [127:0] disp_point,
  input  logic [255:0] disp_coef,
  output logic         res_valid,
  output logic [10:0]  res_tone,
  output logic [127:0] res_point,
  output logic [3:0]   scan_out
);

  localparam logic [9:0] ROUND_HALF = 10'd512;

  assign scan_out = '0;

  // CLOCK ROOT
  // The root gate clocks only the valid pipeline, the multiplier stages and
  // res_valid. It stays open while res_valid is high so that one more edge
  // clears it. The register groups have gates of their own, which take clk and
  // not gated_clk to keep one gate level between the clk pin and any flop.
  logic [12:0] stage_valid;  // tone in flight at T0 to T12
  logic        clock_enable;
  logic        gated_clk;

  assign clock_enable = disp_load | (|stage_valid) | res_valid;

  thp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:0], disp_load};
    end
  end

  // INPUT REGISTER
  logic [10:0]  t0_tone;
  logic [127:0] t0_point;
  logic [255:0] t0_coef;
  logic         clk_t0;

  thp_clock_gate u_gate_t0 (
    .clk         (clk),
    .enable      (disp_load),
    .test_enable (scan_en),
    .gated_clk   (clk_t0)
  );

  always_ff @(posedge clk_t0 or negedge rst_n) begin
    if (!rst_n) begin
      t0_tone  <= '0;
      t0_point <= '0;
      t0_coef  <= '0;
    end else begin
      t0_tone  <= disp_tone;
      t0_point <= disp_point;
      t0_coef  <= disp_coef;
    end
  end

  // INPUT FIELDS
  logic [31:0] x0;
  logic [31:0] x1;
  logic [31:0] x2;
  logic [31:0] x3;
  logic [23:0] b10;
  logic [23:0] b20;
  logic [23:0] b21;
  logic [23:0] b30;
  logic [23:0] b31;
  logic [23:0] b32;
  logic [23:0] g0;
  logic [23:0] g1;
  logic [23:0] g2;
  logic [23:0] g3;
  logic [3:0]  w0;
  logic [3:0]  w1;
  logic [3:0]  w2;
  logic [3:0]  w3;

  assign x0  = t0_point[31:0];
  assign x1  = t0_point[63:32];
  assign x2  = t0_point[95:64];
  assign x3  = t0_point[127:96];
  assign b10 = t0_coef[23:0];
  assign b20 = t0_coef[47:24];
  assign b21 = t0_coef[71:48];
  assign b30 = t0_coef[95:72];
  assign b31 = t0_coef[119:96];
  assign b32 = t0_coef[143:120];
  assign g0  = t0_coef[167:144];
  assign g1  = t0_coef[191:168];
  assign g2  = t0_coef[215:192];
  assign g3  = t0_coef[239:216];
  assign w0  = t0_coef[243:240];
  assign w1  = t0_coef[247:244];
  assign w2  = t0_coef[251:248];
  assign w3  = t0_coef[255:252];

  // T6 COPY
  // The next tone reloads the input register at T6, so every field read at T6
  // or later is copied at that same edge.
  logic [10:0] t6_tone;
  logic [23:0] t6_b32;
  logic [23:0] t6_g0;
  logic [23:0] t6_g2;
  logic [23:0] t6_g3;
  logic [3:0]  t6_w2;
  logic [3:0]  t6_w3;
  logic [10:0] t12_tone;
  logic        clk_t6;
  logic        clk_t12;

  thp_clock_gate u_gate_t6 (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_t6)
  );

  always_ff @(posedge clk_t6 or negedge rst_n) begin
    if (!rst_n) begin
      t6_tone <= '0;
      t6_b32  <= '0;
      t6_g0   <= '0;
      t6_g2   <= '0;
      t6_g3   <= '0;
      t6_w2   <= '0;
      t6_w3   <= '0;
    end else begin
      t6_tone <= t0_tone;
      t6_b32  <= b32;
      t6_g0   <= g0;
      t6_g2   <= g2;
      t6_g3   <= g3;
      t6_w2   <= w2;
      t6_w3   <= w3;
    end
  end

  thp_clock_gate u_gate_t12 (
    .clk         (clk),
    .enable      (stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (clk_t12)
  );

  always_ff @(posedge clk_t12 or negedge rst_n) begin
    if (!rst_n) begin
      t12_tone <= '0;
    end else begin
      t12_tone <= t6_tone;
    end
  end

  // LINE 0
  logic [31:0] u0;
  logic [31:0] u1;
  logic [31:0] u2;
  logic [31:0] u3;
  logic [31:0] line0_wrapped;
  logic [25:0] line0_unused_i;
  logic [25:0] line0_unused_q;
  logic        clk_u0;

  thp_line_update u_line0 (
    .minuend_i    ({x0[15:0], ROUND_HALF}),
    .minuend_q    ({x0[31:16], ROUND_HALF}),
    .product_i    (26'd0),
    .product_q    (26'd0),
    .width        (w0),
    .difference_i (line0_unused_i),
    .difference_q (line0_unused_q),
    .wrapped      (line0_wrapped)
  );

  thp_clock_gate u_gate_u0 (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_u0)
  );

  always_ff @(posedge clk_u0 or negedge rst_n) begin
    if (!rst_n) begin
      u0 <= '0;
    end else begin
      u0 <= line0_wrapped;
    end
  end

  // FEEDBACK OPERANDS
  // Tones in flight are always a multiple of 6 cycles apart and every product
  // has its own issue slot modulo 6, so the stage valid bits select one-hot.
  logic [23:0] feedback0_coef;
  logic [31:0] feedback0_operand;
  logic [23:0] feedback1_coef;
  logic [31:0] feedback1_operand;

  assign feedback0_coef = ({24{stage_valid[1]}} & b10)
                        | ({24{stage_valid[2]}} & b20)
                        | ({24{stage_valid[4]}} & b21)
                        | ({24{stage_valid[5]}} & b31);

  assign feedback0_operand = ({32{stage_valid[1] | stage_valid[2]}} & u0)
                           | ({32{stage_valid[4] | stage_valid[5]}} & u1);

  assign feedback1_coef = ({24{stage_valid[2]}} & b30)
                        | ({24{stage_valid[7]}} & t6_b32);

  assign feedback1_operand = ({32{stage_valid[2]}} & u0)
                           | ({32{stage_valid[7]}} & u2);

  // GAIN OPERANDS
  logic [23:0] gain0_coef;
  logic [31:0] gain0_operand;
  logic [23:0] gain_late_coef;
  logic [31:0] gain_late_operand;

  assign gain0_coef    = {24{stage_valid[6]}} & t6_g0;
  assign gain0_operand = {32{stage_valid[6]}} & u0;

  assign gain_late_coef = ({24{stage_valid[5]}} & g1)
                        | ({24{stage_valid[9]}} & t6_g2)
                        | ({24{stage_valid[10]}} & t6_g3);

  assign gain_late_operand = ({32{stage_valid[5]}} & u1)
                           | ({32{stage_valid[9]}} & u2)
                           | ({32{stage_valid[10]}} & u3);

  // MULTIPLIERS
  logic [25:0] feedback0_product_i;
  logic [25:0] feedback0_product_q;
  logic [25:0] feedback1_product_i;
  logic [25:0] feedback1_product_q;
  logic [28:9] gain_product_i;
  logic [28:9] gain_product_q;

  generate
    if (MULTIPLIERS == 3) begin : g_three
      logic [23:0] gain_coef;
      logic [31:0] gain_operand;
      logic [28:0] mul0_product_i;
      logic [28:0] mul0_product_q;
      logic [28:0] mul1_product_i;
      logic [28:0] mul1_product_q;
      logic [28:0] mul2_product_i;
      logic [28:0] mul2_product_q;

      assign gain_coef    = gain0_coef | gain_late_coef;
      assign gain_operand = gain0_operand | gain_late_operand;

      thp_cmul u_mul0 (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .operand     (feedback0_operand),
        .coefficient (feedback0_coef),
        .product_i   (mul0_product_i),
        .product_q   (mul0_product_q)
      );

      thp_cmul u_mul1 (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .operand     (feedback1_operand),
        .coefficient (feedback1_coef),
        .product_i   (mul1_product_i),
        .product_q   (mul1_product_q)
      );

      thp_cmul u_mul2 (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .operand     (gain_operand),
        .coefficient (gain_coef),
        .product_i   (mul2_product_i),
        .product_q   (mul2_product_q)
      );

      // Only the low 26 bits of a feedback product reach the wrapped line.
      assign feedback0_product_i = mul0_product_i[25:0];
      assign feedback0_product_q = mul0_product_q[25:0];
      assign feedback1_product_i = mul1_product_i[25:0];
      assign feedback1_product_q = mul1_product_q[25:0];
      assign gain_product_i      = mul2_product_i[28:9];
      assign gain_product_q      = mul2_product_q[28:9];
    end else begin : g_two
      // g0 u0 takes the free slot of multiplier 0, so its product is picked
      // from multiplier 0 at T8 and from multiplier 1 otherwise.
      logic [28:0] mul0_product_i;
      logic [28:0] mul0_product_q;
      logic [28:0] mul1_product_i;
      logic [28:0] mul1_product_q;

      thp_cmul u_mul0 (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .operand     (feedback0_operand | gain0_operand),
        .coefficient (feedback0_coef | gain0_coef),
        .product_i   (mul0_product_i),
        .product_q   (mul0_product_q)
      );

      thp_cmul u_mul1 (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .operand     (feedback1_operand | gain_late_operand),
        .coefficient (feedback1_coef | gain_late_coef),
        .product_i   (mul1_product_i),
        .product_q   (mul1_product_q)
      );

      assign feedback0_product_i = mul0_product_i[25:0];
      assign feedback0_product_q = mul0_product_q[25:0];
      assign feedback1_product_i = mul1_product_i[25:0];
      assign feedback1_product_q = mul1_product_q[25:0];
      assign gain_product_i      = stage_valid[8] ? mul0_product_i[28:9] : mul1_product_i[28:9];
      assign gain_product_q      = stage_valid[8] ? mul0_product_q[28:9] : mul1_product_q[28:9];
    end
  endgenerate

  // FEEDBACK UPDATE, MULTIPLIER 0
  logic [25:0] partial2_i;
  logic [25:0] partial2_q;
  logic [25:0] partial3_i;
  logic [25:0] partial3_q;
  logic [25:0] update0_minuend_i;
  logic [25:0] update0_minuend_q;
  logic [3:0]  update0_width;
  logic [25:0] update0_difference_i;
  logic [25:0] update0_difference_q;
  logic [31:0] update0_wrapped;

  assign update0_minuend_i = ({26{stage_valid[3]}} & {x1[15:0], ROUND_HALF})
                           | ({26{stage_valid[4]}} & {x2[15:0], ROUND_HALF})
                           | ({26{stage_valid[6]}} & partial2_i)
                           | ({26{stage_valid[7]}} & partial3_i);

  assign update0_minuend_q = ({26{stage_valid[3]}} & {x1[31:16], ROUND_HALF})
                           | ({26{stage_valid[4]}} & {x2[31:16], ROUND_HALF})
                           | ({26{stage_valid[6]}} & partial2_q)
                           | ({26{stage_valid[7]}} & partial3_q);

  assign update0_width = stage_valid[6] ? t6_w2 : w1;

  thp_line_update u_update0 (
    .minuend_i    (update0_minuend_i),
    .minuend_q    (update0_minuend_q),
    .product_i    (feedback0_product_i),
    .product_q    (feedback0_product_q),
    .width        (update0_width),
    .difference_i (update0_difference_i),
    .difference_q (update0_difference_q),
    .wrapped      (update0_wrapped)
  );

  // FEEDBACK UPDATE, MULTIPLIER 1
  logic [25:0] update1_minuend_i;
  logic [25:0] update1_minuend_q;
  logic [25:0] update1_difference_i;
  logic [25:0] update1_difference_q;
  logic [31:0] update1_wrapped;

  assign update1_minuend_i = stage_valid[9] ? partial3_i : {x3[15:0], ROUND_HALF};
  assign update1_minuend_q = stage_valid[9] ? partial3_q : {x3[31:16], ROUND_HALF};

  thp_line_update u_update1 (
    .minuend_i    (update1_minuend_i),
    .minuend_q    (update1_minuend_q),
    .product_i    (feedback1_product_i),
    .product_q    (feedback1_product_q),
    .width        (t6_w3),
    .difference_i (update1_difference_i),
    .difference_q (update1_difference_q),
    .wrapped      (update1_wrapped)
  );

  // PARTIAL SUMS
  logic clk_partial2;
  logic clk_partial3;
  logic partial3_load;

  thp_clock_gate u_gate_partial2 (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_partial2)
  );

  always_ff @(posedge clk_partial2 or negedge rst_n) begin
    if (!rst_n) begin
      partial2_i <= '0;
      partial2_q <= '0;
    end else begin
      partial2_i <= update0_difference_i;
      partial2_q <= update0_difference_q;
    end
  end

  assign partial3_load = stage_valid[4] | stage_valid[7];

  thp_clock_gate u_gate_partial3 (
    .clk         (clk),
    .enable      (partial3_load),
    .test_enable (scan_en),
    .gated_clk   (clk_partial3)
  );

  always_ff @(posedge clk_partial3 or negedge rst_n) begin
    if (!rst_n) begin
      partial3_i <= '0;
      partial3_q <= '0;
    end else if (stage_valid[4]) begin
      partial3_i <= update1_difference_i;
      partial3_q <= update1_difference_q;
    end else begin
      partial3_i <= update0_difference_i;
      partial3_q <= update0_difference_q;
    end
  end

  // WRAPPED LINES
  logic clk_u1;
  logic clk_u2;
  logic clk_u3;

  thp_clock_gate u_gate_u1 (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_u1)
  );

  always_ff @(posedge clk_u1 or negedge rst_n) begin
    if (!rst_n) begin
      u1 <= '0;
    end else begin
      u1 <= update0_wrapped;
    end
  end

  thp_clock_gate u_gate_u2 (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (clk_u2)
  );

  always_ff @(posedge clk_u2 or negedge rst_n) begin
    if (!rst_n) begin
      u2 <= '0;
    end else begin
      u2 <= update0_wrapped;
    end
  end

  thp_clock_gate u_gate_u3 (
    .clk         (clk),
    .enable      (stage_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (clk_u3)
  );

  always_ff @(posedge clk_u3 or negedge rst_n) begin
    if (!rst_n) begin
      u3 <= '0;
    end else begin
      u3 <= update1_wrapped;
    end
  end

  // GAIN SCALING
  logic [31:0] scaled;
  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] y2;
  logic        clk_y0;
  logic        clk_y1;
  logic        clk_y2;

  thp_gain_scale u_gain (
    .product_i (gain_product_i),
    .product_q (gain_product_q),
    .scaled    (scaled)
  );

  thp_clock_gate u_gate_y0 (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (clk_y0)
  );

  always_ff @(posedge clk_y0 or negedge rst_n) begin
    if (!rst_n) begin
      y0 <= '0;
    end else begin
      y0 <= scaled;
    end
  end

  thp_clock_gate u_gate_y1 (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_y1)
  );

  always_ff @(posedge clk_y1 or negedge rst_n) begin
    if (!rst_n) begin
      y1 <= '0;
    end else begin
      y1 <= scaled;
    end
  end

  thp_clock_gate u_gate_y2 (
    .clk         (clk),
    .enable      (stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (clk_y2)
  );

  always_ff @(posedge clk_y2 or negedge rst_n) begin
    if (!rst_n) begin
      y2 <= '0;
    end else begin
      y2 <= scaled;
    end
  end

  // RESULT REGISTER
  logic clk_result;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid[12];
    end
  end

  thp_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage_valid[12]),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      res_tone  <= '0;
      res_point <= '0;
    end else begin
      res_tone  <= t12_tone;
      res_point <= {scaled, y2, y1, y0};
    end
  end

endmodule
