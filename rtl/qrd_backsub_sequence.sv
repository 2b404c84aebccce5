// Solve word order

module qrd_backsub_sequence (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,
  output logic [2:0] row,
  output logic [3:0] column,
  output logic       column_first,
  output logic       last_word
);

  // Step through z_0 to z_7 (column 8), then columns 7 down to 1 from the diagonal up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 4'd8;
      row <= 3'd0;
    end else if (advance) begin
      if (column == 4'd8) begin
        if (row == 3'd7) begin
          column <= 4'd7;
          row <= 3'd6;
        end else begin
          row <= row + 3'd1;
        end
      end else if (row != 3'd0) begin
        row <= row - 3'd1;
      end else if (column == 4'd1) begin
        column <= 4'd8;
        row <= 3'd0;
      end else begin
        column <= column - 4'd1;
        row <= 3'(column - 4'd2);
      end
    end
  end

  // Flag the word that completes row column - 1
  assign column_first = !column[3] && row == 3'(column - 4'd1);
  assign last_word = column == 4'd1;

endmodule
