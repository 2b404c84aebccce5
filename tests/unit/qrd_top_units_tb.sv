// Ingest and scheduler testbench

`timescale 1ns / 1ps

module qrd_top_units_tb;

  import qrd_pkg::*;

  localparam int KIND_INIT = 0;
  localparam int KIND_SNAPSHOT = 1;
  localparam int KIND_CONFIGURE = 2;
  localparam int KIND_SOLVE = 3;
  localparam int KIND_END = 4;
  localparam int SLOT_BITS = SAMPLES * 24;

  // Clock and reset
  logic   clk = 1'b0;
  logic   rst_n_pin = 1'b0;
  logic   rst_n;
  longint cycle = 0;

  always #6.06 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  qrd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_sync(rst_n)
  );

  // Units under test
  logic [63:0]           tdata;
  logic                  tvalid;
  logic                  tlast;
  logic                  tready;
  logic [1:0]            sb_wr_en;
  logic [8:0]            sb_wr_addr;
  logic [31:0]           sb_wr_data;
  logic [1:0]            sb_rd_en;
  logic [8:0]            sb_rd_addr;
  logic [31:0]           sb_rd_data0;
  logic [31:0]           sb_rd_data1;
  logic                  drain_buffer;
  logic [CONTEXTS-1:0]   drain_init;
  logic [CONTEXTS-1:0]   drain_configure;
  logic [CONTEXTS-1:0]   drain_snapshot;
  logic [CONTEXTS-1:0]   drain_solve;
  logic [2*CONTEXTS-1:0] drain_k;
  logic [CONTEXTS-1:0]   clear_init;
  logic [CONTEXTS-1:0]   clear_configure;
  logic [CONTEXTS-1:0]   clear_snapshot;
  logic [CONTEXTS-1:0]   clear_solve;
  logic                  drain_reading;
  logic [ENGINES-1:0]    disp_valid;
  logic [2:0]            disp_beat;
  logic [31:0]           disp_data;
  logic [5:0]            disp_context;
  logic                  disp_init;
  logic [1:0]            disp_k;
  logic [ENGINES-1:0]    disp_taken;
  logic [2*ENGINES-1:0]  disp_taken_bank;
  logic [ENGINES-1:0]    done_valid;
  logic [6*ENGINES-1:0]  done_context;
  logic                  solve_valid;
  logic [5:0]            solve_context;
  logic                  solve_ready;
  logic                  solve_release;

  qrd_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_snap_tdata (tdata),
    .s_axis_snap_tvalid(tvalid),
    .s_axis_snap_tlast (tlast),
    .s_axis_snap_tready(tready),
    .sb_wr_en          (sb_wr_en),
    .sb_wr_addr        (sb_wr_addr),
    .sb_wr_data        (sb_wr_data),
    .drain_buffer      (drain_buffer),
    .drain_init        (drain_init),
    .drain_configure   (drain_configure),
    .drain_snapshot    (drain_snapshot),
    .drain_solve       (drain_solve),
    .drain_k           (drain_k),
    .clear_init        (clear_init),
    .clear_configure   (clear_configure),
    .clear_snapshot    (clear_snapshot),
    .clear_solve       (clear_solve),
    .drain_reading     (drain_reading)
  );

  qrd_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .drain_buffer   (drain_buffer),
    .drain_init     (drain_init),
    .drain_configure(drain_configure),
    .drain_snapshot (drain_snapshot),
    .drain_solve    (drain_solve),
    .drain_k        (drain_k),
    .clear_init     (clear_init),
    .clear_configure(clear_configure),
    .clear_snapshot (clear_snapshot),
    .clear_solve    (clear_solve),
    .drain_reading  (drain_reading),
    .sb_rd_en       (sb_rd_en),
    .sb_rd_addr     (sb_rd_addr),
    .sb_rd_data0    (sb_rd_data0),
    .sb_rd_data1    (sb_rd_data1),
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
    .solve_valid    (solve_valid),
    .solve_context  (solve_context),
    .solve_ready    (solve_ready),
    .solve_release  (solve_release)
  );

  qrd_sram_512x32 u_sb0 (
    .clk    (clk),
    .wr_en  (sb_wr_en[0]),
    .wr_addr(sb_wr_addr),
    .wr_data(sb_wr_data),
    .rd_en  (sb_rd_en[0]),
    .rd_addr(sb_rd_addr),
    .rd_data(sb_rd_data0)
  );

  qrd_sram_512x32 u_sb1 (
    .clk    (clk),
    .wr_en  (sb_wr_en[1]),
    .wr_addr(sb_wr_addr),
    .wr_data(sb_wr_data),
    .rd_en  (sb_rd_en[1]),
    .rd_addr(sb_rd_addr),
    .rd_data(sb_rd_data1)
  );

  // Check bookkeeping
  int    passes[string];
  int    failures[string];
  string check_names[$] = '{
    "drop", "frame_close", "swap_drained", "tready_reset", "tready_close",
    "job_order", "dispatch_data", "dispatch_k", "dispatch_beats", "credit",
    "busy", "solve", "buffer_ports", "ingest_rate", "dispatch_rate", "timeout", "coverage"
  };

  // Events that every full run must reach
  int covered[string];
  string cover_names[$] = '{
    "drop_code", "drop_context", "drop_k", "drop_no_last", "drop_early_last", "drop_late_last",
    "drop_header", "stray_payload", "close_conflict", "close_end", "empty_frame", "configure_init",
    "write_port_wait", "queue_full", "solve_queue_full", "solve_wait", "reset_under_traffic"
  };

  function automatic void reach(string name);
    covered[name] = covered.exists(name) ? covered[name] + 1 : 1;
  endfunction

  function automatic void check(string name, bit ok, string message);
    if (ok) begin
      passes[name] = passes.exists(name) ? passes[name] + 1 : 1;
    end else begin
      failures[name] = failures.exists(name) ? failures[name] + 1 : 1;
      if (failures[name] <= 5) begin
        $display("FAIL %s at cycle %0d: %s", name, cycle, message);
      end
    end
  endfunction

  // Stream of beats, each tagged with the valid packet it completes
  typedef struct {
    logic [63:0] data;
    logic        last;
    int          packet;
  } beat_t;

  typedef struct {
    int kind;
    int context_id;
    int k;
    bit init;
    int sample_index;
  } packet_t;

  beat_t   stream[$];
  packet_t packets[$];
  int      dropped_packets = 0;
  int      valid_percent = 100;

  // Keep samples apart from the structs, which only index them. Verilator
  // mixed up queued structs that held the wide sample field.
  logic [SLOT_BITS-1:0] sample_store[$];

  // Expected jobs of each context
  typedef struct {
    int context_id;
    int kind;
    int frame;
    int k;
    int sample_index;
  } job_t;

  typedef struct {
    bit init;
    bit configure;
    bit snapshot;
    bit solve_job;
    int k;
    int sample_index;
  } slot_t;

  job_t  expected[$];
  slot_t open_slot[CONTEXTS];
  int    model_k[CONTEXTS];
  int    open_frame;
  int    drain_frame;
  int    closes;
  int    swaps;
  int    close_beats[$];
  int    frames_with_jobs;
  string fault = "";

  function automatic void reset_model();
    job_t init_job;
    expected.delete();
    for (int c = 0; c < CONTEXTS; c++) begin
      init_job.context_id = c;
      init_job.kind = KIND_INIT;
      init_job.frame = -1;
      init_job.k = 4;
      init_job.sample_index = -1;
      expected.push_back(init_job);
      open_slot[c] = '{default: 0};
      model_k[c] = 4;
    end
    open_frame = 0;
    drain_frame = -1;
    closes = 0;
    swaps = 0;
    close_beats.delete();
  endfunction

  function automatic void close_frame();
    bit   any = 1'b0;
    job_t job;
    for (int c = 0; c < CONTEXTS; c++) begin
      job.context_id = c;
      job.frame = open_frame;
      job.sample_index = open_slot[c].sample_index;
      if (open_slot[c].init) begin
        job.kind = KIND_INIT;
        job.k = model_k[c];
        expected.push_back(job);
      end
      if (open_slot[c].configure) begin
        model_k[c] = open_slot[c].k;
      end
      if (open_slot[c].solve_job && fault == "job_order") begin
        job.kind = KIND_SOLVE;
        expected.push_back(job);
      end
      if (open_slot[c].snapshot) begin
        job.kind = KIND_SNAPSHOT;
        job.k = fault == "dispatch_k" ? model_k[c] % 4 + 4 + 1 : model_k[c];
        expected.push_back(job);
        any = 1'b1;
      end
      if (open_slot[c].solve_job && fault != "job_order") begin
        job.kind = KIND_SOLVE;
        job.k = model_k[c];
        expected.push_back(job);
        any = 1'b1;
      end
      any = any || open_slot[c].configure;
      open_slot[c] = '{default: 0};
    end
    frames_with_jobs += int'(any);
    if (!any) begin
      reach("empty_frame");
    end
    open_frame++;
    closes++;
    close_beats.push_back(0);
  endfunction

  function automatic void apply_packet(packet_t packet);
    int    c;
    bit    conflict;
    c = packet.context_id;
    if (packet.kind == KIND_END) begin
      reach("close_end");
      close_frame();
      return;
    end
    case (packet.kind)
      KIND_CONFIGURE: conflict = open_slot[c].configure || open_slot[c].snapshot || open_slot[c].solve_job;
      KIND_SNAPSHOT:  conflict = open_slot[c].snapshot || open_slot[c].solve_job;
      default:        conflict = open_slot[c].solve_job;
    endcase
    if (conflict && fault != "frame_close") begin
      reach("close_conflict");
      close_frame();
    end
    case (packet.kind)
      KIND_CONFIGURE: begin
        open_slot[c].configure = 1'b1;
        open_slot[c].init = packet.init;
        if (packet.init) begin
          reach("configure_init");
        end
        open_slot[c].k = packet.k;
      end
      KIND_SNAPSHOT: begin
        open_slot[c].snapshot = 1'b1;
        open_slot[c].sample_index = packet.sample_index;
      end
      default: begin
        open_slot[c].solve_job = 1'b1;
      end
    endcase
  endfunction

  // Packet generators
  function automatic logic [63:0] header(int code, int context_id);
    logic [63:0] data;
    data = {$urandom(), $urandom()};
    data[63:56] = 8'(code);
    data[5:0] = 6'(context_id);
    return data;
  endfunction

  function automatic logic [SLOT_BITS-1:0] random_samples();
    logic [SLOT_BITS-1:0] samples;
    for (int w = 0; w < SLOT_BITS; w += 24) begin
      samples[w +: 24] = 24'($urandom());
    end
    return samples;
  endfunction

  function automatic void push_beat(logic [63:0] data, logic last, int packet);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.packet = packet;
    stream.push_back(beat);
  endfunction

  function automatic void push_payload(logic [SLOT_BITS-1:0] samples, int count, int last_at, int packet);
    logic [239:0] padded;
    padded = {24'($urandom()), samples};
    for (int p = 0; p < count; p++) begin
      logic [63:0] data;
      data = {8'h00, padded[48*p+24 +: 24], 8'($urandom()), padded[48*p +: 24]};
      push_beat(data, p == last_at, p == count - 1 ? packet : -1);
    end
  endfunction

  function automatic void send_snapshot(int context_id);
    packet_t              packet;
    logic [SLOT_BITS-1:0] samples;
    packet.kind = KIND_SNAPSHOT;
    packet.context_id = context_id;
    samples = random_samples();
    push_beat(header(CODE_SNAPSHOT, context_id), 1'b0, -1);
    push_payload(samples, 5, 4, packets.size());
    if (fault == "dispatch_data") begin
      samples[100] = !samples[100];
    end
    packet.sample_index = sample_store.size();
    sample_store.push_back(samples);
    packets.push_back(packet);
  endfunction

  function automatic void send_configure(int context_id, int k, bit init);
    packet_t     packet;
    logic [63:0] data;
    packet.kind = KIND_CONFIGURE;
    packet.context_id = context_id;
    packet.k = k;
    packet.init = init;
    packets.push_back(packet);
    data = header(CODE_CONFIGURE, context_id);
    data[16] = init;
    data[10:8] = 3'(k);
    push_beat(data, 1'b1, packets.size() - 1);
  endfunction

  function automatic void send_solve(int context_id);
    packet_t packet;
    packet.kind = KIND_SOLVE;
    packet.context_id = context_id;
    packets.push_back(packet);
    push_beat(header(CODE_SOLVE, context_id), 1'b1, packets.size() - 1);
  endfunction

  function automatic void send_end();
    packet_t packet;
    packet.kind = KIND_END;
    packet.context_id = 0;
    packets.push_back(packet);
    push_beat(header(CODE_END_OF_FRAME, $urandom_range(63)), 1'b1, packets.size() - 1);
  endfunction

  // Send a packet that the drop rules discard, and tell whether a header must follow
  function automatic bit send_dropped(int rule, int context_id);
    logic [63:0] data;
    int          count;
    int          code;
    string rule_names[7] = '{"drop_code", "drop_context", "drop_k", "drop_no_last", "drop_early_last",
                             "drop_late_last", "drop_header"};
    dropped_packets++;
    reach(rule_names[rule]);
    case (rule)
      0: begin
        code = $urandom_range(5, 255);
        push_beat(header(code, context_id), $urandom_range(1), -1);
        push_payload(random_samples(), $urandom_range(5), $urandom_range(5), -1);
      end
      1: begin
        code = $urandom_range(1, 3);
        data = header(code, $urandom_range(CONTEXTS, 63));
        data[10] = 1'b1;
        push_beat(data, code != 1, -1);
        if (code == 1) begin
          push_payload(random_samples(), 5, 4, -1);
        end
      end
      2: begin
        data = header(CODE_CONFIGURE, context_id);
        data[10] = 1'b0;
        push_beat(data, 1'b1, -1);
      end
      3: begin
        code = $urandom_range(2, 4);
        data = header(code, context_id);
        data[10] = 1'b1;
        push_beat(data, 1'b0, -1);
        push_payload(random_samples(), $urandom_range(3), $urandom_range(3), -1);
      end
      4: begin
        count = $urandom_range(4);
        push_beat(header(CODE_SNAPSHOT, context_id), count == 0, -1);
        push_payload(random_samples(), count, count - 1, -1);
      end
      5: begin
        push_beat(header(CODE_SNAPSHOT, context_id), 1'b0, -1);
        push_payload(random_samples(), 5 + $urandom_range(2), 6, -1);
      end
      default: begin
        push_beat(header(CODE_SNAPSHOT, context_id), 1'b0, -1);
        push_payload(random_samples(), $urandom_range(4), 9, -1);
        return 1'b1;
      end
    endcase
    return 1'b0;
  endfunction

  function automatic void send_stray();
    int count;
    count = $urandom_range(1, 3);
    reach("stray_payload");
    for (int i = 0; i < count; i++) begin
      push_beat({8'h00, 56'({$urandom(), $urandom()})}, $urandom_range(1), -1);
    end
  endfunction

  // Stream driver
  always @(posedge clk) begin
    if (!rst_n_pin) begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
      tdata <= '0;
    end else begin
      bit accepted;
      accepted = tvalid && tready;
      if (accepted) begin
        foreach (close_beats[i]) begin
          close_beats[i]++;
        end
        if (stream[0].packet >= 0) begin
          if (fault != "drop" || packets[stream[0].packet].kind != KIND_SNAPSHOT || packets[stream[0].packet].context_id != 3) begin
            apply_packet(packets[stream[0].packet]);
          end
        end
        void'(stream.pop_front());
      end
      if (tvalid && !accepted) begin
        tvalid <= 1'b1;
      end else if (stream.size() > 0 && $urandom_range(99) < valid_percent) begin
        tvalid <= 1'b1;
        tdata <= stream[0].data;
        tlast <= stream[0].last;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

  // Ready after reset
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n_pin) begin
      reset_edges <= 0;
      check("tready_reset", !tready, "tready high during reset");
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges < 2) begin
        check("tready_reset", !tready, "tready high in the synchronizer delay");
      end
    end
  end

  // Swaps, drained frames and beats taken after a close
  logic drain_buffer_seen = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_buffer_seen <= 1'b1;
    end else if (drain_buffer != drain_buffer_seen) begin
      bit drained;
      drain_buffer_seen <= drain_buffer;
      drained = 1'b1;
      foreach (expected[i]) begin
        if (expected[i].frame >= 0 && expected[i].frame <= drain_frame) begin
          drained = 1'b0;
        end
      end
      check("swap_drained", drained, $sformatf("swap with jobs of frame %0d left", drain_frame));
      check("drop", close_beats.size() > 0, "swap without a closed frame");
      if (close_beats.size() > 0) begin
        check("tready_close", close_beats[0] <= 2,
              $sformatf("%0d beats accepted between a close and its swap", close_beats[0]));
        void'(close_beats.pop_front());
      end
      swaps++;
      drain_frame++;
    end
  end

  // Internal corner cases
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_ingest.packet_valid && !u_ingest.packet_close && u_ingest.packet_snapshot && !u_ingest.write_free) begin
        reach("write_port_wait");
      end
      if (u_ingest.queue_count == 2'd2) begin
        reach("queue_full");
      end
      if (u_scheduler.release_count == 3'd4 && u_scheduler.solve_request_q != '0) begin
        reach("solve_queue_full");
      end
      if (solve_valid && !solve_ready) begin
        reach("solve_wait");
      end
    end
  end

  // Writes go to the filling buffer only, reads to the draining one only
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst_n && sb_wr_en[b]) begin
        check("buffer_ports", b != int'(drain_buffer), $sformatf("write of word %0d in draining buffer %0d", sb_wr_addr, b));
      end
      if (rst_n && sb_rd_en[b]) begin
        check("buffer_ports", b == int'(drain_buffer), $sformatf("read of word %0d in filling buffer %0d", sb_rd_addr, b));
      end
    end
  end

  // Context state seen at the outputs
  bit     in_flight[CONTEXTS];
  longint last_done[CONTEXTS];
  int     jobs_seen = 0;

  bit take_found;

  function automatic job_t take_job(int context_id, int kind, int k);
    job_t job;
    job = '{default: 0};
    take_found = 1'b0;
    check("busy", !in_flight[context_id], $sformatf("context %0d started while busy", context_id));
    check("busy", cycle - last_done[context_id] >= 4,
          $sformatf("context %0d started %0d cycles after done", context_id, cycle - last_done[context_id]));
    in_flight[context_id] = 1'b1;
    jobs_seen++;
    foreach (expected[i]) begin
      if (!take_found && expected[i].context_id == context_id) begin
        job = expected[i];
        expected.delete(i);
        take_found = 1'b1;
      end
    end
    check("drop", take_found, $sformatf("context %0d: unexpected job of kind %0d", context_id, kind));
    if (!take_found) begin
      return job;
    end
    check("job_order", job.kind == kind,
          $sformatf("context %0d: kind %0d, expected %0d", context_id, kind, job.kind));
    check("frame_close", job.frame == -1 || job.frame == drain_frame,
          $sformatf("context %0d: job of frame %0d while frame %0d drains", context_id, job.frame, drain_frame));
    if (kind == KIND_SNAPSHOT) begin
      check("dispatch_k", k + 4 == job.k, $sformatf("context %0d: k %0d, expected %0d", context_id, k + 4, job.k));
    end
    return job;
  endfunction

  // Engine stand-ins
  int take_delay_max = 3;
  int run_min = 20;
  int run_max = 60;

  typedef struct {
    int     context_id;
    longint finish;
  } run_t;

  bit     shadow_full[ENGINES][BANKS];
  longint shadow_until[ENGINES][BANKS];
  int     shadow_context[ENGINES][BANKS];
  run_t   running[ENGINES][$];
  int     receive_engine = -1;
  int     receive_beat;
  int     receive_context;
  bit     receive_init;
  int     receive_k;
  job_t   receive_job;
  bit     receive_found;
  longint update_cycles[$];
  longint init_cycles[$];
  bit     measure_dispatch = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      disp_taken <= '0;
      done_valid <= '0;
      receive_engine <= -1;
      for (int e = 0; e < ENGINES; e++) begin
        running[e].delete();
        for (int b = 0; b < BANKS; b++) begin
          shadow_full[e][b] = 1'b0;
        end
      end
    end else begin
      int engine;
      int count;
      engine = -1;
      count = 0;
      for (int e = 0; e < ENGINES; e++) begin
        if (disp_valid[e]) begin
          engine = e;
          count++;
        end
      end
      check("dispatch_beats", count <= 1, "disp_valid not one-hot");

      // Follow the seven beats of a dispatch
      if (receive_engine >= 0) begin
        check("dispatch_beats", engine == receive_engine && int'(disp_beat) == receive_beat + 1
              && int'(disp_context) == receive_context && disp_init == receive_init && int'(disp_k) == receive_k,
              $sformatf("beat %0d of context %0d broken", receive_beat + 1, receive_context));
        if (engine == receive_engine) begin
          receive_beat = int'(disp_beat);
          if (receive_init) begin
            check("dispatch_data", disp_data == 32'd0, $sformatf("init of context %0d carries %08x", receive_context, disp_data));
          end else if (receive_found) begin
            check("dispatch_data", disp_data == 32'(sample_store[receive_job.sample_index] >> (32 * receive_beat)),
                  $sformatf("context %0d word %0d: %08x, expected %08x", receive_context, receive_beat, disp_data,
                            32'(sample_store[receive_job.sample_index] >> (32 * receive_beat))));
          end
          if (receive_beat == 6) begin
            shadow_full[engine][receive_context % BANKS] = 1'b1;
            shadow_context[engine][receive_context % BANKS] = receive_context;
            shadow_until[engine][receive_context % BANKS] = cycle + longint'($urandom_range(1, take_delay_max));
            receive_engine <= -1;
          end
        end else begin
          receive_engine <= -1;
        end
      end else if (engine >= 0) begin
        check("dispatch_beats", disp_beat == 3'd0, $sformatf("dispatch starts with beat %0d", disp_beat));
        check("credit", !shadow_full[engine][int'(disp_context) % BANKS],
              $sformatf("engine %0d bank %0d shadow already full", engine, int'(disp_context) % BANKS));
        receive_job = take_job(int'(disp_context), disp_init ? KIND_INIT : KIND_SNAPSHOT, int'(disp_k));
        receive_found = take_found;
        if (disp_init) begin
          init_cycles.push_back(cycle);
        end else if (measure_dispatch) begin
          update_cycles.push_back(cycle);
        end
        if (disp_init) begin
          check("dispatch_data", disp_data == 32'd0, $sformatf("init of context %0d carries %08x", int'(disp_context), disp_data));
        end else if (receive_found) begin
          check("dispatch_data", disp_data == 32'(sample_store[receive_job.sample_index]),
                $sformatf("context %0d word 0: %08x, expected %08x", int'(disp_context), disp_data,
                          32'(sample_store[receive_job.sample_index])));
        end
        receive_engine <= engine;
        receive_beat = 0;
        receive_context = int'(disp_context);
        receive_init = disp_init;
        receive_k = int'(disp_k);
      end

      // Move shadows into slots and finish jobs, one of each per engine and cycle
      for (int e = 0; e < ENGINES; e++) begin
        bit taken;
        taken = 1'b0;
        disp_taken[e] <= 1'b0;
        done_valid[e] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (!taken && shadow_full[e][b] && cycle >= shadow_until[e][b] && running[e].size() < CONTEXTS_IN_FLIGHT) begin
            run_t run;
            taken = 1'b1;
            shadow_full[e][b] = 1'b0;
            run.context_id = shadow_context[e][b];
            run.finish = cycle + longint'($urandom_range(run_min, run_max));
            if (fault == "timeout" && run.context_id == 5) begin
              run.finish = 64'h7fff_ffff;
            end
            running[e].push_back(run);
            disp_taken[e] <= 1'b1;
            disp_taken_bank[2*e +: 2] <= 2'(b);
          end
        end
        foreach (running[e][i]) begin
          if (running[e][i].finish <= cycle) begin
            done_valid[e] <= 1'b1;
            done_context[6*e +: 6] <= 6'(running[e][i].context_id);
            running[e].delete(i);
            break;
          end
        end
      end
    end
  end

  // Record completions as the scheduler sees them
  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst_n && done_valid[e]) begin
        in_flight[done_context[6*e +: 6]] = 1'b0;
        last_done[done_context[6*e +: 6]] = cycle;
      end
    end
  end

  // Back-substitution stand-in
  int solve_ready_percent = 70;
  int solve_capacity = 2;
  int solve_queue[$];
  int solve_left = 0;
  bit solve_offered = 1'b0;
  int offered_context;

  always @(posedge clk) begin
    if (!rst_n) begin
      solve_ready <= 1'b0;
      solve_release <= 1'b0;
      solve_queue.delete();
      solve_left = 0;
      solve_offered = 1'b0;
    end else begin
      if (solve_offered) begin
        check("solve", solve_valid && int'(solve_context) == offered_context,
              $sformatf("solve of context %0d withdrawn or changed", offered_context));
      end else if (solve_valid) begin
        void'(take_job(int'(solve_context), KIND_SOLVE, 0));
        offered_context = int'(solve_context) + int'(fault == "solve");
      end
      if (solve_valid && solve_ready) begin
        solve_queue.push_back(int'(solve_context));
      end
      solve_offered = solve_valid && !solve_ready;

      // Read for a while, then release the oldest solve
      solve_release <= 1'b0;
      if (solve_left > 0) begin
        solve_left--;
        if (solve_left == 0) begin
          solve_release <= 1'b1;
          in_flight[solve_queue[0]] = 1'b0;
          check("solve", 1'b1, "");
          void'(solve_queue.pop_front());
        end
      end else if (solve_queue.size() > 0) begin
        solve_left = $urandom_range(36, 60);
      end
      solve_ready <= solve_queue.size() < solve_capacity && $urandom_range(99) < solve_ready_percent;
    end
  end

  // Idle and reset
  function automatic bit idle();
    bit result;
    result = stream.size() == 0 && expected.size() == 0 && !tvalid && solve_queue.size() == 0 && !solve_valid && receive_engine < 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      result = result && !in_flight[c];
    end
    for (int e = 0; e < ENGINES; e++) begin
      result = result && running[e].size() == 0;
      for (int b = 0; b < BANKS; b++) begin
        result = result && !shadow_full[e][b];
      end
    end
    return result && swaps == closes;
  endfunction

  task automatic wait_idle(string phase, int limit);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    check("timeout", idle(), $sformatf("%s not finished after %0d cycles", phase, limit));
    $display("[%0d] %s done after %0d cycles, %0d jobs seen, %0d frames", cycle, phase, waited, jobs_seen, swaps);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n_pin = 1'b0;
    stream.delete();
    packets.delete();
    sample_store.delete();
    reset_model();
    for (int c = 0; c < CONTEXTS; c++) begin
      in_flight[c] = 1'b0;
      last_done[c] = -100;
    end
    repeat (length) @(negedge clk);
    rst_n_pin = 1'b1;
  endtask

  function automatic int pick_context(int spread);
    return $urandom_range(spread - 1);
  endfunction

  // Random traffic: valid and dropped packets in random order
  function automatic void random_traffic(int items, int spread);
    bit header_next;
    header_next = 1'b0;
    for (int i = 0; i < items; i++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 30) begin
        send_snapshot(pick_context(spread));
        header_next = 1'b0;
      end else if (choice < 42) begin
        send_configure(pick_context(spread), $urandom_range(4, 7), $urandom_range(3) == 0);
        header_next = 1'b0;
      end else if (choice < 54) begin
        send_solve(pick_context(spread));
        header_next = 1'b0;
      end else if (choice < 58) begin
        send_end();
        header_next = 1'b0;
      end else if (choice < 64 && !header_next && fault != "coverage") begin
        send_stray();
      end else begin
        header_next = send_dropped($urandom_range(6), pick_context(spread));
      end
    end
    send_end();
  endfunction

  // Run
  initial begin
    int    seed;
    int    items;
    longint start;
    longint span;

    if (!$value$plusargs("items=%d", items)) begin
      items = 3000;
    end
    if ($value$plusargs("fault=%s", fault)) begin
      $display("fault injected for check %s", fault);
    end
    if (fault == "tready_reset") begin
      force tready = 1'b1;
    end
    if (fault == "credit") begin
      force u_scheduler.credit = '1;
    end
    if (fault == "busy") begin
      force u_scheduler.busy = '0;
    end
    if (fault == "buffer_ports") begin
      force u_scheduler.drain_buffer = 1'b0;
    end
    if (fault == "dispatch_beats") begin
      force u_scheduler.capture_word = 3'd0;
    end
    reset_model();
    for (int c = 0; c < CONTEXTS; c++) begin
      in_flight[c] = 1'b0;
      last_done[c] = -100;
    end

    // Reset, init dispatch rate and ingest rate
    $display("[%0d] phase 1: reset, 40 snapshots back to back", cycle);
    apply_reset(6);
    if (fault == "tready_reset") begin
      repeat (3) @(posedge clk);
      release tready;
    end
    valid_percent = fault == "ingest_rate" ? 50 : 100;
    take_delay_max = fault == "dispatch_rate" ? 400 : 3;
    for (int c = 0; c < CONTEXTS; c++) begin
      send_snapshot((7 * c) % CONTEXTS);
    end
    start = -1;
    while (stream.size() > 0) begin
      @(posedge clk);
      if (start < 0 && tvalid && tready) begin
        start = cycle;
      end
    end
    span = cycle - start;
    $display("[%0d] 40 snapshots accepted in %0d cycles", cycle, span);
    check("ingest_rate", span <= 8 * CONTEXTS, $sformatf("%0d cycles for 40 snapshots", span));
    send_end();
    wait_idle("phase 1", 20000);
    span = init_cycles[CONTEXTS-1] - init_cycles[0];
    $display("[%0d] 40 init dispatches in %0d cycles", cycle, span);
    check("dispatch_rate", span <= 7 * (CONTEXTS - 1) + 4, $sformatf("40 inits took %0d cycles", span));

    // Random traffic with random back-pressure
    $display("[%0d] phase 2: %0d random items", cycle, items);
    valid_percent = 70;
    take_delay_max = 30;
    run_min = 20;
    run_max = 300;
    solve_ready_percent = 40;
    if (fault == "swap_drained") begin
      force u_ingest.drain_empty = 1'b1;
    end
    if (fault == "tready_close") begin
      force tready = 1'b1;
    end
    random_traffic(items / 2, 6);
    solve_capacity = 6;
    solve_ready_percent = 80;
    random_traffic(items / 2, CONTEXTS);
    wait_idle("phase 2", 200000);

    // Sustained frames of 40 updates
    $display("[%0d] phase 3: 8 frames of 40 updates", cycle);
    valid_percent = 100;
    take_delay_max = 2;
    run_min = 40;
    run_max = 60;
    solve_ready_percent = 100;
    measure_dispatch = 1'b1;
    for (int f = 0; f < 8; f++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        send_snapshot((c + 13 * f) % CONTEXTS);
      end
      send_end();
    end
    wait_idle("phase 3", 50000);
    measure_dispatch = 1'b0;
    span = update_cycles[$] - update_cycles[0];
    $display("[%0d] %0d update dispatches in %0d cycles, %0.2f cycles each", cycle, update_cycles.size(), span,
             real'(span) / real'(update_cycles.size() - 1));
    check("dispatch_rate", span <= 11 * (update_cycles.size() - 1), $sformatf("%0d cycles", span));

    // Reset in the middle of traffic
    $display("[%0d] phase 4: reset under traffic", cycle);
    valid_percent = 80;
    take_delay_max = 10;
    run_min = 20;
    run_max = 200;
    solve_ready_percent = 60;
    random_traffic(400, 12);
    repeat (1500) @(posedge clk);
    if (stream.size() > 0 && !idle()) begin
      reach("reset_under_traffic");
    end
    apply_reset(4);
    solve_capacity = 1;
    random_traffic(items / 2, 10);
    wait_idle("phase 4", 200000);

    // Summary
    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      $display("%0d packets dropped by rule, %0d frames with jobs, %0d jobs seen", dropped_packets, frames_with_jobs,
               jobs_seen);
      foreach (cover_names[i]) begin
        int count;
        count = covered.exists(cover_names[i]) ? covered[cover_names[i]] : 0;
        $display("cover %s: %0d", cover_names[i], count);
        check("coverage", count > 0, $sformatf("%s never reached", cover_names[i]));
      end
      foreach (check_names[i]) begin
        int good;
        int bad;
        good = passes.exists(check_names[i]) ? passes[check_names[i]] : 0;
        bad = failures.exists(check_names[i]) ? failures[check_names[i]] : 0;
        $display("check %s: %0d events, %0d failures%s", check_names[i], good + bad, bad,
                 good + bad == 0 ? ", never exercised" : "");
        if (bad == 0 && good > 0) begin
          passed++;
        end else begin
          failed++;
        end
      end
      $display("top_units: %0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "top_units bench failed");
      end
    end
    $finish;
  end

  // Overall limit
  initial begin
    #(12.12 * 2_000_000);
    $display("top_units: 0 passed, %0d failed", check_names.size());
    $fatal(1, "top_units bench timed out");
  end

endmodule
