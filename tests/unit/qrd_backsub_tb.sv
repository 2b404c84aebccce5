`timescale 1ns/1ps

// Back-substitution unit bench

module qrd_backsub_tb;

  import qrd_pkg::*;

  localparam int RECORD_WORDS = CONTEXT_WORDS + ROWS;
  localparam int SET_WORDS = CONTEXTS * RECORD_WORDS;
  localparam int MAX_SETS = 8;
  localparam int SOLVE_WORDS = 36;
  localparam int IDLE_READS = 1;
  localparam int WATCHDOG_CYCLES = 200000;

  // Output ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b1;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #6.06 clk = ~clk;

  // Assert reset after time zero so that the asynchronous reset sees an edge
  initial begin
    #1 rst_n_pin = 1'b0;
  end

  // Cases
  string       case_file;
  logic [31:0] cases [2 + MAX_SETS * SET_WORDS];
  int          set_count;

  // Solve hand-over
  logic       solve_valid = 1'b0;
  logic [5:0] solve_context = '0;
  logic       solve_ready;
  logic       solve_release;

  // Readout and crossbar
  logic                     readout_valid;
  logic [1:0]               readout_bank;
  logic [8:0]               readout_addr;
  logic                     readout_data_valid;
  logic [31:0]              readout_data;
  logic [ENGINES-1:0][1:0]  slot_bank;
  logic [ENGINES-1:0]       slot_valid;
  logic [ENGINES-1:0][31:0] north_rd_data;
  logic [ENGINES-1:0][31:0] south_rd_data;
  logic [BANKS-1:0]         bank_wr_en;
  logic [BANKS-1:0][8:0]    bank_wr_addr;
  logic [BANKS-1:0][31:0]   bank_wr_data;
  logic [BANKS-1:0]         bank_rd_en;
  logic [BANKS-1:0][8:0]    bank_rd_addr;
  logic [BANKS-1:0][31:0]   bank_rd_data;

  // Weight stream
  logic [31:0] m_axis_wgt_tdata;
  logic [8:0]  m_axis_wgt_tuser;
  logic        m_axis_wgt_tvalid;
  logic        m_axis_wgt_tlast;
  logic        m_axis_wgt_tready = 1'b0;

  qrd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_sync(rst_n)
  );

  qrd_backsub dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .solve_valid       (solve_valid),
    .solve_context     (solve_context),
    .solve_ready       (solve_ready),
    .solve_release     (solve_release),
    .readout_valid     (readout_valid),
    .readout_bank      (readout_bank),
    .readout_addr      (readout_addr),
    .readout_data_valid(readout_data_valid),
    .readout_data      (readout_data),
    .m_axis_wgt_tdata  (m_axis_wgt_tdata),
    .m_axis_wgt_tuser  (m_axis_wgt_tuser),
    .m_axis_wgt_tvalid (m_axis_wgt_tvalid),
    .m_axis_wgt_tlast  (m_axis_wgt_tlast),
    .m_axis_wgt_tready (m_axis_wgt_tready)
  );

  // Engines stay idle here
  qrd_xbar u_xbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_bank         (slot_bank),
    .slot_valid        (slot_valid),
    .north_rd_valid    ('0),
    .north_rd_bank     ('0),
    .north_rd_addr     ('0),
    .north_wr_valid    ('0),
    .north_wr_bank     ('0),
    .north_wr_addr     ('0),
    .north_wr_data     ('0),
    .north_rd_data     (north_rd_data),
    .south_rd_valid    ('0),
    .south_rd_bank     ('0),
    .south_rd_addr     ('0),
    .south_wr_valid    ('0),
    .south_wr_bank     ('0),
    .south_wr_addr     ('0),
    .south_wr_data     ('0),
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

  // Bench state
  int   current_set = 0;
  int   ready_mode = READY_ALWAYS;
  int   solve_queue [$];
  int   gap_percent = 0;
  int   accepted [$];
  int   reading [$];
  int   outputs [$];
  int   read_index = 0;
  int   last_read_cycle = 0;
  int   first_read_cycle = 0;
  logic release_due = 1'b0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic [8:0]  held_user = '0;
  logic        held_last = 1'b0;
  int   beat = 0;
  int   solves_done = 0;
  int   overlapped = 0;
  int   accept_cycle = -1;
  int   accept_spacing_min = 1 << 30;
  int   span_min = 1 << 30;
  int   span_max = 0;
  int   reset_cycles = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "qrd_backsub_tb: FAIL, too many errors");
    end
  endfunction

  // Word address of solve read n in context c, in the specification's order
  function automatic int solve_address(input int context_number, input int n);
    int row;
    int column;
    int remaining;
    if (n < ROWS) begin
      row = n;
      column = ROWS;
    end else begin
      remaining = n - ROWS;
      column = ROWS - 1;
      while (remaining >= column) begin
        remaining -= column;
        column--;
      end
      row = column - 1 - remaining;
    end
    return CONTEXT_WORDS * (context_number / 4) + int'(row_start(3'(row))) + column - row;
  endfunction

  function automatic logic [31:0] case_word(input int set_number, input int context_number, input int word);
    return cases[1 + set_number * SET_WORDS + context_number * RECORD_WORDS + word];
  endfunction

  // Place a set of contexts straight into the bank models
  task automatic load_set(input int set_number);
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int w = 0; w < CONTEXT_WORDS; w++) begin
        int address;
        logic [31:0] word;
        address = CONTEXT_WORDS * (c / 4) + w;
        word = case_word(set_number, c, w);
        case (c % 4)
          0: g_bank[0].u_bank.u_sram.memory[address] = word;
          1: g_bank[1].u_bank.u_sram.memory[address] = word;
          2: g_bank[2].u_bank.u_sram.memory[address] = word;
          default: g_bank[3].u_bank.u_sram.memory[address] = word;
        endcase
      end
    end
    current_set = set_number;
  endtask

  // Check, then drive the next cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // The weight stream stays quiet in reset and two cycles after it
    if (!rst_n_pin || !rst_n) begin
      reset_cycles++;
      checks++;
      if (m_axis_wgt_tvalid !== 1'b0) begin
        fail("m_axis_wgt_tvalid high during reset");
      end
    end

    // Hand-over
    if (rst_n && solve_valid && solve_ready) begin
      accepted.push_back(int'(solve_context));
      if (accept_cycle >= 0 && cycle - accept_cycle < accept_spacing_min && ready_mode == READY_ALWAYS && gap_percent == 0) begin
        accept_spacing_min = cycle - accept_cycle;
      end
      accept_cycle = cycle;
    end

    // Count reads made while finished weights wait for tready
    if (rst_n && readout_valid && m_axis_wgt_tvalid && !m_axis_wgt_tready) begin
      overlapped++;
    end

    // Reads follow the specification's order, one solve at a time
    checks++;
    if (solve_release !== release_due) begin
      fail($sformatf("solve_release %b, expected %b", solve_release, release_due));
    end
    release_due = 1'b0;
    if (rst_n && readout_valid) begin
      if (reading.size() == 0 && accepted.size() != 0) begin
        reading.push_back(accepted.pop_front());
        read_index = 0;
        first_read_cycle = cycle;
      end
      if (reading.size() == 0) begin
        fail("read without a solve");
      end else begin
        checks++;
        if (readout_bank !== 2'(reading[0] % 4) || int'(readout_addr) != solve_address(reading[0], read_index)) begin
          fail($sformatf("context %0d read %0d: bank %0d address %0d, expected bank %0d address %0d", reading[0],
                         read_index, readout_bank, readout_addr, reading[0] % 4, solve_address(reading[0], read_index)));
        end
        read_index++;
        if (read_index == SOLVE_WORDS) begin
          int span;
          span = cycle - first_read_cycle + 1;
          span_min = span < span_min ? span : span_min;
          span_max = span > span_max ? span : span_max;
          checks++;
          if (span != SOLVE_WORDS + IDLE_READS) begin
            fail($sformatf("context %0d read in %0d cycles, expected %0d", reading[0], span, SOLVE_WORDS + IDLE_READS));
          end
          outputs.push_back(reading.pop_front());
          release_due = 1'b1;
        end
      end
    end

    // Weights match the model, in solve order, held while not ready
    if (rst_n && held_valid) begin
      checks++;
      if (!m_axis_wgt_tvalid || m_axis_wgt_tdata !== held_data || m_axis_wgt_tuser !== held_user || m_axis_wgt_tlast !== held_last) begin
        fail("weight beat changed while tready was low");
      end
    end
    held_valid = rst_n && m_axis_wgt_tvalid && !m_axis_wgt_tready;
    held_data = m_axis_wgt_tdata;
    held_user = m_axis_wgt_tuser;
    held_last = m_axis_wgt_tlast;
    if (rst_n && m_axis_wgt_tvalid && m_axis_wgt_tready) begin
      if (outputs.size() == 0) begin
        fail("weight without a finished solve");
      end else begin
        logic [31:0] expected;
        expected = case_word(current_set, outputs[0], CONTEXT_WORDS + beat);
        checks++;
        if (m_axis_wgt_tdata !== expected || m_axis_wgt_tuser !== {3'(beat), 6'(outputs[0])} || m_axis_wgt_tlast !== (beat == ROWS - 1)) begin
          fail($sformatf("context %0d w_%0d: data %08h user %03h last %b, expected %08h user %03h", outputs[0], beat,
                         m_axis_wgt_tdata, m_axis_wgt_tuser, m_axis_wgt_tlast, expected, {3'(beat), 6'(outputs[0])}));
        end
        beat++;
        if (beat == ROWS) begin
          beat = 0;
          void'(outputs.pop_front());
          solves_done++;
        end
      end
    end

    // Present the next solve like the scheduler
    if (solve_valid && solve_ready && rst_n) begin
      solve_valid <= 1'b0;
    end
    if ((!solve_valid || (solve_ready && rst_n)) && solve_queue.size() != 0 && int'($urandom_range(99)) >= gap_percent) begin
      solve_valid <= 1'b1;
      solve_context <= 6'(solve_queue.pop_front());
    end

    case (ready_mode)
      READY_ALWAYS: m_axis_wgt_tready <= 1'b1;
      READY_RANDOM: m_axis_wgt_tready <= 1'($urandom);
      default: m_axis_wgt_tready <= (cycle % 400) >= 300;
    endcase
  end

  task automatic wait_idle();
    while (solve_queue.size() != 0 || solve_valid || accepted.size() != 0 || reading.size() != 0 || outputs.size() != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic queue_set(input int repeats);
    int order [$];
    for (int c = 0; c < CONTEXTS; c++) begin
      order.push_back(c);
    end
    for (int r = 0; r < repeats; r++) begin
      for (int c = CONTEXTS - 1; c > 0; c--) begin
        int other;
        int swap;
        other = int'($urandom_range(c));
        swap = order[c];
        order[c] = order[other];
        order[other] = swap;
      end
      foreach (order[c]) begin
        solve_queue.push_back(order[c]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "qrd_backsub_tb: FAIL, no +cases=FILE");
    end
    for (int i = 0; i < $size(cases); i++) begin
      cases[i] = '1;
    end
    $readmemh(case_file, cases);
    if (cases[0] == 0 || cases[0] > MAX_SETS || cases[1 + int'(cases[0]) * SET_WORDS] != cases[0] * SET_WORDS) begin
      $fatal(1, "qrd_backsub_tb: FAIL, %s is missing, short or of another layout", case_file);
    end
    set_count = int'(cases[0]);
    $display("qrd_backsub_tb: %0d sets of %0d contexts from %s", set_count, CONTEXTS, case_file);

    repeat (4) @(negedge clk);
    rst_n_pin = 1'b1;
    repeat (4) @(negedge clk);

    for (int s = 0; s < set_count; s++) begin
      load_set(s);
      ready_mode = s % 3;
      gap_percent = s % 3 == READY_ALWAYS ? 0 : 30;
      $display("qrd_backsub_tb: set %0d, ready mode %0d, %0d%% solve gaps", s, ready_mode, gap_percent);
      queue_set(2);
      wait_idle();
    end

    // Cut a weight packet short with a reset, then solve the set again
    $display("qrd_backsub_tb: reset during a weight packet");
    ready_mode = READY_RANDOM;
    queue_set(1);
    wait (m_axis_wgt_tvalid && m_axis_wgt_tuser[8:6] == 3'd3);
    @(negedge clk);
    rst_n_pin = 1'b0;
    solve_queue.delete();
    repeat (4) @(negedge clk);
    accepted.delete();
    reading.delete();
    outputs.delete();
    beat = 0;
    solve_valid = 1'b0;
    rst_n_pin = 1'b1;
    repeat (4) @(negedge clk);
    queue_set(1);
    wait_idle();

    $display("qrd_backsub_tb: %0d solves checked, %0d reads while weights waited", solves_done, overlapped);
    $display("qrd_backsub_tb: reads took %0d to %0d cycles, back-to-back solves %0d cycles apart", span_min, span_max,
             accept_spacing_min);
    if (solves_done < (set_count * 2 + 1) * CONTEXTS) begin
      fail($sformatf("only %0d solves finished", solves_done));
    end
    if (overlapped == 0) begin
      fail("no read was made while weights waited for tready");
    end
    if (reset_cycles < 8) begin
      fail("reset was not exercised");
    end

    if (errors == 0) begin
      $display("qrd_backsub_tb: PASS, %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "qrd_backsub_tb: FAIL, %0d errors in %0d checks", errors, checks);
    end
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "qrd_backsub_tb: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

endmodule
