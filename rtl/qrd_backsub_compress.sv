// Carry-save compression level

module qrd_backsub_compress #(
  parameter int WIDTH = 35,
  parameter int IN_ROWS = 3,
  parameter int OUT_ROWS = 2 * (IN_ROWS / 3) + IN_ROWS % 3
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  in_rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows
);

  localparam int GROUPS = IN_ROWS / 3;

  // Add each group of three rows into a sum row and a carry row
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = in_rows[3*g];
    assign b = in_rows[3*g+1];
    assign c = in_rows[3*g+2];
    assign out_rows[2*g] = a ^ b ^ c;
    assign out_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
  end

  // Pass the rows left over
  for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
    assign out_rows[2*GROUPS+r] = in_rows[3*GROUPS+r];
  end

endmodule
