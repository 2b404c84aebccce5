`timescale 1ns/1ps

// Behavioral 512x32 SRAM, one read-write and one read port

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

  parameter DELAY = 3;
  parameter HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [8:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [8:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] memory [0:511];

  reg select0;
  reg write0;
  reg [3:0] mask0;
  reg [8:0] address0;
  reg [31:0] data0;
  reg select1;
  reg [8:0] address1;
  reg [31:0] merged;
  integer lane;

  // Register port 0
  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #(HOLD) 32'bx;
  end

  // Register port 1
  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
    dout1 <= #(HOLD) 32'bx;
  end

  // Write on the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      merged = memory[address0];
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (mask0[lane]) begin
          merged[lane*8 +: 8] = data0[lane*8 +: 8];
        end
      end
      memory[address0] <= merged;
    end
  end

  // Read port 0 after the falling edge
  always @(negedge clk0) begin
    if (select0 && !write0) begin
      dout0 <= #(DELAY) memory[address0];
    end
  end

  // Read port 1 after the falling edge
  // A write of the same address in the same cycle leaves the bit lines undefined, so
  // the read returns X instead of either the old or the new word.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1) begin
        dout1 <= #(DELAY) 32'bx;
      end else begin
        dout1 <= #(DELAY) memory[address1];
      end
    end
  end

endmodule
