// Context slot registers

module qrd_engine_slot (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        x_write,
  input  logic [3:0]  x_index,
  input  logic [31:0] x_value,
  input  logic        state_write,
  input  logic [35:0] s_in,
  input  logic [23:0] delta_in,
  output logic [31:0] x [1:8],
  output logic [35:0] s,
  output logic [23:0] delta
);

  // x_1 to x_8 after each row, since row 0 reads its samples from the shadow set
  for (genvar index = 1; index <= 8; index++) begin : g_element
    logic gclk;
    logic [31:0] value;

    qrd_clock_gate u_gate (
      .clk    (clk),
      .enable (x_write && (x_index == 4'(index))),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= x_value;
    end

    assign x[index] = value;
  end

  // s and delta of the row just finished
  logic state_gclk;

  qrd_clock_gate u_state_gate (
    .clk    (clk),
    .enable (state_write),
    .scan_en(scan_en),
    .gclk   (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    s <= s_in;
    delta <= delta_in;
  end

endmodule
