// Job scheduler

module qrd_scheduler
  import qrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Draining frame
  input  logic                  drain_buffer,
  input  logic [CONTEXTS-1:0]   drain_init,
  input  logic [CONTEXTS-1:0]   drain_configure,
  input  logic [CONTEXTS-1:0]   drain_snapshot,
  input  logic [CONTEXTS-1:0]   drain_solve,
  input  logic [2*CONTEXTS-1:0] drain_k,
  output logic [CONTEXTS-1:0]   clear_init,
  output logic [CONTEXTS-1:0]   clear_configure,
  output logic [CONTEXTS-1:0]   clear_snapshot,
  output logic [CONTEXTS-1:0]   clear_solve,
  output logic                  drain_reading,

  // Sample buffer port 1
  output logic [1:0]            sb_rd_en,
  output logic [8:0]            sb_rd_addr,
  input  logic [31:0]           sb_rd_data0,
  input  logic [31:0]           sb_rd_data1,

  // Dispatch bus
  output logic [ENGINES-1:0]    disp_valid,
  output logic [2:0]            disp_beat,
  output logic [31:0]           disp_data,
  output logic [5:0]            disp_context,
  output logic                  disp_init,
  output logic [1:0]            disp_k,

  // Engine returns
  input  logic [ENGINES-1:0]    disp_taken,
  input  logic [2*ENGINES-1:0]  disp_taken_bank,
  input  logic [ENGINES-1:0]    done_valid,
  input  logic [6*ENGINES-1:0]  done_context,

  // Back-substitution
  output logic                  solve_valid,
  output logic [5:0]            solve_context,
  input  logic                  solve_ready,
  input  logic                  solve_release
);

  localparam int SOLVES_IN_FLIGHT = 4;

  // Engine returns, registered on arrival
  logic [ENGINES-1:0]   taken_q;
  logic [2*ENGINES-1:0] taken_bank_q;
  logic [ENGINES-1:0]   done_q;
  logic [6*ENGINES-1:0] done_context_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
      done_q <= '0;
    end else begin
      taken_q <= disp_taken;
      done_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_bank_q <= disp_taken_bank;
    done_context_q <= done_context;
  end

  // Context table
  logic [CONTEXTS-1:0]   busy;
  logic [CONTEXTS-1:0]   pending_init;
  logic [2*CONTEXTS-1:0] k_table;

  // Credits, one per engine and bank at index BANKS * engine + bank
  logic [ENGINES*BANKS-1:0] credit;
  logic [BANKS-1:0]         bank_credit;

  always_comb begin
    bank_credit = '0;
    for (int e = 0; e < ENGINES; e++) begin
      bank_credit = bank_credit | credit[BANKS*e +: BANKS];
    end
  end

  // Next job of each context
  logic [CONTEXTS-1:0] init_next;
  logic [CONTEXTS-1:0] configure_next;
  logic [CONTEXTS-1:0] snapshot_next;
  logic [CONTEXTS-1:0] solve_next;
  logic [CONTEXTS-1:0] dispatch_request;
  logic [CONTEXTS-1:0] solve_request;

  assign init_next = pending_init | drain_init;
  assign configure_next = ~init_next & drain_configure;
  assign snapshot_next = ~init_next & ~drain_configure & drain_snapshot;
  assign solve_next = ~init_next & ~drain_configure & ~drain_snapshot & drain_solve;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      dispatch_request[c] = bank_credit[c % BANKS] && !busy[c] && (init_next[c] || snapshot_next[c]);
    end
  end

  assign solve_request = ~busy & solve_next;

  // Requests and grants are registered for timing. A grant changes the
  // requests only of its own context, and an arbiter picks again only after
  // the table has taken its last grant, so a registered request is never stale
  // when it is picked.
  logic [CONTEXTS-1:0] dispatch_request_q;
  logic [CONTEXTS-1:0] solve_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_request_q <= '0;
      solve_request_q <= '0;
    end else begin
      dispatch_request_q <= dispatch_request;
      solve_request_q <= solve_request;
    end
  end

  // Read stage of the dispatch pipeline
  logic               read_valid;
  logic [2:0]         read_word;
  logic [5:0]         read_context;
  logic               read_init;
  logic               read_buffered;
  logic [1:0]         read_k;
  logic [ENGINES-1:0] read_engine;
  logic               read_free;

  // Pick a context for the dispatch bus, two cycles before the read stage frees
  logic [CONTEXTS-1:0] dispatch_grant;
  logic                dispatch_any;

  assign read_free = (!read_valid || read_word == 3'd5) && !dispatch_any;

  qrd_scheduler_arbiter #(
    .WIDTH(CONTEXTS)
  ) u_dispatch_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (dispatch_request_q),
    .enable     (read_free),
    .grant      (dispatch_grant),
    .grant_valid(dispatch_any)
  );

  // Decode the granted job
  logic [5:0]       grant_context;
  logic [1:0]       grant_k;
  logic             grant_init;
  logic             grant_buffered;
  logic [BANKS-1:0] grant_bank;

  always_comb begin
    grant_context = '0;
    grant_k = '0;
    grant_bank = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (dispatch_grant[c]) begin
        grant_context = grant_context | 6'(c);
        grant_k = grant_k | k_table[2*c +: 2];
        grant_bank[c % BANKS] = 1'b1;
      end
    end
  end

  assign grant_init = |(dispatch_grant & init_next);
  assign grant_buffered = |(dispatch_grant & ~pending_init);

  // Give the job to the first engine holding a credit for its bank
  logic [ENGINES-1:0] engine_credit;
  logic [ENGINES-1:0] engine_pick;
  logic [ENGINES-1:0] engine_before;
  logic               engine_seen;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_credit[e] = |(credit[BANKS*e +: BANKS] & grant_bank);
    end
    engine_seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_before[e] = engine_seen;
      engine_seen = engine_seen || engine_credit[e];
    end
  end

  assign engine_pick = engine_credit & ~engine_before;

  // Take and return credits
  logic [ENGINES*BANKS-1:0] credit_take;
  logic [ENGINES*BANKS-1:0] credit_return;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        credit_take[BANKS*e + b] = dispatch_any && engine_pick[e] && grant_bank[b];
        credit_return[BANKS*e + b] = taken_q[e] && taken_bank_q[2*e +: 2] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '1;
    end else begin
      credit <= (credit & ~credit_take) | credit_return;
    end
  end

  // Pick a context for back-substitution
  logic [SOLVES_IN_FLIGHT*6-1:0] release_queue;
  logic [2:0]                    release_count;
  logic [CONTEXTS-1:0]           solve_grant;
  logic                          solve_any;
  logic [5:0]                    solve_grant_context;
  logic                          solve_open;

  assign solve_open = !solve_valid && !solve_any && release_count != 3'(SOLVES_IN_FLIGHT);

  qrd_scheduler_arbiter #(
    .WIDTH(CONTEXTS)
  ) u_solve_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (solve_request_q),
    .enable     (solve_open),
    .grant      (solve_grant),
    .grant_valid(solve_any)
  );

  always_comb begin
    solve_grant_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (solve_grant[c]) begin
        solve_grant_context = solve_grant_context | 6'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_valid <= 1'b0;
    end else if (solve_any) begin
      solve_valid <= 1'b1;
    end else if (solve_ready) begin
      solve_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_any) begin
      solve_context <= solve_grant_context;
    end
  end

  // Queue started solves until the readout releases them, oldest first
  logic [2:0] release_kept;

  assign release_kept = release_count - {2'd0, solve_release};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 3'd0;
    end else begin
      release_count <= release_kept + {2'd0, solve_any};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOLVES_IN_FLIGHT; i++) begin
      if (solve_any && release_kept == 3'(i)) begin
        release_queue[6*i +: 6] <= solve_grant_context;
      end else if (solve_release && i < SOLVES_IN_FLIGHT - 1) begin
        release_queue[6*i +: 6] <= release_queue[6*(i+1) +: 6];
      end
    end
  end

  // Clear busy on completion and release
  logic [CONTEXTS-1:0] busy_clear;

  always_comb begin
    busy_clear = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (done_q[e] && done_context_q[6*e +: 6] == 6'(c)) begin
          busy_clear[c] = 1'b1;
        end
      end
      if (solve_release && release_queue[5:0] == 6'(c)) begin
        busy_clear[c] = 1'b1;
      end
    end
  end

  // Update the table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      pending_init <= '1;
      k_table <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | dispatch_grant | solve_grant;
      pending_init <= pending_init & ~dispatch_grant;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (configure_next[c]) begin
          k_table[2*c +: 2] <= drain_k[2*c +: 2];
        end
      end
    end
  end

  // Retire buffered jobs
  assign clear_init = dispatch_grant & ~pending_init & drain_init;
  assign clear_configure = configure_next;
  assign clear_snapshot = dispatch_grant & snapshot_next;
  assign clear_solve = solve_grant;

  // Read the seven slot words of an update
  logic [1:0] read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= 3'd0;
      read_enable <= 2'b00;
    end else if (dispatch_any) begin
      read_valid <= 1'b1;
      read_word <= 3'd0;
      read_enable <= {2{!grant_init}} & {drain_buffer, !drain_buffer};
    end else if (read_valid) begin
      read_valid <= read_word != 3'd6;
      read_word <= read_word + 3'd1;
      if (read_word == 3'd6) begin
        read_enable <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_any) begin
      read_context <= grant_context;
      read_init <= grant_init;
      read_buffered <= grant_buffered;
      read_k <= grant_k;
      read_engine <= engine_pick;
    end
  end

  assign sb_rd_en = read_enable;
  assign sb_rd_addr = {read_context, read_word};

  // Fetch stage, the SRAM drives the word after the falling edge
  logic               fetch_valid;
  logic [2:0]         fetch_word;
  logic [5:0]         fetch_context;
  logic               fetch_init;
  logic               fetch_buffered;
  logic [1:0]         fetch_k;
  logic [ENGINES-1:0] fetch_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= read_word;
    fetch_context <= read_context;
    fetch_init <= read_init;
    fetch_buffered <= read_buffered;
    fetch_k <= read_k;
    fetch_engine <= read_engine;
  end

  // Hold the swap until every job taken from the buffer is past its reads
  assign drain_reading = (read_valid && read_buffered) || (fetch_valid && fetch_buffered);

  // Capture stage, one register next to each buffer's read port
  logic               capture_valid;
  logic [2:0]         capture_word;
  logic [5:0]         capture_context;
  logic               capture_init;
  logic [1:0]         capture_k;
  logic [ENGINES-1:0] capture_engine;
  logic [31:0]        capture_data0;
  logic [31:0]        capture_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= fetch_word;
    capture_context <= fetch_context;
    capture_init <= fetch_init;
    capture_k <= fetch_k;
    capture_engine <= fetch_engine;
    capture_data0 <= sb_rd_data0;
    capture_data1 <= sb_rd_data1;
  end

  // Dispatch bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= capture_engine & {ENGINES{capture_valid}};
    end
  end

  // Send zero words with an init, the buffer holds no data for it
  always_ff @(posedge clk) begin
    disp_beat <= capture_word;
    disp_data <= capture_init ? 32'd0 : drain_buffer ? capture_data1 : capture_data0;
    disp_context <= capture_context;
    disp_init <= capture_init;
    disp_k <= capture_k;
  end

endmodule
