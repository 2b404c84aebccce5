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
  logic [9:0][37:0] product_rows;
  logic [10:0][37:0] newton_rows;
  logic [2:0][37:0] newton_tree;
  logic [2:0][37:0] newton_q;

  qrd_engine_booth #(
    .MULTIPLICAND_BITS(21),
    .MULTIPLIER_BITS  (17),
    .WIDTH            (38),
    .NEGATE           (1'b1),
    .OFFSET           (38'd1 << 16)
  ) u_square_product (
    .multiplicand({1'b0, square_q}),
    .multiplier  ({1'b0, mantissa_q}),
    .rows        (product_rows)
  );

  assign newton_rows = {38'(seed_q) << 26, product_rows};

  qrd_engine_csa_tree #(
    .WIDTH  (38),
    .INPUTS (11),
    .OUTPUTS(3)
  ) u_newton_tree (
    .rows_in (newton_rows),
    .rows_out(newton_tree)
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

  assign newton_sum = newton_final[0] + newton_final[1];

  always_ff @(posedge clk) begin
    reciprocal <= newton_sum[35:17];
  end

endmodule
