// Internal cell unit bench

module qrd_internal_cell_tb;

  localparam int MAX_OPS = 16384;

  logic clk = 1'b0;
  logic [195:0] ops [MAX_OPS];
  int op_count;

  logic [31:0] x_pivot;
  logic [31:0] x_target;
  logic [31:0] entry;
  logic [31:0] x_new;
  logic [35:0] s;
  logic [31:0] x_rotated;
  logic [31:0] entry_old;
  logic [35:0] sum_real;
  logic [35:0] sum_imag;
  logic [31:0] entry_new;

  qrd_internal_cell dut (
    .clk      (clk),
    .x_pivot    (x_pivot),
    .x_target   (x_target),
    .entry      (entry),
    .x_new      (x_new),
    .scale_real (20'(signed'(s[17:0]))),
    .scale_imag (20'(signed'(s[35:18]))),
    .vector     (x_rotated),
    .addend_real((36'(signed'(entry_old[15:0])) << 15) | 36'h4000),
    .addend_imag((36'(signed'(entry_old[31:16])) << 15) | 36'h4000),
    .sum_real   (sum_real),
    .sum_imag   (sum_imag),
    .entry_new  (entry_new)
  );

  always #5 clk = ~clk;

  function automatic bit all_hex(input string text);
    for (int position = 0; position < text.len(); position++) begin
      byte character;
      character = text[position];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Read the op file
  string cases;

  initial begin
    int file;
    int status;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/internal_ops.hex";
    end
    file = $fopen(cases, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", cases);
    end
    op_count = 0;
    while (!$feof(file)) begin
      logic [195:0] line;
      string text;
      status = $fscanf(file, "%s\n", text);
      if (status == 1 && text.len() == 49 && all_hex(text)) begin
        status = $sscanf(text, "%h", line);
      end else begin
        status = 0;
      end
      if (status != 1) begin
        $fatal(1, "%s: unreadable line %0d", cases, op_count + 1);
      end
      if (op_count == MAX_OPS) begin
        $fatal(1, "%s: more than %0d ops", cases, MAX_OPS);
      end
      ops[op_count] = line;
      op_count++;
    end
    $fclose(file);
    if (op_count == 0) begin
      $fatal(1, "%s: no ops", cases);
    end
    $display("internal: %0d ops from %s", op_count, cases);
  end

  function automatic logic [195:0] op_at(input int index);
    if (index < 0 || index >= op_count) begin
      return '0;
    end
    return ops[index];
  endfunction

  // Rotate op n in cycle n and update it with its own x' ten cycles later,
  // with the addend rows the engine forms
  logic [31:0] rotated [int];
  int passed;
  int failed;

  initial begin
    passed = 0;
    failed = 0;
    #1;
    for (int cycle = 0; cycle < op_count + 14; cycle++) begin
      logic [195:0] rotate_op;
      logic [195:0] update_op;
      rotate_op = op_at(cycle);
      update_op = op_at(cycle - 10);
      x_pivot = rotate_op[163:132];
      x_target = rotate_op[131:100];
      entry = rotate_op[195:164];
      s = update_op[99:64];
      x_rotated = rotated.exists(cycle - 10) ? rotated[cycle - 10] : 32'd0;
      entry_old = update_op[195:164];
      @(posedge clk);
      #1;
      check(cycle - 2, cycle - 12);
    end
    $display("internal: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "internal cell mismatches");
    end
    $finish;
  end

  // x' is seen three cycles after the rotation starts, R' three after the update
  task automatic check(input int rotate_index, input int update_index);
    logic [195:0] expected;
    if (rotate_index >= 0 && rotate_index < op_count) begin
      expected = ops[rotate_index];
      rotated[rotate_index] = x_new;
      if (x_new != expected[63:32]) begin
        report_failure(rotate_index, $sformatf("x' %h, expected %h", x_new, expected[63:32]));
      end
    end
    if (update_index >= 0 && update_index < op_count) begin
      expected = ops[update_index];
      if (entry_new != expected[31:0]) begin
        report_failure(update_index, $sformatf("R' %h, expected %h", entry_new, expected[31:0]));
      end else begin
        passed++;
      end
    end
  endtask

  task automatic report_failure(input int index, input string text);
    failed++;
    if (failed <= 10) begin
      $display("internal op %0d: %s", index, text);
    end
  endtask

endmodule
