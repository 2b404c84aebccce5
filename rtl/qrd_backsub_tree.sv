// Product row tree

module qrd_backsub_tree #(
  parameter int WIDTH = 35
) (
  input  logic [17:0][WIDTH-1:0] product_rows,
  output logic [2:0][WIDTH-1:0]  partial_rows
);

  logic [11:0][WIDTH-1:0] level1;
  logic [7:0][WIDTH-1:0]  level2;
  logic [5:0][WIDTH-1:0]  level3;
  logic [3:0][WIDTH-1:0]  level4;

  // Reduce 18 rows to 3 in five carry-save levels
  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(18)) u_level1 (
    .in_rows (product_rows),
    .out_rows(level1)
  );

  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(12)) u_level2 (
    .in_rows (level1),
    .out_rows(level2)
  );

  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(8)) u_level3 (
    .in_rows (level2),
    .out_rows(level3)
  );

  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(6)) u_level4 (
    .in_rows (level3),
    .out_rows(level4)
  );

  qrd_backsub_compress #(.WIDTH(WIDTH), .IN_ROWS(4)) u_level5 (
    .in_rows (level4),
    .out_rows(partial_rows)
  );

endmodule
