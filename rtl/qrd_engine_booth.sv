// Radix-4 Booth partial products

module qrd_engine_booth #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int MULTIPLIER_BITS = 16,
  parameter int WIDTH = 32,
  parameter bit NEGATE = 1'b0,
  parameter logic [WIDTH-1:0] OFFSET = '0
) (
  input  logic [MULTIPLICAND_BITS-1:0]              multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]                multiplier,
  output logic [(MULTIPLIER_BITS+1)/2:0][WIDTH-1:0] rows
);

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;

  // Rows are not sign-extended: each sign bit is inverted and the sum of
  // -2^(sign position) over all rows is added once as a constant
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = OFFSET;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (2 * digit + ROW_BITS - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_correction();
  localparam logic [WIDTH-1:0] CONSTANT_PLUS_ONE = CONSTANT + (WIDTH'(1) << (2 * DIGITS - 2));

  logic [2*DIGITS:0] window;
  logic [ROW_BITS-1:0] single;
  logic [ROW_BITS-1:0] double;
  logic [DIGITS-1:0] negative;

  assign window = {{(2*DIGITS-MULTIPLIER_BITS){multiplier[MULTIPLIER_BITS-1]}}, multiplier, 1'b0};
  assign single = {multiplicand[MULTIPLICAND_BITS-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;
    logic one;
    logic two;
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] row;
    logic [WIDTH-1:0] placed;

    // Encode the digit
    assign bits = window[2*digit+2:2*digit];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] ^ bits[1]) & ~one;
    assign negative[digit] = bits[2] ^ NEGATE;

    // Select the multiple, complement it for a negative digit and flip the sign
    assign selected = ({ROW_BITS{one}} & single) | ({ROW_BITS{two}} & double);
    assign row = selected ^ {~negative[digit], {(ROW_BITS-1){negative[digit]}}};
    assign placed = WIDTH'(row) << (2 * digit);

    // The +1 of the previous digit sits in the zero bits below this row
    if (digit == 0) begin : g_first
      assign rows[digit] = placed;
    end else begin : g_next
      assign rows[digit] = placed | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = negative[DIGITS-1] ? CONSTANT_PLUS_ONE : CONSTANT;

endmodule
