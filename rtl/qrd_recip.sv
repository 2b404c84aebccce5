// Reciprocal seed and Newton step

module qrd_recip (
  input  logic        clk,
  input  logic [15:0] mantissa,
  output logic [18:0] reciprocal
);

  typedef logic [9:0] seed_table_t [128];
  typedef logic [19:0] square_table_t [128];

  function automatic seed_table_t seed_table();
    seed_table_t table_out;
    for (int n = 0; n < 128; n++) begin
      table_out[n] = 10'((((1 << 19) / (257 + 2 * n)) + 1) >> 1);
    end
    return table_out;
  endfunction

  function automatic square_table_t square_table();
    seed_table_t seeds;
    square_table_t table_out;
    seeds = seed_table();
    for (int n = 0; n < 128; n++) begin
      table_out[n] = 20'(seeds[n] * seeds[n]);
    end
    return table_out;
  endfunction

  localparam seed_table_t SEED = seed_table();
  localparam square_table_t SEED_SQUARE = square_table();

  logic [9:0] seed_q;
  logic [19:0] square_q;
  logic [15:0] mantissa_q;

  // Look up the seed and its square
  always_ff @(posedge clk) begin
    seed_q <= SEED[mantissa[14:8]];
    square_q <= SEED_SQUARE[mantissa[14:8]];
    mantissa_q <= mantissa;
  end

  // Newton step sd * (2^26 - mq * sd) written as sd * 2^26 - mq * sd^2
  logic [2:0][37:0] newton_tree;
  logic [2:0][37:0] newton_q;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(21),
    .MULTIPLIER_BITS  (17),
    .NEGATE           (2'b01),
    .EXTRA_ROWS       (1),
    .EXTRA_BITS       (10),
    .EXTRA_SHIFT      (26),
    .WIDTH            (38),
    .OFFSET           (38'd1 << 16),
    .OUTPUTS          (3),
    .KEEP_FROM        (13),
    .CORRECTION       (38'd4 << 13)
  ) u_newton (
    .multiplicand({1'b0, square_q}),
    .multiplier  ({1'b0, mantissa_q}),
    .extra       (seed_q),
    .rows        (newton_tree)
  );

  always_ff @(posedge clk) begin
    newton_q <= newton_tree;
  end

  // Resolve and round to 18 fraction bits
  logic [1:0][37:0] newton_final;
  logic [37:0] newton_sum;

  qrd_engine_csa_tree #(
    .WIDTH  (38),
    .INPUTS (3),
    .OUTPUTS(2)
  ) u_newton_final (
    .rows_in (newton_q),
    .rows_out(newton_final)
  );

  qrd_engine_adder #(
    .WIDTH(38)
  ) u_newton_adder (
    .a       (newton_final[0]),
    .b       (newton_final[1]),
    .carry_in(1'b0),
    .sum     (newton_sum)
  );

  always_ff @(posedge clk) begin
    reciprocal <= newton_sum[35:17];
  end

endmodule
