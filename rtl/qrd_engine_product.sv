// Booth products in carry-save form

module qrd_engine_product #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int MULTIPLIER_BITS = 16,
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
  parameter logic [WIDTH-1:0] CORRECTION = '0
) (
  input  logic [PRODUCTS-1:0][MULTIPLICAND_BITS-1:0]                 multiplicand,
  input  logic [PRODUCTS-1:0][MULTIPLIER_BITS-1:0]                   multiplier,
  input  logic [(EXTRA_ROWS > 0 ? EXTRA_ROWS : 1)-1:0][EXTRA_BITS-1:0] extra,
  output logic [OUTPUTS-1:0][WIDTH-1:0]                              rows
);

  // The rows and the tree stay in one module, so that the constant bits of the
  // Booth rows are visible to synthesis even when this module is kept as a block
  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;
  localparam int CONSTANT_ROW = PRODUCTS * DIGITS;
  localparam int INPUTS = CONSTANT_ROW + 1 + EXTRA_ROWS;

  // Rows are not sign-extended: each sign bit is inverted and the sum of
  // -2^(sign position) over all rows goes into the constant row
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = OFFSET;
    for (int product = 0; product < PRODUCTS; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (2 * digit + ROW_BITS - 1));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] KEEP_MASK = ~((WIDTH'(1) << KEEP_FROM) - WIDTH'(1));
  localparam logic [WIDTH-1:0] CONSTANT = KEEP_FROM > 0 ? (sign_correction() & KEEP_MASK) + (CORRECTION & KEEP_MASK) : sign_correction();
  localparam logic [WIDTH-1:0] LAST_ONE = WIDTH'(1) << (2 * DIGITS - 2);

  function automatic int rows_after(input int layers);
    int count;
    count = INPUTS;
    for (int layer = 0; layer < layers; layer++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int layers;
    layers = 0;
    while (rows_after(layers) > OUTPUTS) begin
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();

  logic [INPUTS-1:0][WIDTH-1:0] booth_rows;
  logic [INPUTS-1:0][WIDTH-1:0] kept_rows;
  logic [PRODUCTS-1:0][DIGITS-1:0] negative;

  // Radix-4 Booth rows of each product
  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [2*DIGITS:0] window;
    logic [ROW_BITS-1:0] single;
    logic [ROW_BITS-1:0] double;

    assign window = {{(2*DIGITS-MULTIPLIER_BITS){multiplier[product][MULTIPLIER_BITS-1]}}, multiplier[product], 1'b0};
    assign single = {multiplicand[product][MULTIPLICAND_BITS-1], multiplicand[product]};
    assign double = {multiplicand[product], 1'b0};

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
      assign negative[product][digit] = bits[2] ^ NEGATE[product];

      // Select the multiple, complement it for a negative digit and flip the sign
      assign selected = ({ROW_BITS{one}} & single) | ({ROW_BITS{two}} & double);
      assign row = selected ^ {~negative[product][digit], {(ROW_BITS-1){negative[product][digit]}}};
      assign placed = WIDTH'(row) << (2 * digit);

      // The +1 of the previous digit sits in the zero bits below this row
      if (digit == 0) begin : g_first
        assign booth_rows[product*DIGITS+digit] = placed;
      end else begin : g_next
        assign booth_rows[product*DIGITS+digit] = placed | (WIDTH'(negative[product][digit-1]) << (2 * digit - 2));
      end
    end
  end

  // The constant row holds the +1 of each last digit
  if (PRODUCTS == 1) begin : g_one_last
    assign booth_rows[CONSTANT_ROW] = negative[0][DIGITS-1] ? CONSTANT + LAST_ONE : CONSTANT;
  end else begin : g_two_last
    logic [1:0] last_count;
    assign last_count = 2'(negative[0][DIGITS-1]) + 2'(negative[1][DIGITS-1]);
    assign booth_rows[CONSTANT_ROW] = CONSTANT + (WIDTH'(last_count) << (2 * DIGITS - 2));
  end

  for (genvar index = 0; index < EXTRA_ROWS; index++) begin : g_extra
    if (EXTRA_SIGNED) begin : g_signed
      assign booth_rows[CONSTANT_ROW+1+index] = WIDTH'(signed'(extra[index])) << EXTRA_SHIFT;
    end else begin : g_unsigned
      assign booth_rows[CONSTANT_ROW+1+index] = WIDTH'(extra[index]) << EXTRA_SHIFT;
    end
  end

  // A truncated product drops every bit below column KEEP_FROM, and its
  // constant row carries the mean of the dropped bits instead
  if (KEEP_FROM > 0) begin : g_truncated
    for (genvar index = 0; index < INPUTS; index++) begin : g_keep
      assign kept_rows[index] = booth_rows[index] & KEEP_MASK;
    end
  end else begin : g_exact
    assign kept_rows = booth_rows;
  end

  // Carry-save tree of 3:2 layers
  for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_level
    localparam int COUNT = rows_after(layer);
    logic [WIDTH-1:0] level [COUNT];

    if (layer == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign level[index] = kept_rows[index];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(layer - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[layer-1].level[3*group];
        assign b = g_level[layer-1].level[3*group+1];
        assign c = g_level[layer-1].level[3*group+2];
        assign level[2*group] = a ^ b ^ c;
        assign level[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign level[index-GROUPS] = g_level[layer-1].level[index];
      end
    end
  end

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_output
    if (index < rows_after(LAYERS)) begin : g_used
      assign rows[index] = g_level[LAYERS].level[index];
    end else begin : g_spare
      assign rows[index] = '0;
    end
  end

endmodule
