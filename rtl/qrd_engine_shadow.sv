// Shadow sample set

module qrd_engine_shadow (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [2:0]   beat,
  input  logic [31:0]  data,
  input  logic [5:0]   context_in,
  input  logic         init_in,
  input  logic [1:0]   k_in,
  output logic [215:0] samples,
  output logic [5:0]   context_out,
  output logic         init_out,
  output logic [1:0]   k_out
);

  logic [32:0] last_word;

  // Gate each word on its own beat, so the registers need no hold path
  for (genvar index = 0; index < 6; index++) begin : g_word
    logic gclk;
    logic [31:0] word;

    qrd_clock_gate u_gate (
      .clk    (clk),
      .enable (write && (beat == 3'(index))),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= data;
    end

    assign samples[32*index+31:32*index] = word;
  end

  // The job fields share the last beat with sample 8
  logic last_gclk;

  qrd_clock_gate u_last_gate (
    .clk    (clk),
    .enable (write && (beat == 3'd6)),
    .scan_en(scan_en),
    .gclk   (last_gclk)
  );

  always_ff @(posedge last_gclk) begin
    last_word <= {init_in, k_in, context_in, data[23:0]};
  end

  assign samples[215:192] = last_word[23:0];
  assign context_out = last_word[29:24];
  assign k_out = last_word[31:30];
  assign init_out = last_word[32];

endmodule
