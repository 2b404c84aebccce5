`timescale 1ns/1ps

// Engine reset bypass bench

module reset_bypass_engine_tb;

  localparam real PERIOD_NS = 12.12;
  localparam int RESET_CYCLES = 4;
  localparam int CONTEXT_WORDS = 44;
  localparam int SLOT_WORDS = 7;
  localparam int READ_LATENCY = 6;
  localparam int BUDGET_CYCLES = 1000;
  localparam int JOB_WORDS = 2 + SLOT_WORDS + 2 * CONTEXT_WORDS;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic disp_valid = 1'b0;
  logic [2:0] disp_beat = '0;
  logic [31:0] disp_data = '0;
  logic [5:0] disp_context = '0;
  logic disp_init = 1'b0;
  logic [1:0] disp_k = '0;
  logic [1:0] slot_bank = '0;
  logic [31:0] north_rd_data = '0;
  logic [31:0] south_rd_data = '0;
  wire [3:0] scan_out;
  wire disp_taken;
  wire [1:0] disp_taken_bank;
  wire done_valid;
  wire [5:0] done_context;
  wire north_rd_valid;
  wire north_rd_bank;
  wire [8:0] north_rd_addr;
  wire north_wr_valid;
  wire north_wr_bank;
  wire [8:0] north_wr_addr;
  wire [31:0] north_wr_data;
  wire south_rd_valid;
  wire south_rd_bank;
  wire [8:0] south_rd_addr;
  wire south_wr_valid;
  wire south_wr_bank;
  wire [8:0] south_wr_addr;
  wire [31:0] south_wr_data;

  qrd_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_beat(disp_beat),
    .disp_data(disp_data),
    .disp_context(disp_context),
    .disp_init(disp_init),
    .disp_k(disp_k),
    .disp_taken(disp_taken),
    .disp_taken_bank(disp_taken_bank),
    .done_valid(done_valid),
    .done_context(done_context),
    .slot_bank(slot_bank),
    .slot_valid(1'b1),
    .north_rd_valid(north_rd_valid),
    .north_rd_bank(north_rd_bank),
    .north_rd_addr(north_rd_addr),
    .north_wr_valid(north_wr_valid),
    .north_wr_bank(north_wr_bank),
    .north_wr_addr(north_wr_addr),
    .north_wr_data(north_wr_data),
    .north_rd_data(north_rd_data),
    .south_rd_valid(south_rd_valid),
    .south_rd_bank(south_rd_bank),
    .south_rd_addr(south_rd_addr),
    .south_wr_valid(south_wr_valid),
    .south_wr_bank(south_wr_bank),
    .south_wr_addr(south_wr_addr),
    .south_wr_data(south_wr_data),
    .south_rd_data(south_rd_data)
  );

  // Asynchronous reset pins of every flop, as reset_pins
  `include "reset_pins.svh"

  // Job and bank state
  logic [31:0] job [JOB_WORDS];
  logic [31:0] bank_words [4][512];
  logic [32:0] north_due [8];
  logic [32:0] south_due [8];
  logic written [CONTEXT_WORDS];
  int context_id;
  int home_bank;
  int base;
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int taken = 0;
  int done = 0;
  int done_cycle = -1;
  int release_cycle = -1;
  logic in_reset = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("reset_bypass_engine_tb: error at cycle %0d, %s", cycle, message);
    end
  endfunction

  function automatic int expected_word(int offset);
    return job[2 + SLOT_WORDS + CONTEXT_WORDS + offset];
  endfunction

  // Answer a read in the response register six cycles after the request
  function automatic void read_request(int bank, int address);
    reads++;
    if (bank != home_bank || address < base || address >= base + CONTEXT_WORDS) begin
      report_error($sformatf("read of bank %0d word %0d outside context %0d", bank, address, context_id));
    end
    if (bank < 2) begin
      north_due[(cycle + READ_LATENCY - 1) % 8] = {1'b1, bank_words[bank][address]};
    end else begin
      south_due[(cycle + READ_LATENCY - 1) % 8] = {1'b1, bank_words[bank][address]};
    end
  endfunction

  function automatic void write_request(int bank, int address, logic [31:0] data);
    writes++;
    if (bank != home_bank || address < base || address >= base + CONTEXT_WORDS) begin
      report_error($sformatf("write of %h to bank %0d word %0d outside context %0d", data, bank, address, context_id));
      return;
    end
    if (written[address - base]) begin
      report_error($sformatf("word %0d written twice", address - base));
    end
    if (data !== 32'(expected_word(address - base))) begin
      report_error($sformatf("word %0d written as %h, model gives %h", address - base, data, 32'(expected_word(address - base))));
    end
    written[address - base] = 1'b1;
    bank_words[bank][address] = data;
  endfunction

  // Check the reset pins in one direction
  task automatic check_pins(logic level, string when);
    int wrong;
    wrong = 0;
    for (int pin = 0; pin < RESET_PINS; pin++) begin
      if (reset_pins[pin] !== level) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      report_error($sformatf("%0d of %0d reset pins are not %0b %s", wrong, RESET_PINS, level, when));
    end else begin
      $display("reset_bypass_engine_tb: all %0d reset pins at %0b %s", RESET_PINS, level, when);
    end
  endtask

  // Sample the outputs and drive the inputs a quarter cycle after each edge
  always @(posedge clk) begin
    cycle++;
    #(PERIOD_NS / 4.0);
    slot_bank = 2'(cycle + 2);
    north_rd_data = north_due[cycle % 8][32] ? north_due[cycle % 8][31:0] : '0;
    south_rd_data = south_due[cycle % 8][32] ? south_due[cycle % 8][31:0] : '0;
    north_due[cycle % 8] = '0;
    south_due[cycle % 8] = '0;

    if (in_reset) begin
      if ({disp_taken, done_valid, north_rd_valid, south_rd_valid, north_wr_valid, south_wr_valid} !== '0) begin
        report_error("a valid output is not low during reset");
      end
    end else if (release_cycle >= 0) begin
      if (north_rd_valid) read_request(north_rd_bank, north_rd_addr);
      if (south_rd_valid) read_request(2 + south_rd_bank, south_rd_addr);
      if (north_wr_valid) write_request(north_wr_bank, north_wr_addr, north_wr_data);
      if (south_wr_valid) write_request(2 + south_wr_bank, south_wr_addr, south_wr_data);
      if (disp_taken) begin
        taken++;
        if (disp_taken_bank != 2'(home_bank)) begin
          report_error($sformatf("disp_taken for bank %0d, not %0d", disp_taken_bank, home_bank));
        end
      end
      if (done_valid) begin
        done++;
        done_cycle = cycle;
        if (done_context != 6'(context_id)) begin
          report_error($sformatf("done_valid for context %0d, not %0d", done_context, context_id));
        end
      end
    end
  end

  initial begin
    int mode;

    // Load the job from the reference model
    $readmemh("engine_job.hex", job);
    if (^job[JOB_WORDS - 1] === 1'bx) begin
      $display("reset_bypass_engine_tb: BENCH FAIL, engine_job.hex is short");
      $finish;
    end
    if ($value$plusargs("test_mode=%d", mode)) begin
      test_mode = mode != 0;
    end
    context_id = job[0];
    home_bank = context_id % 4;
    base = CONTEXT_WORDS * (context_id / 4);
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        bank_words[bank][address] = {7'h5a, 2'(bank), 14'd0, 9'(address)};
      end
    end
    for (int offset = 0; offset < CONTEXT_WORDS; offset++) begin
      bank_words[home_bank][base + offset] = job[2 + SLOT_WORDS + offset];
      written[offset] = 1'b0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      north_due[slot] = '0;
      south_due[slot] = '0;
    end
    $display("reset_bypass_engine_tb: test_mode %0b, update of context %0d with k = %0d, %0d reset pins",
             test_mode, context_id, job[1] + 4, RESET_PINS);

    // Assert reset between edges, and check that it reaches every pin at once
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0 + 0.5);
    rst_n = 1'b0;
    in_reset = 1'b1;
    #(PERIOD_NS / 4.0);
    check_pins(1'b0, "before the first edge of the reset");

    // Release, then offer beat 0 at once
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0 + 0.5);
    check_pins(1'b0, "at the end of the reset");
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
    #(PERIOD_NS / 8.0);
    check_pins(1'b1, "before the first edge after the release");
    disp_context = 6'(context_id);
    disp_k = 2'(job[1]);
    disp_init = 1'b0;
    for (int beat = 0; beat < SLOT_WORDS; beat++) begin
      disp_valid = 1'b1;
      disp_beat = 3'(beat);
      disp_data = job[2 + beat];
      @(posedge clk);
      #(PERIOD_NS / 4.0 + 0.5);
    end
    disp_valid = 1'b0;
    $display("reset_bypass_engine_tb: dispatch beat 0 on the pins in the release cycle, beat 6 at cycle %0d",
             cycle - release_cycle);

    // Run to the job's completion
    while (cycle - release_cycle < BUDGET_CYCLES && (done_cycle < 0 || cycle - done_cycle < 30)) begin
      @(posedge clk);
    end
    #(PERIOD_NS / 2.0);

    if (done != 1) begin
      report_error($sformatf("%0d done_valid pulses, not one", done));
    end
    if (taken != 1) begin
      report_error($sformatf("%0d disp_taken pulses, not one", taken));
    end
    if (reads != CONTEXT_WORDS || writes != CONTEXT_WORDS) begin
      report_error($sformatf("%0d reads and %0d writes, not %0d of each", reads, writes, CONTEXT_WORDS));
    end
    $display("reset_bypass_engine_tb: %0d reads, %0d writes, done_valid at cycle %0d after the release",
             reads, writes, done_cycle < 0 ? -1 : done_cycle - release_cycle);
    if (errors > 0) begin
      $display("reset_bypass_engine_tb: BENCH FAIL, %0d errors", errors);
    end else begin
      $display("reset_bypass_engine_tb: BENCH PASS");
    end
    $finish;
  end

endmodule
