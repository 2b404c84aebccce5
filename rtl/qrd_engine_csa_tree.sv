// Carry-save adder tree

module qrd_engine_csa_tree #(
  parameter int WIDTH = 32,
  parameter int INPUTS = 9,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  if (INPUTS <= OUTPUTS) begin : g_done
    for (genvar row = 0; row < OUTPUTS; row++) begin : g_row
      if (row < INPUTS) begin : g_used
        assign rows_out[row] = rows_in[row];
      end else begin : g_spare
        assign rows_out[row] = '0;
      end
    end
  end else begin : g_layer
    localparam int GROUPS = INPUTS / 3;
    localparam int NEXT = INPUTS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] rows_next;

    // Reduce each group of three rows to a sum and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign rows_next[2*group] = a ^ b ^ c;
      assign rows_next[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // Pass the rows left over to the next layer
    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign rows_next[row-GROUPS] = rows_in[row];
    end

    qrd_engine_csa_tree #(
      .WIDTH  (WIDTH),
      .INPUTS (NEXT),
      .OUTPUTS(OUTPUTS)
    ) u_next (
      .rows_in (rows_next),
      .rows_out(rows_out)
    );
  end

endmodule
