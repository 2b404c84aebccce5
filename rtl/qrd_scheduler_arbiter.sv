// Round-robin arbiter

module qrd_scheduler_arbiter #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant,
  output logic             grant_valid
);

  localparam int GROUP = 8;
  localparam int GROUPS = (2 * WIDTH + GROUP - 1) / GROUP;

  logic [WIDTH-1:0]        after_last;
  logic [GROUPS*GROUP-1:0] candidate;
  logic [GROUPS*GROUP-1:0] first;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_before;
  logic [WIDTH-1:0]        pick;

  // Requests after the last grant come first, then all requests from the start
  assign candidate = {{(GROUPS * GROUP - 2 * WIDTH){1'b0}}, request, request & after_last};

  // Find the first candidate in two levels, groups of eight and bits within a group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |candidate[GROUP*g +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_before[g] = |(group_any & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP; i++) begin
        logic earlier;
        earlier = group_before[g];
        for (int j = 0; j < i; j++) begin
          earlier = earlier || candidate[GROUP*g + j];
        end
        first[GROUP*g + i] = candidate[GROUP*g + i] && !earlier;
      end
    end
  end

  assign pick = first[WIDTH-1:0] | first[2*WIDTH-1:WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      grant_valid <= 1'b0;
    end else begin
      grant <= pick & {WIDTH{enable}};
      grant_valid <= |request && enable;
    end
  end

  // Move the mask past the registered grant. The caller blocks requests while a
  // grant is registered, so the mask is updated before the next pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant_valid) begin
      for (int i = 0; i < WIDTH; i++) begin
        after_last[i] <= |(grant & ((WIDTH'(1) << i) - WIDTH'(1)));
      end
    end
  end

endmodule
