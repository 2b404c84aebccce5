// Engine partition

module qrd_engine
  import qrd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        disp_valid,
  input  logic [2:0]  disp_beat,
  input  logic [31:0] disp_data,
  input  logic [5:0]  disp_context,
  input  logic        disp_init,
  input  logic [1:0]  disp_k,
  output logic        disp_taken,
  output logic [1:0]  disp_taken_bank,
  output logic        done_valid,
  output logic [5:0]  done_context,
  input  logic [1:0]  slot_bank,
  input  logic        slot_valid,
  output logic        north_rd_valid,
  output logic        north_rd_bank,
  output logic [8:0]  north_rd_addr,
  output logic        north_wr_valid,
  output logic        north_wr_bank,
  output logic [8:0]  north_wr_addr,
  output logic [31:0] north_wr_data,
  input  logic [31:0] north_rd_data,
  output logic        south_rd_valid,
  output logic        south_rd_bank,
  output logic [8:0]  south_rd_addr,
  output logic        south_wr_valid,
  output logic        south_wr_bank,
  output logic [8:0]  south_wr_addr,
  output logic [31:0] south_wr_data,
  input  logic [31:0] south_rd_data
);

  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SLOTS = CONTEXTS_IN_FLIGHT;
  localparam int SLOT_BITS = index_bits(SLOTS);
  localparam int STAGES = WRITE_OFFSET;
  localparam int ARRIVAL = READ_LATENCY;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset stage
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  // In test mode the pin resets the logic directly, so scan capture controls it
  assign reset_n = test_mode ? rst_n : reset_q;

  // Input registers
  logic        disp_valid_q;
  logic [2:0]  disp_beat_q;
  logic [31:0] disp_data_q;
  logic [5:0]  disp_context_q;
  logic        disp_init_q;
  logic [1:0]  disp_k_q;
  logic        slot_valid_q;
  logic [1:0]  slot_bank_q;
  logic [31:0] north_rd_data_q;
  logic [31:0] south_rd_data_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      disp_valid_q <= 1'b0;
      slot_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      slot_valid_q <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    disp_beat_q <= disp_beat;
    disp_data_q <= disp_data;
    disp_context_q <= disp_context;
    disp_init_q <= disp_init;
    disp_k_q <= disp_k;
    slot_bank_q <= slot_bank;
    north_rd_data_q <= north_rd_data;
    south_rd_data_q <= south_rd_data;
  end

  // Shadow sample sets, one per bank
  logic [215:0] shadow_samples [BANKS];
  logic [5:0]   shadow_context [BANKS];
  logic         shadow_init [BANKS];
  logic [1:0]   shadow_k [BANKS];
  logic [BANKS-1:0] shadow_full;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_shadow
    qrd_engine_shadow u_shadow (
      .clk        (clk),
      .scan_en    (scan_en),
      .write      (disp_valid_q && (disp_context_q[1:0] == 2'(bank))),
      .beat       (disp_beat_q),
      .data       (disp_data_q),
      .context_in (disp_context_q),
      .init_in    (disp_init_q),
      .k_in       (disp_k_q),
      .samples    (shadow_samples[bank]),
      .context_out(shadow_context[bank]),
      .init_out   (shadow_init[bank]),
      .k_out      (shadow_k[bank])
    );
  end

  // Job issue state, one per bank
  logic [BANKS-1:0]     issue_active;
  logic                 issue_init [BANKS];
  logic [1:0]           issue_k [BANKS];
  logic [SLOT_BITS-1:0] issue_slot [BANKS];
  logic [8:0]           issue_addr [BANKS];
  logic [2:0]           issue_row [BANKS];
  logic [3:0]           issue_col [BANKS];

  // Pick a free slot and a waiting shadow job
  logic [SLOTS-1:0]     slot_busy;
  logic                 slot_free;
  logic [SLOT_BITS-1:0] free_slot;
  logic [BANKS-1:0]     waiting;
  logic [1:0]           move_pointer;
  logic [1:0]           move_bank;
  logic                 move_found;
  logic                 move;

  always_comb begin
    slot_busy = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (issue_active[bank]) begin
        slot_busy[issue_slot[bank]] = 1'b1;
      end
    end
  end

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        slot_free = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign waiting = shadow_full & ~issue_active;

  always_comb begin
    logic [1:0] candidate;
    move_found = 1'b0;
    move_bank = move_pointer;
    for (int offset = 0; offset < BANKS; offset++) begin
      candidate = move_pointer + 2'(offset);
      if (!move_found && waiting[candidate]) begin
        move_found = 1'b1;
        move_bank = candidate;
      end
    end
  end

  assign move = move_found && slot_free;

  // Issue one op in the bank slot of the next cycle
  typedef struct packed {
    logic                 init;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           bank;
    logic [8:0]           addr;
    logic [2:0]           row;
    logic [3:0]           col;
    logic                 diagonal;
    logic [1:0]           k;
  } op_t;

  logic [1:0] issue_bank;
  logic       fire;
  logic       issue_last;
  op_t        issued;

  assign issue_bank = slot_bank_q;
  assign fire = slot_valid_q && issue_active[issue_bank];
  assign issue_last = (issue_row[issue_bank] == 3'd7) && (issue_col[issue_bank] == 4'd8);

  assign issued.init = issue_init[issue_bank];
  assign issued.slot = issue_slot[issue_bank];
  assign issued.bank = issue_bank;
  assign issued.addr = issue_addr[issue_bank];
  assign issued.row = issue_row[issue_bank];
  assign issued.col = issue_col[issue_bank];
  assign issued.diagonal = issue_col[issue_bank] == {1'b0, issue_row[issue_bank]};
  assign issued.k = issue_k[issue_bank];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_active <= '0;
      shadow_full <= '0;
      move_pointer <= 2'd0;
    end else begin
      if (disp_valid_q && (disp_beat_q == 3'(SLOT_WORDS - 1))) begin
        shadow_full[disp_context_q[1:0]] <= 1'b1;
      end
      if (fire && issue_last) begin
        issue_active[issue_bank] <= 1'b0;
      end
      if (move) begin
        issue_active[move_bank] <= 1'b1;
        shadow_full[move_bank] <= 1'b0;
        move_pointer <= move_bank + 2'd1;
      end
    end
  end

  // Words run d_i, R_i,i+1 .. R_i,7, z_i, so after z_i the next row starts on its diagonal
  always_ff @(posedge clk) begin
    if (fire) begin
      issue_addr[issue_bank] <= issue_addr[issue_bank] + 9'd1;
      if (issue_col[issue_bank] == 4'd8) begin
        issue_row[issue_bank] <= issue_row[issue_bank] + 3'd1;
        issue_col[issue_bank] <= {1'b0, issue_row[issue_bank]} + 4'd1;
      end else begin
        issue_col[issue_bank] <= issue_col[issue_bank] + 4'd1;
      end
    end
    if (move) begin
      issue_init[move_bank] <= shadow_init[move_bank];
      issue_k[move_bank] <= shadow_k[move_bank];
      issue_slot[move_bank] <= free_slot;
      issue_addr[move_bank] <= 9'(CONTEXT_WORDS) * 9'(shadow_context[move_bank][5:2]);
      issue_row[move_bank] <= 3'd0;
      issue_col[move_bank] <= 4'd0;
    end
  end

  // Op pipeline, stage n holds the op requested n cycles ago
  logic [STAGES-1:0] op_valid;
  op_t op [STAGES];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= {op_valid[STAGES-2:0], fire};
    end
  end

  always_ff @(posedge clk) begin
    op[0] <= issued;
    for (int stage = 1; stage < STAGES; stage++) begin
      op[stage] <= op[stage-1];
    end
  end

  // Read requests
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      north_rd_valid <= 1'b0;
      south_rd_valid <= 1'b0;
    end else begin
      north_rd_valid <= fire && !issued.init && !issue_bank[1];
      south_rd_valid <= fire && !issued.init && issue_bank[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !issued.init && !issue_bank[1]) begin
      north_rd_bank <= issue_bank[0];
      north_rd_addr <= issued.addr;
    end
    if (fire && !issued.init && issue_bank[1]) begin
      south_rd_bank <= issue_bank[0];
      south_rd_addr <= issued.addr;
    end
  end

  // Row 0 reads its samples from the shadow set, so the shadow is handed back
  // once z_0 has read them
  logic release_shadow;

  assign release_shadow = op_valid[3] && (op[3].row == 3'd0) && (op[3].col == 4'd8);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      disp_taken <= 1'b0;
      disp_taken_bank <= 2'd0;
    end else begin
      disp_taken <= release_shadow;
      disp_taken_bank <= op[3].bank;
    end
  end

  // Context slots
  logic [31:0] slot_x [SLOTS][1:8];
  logic [35:0] slot_s [SLOTS];
  logic [23:0] slot_delta [SLOTS];
  logic        x_write;
  logic        state_write;
  logic [31:0] x_new;
  logic [35:0] boundary_s;
  logic [23:0] boundary_delta;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    qrd_engine_slot u_slot (
      .clk        (clk),
      .scan_en    (scan_en),
      .x_write    (x_write && (op[ARRIVAL+3].slot == SLOT_BITS'(slot))),
      .x_index    (op[ARRIVAL+3].col),
      .x_value    (x_new),
      .state_write(state_write && (op[ARRIVAL+10].slot == SLOT_BITS'(slot))),
      .s_in       (boundary_s),
      .delta_in   (boundary_delta),
      .x          (slot_x[slot]),
      .s          (slot_s[slot]),
      .delta      (slot_delta[slot])
    );
  end

  // Read x_i and x_j three cycles ahead of the data
  function automatic logic [31:0] widen(input logic [23:0] sample);
    return {sample[23], sample[23], sample[23:12], 2'b00, sample[11], sample[11], sample[11:0], 2'b00};
  endfunction

  logic [215:0] read_samples;
  logic [31:0]  pivot_pipe [4:6];
  logic [31:0]  target_pipe [4:6];

  assign read_samples = shadow_samples[op[3].bank];

  always_ff @(posedge clk) begin
    if (op[3].row == 3'd0) begin
      pivot_pipe[4] <= widen(read_samples[23:0]);
      target_pipe[4] <= widen(read_samples[24*op[3].col+:24]);
    end else begin
      pivot_pipe[4] <= slot_x[op[3].slot][{1'b0, op[3].row}];
      target_pipe[4] <= slot_x[op[3].slot][op[3].col];
    end
    pivot_pipe[5] <= pivot_pipe[4];
    target_pipe[5] <= target_pipe[4];
    pivot_pipe[6] <= pivot_pipe[5];
    target_pipe[6] <= target_pipe[5];
  end

  // Select the read data, or the init value for an init job
  logic [31:0] response;
  logic [31:0] entry;

  assign response = op[ARRIVAL].bank[1] ? south_rd_data_q : north_rd_data_q;

  always_comb begin
    entry = response;
    if (op[ARRIVAL].init) begin
      entry = op[ARRIVAL].diagonal ? D_INIT : 32'd0;
    end
  end

  // Boundary cell, delta_0 is one for the first row
  logic [23:0] delta_early;
  logic [23:0] delta_late;
  logic [31:0] boundary_d_new;
  logic [18:0] boundary_gain;
  logic [35:0] boundary_rounding;
  logic [35:0] product_real;
  logic [35:0] product_imag;

  // Read delta a cycle early to keep the slot select out of the t-tree stage. delta_i+1
  // reaches the slot 11 cycles after d_i, one cycle before the next d can arrive.
  always_ff @(posedge clk) begin
    delta_early <= (op[ARRIVAL-1].row == 3'd0) ? DELTA_ONE : slot_delta[op[ARRIVAL-1].slot];
  end

  assign delta_late = (op[ARRIVAL+6].row == 3'd0) ? DELTA_ONE : slot_delta[op[ARRIVAL+6].slot];

  qrd_boundary_cell u_boundary (
    .clk         (clk),
    .x           (pivot_pipe[4]),
    .d           (entry),
    .k           (op[ARRIVAL].k),
    .delta       (delta_early),
    .delta_late  (delta_late),
    .d_new       (boundary_d_new),
    .gain        (boundary_gain),
    .rounding    (boundary_rounding),
    .product_real(product_real),
    .product_imag(product_imag),
    .s           (boundary_s),
    .delta_next  (boundary_delta)
  );

  assign state_write = op_valid[ARRIVAL+10] && !op[ARRIVAL+10].init && op[ARRIVAL+10].diagonal;

  // Carry each word to the write, with d' replacing d
  logic [31:0] payload [ARRIVAL+1:ARRIVAL+11];

  always_ff @(posedge clk) begin
    payload[ARRIVAL+1] <= entry;
    for (int stage = ARRIVAL + 2; stage <= ARRIVAL + 11; stage++) begin
      payload[stage] <= payload[stage-1];
    end
    if (!op[ARRIVAL+3].init && op[ARRIVAL+3].diagonal) begin
      payload[ARRIVAL+4] <= boundary_d_new;
    end
  end

  // A d word rotates with R = 0, which passes x_i through to the update
  logic [31:0] rotation_entry;
  logic [31:0] vector [ARRIVAL+4:ARRIVAL+8];

  assign rotation_entry = op[ARRIVAL].diagonal ? 32'd0 : entry;
  assign x_write = op_valid[ARRIVAL+3] && !op[ARRIVAL+3].init && !op[ARRIVAL+3].diagonal && (op[ARRIVAL+3].row != 3'd7);

  always_ff @(posedge clk) begin
    vector[ARRIVAL+4] <= x_new;
    for (int stage = ARRIVAL + 5; stage <= ARRIVAL + 8; stage++) begin
      vector[stage] <= vector[stage-1];
    end
  end

  // Read s_i for the update of R. s_i reaches the slot 11 cycles after d_i arrives,
  // which is the cycle R_i,i+1 reads it when no slot is stolen in between.
  logic [35:0] slot_s_q;

  always_ff @(posedge clk) begin
    slot_s_q <= slot_s[op[ARRIVAL+7].slot];
  end

  // The update multiplies s by x_j', or j g by x_i for a d word, which gives
  // -g x_q in the real sum and g x_r in the imaginary sum
  localparam int UPDATE = ARRIVAL + 8;

  logic [19:0] scale_real;
  logic [19:0] scale_imag;
  logic [35:0] addend_real;
  logic [35:0] addend_imag;
  logic [31:0] entry_new;

  always_comb begin
    if (op[UPDATE].diagonal) begin
      scale_real = 20'd0;
      scale_imag = {1'b0, boundary_gain};
      addend_real = boundary_rounding;
      addend_imag = boundary_rounding;
    end else begin
      scale_real = 20'(signed'(slot_s_q[17:0]));
      scale_imag = 20'(signed'(slot_s_q[35:18]));
      addend_real = (36'(signed'(payload[UPDATE][15:0])) << 15) | 36'h4000;
      addend_imag = (36'(signed'(payload[UPDATE][31:16])) << 15) | 36'h4000;
    end
  end

  qrd_internal_cell u_internal (
    .clk        (clk),
    .x_pivot    (pivot_pipe[6]),
    .x_target   (target_pipe[6]),
    .entry      (rotation_entry),
    .x_new      (x_new),
    .scale_real (scale_real),
    .scale_imag (scale_imag),
    .vector     (vector[UPDATE]),
    .addend_real(addend_real),
    .addend_imag(addend_imag),
    .sum_real   (product_real),
    .sum_imag   (product_imag),
    .entry_new  (entry_new)
  );

  // Write R', or d' and init values from the payload
  logic [31:0] write_data [ARRIVAL+12:ARRIVAL+13];

  always_ff @(posedge clk) begin
    if (!op[ARRIVAL+11].init && !op[ARRIVAL+11].diagonal) begin
      write_data[ARRIVAL+12] <= entry_new;
    end else begin
      write_data[ARRIVAL+12] <= payload[ARRIVAL+11];
    end
    write_data[ARRIVAL+13] <= write_data[ARRIVAL+12];
  end

  // The last word of context c is at 44 (c div 4) + 43, which gives back c
  function automatic logic [3:0] bank_index(input logic [8:0] last_addr);
    logic [3:0] index;
    index = 4'd0;
    for (int item = 0; item < CONTEXTS / BANKS; item++) begin
      if (last_addr == 9'(CONTEXT_WORDS * item + CONTEXT_WORDS - 1)) begin
        index = 4'(item);
      end
    end
    return index;
  endfunction

  // Write requests and completion
  localparam int LAST = STAGES - 1;

  logic write_north;
  logic write_south;
  logic job_done;

  assign write_north = op_valid[LAST] && !op[LAST].bank[1];
  assign write_south = op_valid[LAST] && op[LAST].bank[1];
  assign job_done = op_valid[LAST] && (op[LAST].row == 3'd7) && (op[LAST].col == 4'd8);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      north_wr_valid <= 1'b0;
      south_wr_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      north_wr_valid <= write_north;
      south_wr_valid <= write_south;
      done_valid <= job_done;
    end
  end

  always_ff @(posedge clk) begin
    if (write_north) begin
      north_wr_bank <= op[LAST].bank[0];
      north_wr_addr <= op[LAST].addr;
      north_wr_data <= write_data[ARRIVAL+13];
    end
    if (write_south) begin
      south_wr_bank <= op[LAST].bank[0];
      south_wr_addr <= op[LAST].addr;
      south_wr_data <= write_data[ARRIVAL+13];
    end
    if (job_done) begin
      done_context <= {bank_index(op[LAST].addr), op[LAST].bank};
    end
  end

endmodule
