`timescale 1ns/1ps

// Crossbar unit bench

module qrd_xbar_tb;

  import qrd_pkg::*;

  localparam int RING = 16;
  localparam int WORDS = 512;
  localparam int READ_REGION = 256;
  localparam int MIXED_CYCLES = 8000;
  localparam int PAIR_MINIMUM = 200;
  localparam int STEAL_MINIMUM = 200;
  localparam int PROBE_WINDOW = 10;
  localparam int WATCHDOG_CYCLES = 40000;

  // Bench phases
  localparam int FILL = 0;
  localparam int PROBE = 1;
  localparam int MIXED = 2;
  localparam int DRAIN = 3;
  localparam int READBACK = 4;
  localparam int FINISHED = 5;

  logic   clk = 1'b0;
  logic   rst_n = 1'b1;
  int     cycle = 0;
  int     phase = FILL;
  int     errors = 0;
  int     checks = 0;

  always #6.06 clk = ~clk;

  // Assert reset after time zero so that the asynchronous reset sees an edge
  initial begin
    #1 rst_n = 1'b0;
  end

  // Crossbar ports
  logic [ENGINES-1:0][1:0]  slot_bank;
  logic [ENGINES-1:0]       slot_valid;
  logic [ENGINES-1:0]       north_rd_valid = '0;
  logic [ENGINES-1:0]       north_rd_bank = '0;
  logic [ENGINES-1:0][8:0]  north_rd_addr = '0;
  logic [ENGINES-1:0]       north_wr_valid = '0;
  logic [ENGINES-1:0]       north_wr_bank = '0;
  logic [ENGINES-1:0][8:0]  north_wr_addr = '0;
  logic [ENGINES-1:0][31:0] north_wr_data = '0;
  logic [ENGINES-1:0][31:0] north_rd_data;
  logic [ENGINES-1:0]       south_rd_valid = '0;
  logic [ENGINES-1:0]       south_rd_bank = '0;
  logic [ENGINES-1:0][8:0]  south_rd_addr = '0;
  logic [ENGINES-1:0]       south_wr_valid = '0;
  logic [ENGINES-1:0]       south_wr_bank = '0;
  logic [ENGINES-1:0][8:0]  south_wr_addr = '0;
  logic [ENGINES-1:0][31:0] south_wr_data = '0;
  logic [ENGINES-1:0][31:0] south_rd_data;
  logic                     readout_valid = 1'b0;
  logic [1:0]               readout_bank = '0;
  logic [8:0]               readout_addr = '0;
  logic                     readout_data_valid;
  logic [31:0]              readout_data;
  logic [BANKS-1:0]         bank_wr_en;
  logic [BANKS-1:0][8:0]    bank_wr_addr;
  logic [BANKS-1:0][31:0]   bank_wr_data;
  logic [BANKS-1:0]         bank_rd_en;
  logic [BANKS-1:0][8:0]    bank_rd_addr;
  logic [BANKS-1:0][31:0]   bank_rd_data;

  qrd_xbar dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_bank         (slot_bank),
    .slot_valid        (slot_valid),
    .north_rd_valid    (north_rd_valid),
    .north_rd_bank     (north_rd_bank),
    .north_rd_addr     (north_rd_addr),
    .north_wr_valid    (north_wr_valid),
    .north_wr_bank     (north_wr_bank),
    .north_wr_addr     (north_wr_addr),
    .north_wr_data     (north_wr_data),
    .north_rd_data     (north_rd_data),
    .south_rd_valid    (south_rd_valid),
    .south_rd_bank     (south_rd_bank),
    .south_rd_addr     (south_rd_addr),
    .south_wr_valid    (south_wr_valid),
    .south_wr_bank     (south_wr_bank),
    .south_wr_addr     (south_wr_addr),
    .south_wr_data     (south_wr_data),
    .south_rd_data     (south_rd_data),
    .readout_valid     (readout_valid),
    .readout_bank      (readout_bank),
    .readout_addr      (readout_addr),
    .readout_data_valid(readout_data_valid),
    .readout_data      (readout_data),
    .bank_wr_en        (bank_wr_en),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rd_data      (bank_rd_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qrd_sram_512x32 u_bank (
      .clk    (clk),
      .wr_en  (bank_wr_en[b]),
      .wr_addr(bank_wr_addr[b]),
      .wr_data(bank_wr_data[b]),
      .rd_en  (bank_rd_en[b]),
      .rd_addr(bank_rd_addr[b]),
      .rd_data(bank_rd_data[b])
    );
  end

  // Engine and readout pin registers
  logic [ENGINES-1:0][1:0]  pin_slot_bank = '0;
  logic [ENGINES-1:0]       pin_slot_valid = '0;
  logic [ENGINES-1:0][31:0] north_response;
  logic [ENGINES-1:0][31:0] south_response;
  logic [31:0]              readout_response;
  logic                     readout_previous_valid = 1'b0;
  logic [1:0]               readout_previous_bank = '0;

  // Bench memory and expectations
  logic [31:0] shadow [BANKS][WORDS];
  logic        read_due [ENGINES][RING];
  logic        read_south [ENGINES][RING];
  int          read_bank [ENGINES][RING];
  logic [31:0] read_data [ENGINES][RING];
  logic        readout_due [RING];
  logic [31:0] readout_expected [RING];
  int          readout_source [RING];
  logic        bank_read_due [BANKS][RING];
  logic [8:0]  bank_read_addr [BANKS][RING];
  logic        bank_write_due [BANKS][RING];
  logic [8:0]  bank_write_addr [BANKS][RING];
  logic [31:0] bank_write_data [BANKS][RING];

  // Progress counters
  int pair_reads [ENGINES][BANKS];
  int readout_reads [BANKS];
  int steals [ENGINES];
  int writes_checked = 0;
  int fill_pointer [BANKS];
  int readback_pointer [BANKS];

  // Single-read probes
  int          probe_index = 0;
  logic        probe_armed = 1'b0;
  int          probe_cycle = -1;
  int          probe_engine = 0;
  int          probe_bank = 0;
  logic [31:0] probe_data = '0;
  int          probes_passed = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "qrd_xbar_tb: too many errors");
    end
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: got %08h, expected %08h", what, seen, expected));
    end
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    return word;
  endfunction

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      fill_pointer[b] = 0;
      readback_pointer[b] = READ_REGION;
      readout_reads[b] = 0;
      for (int a = 0; a < WORDS; a++) begin
        shadow[b][a] = 'x;
      end
      for (int s = 0; s < RING; s++) begin
        bank_read_due[b][s] = 1'b0;
        bank_write_due[b][s] = 1'b0;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      steals[e] = 0;
      for (int b = 0; b < BANKS; b++) begin
        pair_reads[e][b] = 0;
      end
      for (int s = 0; s < RING; s++) begin
        read_due[e][s] = 1'b0;
      end
    end
    for (int s = 0; s < RING; s++) begin
      readout_due[s] = 1'b0;
    end
  end

  // Check every cycle, then drive the next one
  always @(posedge clk) begin
    int slot;
    int due;
    logic [1:0] owned;

    cycle <= cycle + 1;
    slot = int'(cycle % RING);

    // Slots are off in reset and rotate one bank per cycle
    if (!rst_n) begin
      checks++;
      if (slot_valid !== '0) begin
        fail($sformatf("slot_valid %b during reset", slot_valid));
      end
    end else if (cycle > 10) begin
      for (int e = 0; e < ENGINES; e++) begin
        logic stolen;
        checks++;
        if (slot_bank[e] !== 2'(slot_bank[0] + 2'(e))) begin
          fail($sformatf("engine %0d slot_bank %0d next to engine 0 bank %0d", e, slot_bank[e], slot_bank[0]));
        end
        if (slot_bank[e] !== 2'(pin_slot_bank[e] + 2'd1)) begin
          fail($sformatf("engine %0d slot_bank %0d after %0d", e, slot_bank[e], pin_slot_bank[e]));
        end
        stolen = readout_previous_valid && readout_previous_bank == slot_bank[e];
        if (slot_valid[e] !== !stolen) begin
          fail($sformatf("engine %0d slot_valid %b for bank %0d, readout stole %b", e, slot_valid[e], slot_bank[e], stolen));
        end
        if (stolen) begin
          steals[e]++;
        end
      end
    end

    // Bank ports carry exactly the expected requests two cycles after the pins
    for (int b = 0; b < BANKS; b++) begin
      checks++;
      if (bank_rd_en[b] !== bank_read_due[b][slot]) begin
        fail($sformatf("bank %0d rd_en %b, expected %b", b, bank_rd_en[b], bank_read_due[b][slot]));
      end else if (bank_rd_en[b] && bank_rd_addr[b] !== bank_read_addr[b][slot]) begin
        fail($sformatf("bank %0d rd_addr %0d, expected %0d", b, bank_rd_addr[b], bank_read_addr[b][slot]));
      end
      if (bank_wr_en[b] !== bank_write_due[b][slot]) begin
        fail($sformatf("bank %0d wr_en %b, expected %b", b, bank_wr_en[b], bank_write_due[b][slot]));
      end else if (bank_wr_en[b]) begin
        expect_equal($sformatf("bank %0d wr_addr", b), 32'(bank_wr_addr[b]), 32'(bank_write_addr[b][slot]));
        expect_equal($sformatf("bank %0d wr_data", b), bank_wr_data[b], bank_write_data[b][slot]);
        shadow[b][bank_write_addr[b][slot]] = bank_write_data[b][slot];
        writes_checked++;
      end
      bank_read_due[b][slot] = 1'b0;
      bank_write_due[b][slot] = 1'b0;
    end

    // Read data reach the response registers six cycles after the request
    for (int e = 0; e < ENGINES; e++) begin
      if (read_due[e][slot]) begin
        expect_equal($sformatf("engine %0d bank %0d response", e, read_bank[e][slot]),
                     read_south[e][slot] ? south_response[e] : north_response[e], read_data[e][slot]);
        pair_reads[e][read_bank[e][slot]]++;
        read_due[e][slot] = 1'b0;
      end
    end

    checks++;
    if (readout_data_valid !== readout_due[(slot + 1) % RING]) begin
      fail($sformatf("readout_data_valid %b, expected %b", readout_data_valid, readout_due[(slot + 1) % RING]));
    end
    if (readout_due[slot]) begin
      expect_equal("readout response", readout_response, readout_expected[slot]);
      readout_reads[readout_source[slot]]++;
      readout_due[slot] = 1'b0;
    end

    // The probed response changes exactly six cycles after its request
    if (probe_cycle >= 0 && cycle > probe_cycle && cycle <= probe_cycle + PROBE_WINDOW) begin
      logic [31:0] seen;
      logic arrived;
      if (probe_engine == ENGINES) begin
        seen = readout_response;
      end else begin
        seen = probe_bank >= 2 ? south_response[probe_engine] : north_response[probe_engine];
      end
      arrived = cycle >= probe_cycle + READ_LATENCY;
      checks++;
      if ((seen === probe_data) !== arrived) begin
        fail($sformatf("probe %0d: response %08h in cycle T+%0d, expected %08h from T+%0d", probe_index, seen,
                       cycle - probe_cycle, probe_data, READ_LATENCY));
      end
      if (cycle == probe_cycle + PROBE_WINDOW) begin
        probes_passed++;
        probe_index++;
        probe_cycle = -1;
      end
    end

    // Engine and readout pin registers
    pin_slot_bank <= slot_bank;
    pin_slot_valid <= slot_valid;
    north_response <= north_rd_data;
    south_response <= south_rd_data;
    readout_response <= readout_data;
    readout_previous_valid <= readout_valid;
    readout_previous_bank <= readout_bank;

    // Drive the next request cycle
    north_rd_valid <= '0;
    south_rd_valid <= '0;
    north_wr_valid <= '0;
    south_wr_valid <= '0;
    readout_valid <= 1'b0;
    due = int'((cycle + 1) % RING);
    for (int e = 0; e < ENGINES; e++) begin
      logic do_read;
      logic do_write;
      int read_address;
      int write_address;
      logic [31:0] data;

      owned = pin_slot_bank[e];
      do_read = 1'b0;
      do_write = 1'b0;
      read_address = 0;
      write_address = 0;
      data = random_word();

      // Pick this engine's requests for its owned bank
      if (rst_n && cycle > 12) begin
        case (phase)
          FILL: begin
            if (fill_pointer[owned] < WORDS) begin
              do_write = 1'b1;
              write_address = fill_pointer[owned];
              fill_pointer[owned]++;
            end
          end
          PROBE: begin
            if (probe_armed && probe_engine == e && probe_bank == int'(owned) && pin_slot_valid[e]) begin
              do_read = 1'b1;
              read_address = probe_index;
              probe_data = shadow[owned][read_address];
              probe_cycle = cycle + 1;
              probe_armed = 1'b0;
            end
          end
          MIXED: begin
            do_read = pin_slot_valid[e] && $urandom_range(9) < 8;
            read_address = int'($urandom_range(READ_REGION - 1));
            do_write = $urandom_range(1) == 1;
            write_address = READ_REGION + int'($urandom_range(WORDS - READ_REGION - 1));
          end
          READBACK: begin
            if (pin_slot_valid[e] && readback_pointer[owned] < WORDS) begin
              do_read = 1'b1;
              read_address = readback_pointer[owned];
              readback_pointer[owned]++;
            end
          end
          default: begin
          end
        endcase
      end

      // Keep the idle side busy with junk to catch a wrong port select
      north_rd_addr[e] <= 9'($urandom);
      south_rd_addr[e] <= 9'($urandom);
      north_rd_bank[e] <= 1'($urandom);
      south_rd_bank[e] <= 1'($urandom);
      north_wr_addr[e] <= 9'($urandom);
      south_wr_addr[e] <= 9'($urandom);
      north_wr_data[e] <= $urandom;
      south_wr_data[e] <= $urandom;

      if (do_read) begin
        if (owned >= 2) begin
          south_rd_valid[e] <= 1'b1;
          south_rd_bank[e] <= owned[0];
          south_rd_addr[e] <= 9'(read_address);
        end else begin
          north_rd_valid[e] <= 1'b1;
          north_rd_bank[e] <= owned[0];
          north_rd_addr[e] <= 9'(read_address);
        end
        read_due[e][int'((cycle + 1 + READ_LATENCY) % RING)] = 1'b1;
        read_south[e][int'((cycle + 1 + READ_LATENCY) % RING)] = owned >= 2;
        read_bank[e][int'((cycle + 1 + READ_LATENCY) % RING)] = int'(owned);
        read_data[e][int'((cycle + 1 + READ_LATENCY) % RING)] = shadow[owned][read_address];
        bank_read_due[owned][(due + 2) % RING] = 1'b1;
        bank_read_addr[owned][(due + 2) % RING] = 9'(read_address);
      end

      if (do_write) begin
        if (owned >= 2) begin
          south_wr_valid[e] <= 1'b1;
          south_wr_bank[e] <= owned[0];
          south_wr_addr[e] <= 9'(write_address);
          south_wr_data[e] <= data;
        end else begin
          north_wr_valid[e] <= 1'b1;
          north_wr_bank[e] <= owned[0];
          north_wr_addr[e] <= 9'(write_address);
          north_wr_data[e] <= data;
        end
        bank_write_due[owned][(due + 2) % RING] = 1'b1;
        bank_write_addr[owned][(due + 2) % RING] = 9'(write_address);
        bank_write_data[owned][(due + 2) % RING] = data;
      end
    end

    // The readout steals the request cycle three cycles after its own
    if (rst_n && cycle > 12) begin
      logic do_readout;
      logic [1:0] bank;
      int address;
      do_readout = 1'b0;
      bank = 2'($urandom);
      address = int'($urandom_range(READ_REGION - 1));
      if (phase == PROBE && probe_armed && probe_engine == ENGINES) begin
        do_readout = 1'b1;
        address = probe_index;
        bank = 2'(probe_bank);
        probe_data = shadow[bank][address];
        probe_cycle = cycle + 1 + 3;
        probe_armed = 1'b0;
      end else if (phase == MIXED) begin
        do_readout = $urandom_range(3) == 0;
      end
      if (do_readout) begin
        readout_valid <= 1'b1;
        readout_bank <= bank;
        readout_addr <= 9'(address);
        readout_due[int'((cycle + 1 + 3 + READ_LATENCY) % RING)] = 1'b1;
        readout_expected[int'((cycle + 1 + 3 + READ_LATENCY) % RING)] = shadow[bank][address];
        readout_source[int'((cycle + 1 + 3 + READ_LATENCY) % RING)] = int'(bank);
        bank_read_due[bank][(due + 3 + 2) % RING] = 1'b1;
        bank_read_addr[bank][(due + 3 + 2) % RING] = 9'(address);
      end
    end
  end

  // Phase sequence
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("qrd_xbar_tb: filling the banks through engine writes");
    wait (fill_pointer[0] == WORDS && fill_pointer[1] == WORDS && fill_pointer[2] == WORDS && fill_pointer[3] == WORDS);
    repeat (8) @(negedge clk);

    // Probe every engine and bank pair, then the readout on every bank
    $display("qrd_xbar_tb: probing latency of %0d engine and bank pairs and %0d readout banks", ENGINES * BANKS, BANKS);
    phase = PROBE;
    for (int p = 0; p < ENGINES * BANKS + BANKS; p++) begin
      @(negedge clk);
      probe_engine = p < ENGINES * BANKS ? p / BANKS : ENGINES;
      probe_bank = p % BANKS;
      probe_armed = 1'b1;
      wait (probe_index == p + 1);
    end

    $display("qrd_xbar_tb: %0d cycles of mixed reads, writes and steals", MIXED_CYCLES);
    phase = MIXED;
    repeat (MIXED_CYCLES) @(negedge clk);
    phase = DRAIN;
    repeat (16) @(negedge clk);

    $display("qrd_xbar_tb: reading back the written words");
    phase = READBACK;
    wait (readback_pointer[0] == WORDS && readback_pointer[1] == WORDS && readback_pointer[2] == WORDS && readback_pointer[3] == WORDS);
    repeat (16) @(negedge clk);
    phase = FINISHED;

    // Every pair and every steal target must have been exercised
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        $display("qrd_xbar_tb: engine %0d bank %0d: %0d reads checked", e, b, pair_reads[e][b]);
        if (pair_reads[e][b] < PAIR_MINIMUM) begin
          fail($sformatf("engine %0d bank %0d only %0d reads", e, b, pair_reads[e][b]));
        end
      end
      $display("qrd_xbar_tb: engine %0d: %0d stolen slots", e, steals[e]);
      if (steals[e] < STEAL_MINIMUM) begin
        fail($sformatf("engine %0d only %0d stolen slots", e, steals[e]));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("qrd_xbar_tb: readout bank %0d: %0d reads checked", b, readout_reads[b]);
      if (readout_reads[b] < PAIR_MINIMUM) begin
        fail($sformatf("readout bank %0d only %0d reads", b, readout_reads[b]));
      end
    end
    if (probes_passed != ENGINES * BANKS + BANKS) begin
      fail($sformatf("%0d of %0d probes done", probes_passed, ENGINES * BANKS + BANKS));
    end
    if (writes_checked < BANKS * WORDS) begin
      fail($sformatf("only %0d writes checked", writes_checked));
    end
    $display("qrd_xbar_tb: %0d writes checked, %0d probes", writes_checked, probes_passed);

    if (errors == 0) begin
      $display("qrd_xbar_tb: PASS, %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "qrd_xbar_tb: FAIL, %0d errors in %0d checks", errors, checks);
    end
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "qrd_xbar_tb: FAIL, watchdog after %0d cycles in phase %0d", WATCHDOG_CYCLES, phase);
  end

endmodule
