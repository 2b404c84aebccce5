// Back-substitution and weight stream

module qrd_backsub
  import qrd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Solves
  input  logic        solve_valid,
  input  logic [5:0]  solve_context,
  output logic        solve_ready,
  output logic        solve_release,

  // Readout
  output logic        readout_valid,
  output logic [1:0]  readout_bank,
  output logic [8:0]  readout_addr,
  input  logic        readout_data_valid,
  input  logic [31:0] readout_data,

  // Weight stream
  output logic [31:0] m_axis_wgt_tdata,
  output logic [8:0]  m_axis_wgt_tuser,
  output logic        m_axis_wgt_tvalid,
  output logic        m_axis_wgt_tlast,
  input  logic        m_axis_wgt_tready
);

  localparam int ACC_BITS = 35;
  localparam int FRACTION = 13;
  localparam int DIGITS = 8;
  localparam int PRODUCT_ROWS = 2 * DIGITS + 2;

  // A row's sum is in its accumulator two cycles after its last word reaches the
  // response register, so the first word that uses its weight is requested three
  // cycles after that word.
  localparam logic [1:0] WEIGHT_SPACING = 2'd2;

  // z words pass the multiplier with a weight of -1, which adds z << 13 on the
  // same path as the products.
  localparam logic [31:0] Z_WEIGHT = {16'h0000, 16'hE000};

  // Accumulators start at one half so that the final shift rounds
  localparam logic [ACC_BITS-1:0] ROUND_HALF = ACC_BITS'(1) << (FRACTION - 1);

  // Request side
  logic       accept;
  logic       request_active;
  logic [5:0] request_context;
  logic [8:0] request_base;
  logic [2:0] request_row;
  logic [3:0] request_column;
  logic       request_column_first;
  logic       request_last;
  logic [1:0] spacing;
  logic       issue;
  logic [5:0] offset;
  logic       readout_last;

  // Hand-over to the output buffer
  logic [1:0] held;
  logic       done;
  logic       copy;
  logic [5:0] compute_context;

  // Receive side
  logic [2:0]  receive_row;
  logic [3:0]  receive_column;
  logic        receive_column_first;
  logic        receive_last;
  logic        weight_load;
  logic [31:0] weight_next;
  logic [23:0] digits_re;
  logic [23:0] digits_im;

  // Response register
  logic        a_valid;
  logic [31:0] a_data;
  logic [2:0]  a_row;
  logic        a_z;
  logic        a_last;

  // Product rows
  logic [PRODUCT_ROWS-1:0][ACC_BITS-1:0] rows_re;
  logic [PRODUCT_ROWS-1:0][ACC_BITS-1:0] rows_im;
  logic [2:0][ACC_BITS-1:0]              partial_re;
  logic [2:0][ACC_BITS-1:0]              partial_im;

  // Accumulate stage
  logic                     b_valid;
  logic [2:0]               b_row;
  logic                     b_last;
  logic [2:0][ACC_BITS-1:0] b_partial_re;
  logic [2:0][ACC_BITS-1:0] b_partial_im;
  logic [ACC_BITS-1:0]      b_acc_re;
  logic [ACC_BITS-1:0]      b_acc_im;
  logic [ACC_BITS-1:0]      acc_next_re;
  logic [ACC_BITS-1:0]      acc_next_im;

  logic [ROWS-1:0][ACC_BITS-1:0] acc_re;
  logic [ROWS-1:0][ACC_BITS-1:0] acc_im;

  // Output buffer
  logic [ROWS-1:0][31:0] out_weight;
  logic [2:0]            out_index;
  logic [5:0]            out_context;

  // Gated clocks
  logic a_clk;
  logic weight_clk;
  logic b_clk;
  logic out_clk;

  // Round and saturate a finished row
  function automatic logic [15:0] saturate(input logic [ACC_BITS-1:0] value);
    if (value[ACC_BITS-1:FRACTION+15] == '0 || value[ACC_BITS-1:FRACTION+15] == '1) begin
      return value[FRACTION+15:FRACTION];
    end
    return value[ACC_BITS-1] ? 16'h8000 : 16'h7fff;
  endfunction

  // Recode a weight into radix-4 Booth digits, {two, one, negative} per digit
  function automatic logic [23:0] booth(input logic [15:0] value);
    logic [16:0] padded;
    logic [2:0]  triple;
    logic [7:0]  two;
    logic [7:0]  one;
    logic [7:0]  negative;
    padded = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      triple = padded[2*k+:3];
      negative[k] = triple[2];
      one[k] = triple[1] ^ triple[0];
      two[k] = triple == 3'b100 || triple == 3'b011;
    end
    return {two, one, negative};
  endfunction

  // Form one partial product row. A negated row takes its +1 in a separate row.
  function automatic logic [ACC_BITS-1:0] booth_row(input logic [15:0] value, input logic two, input logic one,
                                                    input logic negate);
    logic [ACC_BITS-1:0] magnitude;
    if (one) begin
      magnitude = ACC_BITS'($signed(value));
    end else if (two) begin
      magnitude = ACC_BITS'($signed(value)) << 1;
    end else begin
      magnitude = '0;
    end
    return negate ? ~magnitude : magnitude;
  endfunction

  // Accept a solve once the accumulators are sure to be free for its z words
  assign solve_ready = !request_active && (held == 2'd0 || (held == 2'd1 && !m_axis_wgt_tvalid));
  assign accept = solve_valid && solve_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
    end else if (accept) begin
      request_active <= 1'b1;
    end else if (issue && request_last) begin
      request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_context <= solve_context;
      request_base <= 9'(solve_context[5:2]) * 9'(CONTEXT_WORDS);
    end
  end

  // Order the reads
  qrd_backsub_sequence u_request_sequence (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (issue),
    .row         (request_row),
    .column      (request_column),
    .column_first(request_column_first),
    .last_word   (request_last)
  );

  // Hold a column's first word until the weight it needs is rounded
  assign issue = request_active && !(request_column_first && request_column != 4'd7 && spacing != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 2'd0;
    end else if (issue && request_column_first) begin
      spacing <= WEIGHT_SPACING;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // Issue the read
  assign offset = row_start(request_row) + 6'(request_column) - 6'(request_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
      solve_release <= 1'b0;
    end else begin
      readout_valid <= issue;
      readout_last <= issue && request_last;
      solve_release <= readout_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      readout_addr <= request_base + 9'(offset);
    end
  end

  assign readout_bank = request_context[1:0];

  // Track the words coming back
  qrd_backsub_sequence u_receive_sequence (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (readout_data_valid),
    .row         (receive_row),
    .column      (receive_column),
    .column_first(receive_column_first),
    .last_word   (receive_last)
  );

  // Register the response
  qrd_clock_gate u_a_gate (
    .clk    (clk),
    .enable (readout_data_valid),
    .scan_en(scan_en),
    .gclk   (a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= readout_data_valid;
    end
  end

  always_ff @(posedge a_clk) begin
    a_data <= readout_data;
    a_row <= receive_row;
    a_z <= receive_column[3];
    a_last <= receive_last;
  end

  // Pick the column's weight as its first word arrives. Column 7 uses z_7,
  // which is in the response register at that moment.
  assign weight_load = readout_data_valid && (receive_column_first || (receive_column[3] && receive_row == 3'd0));

  always_comb begin
    if (receive_column[3]) begin
      weight_next = Z_WEIGHT;
    end else if (receive_column == 4'd7) begin
      weight_next = a_data;
    end else begin
      weight_next = {saturate(acc_im[receive_column[2:0]]), saturate(acc_re[receive_column[2:0]])};
    end
  end

  qrd_clock_gate u_weight_gate (
    .clk    (clk),
    .enable (weight_load),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    digits_re <= booth(weight_next[15:0]);
    digits_im <= booth(weight_next[31:16]);
  end

  // Form the rows of acc - R w. The real part subtracts R_re w_re and adds
  // R_im w_im, the imaginary part subtracts R_re w_im and R_im w_re.
  always_comb begin
    logic [15:0] r_re;
    logic [15:0] r_im;
    logic [ACC_BITS-1:0] correction_re [2];
    logic [ACC_BITS-1:0] correction_im [2];
    logic negate;
    r_re = a_data[15:0];
    r_im = a_data[31:16];
    correction_re[0] = '0;
    correction_re[1] = '0;
    correction_im[0] = '0;
    correction_im[1] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      negate = !digits_re[k];
      rows_re[2*k] = booth_row(r_re, digits_re[16+k], digits_re[8+k], negate) << (2 * k);
      correction_re[0][2*k] = negate;
      negate = digits_im[k];
      rows_re[2*k+1] = booth_row(r_im, digits_im[16+k], digits_im[8+k], negate) << (2 * k);
      correction_re[1][2*k] = negate;
      negate = !digits_im[k];
      rows_im[2*k] = booth_row(r_re, digits_im[16+k], digits_im[8+k], negate) << (2 * k);
      correction_im[0][2*k] = negate;
      negate = !digits_re[k];
      rows_im[2*k+1] = booth_row(r_im, digits_re[16+k], digits_re[8+k], negate) << (2 * k);
      correction_im[1][2*k] = negate;
    end
    rows_re[2*DIGITS] = correction_re[0];
    rows_re[2*DIGITS+1] = correction_re[1];
    rows_im[2*DIGITS] = correction_im[0];
    rows_im[2*DIGITS+1] = correction_im[1];
  end

  // Compress each part to three rows
  qrd_backsub_tree u_tree_re (
    .product_rows(rows_re),
    .partial_rows(partial_re)
  );

  qrd_backsub_tree u_tree_im (
    .product_rows(rows_im),
    .partial_rows(partial_im)
  );

  // Register the partial rows and read the accumulator a cycle early. Two words
  // of one row are at least two cycles apart in the read order, so the value
  // read here is never stale.
  qrd_clock_gate u_b_gate (
    .clk    (clk),
    .enable (a_valid),
    .scan_en(scan_en),
    .gclk   (b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge b_clk) begin
    b_row <= a_row;
    b_last <= a_last;
    b_partial_re <= partial_re;
    b_partial_im <= partial_im;
    b_acc_re <= a_z ? ROUND_HALF : acc_re[a_row];
    b_acc_im <= a_z ? ROUND_HALF : acc_im[a_row];
  end

  // Accumulate
  qrd_backsub_sum u_sum_re (
    .partial_rows(b_partial_re),
    .acc         (b_acc_re),
    .sum         (acc_next_re)
  );

  qrd_backsub_sum u_sum_im (
    .partial_rows(b_partial_im),
    .acc         (b_acc_im),
    .sum         (acc_next_im)
  );

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic                acc_clk;
    logic [ACC_BITS-1:0] row_re;
    logic [ACC_BITS-1:0] row_im;

    qrd_clock_gate u_acc_gate (
      .clk    (clk),
      .enable (b_valid && b_row == 3'(i)),
      .scan_en(scan_en),
      .gclk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      row_re <= acc_next_re;
      row_im <= acc_next_im;
    end

    assign acc_re[i] = row_re;
    assign acc_im[i] = row_im;
  end

  // Count solves between acceptance and the copy to the output buffer
  assign copy = done && !m_axis_wgt_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
      done <= 1'b0;
    end else begin
      held <= held + 2'(accept) - 2'(copy);
      done <= (done && !copy) || (b_valid && b_last);
    end
  end

  always_ff @(posedge clk) begin
    if (issue && request_last) begin
      compute_context <= request_context;
    end
  end

  // Shift the weights out, w_0 first
  qrd_clock_gate u_out_gate (
    .clk    (clk),
    .enable (copy || (m_axis_wgt_tvalid && m_axis_wgt_tready)),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (copy) begin
      for (int i = 0; i < ROWS; i++) begin
        out_weight[i] <= {saturate(acc_im[i]), saturate(acc_re[i])};
      end
    end else begin
      out_weight <= {out_weight[ROWS-1], out_weight[ROWS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_wgt_tvalid <= 1'b0;
      out_index <= 3'd0;
      out_context <= 6'd0;
    end else if (copy) begin
      m_axis_wgt_tvalid <= 1'b1;
      out_index <= 3'd0;
      out_context <= compute_context;
    end else if (m_axis_wgt_tvalid && m_axis_wgt_tready) begin
      m_axis_wgt_tvalid <= out_index != 3'd7;
      out_index <= out_index + 3'd1;
    end
  end

  assign m_axis_wgt_tdata = out_weight[0];
  assign m_axis_wgt_tuser = {out_index, out_context};
  assign m_axis_wgt_tlast = out_index == 3'd7;

endmodule
