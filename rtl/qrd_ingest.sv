// Snapshot ingest

module qrd_ingest
  import qrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Snapshot stream
  input  logic [63:0]           s_axis_snap_tdata,
  input  logic                  s_axis_snap_tvalid,
  input  logic                  s_axis_snap_tlast,
  output logic                  s_axis_snap_tready,

  // Sample buffer port 0
  output logic [1:0]            sb_wr_en,
  output logic [8:0]            sb_wr_addr,
  output logic [31:0]           sb_wr_data,

  // Draining frame
  output logic                  drain_buffer,
  output logic [CONTEXTS-1:0]   drain_init,
  output logic [CONTEXTS-1:0]   drain_configure,
  output logic [CONTEXTS-1:0]   drain_snapshot,
  output logic [CONTEXTS-1:0]   drain_solve,
  output logic [2*CONTEXTS-1:0] drain_k,
  input  logic [CONTEXTS-1:0]   clear_init,
  input  logic [CONTEXTS-1:0]   clear_configure,
  input  logic [CONTEXTS-1:0]   clear_snapshot,
  input  logic [CONTEXTS-1:0]   clear_solve,
  input  logic                  drain_reading
);

  localparam int SLOT_BITS = SAMPLES * 24;

  typedef struct packed {
    logic        header;
    logic        code_snapshot;
    logic        code_configure;
    logic        code_solve;
    logic        code_end;
    logic        last;
    logic [47:0] data;
  } beat_t;

  // Input beat
  beat_t in_beat;

  always_comb begin
    in_beat.header = |s_axis_snap_tdata[63:56];
    in_beat.code_snapshot = s_axis_snap_tdata[63:56] == CODE_SNAPSHOT;
    in_beat.code_configure = s_axis_snap_tdata[63:56] == CODE_CONFIGURE;
    in_beat.code_solve = s_axis_snap_tdata[63:56] == CODE_SOLVE;
    in_beat.code_end = s_axis_snap_tdata[63:56] == CODE_END_OF_FRAME;
    in_beat.last = s_axis_snap_tlast;
    in_beat.data = {s_axis_snap_tdata[55:32], s_axis_snap_tdata[23:0]};
  end

  // Beat queue
  logic [1:0] queue_count;
  logic [1:0] queue_kept;
  logic [1:0] queue_count_next;
  beat_t      head;
  beat_t      tail;
  logic       accept;
  logic       pop;
  logic       stall;

  assign accept = s_axis_snap_tvalid && s_axis_snap_tready;
  assign pop = queue_count != 2'd0 && !stall;
  assign queue_kept = queue_count - {1'b0, pop};
  assign queue_count_next = queue_kept + {1'b0, accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_kept == 2'd0) begin
      head <= in_beat;
    end else if (pop) begin
      head <= tail;
    end
    if (queue_kept == 2'd1) begin
      tail <= in_beat;
    end
  end

  // Header checks
  logic [5:0] head_context;
  logic       head_context_ok;
  logic       head_k_ok;

  assign head_context = head.data[5:0];
  assign head_context_ok = head_context < 6'(CONTEXTS);
  assign head_k_ok = head.data[10];

  // Packet parser
  logic       payload_active;
  logic [2:0] payload_count;
  logic [5:0] packet_context;
  logic       complete_snapshot;
  logic       complete_configure;
  logic       complete_solve;
  logic       complete_end;
  logic       complete;

  assign complete_snapshot = pop && !head.header && payload_active && payload_count == 3'd4 && head.last;
  assign complete_configure = pop && head.header && head.code_configure && head_context_ok && head_k_ok && head.last;
  assign complete_solve = pop && head.header && head.code_solve && head_context_ok && head.last;
  assign complete_end = pop && head.header && head.code_end && head.last;
  assign complete = complete_snapshot || complete_configure || complete_solve || complete_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_active <= 1'b0;
      payload_count <= 3'd0;
    end else if (pop) begin
      if (head.header) begin
        payload_active <= head.code_snapshot && head_context_ok && !head.last;
        payload_count <= 3'd0;
      end else if (payload_active) begin
        payload_active <= payload_count != 3'd4 && !head.last;
        payload_count <= payload_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head.header) begin
      packet_context <= head_context;
    end
  end

  // Assemble samples, two per payload beat
  logic [SLOT_BITS-1:0] assembly;

  always_ff @(posedge clk) begin
    if (pop && !head.header && payload_active) begin
      for (int p = 0; p < 4; p++) begin
        if (payload_count == 3'(p)) begin
          assembly[48*p +: 48] <= head.data;
        end
      end
      if (payload_count == 3'd4) begin
        assembly[192 +: 24] <= head.data[23:0];
      end
    end
  end

  // Slot flags of the filling and draining frames
  logic [CONTEXTS-1:0]   fill_init;
  logic [CONTEXTS-1:0]   fill_configure;
  logic [CONTEXTS-1:0]   fill_snapshot;
  logic [CONTEXTS-1:0]   fill_solve;
  logic [2*CONTEXTS-1:0] fill_k;

  // Completed packet
  logic       packet_valid;
  logic       packet_close;
  logic       packet_snapshot;
  logic       packet_configure;
  logic       packet_solve;
  logic       packet_end;
  logic       packet_init;
  logic [1:0] packet_k;
  logic [5:0] packet_slot;

  // Write stage
  logic                 write_active;
  logic [2:0]           write_word;
  logic [5:0]           write_context;
  logic [SLOT_BITS-1:0] write_data;
  logic                 write_free;

  assign write_free = !write_active || write_word == 3'd6;

  // Commit, close and swap
  logic frame_closed;
  logic commit;
  logic drain_empty;
  logic swap;

  assign frame_closed = packet_valid && packet_close;
  assign commit = packet_valid && !packet_close && (!packet_snapshot || write_free);
  assign stall = packet_valid && !commit;
  assign drain_empty = !(|{drain_init, drain_configure, drain_snapshot, drain_solve});
  assign swap = frame_closed && !write_active && drain_empty && !drain_reading;

  // Look up the slot of the completing packet
  logic [5:0] lookup_context;
  logic       slot_configure;
  logic       slot_snapshot;
  logic       slot_solve;
  logic       close_found;

  assign lookup_context = head.header ? head_context : packet_context;

  always_comb begin
    slot_configure = 1'b0;
    slot_snapshot = 1'b0;
    slot_solve = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (lookup_context == 6'(c)) begin
        slot_configure = fill_configure[c];
        slot_snapshot = fill_snapshot[c];
        slot_solve = fill_solve[c];
      end
    end

    // Forward the packet that commits in this cycle
    if (commit && packet_slot == lookup_context) begin
      slot_configure = slot_configure || packet_configure;
      slot_snapshot = slot_snapshot || packet_snapshot;
      slot_solve = slot_solve || packet_solve;
    end

    close_found = complete_end
               || (complete_configure && (slot_configure || slot_snapshot || slot_solve))
               || (complete_snapshot && (slot_snapshot || slot_solve))
               || (complete_solve && slot_solve);
  end

  // Packet register
  logic packet_valid_next;
  logic packet_close_next;

  always_comb begin
    packet_valid_next = packet_valid;
    packet_close_next = packet_close;
    if (swap) begin
      packet_valid_next = !packet_end;
      packet_close_next = 1'b0;
    end else if (!stall) begin
      packet_valid_next = complete;
      packet_close_next = close_found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_close <= 1'b0;
    end else begin
      packet_valid <= packet_valid_next;
      packet_close <= packet_close_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      packet_snapshot <= complete_snapshot;
      packet_configure <= complete_configure;
      packet_solve <= complete_solve;
      packet_end <= complete_end;
      packet_init <= head.data[16];
      packet_k <= head.data[9:8];
      packet_slot <= lookup_context;
    end
  end

  // Stream ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_snap_tready <= 1'b0;
    end else begin
      s_axis_snap_tready <= queue_count_next != 2'd2 && !(packet_valid_next && packet_close_next);
    end
  end

  // Set slot flags on commit, hand them over on swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_init <= '0;
      fill_configure <= '0;
      fill_snapshot <= '0;
      fill_solve <= '0;
      drain_init <= '0;
      drain_configure <= '0;
      drain_snapshot <= '0;
      drain_solve <= '0;
      drain_buffer <= 1'b1;
    end else if (swap) begin
      fill_init <= '0;
      fill_configure <= '0;
      fill_snapshot <= '0;
      fill_solve <= '0;
      drain_init <= fill_init;
      drain_configure <= fill_configure;
      drain_snapshot <= fill_snapshot;
      drain_solve <= fill_solve;
      drain_buffer <= !drain_buffer;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (commit && packet_slot == 6'(c)) begin
          fill_init[c] <= fill_init[c] || (packet_configure && packet_init);
          fill_configure[c] <= fill_configure[c] || packet_configure;
          fill_snapshot[c] <= fill_snapshot[c] || packet_snapshot;
          fill_solve[c] <= fill_solve[c] || packet_solve;
        end
      end
      drain_init <= drain_init & ~clear_init;
      drain_configure <= drain_configure & ~clear_configure;
      drain_snapshot <= drain_snapshot & ~clear_snapshot;
      drain_solve <= drain_solve & ~clear_solve;
    end
  end

  // k is read only with its configure flag, so it needs no reset
  always_ff @(posedge clk) begin
    if (swap) begin
      drain_k <= fill_k;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (commit && packet_configure && packet_slot == 6'(c)) begin
        fill_k[2*c +: 2] <= packet_k;
      end
    end
  end

  // Write the committed snapshot, one word per cycle
  logic [1:0] write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_word <= 3'd0;
      write_enable <= 2'b00;
    end else if (commit && packet_snapshot) begin
      write_active <= 1'b1;
      write_word <= 3'd0;
      write_enable <= {!drain_buffer, drain_buffer};
    end else if (write_active) begin
      write_active <= write_word != 3'd6;
      write_word <= write_word + 3'd1;
      if (write_word == 3'd6) begin
        write_enable <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && packet_snapshot) begin
      write_context <= packet_slot;
      write_data <= assembly;
    end else if (write_active) begin
      write_data <= {32'd0, write_data[SLOT_BITS-1:32]};
    end
  end

  assign sb_wr_en = write_enable;
  assign sb_wr_addr = {write_context, write_word};
  assign sb_wr_data = write_data[31:0];

endmodule
