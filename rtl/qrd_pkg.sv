// grinnell-qrd package

package qrd_pkg;

  // Engine sizing, 3 to 6
  localparam int CONTEXTS_IN_FLIGHT = 4;

  // Contexts and banks
  localparam int CONTEXTS = 40;
  localparam int BANKS = 4;
  localparam int ENGINES = 4;
  localparam int CONTEXT_WORDS = 44;
  localparam int ROWS = 8;
  localparam int SAMPLES = 9;
  localparam int SLOT_WORDS = 7;

  // Timeline
  localparam int READ_LATENCY = 6;
  localparam int WRITE_OFFSET = 20;
  localparam int BOUNDARY_BUDGET = 12;

  // Number formats
  localparam int SAMPLE_BITS = 12;
  localparam int X_BITS = 16;
  localparam int R_BITS = 16;
  localparam int D_BITS = 32;
  localparam int DELTA_BITS = 24;
  localparam int S_BITS = 18;
  localparam int RECIP_BITS = 19;

  // Init and reset values
  localparam logic [31:0] D_INIT = 32'h0004_0000;
  localparam logic [23:0] DELTA_ONE = 24'h80_0000;
  localparam logic [2:0] K_RESET = 3'd4;

  // Packet codes
  localparam logic [7:0] CODE_SNAPSHOT = 8'h01;
  localparam logic [7:0] CODE_CONFIGURE = 8'h02;
  localparam logic [7:0] CODE_SOLVE = 8'h03;
  localparam logic [7:0] CODE_END_OF_FRAME = 8'h04;

  // Row start words
  function automatic logic [5:0] row_start(input logic [2:0] row);
    case (row)
      3'd0: return 6'd0;
      3'd1: return 6'd9;
      3'd2: return 6'd17;
      3'd3: return 6'd24;
      3'd4: return 6'd30;
      3'd5: return 6'd35;
      3'd6: return 6'd39;
      default: return 6'd42;
    endcase
  endfunction

endpackage
