// Internal cell

module qrd_internal_cell (
  input  logic        clk,
  input  logic [31:0] x_pivot,
  input  logic [31:0] x_target,
  input  logic [31:0] entry,
  output logic [31:0] x_new,
  input  logic [19:0] scale_real,
  input  logic [19:0] scale_imag,
  input  logic [31:0] vector,
  input  logic [35:0] addend_real,
  input  logic [35:0] addend_imag,
  output logic [35:0] sum_real,
  output logic [35:0] sum_imag,
  output logic [31:0] entry_new
);

  function automatic logic [15:0] saturate(input logic [20:0] value);
    if (signed'(value) > 21'sd32767) begin
      return 16'h7fff;
    end
    if (signed'(value) < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Rotation: x_j' = x_j - rnd(x_i R, 13), formed as (x_j 2^13 - x_i R + 4095) >> 13,
  // with 4095 in a Booth constant
  logic [3:0][33:0] rotation_real_tree;
  logic [3:0][33:0] rotation_imag_tree;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS  (16),
    .PRODUCTS         (2),
    .NEGATE           (2'b01),
    .EXTRA_ROWS       (1),
    .EXTRA_BITS       (16),
    .EXTRA_SHIFT      (13),
    .EXTRA_SIGNED     (1'b1),
    .WIDTH            (34),
    .OFFSET           (34'h0fff),
    .OUTPUTS          (4)
  ) u_rotation_real (
    .multiplicand(entry),
    .multiplier  (x_pivot),
    .extra       (x_target[15:0]),
    .rows        (rotation_real_tree)
  );

  qrd_engine_product #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS  (16),
    .PRODUCTS         (2),
    .NEGATE           (2'b11),
    .EXTRA_ROWS       (1),
    .EXTRA_BITS       (16),
    .EXTRA_SHIFT      (13),
    .EXTRA_SIGNED     (1'b1),
    .WIDTH            (34),
    .OFFSET           (34'h0fff),
    .OUTPUTS          (4)
  ) u_rotation_imag (
    .multiplicand({entry[15:0], entry[31:16]}),
    .multiplier  (x_pivot),
    .extra       (x_target[31:16]),
    .rows        (rotation_imag_tree)
  );

  logic [3:0][33:0] rotation_real_q;
  logic [3:0][33:0] rotation_imag_q;

  always_ff @(posedge clk) begin
    rotation_real_q <= rotation_real_tree;
    rotation_imag_q <= rotation_imag_tree;
  end

  // Resolve and shift the rotation sums
  logic [1:0][33:0] rotation_real_final;
  logic [1:0][33:0] rotation_imag_final;
  logic [33:0] rotation_real_sum;
  logic [33:0] rotation_imag_sum;
  logic [20:0] rotation_real_q2;
  logic [20:0] rotation_imag_q2;

  qrd_engine_csa_tree #(
    .WIDTH  (34),
    .INPUTS (4),
    .OUTPUTS(2)
  ) u_rotation_real_final (
    .rows_in (rotation_real_q),
    .rows_out(rotation_real_final)
  );

  qrd_engine_csa_tree #(
    .WIDTH  (34),
    .INPUTS (4),
    .OUTPUTS(2)
  ) u_rotation_imag_final (
    .rows_in (rotation_imag_q),
    .rows_out(rotation_imag_final)
  );

  qrd_engine_adder #(
    .WIDTH(34)
  ) u_rotation_real_adder (
    .a       (rotation_real_final[0]),
    .b       (rotation_real_final[1]),
    .carry_in(1'b0),
    .sum     (rotation_real_sum)
  );

  qrd_engine_adder #(
    .WIDTH(34)
  ) u_rotation_imag_adder (
    .a       (rotation_imag_final[0]),
    .b       (rotation_imag_final[1]),
    .carry_in(1'b0),
    .sum     (rotation_imag_sum)
  );

  always_ff @(posedge clk) begin
    rotation_real_q2 <= rotation_real_sum[33:13];
    rotation_imag_q2 <= rotation_imag_sum[33:13];
  end

  // Saturate x_j'
  always_ff @(posedge clk) begin
    x_new <= {saturate(rotation_imag_q2), saturate(rotation_real_q2)};
  end

  // Update: R' = R + rnd(s x_j', 15), formed as (R 2^15 + 2^14 + s x_j') >> 15 with the
  // addend rows from the engine. The boundary cell uses the same sums for g conj(x_i).
  logic [3:0][35:0] update_real_tree;
  logic [3:0][35:0] update_imag_tree;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(20),
    .MULTIPLIER_BITS  (16),
    .PRODUCTS         (2),
    .NEGATE           (2'b10),
    .EXTRA_ROWS       (1),
    .EXTRA_BITS       (36),
    .WIDTH            (36),
    .OUTPUTS          (4)
  ) u_update_real (
    .multiplicand({scale_imag, scale_real}),
    .multiplier  (vector),
    .extra       (addend_real),
    .rows        (update_real_tree)
  );

  qrd_engine_product #(
    .MULTIPLICAND_BITS(20),
    .MULTIPLIER_BITS  (16),
    .PRODUCTS         (2),
    .EXTRA_ROWS       (1),
    .EXTRA_BITS       (36),
    .WIDTH            (36),
    .OUTPUTS          (4)
  ) u_update_imag (
    .multiplicand({scale_imag, scale_real}),
    .multiplier  ({vector[15:0], vector[31:16]}),
    .extra       (addend_imag),
    .rows        (update_imag_tree)
  );

  logic [3:0][35:0] update_real_q;
  logic [3:0][35:0] update_imag_q;

  always_ff @(posedge clk) begin
    update_real_q <= update_real_tree;
    update_imag_q <= update_imag_tree;
  end

  // Resolve the update sums
  logic [1:0][35:0] update_real_final;
  logic [1:0][35:0] update_imag_final;

  qrd_engine_csa_tree #(
    .WIDTH  (36),
    .INPUTS (4),
    .OUTPUTS(2)
  ) u_update_real_final (
    .rows_in (update_real_q),
    .rows_out(update_real_final)
  );

  qrd_engine_csa_tree #(
    .WIDTH  (36),
    .INPUTS (4),
    .OUTPUTS(2)
  ) u_update_imag_final (
    .rows_in (update_imag_q),
    .rows_out(update_imag_final)
  );

  logic [35:0] update_real_sum;
  logic [35:0] update_imag_sum;

  qrd_engine_adder #(
    .WIDTH(36)
  ) u_update_real_adder (
    .a       (update_real_final[0]),
    .b       (update_real_final[1]),
    .carry_in(1'b0),
    .sum     (update_real_sum)
  );

  qrd_engine_adder #(
    .WIDTH(36)
  ) u_update_imag_adder (
    .a       (update_imag_final[0]),
    .b       (update_imag_final[1]),
    .carry_in(1'b0),
    .sum     (update_imag_sum)
  );

  always_ff @(posedge clk) begin
    sum_real <= update_real_sum;
    sum_imag <= update_imag_sum;
  end

  // Saturate R'
  always_ff @(posedge clk) begin
    entry_new <= {saturate(sum_imag[35:15]), saturate(sum_real[35:15])};
  end

endmodule
