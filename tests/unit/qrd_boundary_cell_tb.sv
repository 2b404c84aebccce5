// Boundary cell unit bench

module qrd_boundary_cell_tb;

  localparam int MAX_OPS = 8192;

  logic clk = 1'b0;
  logic [231:0] ops [MAX_OPS];
  int op_count;

  logic [31:0] x;
  logic [31:0] d;
  logic [1:0]  k;
  logic [23:0] delta;
  logic [23:0] delta_late;
  logic [31:0] d_new;
  logic [18:0] gain;
  logic [35:0] rounding;
  logic [35:0] product_real;
  logic [35:0] product_imag;
  logic [35:0] s;
  logic [23:0] delta_next;
  logic [31:0] x_late;
  logic [31:0] unused_x_new;
  logic [31:0] unused_entry_new;

  qrd_boundary_cell dut (
    .clk         (clk),
    .x           (x),
    .d           (d),
    .k           (k),
    .delta       (delta),
    .delta_late  (delta_late),
    .d_new       (d_new),
    .gain        (gain),
    .rounding    (rounding),
    .product_real(product_real),
    .product_imag(product_imag),
    .s           (s),
    .delta_next  (delta_next)
  );

  // g conj(x_i) is formed in the update half of an internal cell, as in the engine
  qrd_internal_cell u_product (
    .clk        (clk),
    .x_pivot    (32'd0),
    .x_target   (32'd0),
    .entry      (32'd0),
    .x_new      (unused_x_new),
    .scale_real (20'd0),
    .scale_imag ({1'b0, gain}),
    .vector     (x_late),
    .addend_real(rounding),
    .addend_imag(rounding),
    .sum_real   (product_real),
    .sum_imag   (product_imag),
    .entry_new  (unused_entry_new)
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
      cases = "tests/cases/boundary_ops.hex";
    end
    file = $fopen(cases, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", cases);
    end
    op_count = 0;
    while (!$feof(file)) begin
      logic [231:0] line;
      string text;
      status = $fscanf(file, "%s\n", text);
      if (status == 1 && text.len() == 58 && all_hex(text)) begin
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
    $display("boundary: %0d ops from %s", op_count, cases);
  end

  function automatic logic [231:0] op_at(input int index);
    if (index < 0 || index >= op_count) begin
      return '0;
    end
    return ops[index];
  endfunction

  // Drive op n's x in cycle n, its d in n + 2, its late delta in n + 8 and
  // its x again in n + 10 for the product
  int passed;
  int failed;

  initial begin
    passed = 0;
    failed = 0;
    #1;
    for (int cycle = 0; cycle < op_count + 14; cycle++) begin
      logic [231:0] first;
      logic [231:0] second;
      logic [231:0] late;
      first = op_at(cycle);
      second = op_at(cycle - 2);
      late = op_at(cycle - 8);
      x = first[175:144];
      d = second[231:200];
      delta = second[199:176];
      k = 2'(second[143:140] - 4'd4);
      delta_late = late[199:176];
      x_late = op_at(cycle - 10) >> 144;
      @(posedge clk);
      #1;
      check(cycle - 4, cycle - 11);
      check_inside(cycle - 4, cycle - 7, cycle - 9);
    end
    $display("boundary: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "boundary cell mismatches");
    end
    $finish;
  end

  // d' is seen three cycles after d, s and delta ten cycles after d
  task automatic check(input int d_index, input int s_index);
    logic [231:0] expected;
    if (d_index >= 0 && d_index < op_count) begin
      expected = ops[d_index];
      if (d_new != expected[139:108]) begin
        report_failure(d_index, $sformatf("d' %h, expected %h", d_new, expected[139:108]));
      end
    end
    if (s_index >= 0 && s_index < op_count) begin
      expected = ops[s_index];
      if (s != expected[107:72] || delta_next != expected[71:48]) begin
        report_failure(s_index, $sformatf("s %h delta %h, expected s %h delta %h", s, delta_next, expected[107:72], expected[71:48]));
      end else begin
        passed++;
      end
    end
  endtask

  // lz with d', r from qrd_recip six cycles after d and g two cycles later
  task automatic check_inside(input int lz_index, input int r_index, input int g_index);
    logic [231:0] expected;
    if (lz_index >= 0 && lz_index < op_count) begin
      expected = ops[lz_index];
      if (8'(dut.shift_pipe[3]) != expected[47:40]) begin
        report_failure(lz_index, $sformatf("lz %0d, expected %0d", dut.shift_pipe[3], expected[47:40]));
      end
    end
    if (r_index >= 0 && r_index < op_count) begin
      expected = ops[r_index];
      if (20'(dut.reciprocal) != expected[39:20]) begin
        report_failure(r_index, $sformatf("r %h, expected %h", dut.reciprocal, expected[39:20]));
      end
    end
    if (g_index >= 0 && g_index < op_count) begin
      expected = ops[g_index];
      if (20'(gain) != expected[19:0]) begin
        report_failure(g_index, $sformatf("g %h, expected %h", gain, expected[19:0]));
      end
    end
  endtask

  task automatic report_failure(input int index, input string text);
    failed++;
    if (failed <= 10) begin
      $display("boundary op %0d: %s", index, text);
    end
  endtask

endmodule
