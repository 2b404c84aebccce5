// Bank crossbar

module qrd_xbar
  import qrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Engine slots
  output logic [ENGINES-1:0][1:0]   slot_bank,
  output logic [ENGINES-1:0]        slot_valid,

  // Engine north ports, banks 0 and 1
  input  logic [ENGINES-1:0]        north_rd_valid,
  input  logic [ENGINES-1:0]        north_rd_bank,
  input  logic [ENGINES-1:0][8:0]   north_rd_addr,
  input  logic [ENGINES-1:0]        north_wr_valid,
  input  logic [ENGINES-1:0]        north_wr_bank,
  input  logic [ENGINES-1:0][8:0]   north_wr_addr,
  input  logic [ENGINES-1:0][31:0]  north_wr_data,
  output logic [ENGINES-1:0][31:0]  north_rd_data,

  // Engine south ports, banks 2 and 3
  input  logic [ENGINES-1:0]        south_rd_valid,
  input  logic [ENGINES-1:0]        south_rd_bank,
  input  logic [ENGINES-1:0][8:0]   south_rd_addr,
  input  logic [ENGINES-1:0]        south_wr_valid,
  input  logic [ENGINES-1:0]        south_wr_bank,
  input  logic [ENGINES-1:0][8:0]   south_wr_addr,
  input  logic [ENGINES-1:0][31:0]  south_wr_data,
  output logic [ENGINES-1:0][31:0]  south_rd_data,

  // Readout
  input  logic                      readout_valid,
  input  logic [1:0]                readout_bank,
  input  logic [8:0]                readout_addr,
  output logic                      readout_data_valid,
  output logic [31:0]               readout_data,

  // Factor banks
  output logic [BANKS-1:0]          bank_wr_en,
  output logic [BANKS-1:0][8:0]     bank_wr_addr,
  output logic [BANKS-1:0][31:0]    bank_wr_data,
  output logic [BANKS-1:0]          bank_rd_en,
  output logic [BANKS-1:0][8:0]     bank_rd_addr,
  input  logic [BANKS-1:0][31:0]    bank_rd_data
);

  // The readout request enters in cycle T-3 of the request cycle T it steals,
  // which is the last cycle that can still drop the owner's slot_valid.
  localparam int STEAL_STAGES = 3;
  localparam int CAPTURE_STAGE = STEAL_STAGES + 4;

  logic [1:0] slot_count;

  logic [ENGINES-1:0]       north_rd_valid_q;
  logic [ENGINES-1:0]       north_rd_bank_q;
  logic [ENGINES-1:0][8:0]  north_rd_addr_q;
  logic [ENGINES-1:0]       north_wr_valid_q;
  logic [ENGINES-1:0]       north_wr_bank_q;
  logic [ENGINES-1:0][8:0]  north_wr_addr_q;
  logic [ENGINES-1:0][31:0] north_wr_data_q;
  logic [ENGINES-1:0]       south_rd_valid_q;
  logic [ENGINES-1:0]       south_rd_bank_q;
  logic [ENGINES-1:0][8:0]  south_rd_addr_q;
  logic [ENGINES-1:0]       south_wr_valid_q;
  logic [ENGINES-1:0]       south_wr_bank_q;
  logic [ENGINES-1:0][8:0]  south_wr_addr_q;
  logic [ENGINES-1:0][31:0] south_wr_data_q;

  logic [CAPTURE_STAGE:1]      readout_valid_line;
  logic [CAPTURE_STAGE:1][1:0] readout_bank_line;
  logic [STEAL_STAGES+1:1][8:0] readout_addr_line;

  logic [BANKS-1:0]       latch_valid;
  logic [BANKS-1:0]       capture_valid;
  logic [BANKS-1:0][31:0] capture_data;

  // Rotate slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // Announce slots two cycles ahead
  for (genvar e = 0; e < ENGINES; e++) begin : g_slot
    logic [1:0] next_bank;

    assign next_bank = slot_count + 2'd3 + 2'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_bank[e] <= 2'd0;
        slot_valid[e] <= 1'b0;
      end else begin
        slot_bank[e] <= next_bank;
        slot_valid[e] <= !(readout_valid && readout_bank == next_bank);
      end
    end
  end

  // Delay the readout request to its stolen cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid_line <= '0;
    end else begin
      readout_valid_line <= {readout_valid_line[CAPTURE_STAGE-1:1], readout_valid};
    end
  end

  always_ff @(posedge clk) begin
    readout_bank_line <= {readout_bank_line[CAPTURE_STAGE-1:1], readout_bank};
    readout_addr_line <= {readout_addr_line[STEAL_STAGES:1], readout_addr};
  end

  // Register engine requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_rd_valid_q <= '0;
      north_wr_valid_q <= '0;
      south_rd_valid_q <= '0;
      south_wr_valid_q <= '0;
    end else begin
      north_rd_valid_q <= north_rd_valid;
      north_wr_valid_q <= north_wr_valid;
      south_rd_valid_q <= south_rd_valid;
      south_wr_valid_q <= south_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_rd_bank_q <= north_rd_bank;
    north_rd_addr_q <= north_rd_addr;
    north_wr_bank_q <= north_wr_bank;
    north_wr_addr_q <= north_wr_addr;
    north_wr_data_q <= north_wr_data;
    south_rd_bank_q <= south_rd_bank;
    south_rd_addr_q <= south_rd_addr;
    south_wr_bank_q <= south_wr_bank;
    south_wr_addr_q <= south_wr_addr;
    south_wr_data_q <= south_wr_data;
  end

  // Bank stages
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]  owner;
    logic        port_rd_valid;
    logic        port_rd_bank;
    logic [8:0]  port_rd_addr;
    logic        port_wr_valid;
    logic        port_wr_bank;
    logic [8:0]  port_wr_addr;
    logic [31:0] port_wr_data;
    logic        steal;

    // Find the owner of the request cycle one cycle back
    assign owner = 2'(b) - slot_count + 2'd1;

    if (b < 2) begin : g_north
      assign port_rd_valid = north_rd_valid_q[owner];
      assign port_rd_bank = north_rd_bank_q[owner];
      assign port_rd_addr = north_rd_addr_q[owner];
      assign port_wr_valid = north_wr_valid_q[owner];
      assign port_wr_bank = north_wr_bank_q[owner];
      assign port_wr_addr = north_wr_addr_q[owner];
      assign port_wr_data = north_wr_data_q[owner];
    end else begin : g_south
      assign port_rd_valid = south_rd_valid_q[owner];
      assign port_rd_bank = south_rd_bank_q[owner];
      assign port_rd_addr = south_rd_addr_q[owner];
      assign port_wr_valid = south_wr_valid_q[owner];
      assign port_wr_bank = south_wr_bank_q[owner];
      assign port_wr_addr = south_wr_addr_q[owner];
      assign port_wr_data = south_wr_data_q[owner];
    end

    assign steal = readout_valid_line[STEAL_STAGES+1] && readout_bank_line[STEAL_STAGES+1] == 2'(b);

    // Load the bank address registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_rd_en[b] <= 1'b0;
        bank_wr_en[b] <= 1'b0;
        latch_valid[b] <= 1'b0;
        capture_valid[b] <= 1'b0;
      end else begin
        bank_rd_en[b] <= steal || (port_rd_valid && port_rd_bank == 1'(b % 2));
        bank_wr_en[b] <= port_wr_valid && port_wr_bank == 1'(b % 2);
        latch_valid[b] <= bank_rd_en[b];
        capture_valid[b] <= latch_valid[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_rd_addr[b] <= steal ? readout_addr_line[STEAL_STAGES+1] : port_rd_addr;
      bank_wr_addr[b] <= port_wr_addr;
      bank_wr_data[b] <= port_wr_data;
    end

    // Capture read data on every edge to keep the half-cycle path short
    always_ff @(posedge clk) begin
      capture_data[b] <= bank_rd_data[b];
    end
  end

  // Return read data to the requesting engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic [1:0] source;

    assign source = slot_count + 2'(e);

    always_ff @(posedge clk) begin
      if (!source[1] && capture_valid[source]) begin
        north_rd_data[e] <= capture_data[source];
      end
      if (source[1] && capture_valid[source]) begin
        south_rd_data[e] <= capture_data[source];
      end
    end
  end

  // Return readout data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_data_valid <= 1'b0;
    end else begin
      readout_data_valid <= readout_valid_line[CAPTURE_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (readout_valid_line[CAPTURE_STAGE]) begin
      readout_data <= capture_data[readout_bank_line[CAPTURE_STAGE]];
    end
  end

endmodule
