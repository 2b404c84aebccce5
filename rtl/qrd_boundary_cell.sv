// Boundary cell

module qrd_boundary_cell (
  input  logic        clk,
  input  logic [31:0] x,             // two cycles before d
  input  logic [31:0] d,
  input  logic [1:0]  k,
  input  logic [23:0] delta,
  input  logic [23:0] delta_late,    // six cycles after d
  output logic [31:0] d_new,         // three cycles after d
  output logic [18:0] gain,          // eight cycles after d
  output logic [35:0] rounding,      // eight cycles after d
  input  logic [35:0] product_real,  // ten cycles after d
  input  logic [35:0] product_imag,  // ten cycles after d
  output logic [35:0] s,             // ten cycles after d, not registered
  output logic [23:0] delta_next     // ten cycles after d, not registered
);

  // x_i is final two cycles before d_i arrives, so the power starts early
  logic [2:0][32:0] power_tree;
  logic [2:0][32:0] power_q;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS  (16),
    .PRODUCTS         (2),
    .WIDTH            (33),
    .OFFSET           (33'd8),
    .OUTPUTS          (3)
  ) u_power (
    .multiplicand(x),
    .multiplier  (x),
    .extra       (1'b0),
    .rows        (power_tree)
  );

  always_ff @(posedge clk) begin
    power_q <= power_tree;
  end

  // Resolve pr = rnd(p, 4)
  logic [1:0][32:0] power_final;
  logic [32:0] power_sum;
  logic [27:0] power_rounded_q;

  qrd_engine_csa_tree #(
    .WIDTH  (33),
    .INPUTS (3),
    .OUTPUTS(2)
  ) u_power_final (
    .rows_in (power_q),
    .rows_out(power_final)
  );

  qrd_engine_adder #(
    .WIDTH(33)
  ) u_power_adder (
    .a       (power_final[0]),
    .b       (power_final[1]),
    .carry_in(1'b0),
    .sum     (power_sum)
  );

  always_ff @(posedge clk) begin
    power_rounded_q <= power_sum[31:4];
  end

  // Form lambda d + delta pr in carry-save form, subtracting d >> k as its
  // complement with the +1 at bit 23 in the constant row. The product drops
  // its columns below 19, which keeps t at zero or above.
  logic [31:0] d_shifted;
  logic [2:0][56:0] update_tree;
  logic [2:0][56:0] update_q;
  logic [31:0] d_q;
  logic [31:0] d_shifted_q;

  assign d_shifted = d >> (3'd4 + 3'(k));

  qrd_engine_product #(
    .MULTIPLICAND_BITS(29),
    .MULTIPLIER_BITS  (25),
    .EXTRA_ROWS       (2),
    .EXTRA_BITS       (34),
    .EXTRA_SHIFT      (23),
    .WIDTH            (57),
    .OFFSET           ((57'd1 << 23) | (57'd1 << 22)),
    .OUTPUTS          (3),
    .KEEP_FROM        (19),
    .CORRECTION       (57'd5 << 19)
  ) u_update (
    .multiplicand({1'b0, power_rounded_q}),
    .multiplier  ({1'b0, delta}),
    .extra       ({{2'b11, ~d_shifted}, {2'b00, d}}),
    .rows        (update_tree)
  );

  always_ff @(posedge clk) begin
    update_q <= update_tree;
    d_q <= d;
    d_shifted_q <= d_shifted;
  end

  // Resolve d' before saturation, and lambda d on its own for lq
  logic [1:0][56:0] update_final;
  logic [56:0] update_sum;
  logic [32:0] d_new_wide_q;
  logic [31:0] decayed;
  logic [31:0] decayed_late_q;

  qrd_engine_adder #(
    .WIDTH(32)
  ) u_decay_adder (
    .a       (d_q),
    .b       (~d_shifted_q),
    .carry_in(1'b1),
    .sum     (decayed)
  );

  qrd_engine_csa_tree #(
    .WIDTH  (57),
    .INPUTS (3),
    .OUTPUTS(2)
  ) u_update_final (
    .rows_in (update_q),
    .rows_out(update_final)
  );

  qrd_engine_adder #(
    .WIDTH(57)
  ) u_update_adder (
    .a       (update_final[0]),
    .b       (update_final[1]),
    .carry_in(1'b0),
    .sum     (update_sum)
  );

  always_ff @(posedge clk) begin
    d_new_wide_q <= update_sum[55:23];
    decayed_late_q <= decayed;
  end

  // Saturate d', then normalize it
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [4:0] count;
    count = 5'd31;
    for (int position = 0; position < 32; position++) begin
      if (value[position]) begin
        count = 5'(31 - position);
      end
    end
    return count;
  endfunction

  logic [31:0] d_saturated;
  logic [31:0] d_positive;
  logic [4:0] shift;
  logic [31:0] normalized;
  logic [31:0] decayed_normalized;
  logic [4:0] shift_pipe [3:10];
  logic [15:0] decayed_top_pipe [3:8];

  assign d_saturated = d_new_wide_q[32] ? 32'hffff_ffff : d_new_wide_q[31:0];
  assign d_positive = (d_saturated == 32'd0) ? 32'd1 : d_saturated;
  assign shift = leading_zeros(d_positive);
  assign normalized = d_positive << shift;
  assign decayed_normalized = decayed_late_q << shift;

  logic [15:0] mantissa_q;

  always_ff @(posedge clk) begin
    d_new <= d_saturated;
    mantissa_q <= normalized[31:16];
    shift_pipe[3] <= shift;
    decayed_top_pipe[3] <= decayed_normalized[31:16];
    for (int stage = 4; stage <= 10; stage++) begin
      shift_pipe[stage] <= shift_pipe[stage-1];
    end
    for (int stage = 4; stage <= 8; stage++) begin
      decayed_top_pipe[stage] <= decayed_top_pipe[stage-1];
    end
  end

  // Reciprocal of the mantissa, three cycles
  logic [18:0] reciprocal;

  qrd_recip u_recip (
    .clk       (clk),
    .mantissa  (mantissa_q),
    .reciprocal(reciprocal)
  );

  // Form g = rnd(delta r, 23)
  logic [2:0][43:0] gain_tree;
  logic [2:0][43:0] gain_q;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(25),
    .MULTIPLIER_BITS  (20),
    .WIDTH            (44),
    .OFFSET           (44'd1 << 22),
    .OUTPUTS          (3),
    .KEEP_FROM        (19),
    .CORRECTION       (44'd5 << 19)
  ) u_gain (
    .multiplicand({1'b0, delta_late}),
    .multiplier  ({1'b0, reciprocal}),
    .extra       (1'b0),
    .rows        (gain_tree)
  );

  always_ff @(posedge clk) begin
    gain_q <= gain_tree;
  end

  logic [1:0][43:0] gain_final;
  logic [43:0] gain_sum;
  logic [18:0] gain_value_q;

  qrd_engine_csa_tree #(
    .WIDTH  (44),
    .INPUTS (3),
    .OUTPUTS(2)
  ) u_gain_final (
    .rows_in (gain_q),
    .rows_out(gain_final)
  );

  qrd_engine_adder #(
    .WIDTH(44)
  ) u_gain_adder (
    .a       (gain_final[0]),
    .b       (gain_final[1]),
    .carry_in(1'b0),
    .sum     (gain_sum)
  );

  always_ff @(posedge clk) begin
    gain_value_q <= gain_sum[41:23];
  end

  // The internal cell forms g x_r and -g x_q with the rounding below, g lq is formed here
  logic [1:0][35:0] scale_tree;
  logic [1:0][35:0] scale_q;
  logic [35:0] scale_sum_q;

  assign gain = gain_value_q;

  // shr(v, 25 - lz) rounds at bit 24 - lz, and only for lz up to 24
  assign rounding = (shift_pipe[8] <= 5'd24) ? (36'd1 << (5'd24 - shift_pipe[8])) : 36'd0;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(20),
    .MULTIPLIER_BITS  (17),
    .WIDTH            (36),
    .OFFSET           (36'd1 << 9),
    .OUTPUTS          (2),
    .KEEP_FROM        (6),
    .CORRECTION       (36'd1 << 6)
  ) u_scale (
    .multiplicand({1'b0, gain_value_q}),
    .multiplier  ({1'b0, decayed_top_pipe[8]}),
    .extra       (1'b0),
    .rows        (scale_tree)
  );

  always_ff @(posedge clk) begin
    scale_q <= scale_tree;
  end

  logic [35:0] scale_sum;

  qrd_engine_adder #(
    .WIDTH(36)
  ) u_scale_adder (
    .a       (scale_q[0]),
    .b       (scale_q[1]),
    .carry_in(1'b0),
    .sum     (scale_sum)
  );

  always_ff @(posedge clk) begin
    scale_sum_q <= scale_sum;
  end

  // Shift by 25 - lz, which is a left shift of up to six bits for lz above 25
  function automatic logic [17:0] scale_rotation(input logic [35:0] value, input logic [4:0] zeros);
    logic signed [41:0] shifted;
    shifted = signed'({value, 6'd0}) >>> (5'd31 - zeros);
    if (shifted > 42'sd131071) begin
      return 18'h1ffff;
    end
    if (shifted < -42'sd131072) begin
      return 18'h20000;
    end
    return shifted[17:0];
  endfunction

  logic [25:0] delta_wide;

  assign delta_wide = scale_sum_q[35:10];

  // These feed the slot registers directly
  assign s[17:0] = scale_rotation(product_imag, shift_pipe[10]);
  assign s[35:18] = scale_rotation(product_real, shift_pipe[10]);
  assign delta_next = (delta_wide > 26'h80_0000) ? 24'h80_0000 : delta_wide[23:0];

endmodule
