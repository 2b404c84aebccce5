// Han-Carlson prefix adder

module qrd_engine_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Written out as a prefix network, so that mapping cannot fall back to a ripple chain
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] carry;

  always_comb begin
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;

    // Pair each odd bit with the even bit below it
    for (int position = 1; position < WIDTH; position += 2) begin
      group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position-1]);
      group_propagate[position] = group_propagate[position] & group_propagate[position-1];
    end

    // Kogge-Stone over the odd bits, from the top so each step reads the previous level
    for (int distance = 2; distance < WIDTH; distance *= 2) begin
      for (int position = WIDTH - 1; position >= 1; position--) begin
        if ((position % 2 == 1) && (position - distance >= 1)) begin
          group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position-distance]);
          group_propagate[position] = group_propagate[position] & group_propagate[position-distance];
        end
      end
    end

    // Finish the even bits from their odd neighbours
    for (int position = 2; position < WIDTH; position += 2) begin
      group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position-1]);
    end

    carry = {group_generate[WIDTH-2:0], carry_in};
    sum = propagate ^ carry;
  end

endmodule
