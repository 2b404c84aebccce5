// Product array for the area gate

module qrd_area_array #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int MULTIPLIER_BITS = 16,
  parameter int MULTIPLICAND_USED = MULTIPLICAND_BITS,
  parameter int MULTIPLIER_USED = MULTIPLIER_BITS,
  parameter int PRODUCTS = 1,
  parameter logic [1:0] NEGATE = 2'b00,
  parameter int EXTRA_ROWS = 0,
  parameter int EXTRA_BITS = 1,
  parameter int EXTRA_SHIFT = 0,
  parameter bit EXTRA_SIGNED = 1'b0,
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] OFFSET = '0,
  parameter int OUTPUTS = 2,
  parameter int KEEP_FROM = 0,
  parameter logic [WIDTH-1:0] CORRECTION = '0,
  parameter int ROUND_AT = 0
) (
  input  logic                                                       clk,
  input  logic [PRODUCTS-1:0][MULTIPLICAND_USED-1:0]                 multiplicand,
  input  logic [PRODUCTS-1:0][MULTIPLIER_USED-1:0]                   multiplier,
  input  logic [(EXTRA_ROWS > 0 ? EXTRA_ROWS : 1)-1:0][EXTRA_BITS-1:0] extra,
  output logic [WIDTH-1:ROUND_AT]                                    result
);

  // Register the operands, zero-extended where the engine pads them
  logic [PRODUCTS-1:0][MULTIPLICAND_BITS-1:0] multiplicand_q;
  logic [PRODUCTS-1:0][MULTIPLIER_BITS-1:0] multiplier_q;
  logic [(EXTRA_ROWS > 0 ? EXTRA_ROWS : 1)-1:0][EXTRA_BITS-1:0] extra_q;

  always_ff @(posedge clk) begin
    for (int product = 0; product < PRODUCTS; product++) begin
      multiplicand_q[product] <= MULTIPLICAND_BITS'(multiplicand[product]);
      multiplier_q[product] <= MULTIPLIER_BITS'(multiplier[product]);
    end
    extra_q <= extra;
  end

  // Form the rows, as the engine does
  logic [OUTPUTS-1:0][WIDTH-1:0] rows;
  logic [OUTPUTS-1:0][WIDTH-1:0] rows_q;

  qrd_engine_product #(
    .MULTIPLICAND_BITS(MULTIPLICAND_BITS),
    .MULTIPLIER_BITS  (MULTIPLIER_BITS),
    .PRODUCTS         (PRODUCTS),
    .NEGATE           (NEGATE),
    .EXTRA_ROWS       (EXTRA_ROWS),
    .EXTRA_BITS       (EXTRA_BITS),
    .EXTRA_SHIFT      (EXTRA_SHIFT),
    .EXTRA_SIGNED     (EXTRA_SIGNED),
    .WIDTH            (WIDTH),
    .OFFSET           (OFFSET),
    .OUTPUTS          (OUTPUTS),
    .KEEP_FROM        (KEEP_FROM),
    .CORRECTION       (CORRECTION)
  ) u_product (
    .multiplicand(multiplicand_q),
    .multiplier  (multiplier_q),
    .extra       (extra_q),
    .rows        (rows)
  );

  always_ff @(posedge clk) begin
    rows_q <= rows;
  end

  // Resolve the sum in the next cycle and keep the rounded bits
  logic [1:0][WIDTH-1:0] final_rows;
  logic [WIDTH-1:0] sum;

  qrd_engine_csa_tree #(
    .WIDTH  (WIDTH),
    .INPUTS (OUTPUTS),
    .OUTPUTS(2)
  ) u_final (
    .rows_in (rows_q),
    .rows_out(final_rows)
  );

  qrd_engine_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (final_rows[0]),
    .b       (final_rows[1]),
    .carry_in(1'b0),
    .sum     (sum)
  );

  always_ff @(posedge clk) begin
    result <= sum[WIDTH-1:ROUND_AT];
  end

endmodule
