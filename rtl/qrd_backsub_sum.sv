// Accumulator sum

module qrd_backsub_sum #(
  parameter int WIDTH = 35
) (
  input  logic [2:0][WIDTH-1:0] partial_rows,
  input  logic [WIDTH-1:0]      acc,
  output logic [WIDTH-1:0]      sum
);

  logic [3:0][WIDTH-1:0] rows;
  logic [2:0][WIDTH-1:0] level1;
  logic [1:0][WIDTH-1:0] level2;

  assign rows = {acc, partial_rows};

  // Reduce to two rows, then add once
  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(4)) u_level1 (
    .in_rows (rows),
    .out_rows(level1)
  );

  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(3)) u_level2 (
    .in_rows (level1),
    .out_rows(level2)
  );

  assign sum = level2[0] + level2[1];

endmodule
