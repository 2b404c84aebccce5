// Engine unit bench

module qrd_engine_tb;
  import qrd_pkg::*;

  localparam int ENGINE = 1;
  localparam int RESET_CYCLES = 6;
  localparam int WORD_COUNT = CONTEXTS / BANKS * CONTEXT_WORDS;

  typedef struct {
    int            context_id;
    bit            init;
    int            k;
    logic [215:0]  samples;
    int            loaded;
    int            start;
  } job_t;

  // Bench settings
  int seed;
  int steal_percent;
  int updates;
  int max_cycles;
  string trace_path;
  int trace_file;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("steal=%d", steal_percent)) begin
      steal_percent = 0;
    end
    if (!$value$plusargs("updates=%d", updates)) begin
      updates = 6;
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "no +trace= file given");
    end
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $fatal(1, "cannot write %s", trace_path);
    end
    max_cycles = 400 * (updates + 1) * CONTEXTS / BANKS + 2000;
    void'($urandom(seed));
    $display("engine: %0d contexts in flight, seed %0d, %0d%% slots stolen, %0d updates per context",
             CONTEXTS_IN_FLIGHT, seed, steal_percent, updates);
  end

  // Device under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        disp_valid = 1'b0;
  logic [2:0]  disp_beat = '0;
  logic [31:0] disp_data = '0;
  logic [5:0]  disp_context = '0;
  logic        disp_init = 1'b0;
  logic [1:0]  disp_k = '0;
  logic        disp_taken;
  logic [1:0]  disp_taken_bank;
  logic        done_valid;
  logic [5:0]  done_context;
  logic [1:0]  slot_bank = '0;
  logic        slot_valid = 1'b0;
  logic        north_rd_valid;
  logic        north_rd_bank;
  logic [8:0]  north_rd_addr;
  logic        north_wr_valid;
  logic        north_wr_bank;
  logic [8:0]  north_wr_addr;
  logic [31:0] north_wr_data;
  logic [31:0] north_rd_data = '0;
  logic        south_rd_valid;
  logic        south_rd_bank;
  logic [8:0]  south_rd_addr;
  logic        south_wr_valid;
  logic        south_wr_bank;
  logic [8:0]  south_wr_addr;
  logic [31:0] south_wr_data;
  logic [31:0] south_rd_data = '0;
  logic [3:0]  scan_out;

  qrd_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .disp_valid     (disp_valid),
    .disp_beat      (disp_beat),
    .disp_data      (disp_data),
    .disp_context   (disp_context),
    .disp_init      (disp_init),
    .disp_k         (disp_k),
    .disp_taken     (disp_taken),
    .disp_taken_bank(disp_taken_bank),
    .done_valid     (done_valid),
    .done_context   (done_context),
    .slot_bank      (slot_bank),
    .slot_valid     (slot_valid),
    .north_rd_valid (north_rd_valid),
    .north_rd_bank  (north_rd_bank),
    .north_rd_addr  (north_rd_addr),
    .north_wr_valid (north_wr_valid),
    .north_wr_bank  (north_wr_bank),
    .north_wr_addr  (north_wr_addr),
    .north_wr_data  (north_wr_data),
    .north_rd_data  (north_rd_data),
    .south_rd_valid (south_rd_valid),
    .south_rd_bank  (south_rd_bank),
    .south_rd_addr  (south_rd_addr),
    .south_wr_valid (south_wr_valid),
    .south_wr_bank  (south_wr_bank),
    .south_wr_addr  (south_wr_addr),
    .south_wr_data  (south_wr_data),
    .south_rd_data  (south_rd_data)
  );

  always #5 clk = ~clk;

  // Bench state
  logic [31:0] memory [BANKS][512];
  bit          slot_plan [int];
  int          read_bank [int];
  int          read_addr [int];
  logic [31:0] north_return [int];
  logic [31:0] south_return [int];
  job_t        pending [BANKS][$];
  job_t        queued [BANKS][$];
  job_t        running [BANKS];
  bit          bank_busy [BANKS];
  int          bank_word [BANKS];
  int          bank_last_op [BANKS];
  int          bank_last_end [BANKS];
  int          bank_jobs [BANKS];
  int          bank_first_start [BANKS];
  int          bank_last_start [BANKS];
  bit          credit [BANKS];
  int          taken_at [BANKS][$];
  int          ready_at [CONTEXTS];
  int          jobs_total;
  int          jobs_done;
  int          reads_checked;
  int          writes_checked;
  int          errors;
  int          now;

  // Dispatch in progress
  bit   dispatching;
  int   dispatch_bank;
  int   dispatch_beat;
  job_t dispatch_job;
  int   dispatch_pointer;

  function automatic int owner(input int cycle);
    return (cycle + ENGINE) % BANKS;
  endfunction

  function automatic bit slot_open(input int cycle);
    return slot_plan.exists(cycle) && slot_plan[cycle];
  endfunction

  function automatic int base_of(input int context_id);
    return CONTEXT_WORDS * (context_id / BANKS);
  endfunction

  function automatic bit diagonal_word(input int word);
    for (int row = 0; row < 8; row++) begin
      if (word == int'(row_start(3'(row)))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_open_slot(input int bank, input int from);
    int cycle;
    cycle = from;
    while (owner(cycle) != bank || !slot_open(cycle)) begin
      cycle++;
    end
    return cycle;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("engine error at cycle %0d: %s", now, text);
    end
  endtask

  // Build the job lists: an init for every context_id, then the updates
  function automatic logic [215:0] random_samples();
    logic [215:0] value;
    for (int sample = 0; sample < SAMPLES; sample++) begin
      logic [11:0] real_part;
      logic [11:0] imag_part;
      real_part = 12'($urandom);
      imag_part = 12'($urandom);
      if ($urandom_range(0, 15) == 0) begin
        real_part = 12'h800;
      end
      value[24*sample+:24] = {imag_part, real_part};
    end
    return value;
  endfunction

  initial begin
    job_t job;
    jobs_total = 0;
    for (int round = 0; round <= updates; round++) begin
      for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
        job.context_id = context_id;
        job.init = (round == 0);
        job.k = $urandom_range(4, 7);
        job.samples = random_samples();
        job.loaded = -1;
        job.start = -1;
        pending[context_id % BANKS].push_back(job);
        jobs_total++;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      credit[bank] = 1'b1;
      bank_busy[bank] = 1'b0;
      bank_word[bank] = 0;
      bank_last_op[bank] = -100;
      bank_last_end[bank] = -100;
      bank_jobs[bank] = 0;
      for (int word = 0; word < 512; word++) begin
        memory[bank][word] = $urandom;
      end
    end
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      ready_at[context_id] = 0;
    end
  end

  // Count cycles at the rising edge, and sample and drive at the falling edge
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  initial begin
    now = 0;
    errors = 0;
    jobs_done = 0;
    reads_checked = 0;
    writes_checked = 0;
    dispatching = 1'b0;
    dispatch_pointer = 0;
    while (jobs_done < jobs_total && now < max_cycles) begin
      @(negedge clk);
      now = edges;
      observe(now);
      drive(now);
    end
    finish_run();
  end

  task automatic observe(input int cycle);
    if (cycle < RESET_CYCLES) begin
      return;
    end
    observe_reads(cycle);
    observe_writes(cycle);
    observe_taken(cycle);
  endtask

  // Reads: only in an open slot of the bank this engine owns
  task automatic observe_reads(input int cycle);
    if (north_rd_valid && south_rd_valid) begin
      fail("reads on both sides");
    end
    if (north_rd_valid || south_rd_valid) begin
      int bank;
      int addr;
      bank = north_rd_valid ? int'(north_rd_bank) : 2 + int'(south_rd_bank);
      addr = north_rd_valid ? int'(north_rd_addr) : int'(south_rd_addr);
      if (owner(cycle) != bank) begin
        fail($sformatf("read of bank %0d in a slot of bank %0d", bank, owner(cycle)));
      end
      if (!slot_open(cycle)) begin
        fail($sformatf("read of bank %0d in a closed slot", bank));
      end
      read_bank[cycle] = bank;
      read_addr[cycle] = addr;
      if (bank < 2) begin
        north_return[cycle + READ_LATENCY - 1] = memory[bank][addr];
      end else begin
        south_return[cycle + READ_LATENCY - 1] = memory[bank][addr];
      end
      reads_checked++;
    end
  endtask

  // Writes: 20 cycles after the op, in order, with the done pulse on the last
  task automatic observe_writes(input int cycle);
    int op_cycle;
    bit wrote;
    op_cycle = cycle - WRITE_OFFSET;
    wrote = north_wr_valid || south_wr_valid;
    if (north_wr_valid && south_wr_valid) begin
      fail("writes on both sides");
    end
    if (read_bank.exists(op_cycle) && !wrote) begin
      fail($sformatf("no write 20 cycles after the read of cycle %0d", op_cycle));
    end
    if (wrote) begin
      int bank;
      int addr;
      logic [31:0] data;
      bank = north_wr_valid ? int'(north_wr_bank) : 2 + int'(south_wr_bank);
      addr = north_wr_valid ? int'(north_wr_addr) : int'(south_wr_addr);
      data = north_wr_valid ? north_wr_data : south_wr_data;
      if (owner(cycle) != bank) begin
        fail($sformatf("write of bank %0d in a slot of bank %0d", bank, owner(cycle)));
      end
      if (!slot_open(op_cycle)) begin
        fail($sformatf("write of bank %0d for a closed slot", bank));
      end
      if (read_bank.exists(op_cycle) && (read_bank[op_cycle] != bank || read_addr[op_cycle] != addr)) begin
        fail($sformatf("write of %0d:%0d, read 20 cycles before was %0d:%0d",
                       bank, addr, read_bank[op_cycle], read_addr[op_cycle]));
      end
      memory[bank][addr] = data;
      writes_checked++;
      track_op(bank, addr, data, op_cycle, cycle);
    end else if (done_valid) begin
      fail("done without a write");
    end
    read_bank.delete(op_cycle);
    read_addr.delete(op_cycle);
  endtask

  // Follow the job order of each bank and the slots it uses
  task automatic track_op(input int bank, input int addr, input logic [31:0] data, input int op_cycle, input int cycle);
    job_t job;
    int word;
    if (!bank_busy[bank]) begin
      if (queued[bank].size() == 0) begin
        fail($sformatf("op in bank %0d with no job dispatched", bank));
        return;
      end
      job = queued[bank].pop_front();
      check_start(bank, job, op_cycle);
      job.start = op_cycle;
      running[bank] = job;
      bank_busy[bank] = 1'b1;
      bank_word[bank] = 0;
      if (bank_jobs[bank] == 0) begin
        bank_first_start[bank] = op_cycle;
      end
      bank_last_start[bank] = op_cycle;
      bank_jobs[bank]++;
    end else begin
      for (int between = bank_last_op[bank] + 1; between < op_cycle; between++) begin
        if (owner(between) == bank && slot_open(between)) begin
          fail($sformatf("bank %0d skipped the open slot of cycle %0d", bank, between));
        end
      end
    end
    job = running[bank];
    word = bank_word[bank];
    if (addr != base_of(job.context_id) + word) begin
      fail($sformatf("bank %0d wrote address %0d, expected word %0d of context %0d", bank, addr, word, job.context_id));
    end
    if (job.init) begin
      if (read_bank.exists(op_cycle)) begin
        fail("init job read the bank");
      end
      if (data != (diagonal_word(word) ? D_INIT : 32'd0)) begin
        fail($sformatf("init of context %0d wrote %h to word %0d", job.context_id, data, word));
      end
    end else if (!read_bank.exists(op_cycle)) begin
      fail($sformatf("update of context %0d wrote word %0d without reading it", job.context_id, word));
    end
    if (word == SAMPLES - 1 && (taken_at[bank].size() == 0 || taken_at[bank].pop_front() != op_cycle + 4)) begin
      fail($sformatf("disp_taken of bank %0d not four cycles after the op of z_0", bank));
    end
    bank_last_op[bank] = op_cycle;
    bank_word[bank]++;
    if (bank_word[bank] == CONTEXT_WORDS) begin
      if (!done_valid || int'(done_context) != job.context_id) begin
        fail($sformatf("no done for context %0d with its last write", job.context_id));
      end
      bank_busy[bank] = 1'b0;
      bank_last_end[bank] = op_cycle;
      ready_at[job.context_id] = cycle + 4;
      jobs_done++;
      dump_context(job, bank);
    end else if (done_valid) begin
      fail("done before the last write");
    end
  endtask

  // A job starts in the first open slot once both the shadow and the bank are ready
  task automatic check_start(input int bank, input job_t job, input int op_cycle);
    int earliest;
    int latest;
    earliest = first_open_slot(bank, (bank_last_end[bank] + 4 > job.loaded + 4) ? bank_last_end[bank] + 4 : job.loaded + 4);
    latest = first_open_slot(bank, (bank_last_end[bank] + 4 > job.loaded + 8) ? bank_last_end[bank] + 4 : job.loaded + 8);
    if (op_cycle < earliest) begin
      fail($sformatf("job of context %0d started at %0d before it could, %0d", job.context_id, op_cycle, earliest));
    end
    if (CONTEXTS_IN_FLIGHT >= BANKS && op_cycle > latest) begin
      fail($sformatf("job of context %0d started at %0d, expected by %0d", job.context_id, op_cycle, latest));
    end
  endtask

  // The shadow is handed back four cycles after z_0 was requested
  task automatic observe_taken(input int cycle);
    if (disp_taken) begin
      int bank;
      bank = int'(disp_taken_bank);
      if (credit[bank]) begin
        fail($sformatf("disp_taken for the empty shadow of bank %0d", bank));
      end
      taken_at[bank].push_back(cycle);
      credit[bank] = 1'b1;
    end
  endtask

  // Slot rotation two cycles ahead, returned read data, and dispatch beats
  task automatic drive(input int cycle);
    if (cycle >= RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    slot_plan[cycle + 2] = (cycle + 2 >= RESET_CYCLES + 2) && ($urandom_range(0, 99) >= steal_percent);
    slot_bank <= 2'(owner(cycle + 2));
    slot_valid <= slot_plan[cycle + 2];
    slot_plan.delete(cycle - 400);
    north_rd_data <= north_return.exists(cycle) ? north_return[cycle] : 32'($urandom);
    south_rd_data <= south_return.exists(cycle) ? south_return[cycle] : 32'($urandom);
    north_return.delete(cycle);
    south_return.delete(cycle);
    drive_dispatch(cycle);
  endtask

  task automatic drive_dispatch(input int cycle);
    if (!dispatching && cycle >= RESET_CYCLES + 1) begin
      for (int offset = 0; offset < BANKS && !dispatching; offset++) begin
        int bank;
        bank = (dispatch_pointer + offset) % BANKS;
        if (credit[bank] && pending[bank].size() != 0 && ready_at[pending[bank][0].context_id] <= cycle) begin
          dispatching = 1'b1;
          dispatch_bank = bank;
          dispatch_beat = 0;
          dispatch_job = pending[bank].pop_front();
          credit[bank] = 1'b0;
          ready_at[dispatch_job.context_id] = 1 << 30;
          dispatch_pointer = (bank + 1) % BANKS;
          $fdisplay(trace_file, "job %0d %0d %0d %054h", dispatch_job.context_id, dispatch_job.init,
                    dispatch_job.k, dispatch_job.samples);
        end
      end
    end
    if (dispatching) begin
      disp_valid <= 1'b1;
      disp_beat <= 3'(dispatch_beat);
      disp_data <= 32'({8'd0, dispatch_job.samples} >> (32 * dispatch_beat));
      disp_context <= 6'(dispatch_job.context_id);
      disp_init <= dispatch_job.init;
      disp_k <= 2'(dispatch_job.k - 4);
      if (dispatch_beat == SLOT_WORDS - 1) begin
        dispatch_job.loaded = cycle;
        queued[dispatch_bank].push_back(dispatch_job);
        dispatching = 1'b0;
      end else begin
        dispatch_beat++;
      end
    end else begin
      disp_valid <= 1'b0;
      disp_data <= 32'($urandom);
    end
  endtask

  // Hand the finished context_id to the model check
  task automatic dump_context(input job_t job, input int bank);
    string line;
    line = $sformatf("done %0d", job.context_id);
    for (int word = 0; word < CONTEXT_WORDS; word++) begin
      line = {line, $sformatf(" %08h", memory[bank][base_of(job.context_id) + word])};
    end
    $fdisplay(trace_file, "%s", line);
  endtask

  task automatic finish_run();
    $fclose(trace_file);
    if (jobs_done != jobs_total) begin
      fail($sformatf("%0d of %0d jobs done after %0d cycles", jobs_done, jobs_total, now));
    end
    // With every slot open and the shadows kept full, each bank takes a job every 176 cycles
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_jobs[bank] > 1) begin
        real rate;
        rate = real'(bank_last_start[bank] - bank_first_start[bank]) / real'(bank_jobs[bank] - 1);
        $display("engine: bank %0d, %0d jobs, %0.1f cycles per job", bank, bank_jobs[bank], rate);
        if (steal_percent == 0 && CONTEXTS_IN_FLIGHT >= BANKS && rate != real'(BANKS * CONTEXT_WORDS)) begin
          fail($sformatf("bank %0d took %0.1f cycles per job", bank, rate));
        end
      end
    end
    $display("engine: %0d reads and %0d writes checked, %0d jobs", reads_checked, writes_checked, jobs_done);
    $display("engine: %0d passed, %0d failed", jobs_done, errors);
    if (errors != 0) begin
      $fatal(1, "engine bench failed");
    end
    $finish;
  endtask

endmodule
