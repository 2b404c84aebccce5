`timescale 1ns/1ps

// grinnell_qrd top-level testbench

module grinnell_qrd_tb;

  import qrd_pkg::*;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_WEIGHTS = 1 << 16;
  localparam int MAX_SOLVES = 1 << 14;
  localparam int MAIN = 0;
  localparam int ALT = 1;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 3;
  localparam int TEST_RELEASE_CYCLES = 1;
  localparam int DRAIN_CYCLES = 400;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int ERROR_LIMIT = 10;
  localparam int JUNK_BEATS = 8000;
  localparam real UPDATE_CYCLES_LIMIT = 48.0;
  localparam int BURST_PERIOD = 2500;
  localparam int BURST_LOW = 1200;

  // Started solves that may not have begun a weight packet yet. The design holds three
  // (readout, finished sums, waiting start), and one more covers the order of the monitors.
  localparam int SOLVES_UNSEEN = 4;

  // A solve is released once this many later solves have started
  localparam int SOLVES_IN_FLIGHT = 4;

  // Weight ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW = 3;
  localparam int READY_BURSTS = 4;

  real period_ns = 12.12;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [63:0] s_axis_snap_tdata = '0;
  logic s_axis_snap_tvalid = 1'b0;
  logic s_axis_snap_tlast = 1'b0;
  logic s_axis_snap_tready;
  logic [31:0] m_axis_wgt_tdata;
  logic [8:0] m_axis_wgt_tuser;
  logic m_axis_wgt_tvalid;
  logic m_axis_wgt_tlast;
  logic m_axis_wgt_tready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Every port of the block is wired to the signal of the same name
  grinnell_qrd dut (.*);

  // Vector sets
  logic [67:0] snap_main [MAX_BEATS];
  logic [67:0] snap_alt [MAX_BEATS];
  logic [43:0] weight_main [MAX_WEIGHTS];
  logic [43:0] weight_alt [MAX_WEIGHTS];
  string set_name [2];
  int beat_count [2];
  int weight_count [2];
  int update_count [2];
  int solve_count [2];
  int expected_count [2][CONTEXTS];
  int first_line [2][CONTEXTS];
  int next_line [2][MAX_WEIGHTS];

  // Run state
  string test_name;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  longint watchdog_start = 0;
  int errors = 0;
  string first_error = "";
  longint first_error_cycle = 0;
  int after_release = 0;
  int release_cycles = RELEASE_CYCLES;
  logic reset_acted = 1'b0;

  // Driver state
  int drive_set = MAIN;
  int drive_index = 0;
  int drive_end = 0;
  int drive_gap_percent = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stretch_left = 0;
  int stretch_count = 0;
  int stall_cycles = 0;

  // Checker state
  int check_set = MAIN;
  logic compare_weights = 1'b1;
  int next_beat [CONTEXTS];
  int cursor [CONTEXTS];
  int open_context = -1;
  int open_index = 0;
  int received_beats = 0;
  logic stall_pending = 1'b0;
  logic [41:0] stall_word = '0;
  longint accept_cycle [CONTEXTS][64];
  int accept_head [CONTEXTS];
  int accept_tail [CONTEXTS];
  longint latency_max = -1;
  longint first_snap_cycle = -1;
  longint last_weight_cycle = -1;
  realtime first_snap_time = 0;
  realtime last_weight_time = 0;

  // Frame model of the snapshot port, rebuilt from the accepted beats
  logic parse_active = 1'b0;
  int parse_count = 0;
  int parse_context = 0;
  logic [CONTEXTS-1:0] slot_configure = '0;
  logic [CONTEXTS-1:0] slot_snapshot = '0;
  logic [CONTEXTS-1:0] slot_solve = '0;
  logic [CONTEXTS-1:0] last_job_solve = '0;
  int fill_frame = 0;
  int frame_solves = 0;
  int committed_solves = 0;
  int close_required [$];
  int close_beats [$];
  int frame_closes = 0;
  int swaps_checked = 0;
  int swap_wait_cycles = 0;
  int swap_wait_longest = 0;
  int swap_wait_now = 0;

  // Solves in the order they were accepted
  int log_context [MAX_SOLVES];
  int log_frame [MAX_SOLVES];
  logic log_after_solve [MAX_SOLVES];
  int log_count = 0;
  int log_head = 0;
  int next_open [CONTEXTS];
  int packets_begun = 0;
  int last_packet [CONTEXTS];
  int last_packet_context = -1;
  int output_frame = -1;
  int order_plan [$];
  int ordered_frames = 0;
  int ordered_packets = 0;
  int framed_packets = 0;

  function automatic logic [64:0] snap_beat(int set, int index);
    if (set == MAIN) begin
      return snap_main[index][64:0];
    end
    return snap_alt[index][64:0];
  endfunction

  function automatic logic [41:0] weight_beat(int set, int index);
    if (set == MAIN) begin
      return weight_main[index][41:0];
    end
    return weight_alt[index][41:0];
  endfunction

  function automatic logic is_header(logic [64:0] beat);
    return beat[63:56] != 8'h00;
  endfunction

  function automatic logic is_snapshot_header(logic [64:0] beat);
    return beat[63:56] == CODE_SNAPSHOT;
  endfunction

  // Count errors and keep the first one for the verdict
  function automatic void report_error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_cycle = cycle;
    end
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Stop this process too, because the simulator completes the time step after $finish
  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    forever #(period_ns);
  endtask

  // Read a file of hex values, one a line
  task automatic read_hex(string path, int digits, logic exact, output logic [67:0] values [$]);
    int file;
    int line_number;
    string line;
    logic [67:0] value;

    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      finish_fail({path, " cannot be opened"});
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (exact && line.len() != digits) begin
        finish_fail($sformatf("%s line %0d does not have %0d hex digits: '%s'", path, line_number, digits, line));
      end
      if (line.len() < 1 || line.len() > digits) begin
        finish_fail($sformatf("%s line %0d does not have 1 to %0d hex digits: '%s'", path, line_number, digits, line));
      end
      value = '0;
      for (int i = 0; i < line.len(); i++) begin
        byte character;
        character = line[i];
        if (character >= "0" && character <= "9") begin
          value = {value[63:0], 4'(int'(character) - int'("0"))};
        end else if (character >= "a" && character <= "f") begin
          value = {value[63:0], 4'(int'(character) - int'("a") + 10)};
        end else if (character >= "A" && character <= "F") begin
          value = {value[63:0], 4'(int'(character) - int'("A") + 10)};
        end else begin
          finish_fail($sformatf("%s line %0d has a character that is not a hex digit: '%s'", path, line_number, line));
        end
      end
      values.push_back(value);
    end
    $fclose(file);
  endtask

  // Load one vector set and check its files
  task automatic load_set(int set, string name);
    string base;
    logic [67:0] values [$];
    logic [41:0] weight;
    int context_id;
    int weight_index;
    int last_line [CONTEXTS];

    base = {"tests/cases/", name};
    set_name[set] = name;

    // Read the lengths first
    read_hex({base, ".len.hex"}, 8, 1'b0, values);
    if (values.size() != 3) begin
      finish_fail($sformatf("%s.len.hex has %0d lines, not three", base, values.size()));
    end
    beat_count[set] = int'(values[0]);
    weight_count[set] = int'(values[1]);
    update_count[set] = int'(values[2]);
    if (beat_count[set] < 1 || beat_count[set] > MAX_BEATS) begin
      finish_fail($sformatf("%s.len.hex gives %0d beats, outside 1 to %0d", base, beat_count[set], MAX_BEATS));
    end
    if (weight_count[set] > MAX_WEIGHTS || weight_count[set] % 8 != 0) begin
      finish_fail($sformatf("%s.len.hex gives %0d weight beats, not a multiple of 8 up to %0d", base, weight_count[set], MAX_WEIGHTS));
    end

    // Read the snapshot beats
    read_hex({base, ".snap.hex"}, 17, 1'b1, values);
    if (values.size() != beat_count[set]) begin
      finish_fail($sformatf("%s.snap.hex has %0d lines, the length file gives %0d", base, values.size(), beat_count[set]));
    end
    for (int i = 0; i < beat_count[set]; i++) begin
      if (values[i][67:65] != 3'b000) begin
        finish_fail($sformatf("%s.snap.hex line %0d has bits above tlast set", base, i + 1));
      end
      if (set == MAIN) begin
        snap_main[i] = values[i];
      end else begin
        snap_alt[i] = values[i];
      end
    end
    if (!is_header(snap_beat(set, 0))) begin
      finish_fail({base, ".snap.hex does not begin with a header"});
    end

    // Read the weight beats
    read_hex({base, ".wgt.hex"}, 11, 1'b1, values);
    if (values.size() != weight_count[set]) begin
      finish_fail($sformatf("%s.wgt.hex has %0d lines, the length file gives %0d", base, values.size(), weight_count[set]));
    end
    for (int i = 0; i < weight_count[set]; i++) begin
      if (values[i][43:42] != 2'b00) begin
        finish_fail($sformatf("%s.wgt.hex line %0d has bits above tlast set", base, i + 1));
      end
      if (set == MAIN) begin
        weight_main[i] = values[i][43:0];
      end else begin
        weight_alt[i] = values[i][43:0];
      end
    end

    // Chain the expected weights of each context
    for (int c = 0; c < CONTEXTS; c++) begin
      expected_count[set][c] = 0;
      first_line[set][c] = -1;
      last_line[c] = -1;
    end
    for (int i = 0; i < weight_count[set]; i++) begin
      weight = weight_beat(set, i);
      context_id = int'(weight[37:32]);
      weight_index = int'(weight[40:38]);
      if (context_id >= CONTEXTS) begin
        finish_fail($sformatf("%s.wgt.hex line %0d has context %0d", base, i + 1, context_id));
      end
      if (weight_index != expected_count[set][context_id] % 8 || weight[41] != (weight_index == 7)) begin
        finish_fail($sformatf("%s.wgt.hex line %0d breaks the beat order of context %0d", base, i + 1, context_id));
      end
      if (last_line[context_id] < 0) begin
        first_line[set][context_id] = i;
      end else begin
        next_line[set][last_line[context_id]] = i;
      end
      next_line[set][i] = -1;
      last_line[context_id] = i;
      expected_count[set][context_id]++;
    end
    solve_count[set] = weight_count[set] / 8;

    $display("loaded %s: %0d beats, %0d weight beats, %0d updates", name, beat_count[set], weight_count[set], update_count[set]);
  endtask

  // Estimate a run from its beats, updates at 12 cycles and solves at 64, and allow four times that
  function automatic longint run_budget(int set, int slowdown);
    longint cycles;
    cycles = 12 * longint'(update_count[set]);
    if (cycles < longint'(beat_count[set])) begin
      cycles = longint'(beat_count[set]);
    end
    cycles += 2000 + 64 * longint'(solve_count[set]);
    return 4 * cycles * slowdown;
  endfunction

  task automatic arm_watchdog(longint budget);
    watchdog_start = cycle;
    watchdog_limit = cycle + budget;
  endtask

  // Start checking the weights of one set from its first beat
  function automatic void restart_checker(int set);
    check_set = set;
    compare_weights = 1'b1;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_beat[c] = 0;
      cursor[c] = first_line[set][c];
      accept_head[c] = 0;
      accept_tail[c] = 0;
    end
    open_context = -1;
    open_index = 0;
    received_beats = 0;
    stall_pending = 1'b0;
    first_snap_cycle = -1;
    last_weight_cycle = -1;
  endfunction

  // Clock cycle count, watchdog and progress
  always @(negedge clk) begin
    cycle++;
    if (cycle >= watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog, %0d cycles in this phase, snapshot beat %0d of %0d, weight beats %0d of %0d",
               cycle, cycle - watchdog_start, drive_index, drive_end, received_beats, weight_count[check_set]);
      finish_fail("watchdog expired");
    end
    if (errors >= ERROR_LIMIT) begin
      finish_fail($sformatf("%0d errors, first at cycle %0d: %s", errors, first_error_cycle, first_error));
    end
    if (cycle % longint'(PROGRESS_CYCLES) == 0) begin
      $display("cycle %0d: snapshot beat %0d of %0d, weight beats %0d of %0d", cycle, drive_index, drive_end, received_beats,
               weight_count[check_set]);
    end
  end

  // Note the acceptance of a solve for its latency
  function automatic void note_solve(int context_id);
    if (accept_tail[context_id] - accept_head[context_id] < 64) begin
      accept_cycle[context_id][accept_tail[context_id] % 64] = cycle;
      accept_tail[context_id]++;
    end
  endfunction

  // Forget every frame and solve, as a reset of the design does
  function automatic void clear_frames();
    parse_active = 1'b0;
    slot_configure = '0;
    slot_snapshot = '0;
    slot_solve = '0;
    last_job_solve = '0;
    fill_frame = 0;
    frame_solves = 0;
    committed_solves = 0;
    close_required.delete();
    close_beats.delete();
    swap_wait_now = 0;
    log_count = 0;
    log_head = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_open[c] = 0;
      last_packet[c] = -1;
    end
    packets_begun = 0;
    last_packet_context = -1;
    output_frame = -1;
    order_plan.delete();
  endfunction

  // Apply the slot rules to a completed packet, which goes into the next frame if it closes one
  function automatic void frame_packet(logic [7:0] code, int context_id);
    logic close;
    case (code)
      CODE_CONFIGURE: close = slot_configure[context_id] || slot_snapshot[context_id] || slot_solve[context_id];
      CODE_SNAPSHOT: close = slot_snapshot[context_id] || slot_solve[context_id];
      CODE_SOLVE: close = slot_solve[context_id];
      default: close = 1'b1;
    endcase
    if (close) begin
      close_required.push_back(committed_solves - frame_solves);
      close_beats.push_back(0);
      frame_closes++;
      fill_frame++;
      frame_solves = 0;
      slot_configure = '0;
      slot_snapshot = '0;
      slot_solve = '0;
    end

    case (code)
      CODE_CONFIGURE: begin
        slot_configure[context_id] = 1'b1;
        last_job_solve[context_id] = 1'b0;
      end
      CODE_SNAPSHOT: begin
        slot_snapshot[context_id] = 1'b1;
        last_job_solve[context_id] = 1'b0;
      end
      CODE_SOLVE: begin
        if (log_count == MAX_SOLVES) begin
          report_error($sformatf("more than %0d solves since the last reset", MAX_SOLVES));
          return;
        end
        slot_solve[context_id] = 1'b1;
        log_context[log_count] = context_id;
        log_frame[log_count] = fill_frame;
        log_after_solve[log_count] = last_job_solve[context_id];
        log_count++;
        last_job_solve[context_id] = 1'b1;
        committed_solves++;
        frame_solves++;
      end
      default: begin
      end
    endcase
  endfunction

  // Parse one accepted beat with the drop rules
  function automatic void frame_beat(logic [63:0] data, logic last);
    logic [7:0] code;
    int context_id;
    code = data[63:56];
    context_id = int'(data[5:0]);
    if (code != 8'h00) begin
      parse_active = 1'b0;
      if (code == CODE_SNAPSHOT && context_id < CONTEXTS && !last) begin
        parse_active = 1'b1;
        parse_count = 0;
        parse_context = context_id;
      end else if (code == CODE_CONFIGURE && context_id < CONTEXTS && data[10:8] >= 3'd4 && last) begin
        frame_packet(code, context_id);
      end else if (code == CODE_SOLVE && context_id < CONTEXTS && last) begin
        frame_packet(code, context_id);
      end else if (code == CODE_END_OF_FRAME && last) begin
        frame_packet(code, 0);
      end
    end else if (parse_active) begin
      if (parse_count == 4 && last) begin
        frame_packet(CODE_SNAPSHOT, parse_context);
      end
      parse_active = parse_count != 4 && !last;
      parse_count++;
    end
  endfunction

  // Snapshot ready monitor
  // The ready is registered, so one beat can still be taken after the beat that closes a frame.
  // From then on a high s_axis_snap_tready means that the buffers swapped, which needs every
  // solve of the draining frame started, and a started solve soon begins its weight packet.
  always @(posedge clk) begin
    if (!rst_n || !reset_acted) begin
      clear_frames();
    end else begin
      if (close_required.size() > 0 && close_beats[0] >= 1) begin
        if (s_axis_snap_tready === 1'b1) begin
          if (close_required[0] > packets_begun + SOLVES_UNSEEN) begin
            report_error($sformatf("s_axis_snap_tready rose after frame %0d closed, with %0d solves before that frame and only %0d weight packets begun",
                                   fill_frame - close_required.size(), close_required[0], packets_begun));
          end
          swaps_checked++;
          swap_wait_now = 0;
          void'(close_required.pop_front());
          void'(close_beats.pop_front());
        end else if (close_required[0] > packets_begun + SOLVES_UNSEEN) begin
          swap_wait_cycles++;
          swap_wait_now++;
          if (swap_wait_now > swap_wait_longest) begin
            swap_wait_longest = swap_wait_now;
          end
        end
      end
      if (s_axis_snap_tvalid && s_axis_snap_tready) begin
        foreach (close_beats[i]) begin
          close_beats[i]++;
        end
        frame_beat(s_axis_snap_tdata, s_axis_snap_tlast);
      end
    end
  end

  // Predict the start order of a frame whose solving contexts are all idle when it swaps in.
  // A context is idle if its last job was a solve that enough later solves have released.
  function automatic void plan_order(int frame);
    logic [CONTEXTS-1:0] members;
    logic idle;
    int context_id;

    members = '0;
    idle = 1'b1;
    order_plan.delete();
    while (log_head < log_count && log_frame[log_head] < frame) begin
      log_head++;
    end
    for (int i = log_head; i < log_count && log_frame[i] == frame; i++) begin
      context_id = log_context[i];
      members[context_id] = 1'b1;
      if (!log_after_solve[i] || last_packet[context_id] < 0 || packets_begun - last_packet[context_id] - 1 < SOLVES_IN_FLIGHT) begin
        idle = 1'b0;
      end
    end
    if (!idle || $countones(members) < 2) begin
      return;
    end

    // Round-robin order from the context after the last solve
    for (int step = 1; step <= CONTEXTS; step++) begin
      context_id = (last_packet_context + step + CONTEXTS) % CONTEXTS;
      if (members[context_id]) begin
        order_plan.push_back(context_id);
      end
    end
    ordered_frames++;
  endfunction

  // Check the start order of a new weight packet against the frames of the accepted solves
  function automatic void check_solve_order(int context_id);
    int frame;
    if (context_id >= CONTEXTS) begin
      return;
    end
    while (next_open[context_id] < log_count && log_context[next_open[context_id]] != context_id) begin
      next_open[context_id]++;
    end
    if (next_open[context_id] == log_count) begin
      report_error($sformatf("weight packet of context %0d, for which no solve is open", context_id));
      return;
    end

    frame = log_frame[next_open[context_id]];
    next_open[context_id]++;
    if (frame < output_frame) begin
      report_error($sformatf("solve of context %0d from frame %0d left after a solve of frame %0d", context_id, frame, output_frame));
    end else if (frame > output_frame) begin
      output_frame = frame;
      plan_order(frame);
    end
    if (order_plan.size() > 0) begin
      if (order_plan[0] != context_id) begin
        report_error($sformatf("solves of frame %0d leave out of round-robin order: context %0d after context %0d, expected %0d",
                               frame, context_id, last_packet_context, order_plan[0]));
        order_plan.delete();
      end else begin
        void'(order_plan.pop_front());
        ordered_packets++;
      end
    end
    last_packet[context_id] = packets_begun;
    last_packet_context = context_id;
    packets_begun++;
    framed_packets++;
  endfunction

  // Snapshot stream driver
  always @(posedge clk) begin
    logic [64:0] beat;
    if (!rst_n) begin
      s_axis_snap_tvalid <= 1'b0;
    end else begin
      if (s_axis_snap_tvalid && s_axis_snap_tready) begin
        if (first_snap_cycle < 0) begin
          first_snap_cycle = cycle;
          first_snap_time = $realtime;
        end
        if (s_axis_snap_tdata[63:56] == CODE_SOLVE && s_axis_snap_tlast && int'(s_axis_snap_tdata[5:0]) < CONTEXTS) begin
          note_solve(int'(s_axis_snap_tdata[5:0]));
        end
        drive_index++;
      end
      if (!s_axis_snap_tvalid || s_axis_snap_tready) begin
        if (drive_index < drive_end && $urandom_range(99) >= drive_gap_percent) begin
          beat = snap_beat(drive_set, drive_index);
          s_axis_snap_tvalid <= 1'b1;
          s_axis_snap_tdata <= beat[63:0];
          s_axis_snap_tlast <= beat[64];
        end else begin
          s_axis_snap_tvalid <= 1'b0;
        end
      end
    end
  end

  // Weight stream ready
  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: begin
        m_axis_wgt_tready <= 1'b1;
      end
      READY_RANDOM: begin
        m_axis_wgt_tready <= $urandom_range(99) < ready_percent;
      end
      READY_LOW: begin
        m_axis_wgt_tready <= 1'b0;
      end
      READY_BURSTS: begin
        m_axis_wgt_tready <= cycle % longint'(BURST_PERIOD) >= longint'(BURST_LOW);
      end
      default: begin
        // Start long stalls only while a weight waits, so they back up the readout.
        if (stretch_left > 0) begin
          stretch_left--;
          m_axis_wgt_tready <= 1'b0;
        end else if (m_axis_wgt_tvalid && $urandom_range(49) == 0) begin
          stretch_left = $urandom_range(600, 100);
          stretch_count++;
          m_axis_wgt_tready <= 1'b0;
        end else begin
          m_axis_wgt_tready <= $urandom_range(99) >= 20;
        end
      end
    endcase
  end

  // Take one weight beat and compare it with the expected one
  function automatic void take_weight();
    int context_id;
    int weight_index;
    logic [41:0] got;
    logic [41:0] expected;

    context_id = int'(m_axis_wgt_tuser[5:0]);
    weight_index = int'(m_axis_wgt_tuser[8:6]);
    got = {m_axis_wgt_tlast, m_axis_wgt_tuser, m_axis_wgt_tdata};
    last_weight_cycle = cycle;
    last_weight_time = $realtime;

    // Check the packet framing
    if (open_context < 0) begin
      if (weight_index != 0) begin
        report_error($sformatf("weight index %0d of context %0d begins a packet", weight_index, context_id));
      end
    end else if (context_id != open_context || weight_index != open_index) begin
      report_error($sformatf("packet of context %0d expects index %0d next, got context %0d index %0d", open_context, open_index,
                             context_id, weight_index));
    end
    if (m_axis_wgt_tlast != (weight_index == 7)) begin
      report_error($sformatf("tlast %0b on weight index %0d of context %0d", m_axis_wgt_tlast, weight_index, context_id));
    end
    if (weight_index == 7 || m_axis_wgt_tlast) begin
      open_context = -1;
    end else begin
      open_context = context_id;
      open_index = weight_index + 1;
    end
    if (weight_index == 0) begin
      check_solve_order(context_id);
    end

    if (!compare_weights) begin
      return;
    end

    // Measure the solve latency
    if (weight_index == 0 && context_id < CONTEXTS && accept_head[context_id] != accept_tail[context_id]) begin
      longint latency;
      latency = cycle - accept_cycle[context_id][accept_head[context_id] % 64];
      accept_head[context_id]++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end

    // Compare the data
    if (context_id >= CONTEXTS) begin
      report_error($sformatf("weight beat for context %0d: %h", context_id, got));
    end else if (cursor[context_id] < 0) begin
      report_error($sformatf("unexpected weight beat of context %0d index %0d data %h: all %0d expected beats of %s arrived",
                             context_id, weight_index, m_axis_wgt_tdata, expected_count[check_set][context_id],
                             set_name[check_set]));
    end else begin
      expected = weight_beat(check_set, cursor[context_id]);
      if (got !== expected) begin
        report_error($sformatf("%s context %0d solve %0d weight %0d: expected user %h data %h last %0b, got user %h data %h last %0b",
                               set_name[check_set], context_id, next_beat[context_id] / 8, next_beat[context_id] % 8,
                               expected[40:32], expected[31:0], expected[41], got[40:32], got[31:0], got[41]));
      end
      cursor[context_id] = next_line[check_set][cursor[context_id]];
      next_beat[context_id]++;
      received_beats++;
    end
  endfunction

  // Weight stream monitor
  // Registers start random, and an asynchronous reset whose net already starts low gives no edge to act on, so the
  // outputs are judged only after the first rising edge of the first reset.
  always @(posedge clk) begin
    if (!reset_acted) begin
      reset_acted = !rst_n;
    end else if (!rst_n || after_release < release_cycles) begin
      if (s_axis_snap_tready !== 1'b0) begin
        report_error("s_axis_snap_tready is not low during reset or the synchronizer delay");
      end
      if (m_axis_wgt_tvalid !== 1'b0) begin
        report_error("m_axis_wgt_tvalid is not low during reset or the synchronizer delay");
      end
      stall_pending = 1'b0;
    end else begin
      if ($isunknown(s_axis_snap_tready)) begin
        report_error("s_axis_snap_tready is X");
      end
      if ($isunknown(m_axis_wgt_tvalid)) begin
        report_error("m_axis_wgt_tvalid is X");
      end else if (m_axis_wgt_tvalid && $isunknown({m_axis_wgt_tlast, m_axis_wgt_tuser, m_axis_wgt_tdata})) begin
        report_error("weight beat has X while m_axis_wgt_tvalid is high");
      end

      // Hold the beat while it waits
      if (stall_pending) begin
        if (m_axis_wgt_tvalid !== 1'b1) begin
          report_error("m_axis_wgt_tvalid fell before the transfer");
        end else if ({m_axis_wgt_tlast, m_axis_wgt_tuser, m_axis_wgt_tdata} !== stall_word) begin
          report_error($sformatf("weight beat changed while stalled: %h became %h", stall_word,
                                 {m_axis_wgt_tlast, m_axis_wgt_tuser, m_axis_wgt_tdata}));
        end
      end

      if (m_axis_wgt_tvalid && m_axis_wgt_tready) begin
        take_weight();
      end
      stall_pending = m_axis_wgt_tvalid && !m_axis_wgt_tready;
      if (stall_pending) begin
        stall_cycles++;
      end
      stall_word = {m_axis_wgt_tlast, m_axis_wgt_tuser, m_axis_wgt_tdata};
    end

    if (!rst_n) begin
      after_release = 0;
    end else if (after_release < release_cycles + 1) begin
      after_release++;
    end
  end

  // Step to a quarter of the cycle after the rising edge
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic step_cycles(int count);
    repeat (count) step();
  endtask

  // Assert reset now, hold it for the minimum and release it
  task automatic pulse_reset();
    rst_n = 1'b0;
    drive_end = 0;
    stretch_left = 0;
    open_context = -1;
    stall_pending = 1'b0;
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // Offer the first beat of a set in the cycle the reset ends
  task automatic offer_first_beat(int set);
    logic [64:0] beat;
    beat = snap_beat(set, 0);
    drive_set = set;
    drive_index = 0;
    s_axis_snap_tvalid = 1'b1;
    s_axis_snap_tdata = beat[63:0];
    s_axis_snap_tlast = beat[64];
  endtask

  // Check that the offered header is taken in the first cycle after the synchronizer delay
  task automatic check_first_accept(string which);
    int edges;
    edges = 0;
    while (drive_index == 0 && edges < 64) begin
      step();
      edges++;
    end
    if (edges != release_cycles + 1) begin
      report_error($sformatf("header offered as the %s reset ended was taken at rising edge %0d after the release, not %0d", which,
                             edges, release_cycles + 1));
    end
  endtask

  // Wait until every beat is sent and every weight arrived, then check for stragglers
  task automatic finish_set(int set);
    while (drive_index < beat_count[set] || received_beats < weight_count[set] || open_context >= 0) begin
      step();
    end
    step_cycles(DRAIN_CYCLES);
    $display("%s: %0d snapshot beats sent, %0d weight beats checked", set_name[set], drive_index, received_beats);
  endtask

  // Send one set from its first beat and check all its weights
  task automatic run_set(int set, int gap_percent, int slowdown);
    arm_watchdog(run_budget(set, slowdown));
    restart_checker(set);
    drive_set = set;
    drive_gap_percent = gap_percent;
    drive_index = 0;
    drive_end = beat_count[set];
    finish_set(set);
  endtask

  // Fill the alternate set with random junk traffic
  task automatic make_junk();
    int index;
    index = 0;
    while (index < JUNK_BEATS - 8) begin
      int kind;
      logic [63:0] header;
      kind = $urandom_range(99);
      header = {$urandom, $urandom};
      header[5:0] = 6'($urandom_range(47));
      if (kind < 40) begin
        header[63:56] = CODE_SNAPSHOT;
        snap_alt[index] = {4'b0000, header};
        index++;
        for (int p = 0; p < 5; p++) begin
          logic [63:0] payload;
          payload = {$urandom, $urandom};
          payload[63:56] = 8'h00;
          snap_alt[index] = {3'b000, (p == 4) ^ ($urandom_range(9) == 0), payload};
          index++;
        end
      end else begin
        if (kind < 55) begin
          header[63:56] = CODE_SOLVE;
        end else if (kind < 70) begin
          header[63:56] = CODE_CONFIGURE;
        end else if (kind < 75) begin
          header[63:56] = CODE_END_OF_FRAME;
        end else if (kind < 85) begin
          header[63:56] = 8'($urandom_range(255, 1));
        end else begin
          header[63:56] = 8'h00;
        end
        snap_alt[index] = {3'b000, $urandom_range(9) != 0, header};
        index++;
      end
    end
    set_name[ALT] = "junk";
    for (int c = 0; c < CONTEXTS; c++) begin
      expected_count[ALT][c] = 0;
      first_line[ALT][c] = -1;
    end
    beat_count[ALT] = index;
    weight_count[ALT] = 0;
    update_count[ALT] = 0;
    solve_count[ALT] = 0;
  endtask

  // workload: full rate in and out, measured for the figure
  task automatic test_workload();
    real cycles_per_update;
    load_set(MAIN, "workload");
    run_set(MAIN, 0, 1);

    // The window runs from the first accepted snapshot beat to the last weight beat.
    if (update_count[MAIN] < 1 || last_weight_cycle < first_snap_cycle) begin
      report_error("workload has no updates or no weights to measure");
    end else begin
      cycles_per_update = real'(last_weight_cycle - first_snap_cycle) * real'(ENGINES) / real'(update_count[MAIN]);
      $display("window: cycles %0d to %0d, %0d updates", first_snap_cycle, last_weight_cycle, update_count[MAIN]);
      $display("FIGURE cycles_per_update %0.2f", cycles_per_update);
      $display("FIGURE window_start_ns %0.1f", first_snap_time);
      $display("FIGURE window_end_ns %0.1f", last_weight_time);

      // Hold the engines to their required rate, solves and frame swaps included
      if (cycles_per_update > UPDATE_CYCLES_LIMIT) begin
        report_error($sformatf("workload needs %0.2f cycles per update in each engine, above the required %0.0f",
                               cycles_per_update, UPDATE_CYCLES_LIMIT));
      end
    end
  endtask

  // reset_beats: reset in every beat of a snapshot, then the reset vectors
  task automatic test_reset_beats();
    int set;
    int last_header;
    int target;
    load_set(MAIN, "reset");
    load_set(ALT, "solve_storm");

    for (int position = 0; position < 6; position++) begin
      // Alternate the sets so that a leaked weight differs from the expected one
      set = (position % 2 == 0) ? MAIN : ALT;
      last_header = -1;
      for (int i = 0; i + 5 < beat_count[set]; i++) begin
        if (is_snapshot_header(snap_beat(set, i))) begin
          last_header = i;
        end
      end
      if (last_header < 0) begin
        finish_fail({set_name[set], " has no snapshot packet"});
      end

      // Start the traffic with the weights throttled
      arm_watchdog(run_budget(set, 1));
      restart_checker(set);
      ready_mode = READY_RANDOM;
      ready_percent = 25;
      drive_gap_percent = 0;
      drive_end = last_header + position + 1;
      offer_first_beat(set);
      check_first_accept(position == 0 ? "first" : $sformatf("beat %0d", position - 1));

      // Stop the weights shortly before the reset, so that some wait in the output buffer
      while (cycle - watchdog_start < 1500 + 200 * position && drive_index < last_header) begin
        if (cycle - watchdog_start >= 1300 + 200 * position) begin
          ready_mode = READY_LOW;
        end
        step();
      end

      // Pick the snapshot at which this reset falls
      target = -1;
      for (int i = drive_index - position; i <= last_header; i++) begin
        if (i >= 0 && is_snapshot_header(snap_beat(set, i)) && i + position >= drive_index) begin
          target = i;
          break;
        end
      end
      if (target < 0) begin
        finish_fail("no snapshot packet left for the reset");
      end

      // Release the weights again if holding them stops the snapshots too
      drive_end = target + position + 1;
      for (int wait_cycles = 0; !(drive_index == target + position && s_axis_snap_tvalid); wait_cycles++) begin
        if (wait_cycles == 300) begin
          ready_mode = READY_RANDOM;
        end
        step();
      end
      $display("reset %0d in beat %0d of the snapshot at %s beat %0d, %0d weight beats checked, weight valid %0b", position,
               position, set_name[set], target, received_beats, m_axis_wgt_tvalid);
      pulse_reset();
    end

    // Run the reset vectors in full after the last reset
    ready_mode = READY_ALWAYS;
    arm_watchdog(run_budget(MAIN, 1));
    restart_checker(MAIN);
    drive_end = beat_count[MAIN];
    offer_first_beat(MAIN);
    check_first_accept("beat 5");
    finish_set(MAIN);
  endtask

  // reset_random: junk traffic into an arbitrary state, reset, then the reset vectors
  task automatic test_reset_random();
    int junk_cycles;
    load_set(MAIN, "reset");
    make_junk();
    junk_cycles = $urandom_range(4000, 300);
    $display("junk traffic for %0d cycles", junk_cycles);

    arm_watchdog(longint'(junk_cycles) + 1000);
    restart_checker(ALT);
    compare_weights = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(90, 10);
    drive_set = ALT;
    drive_gap_percent = $urandom_range(60);
    drive_index = 0;
    drive_end = beat_count[ALT];
    step_cycles(junk_cycles);

    #(period_ns * $urandom_range(60, 5) / 100.0);
    $display("reset after %0d junk beats", drive_index);
    pulse_reset();

    ready_mode = READY_ALWAYS;
    run_set(MAIN, 0, 1);
  endtask

  // backpressure: long and short stalls on the weight stream
  task automatic test_backpressure();
    load_set(MAIN, "backpressure");
    ready_mode = READY_STRETCH;
    run_set(MAIN, 10, 2);
    $display("%0d long stalls, %0d cycles with a weight waiting", stretch_count, stall_cycles);
  endtask

  // solve_storm: all weights checked, largest readout wait printed
  task automatic test_solve_storm();
    load_set(MAIN, "solve_storm");
    run_set(MAIN, 0, 1);
    if (latency_max < 0) begin
      report_error("no solve latency was measured");
    end else begin
      $display("FIGURE solve_latency_max %0d", latency_max);
    end
  endtask

  // Fill the alternate set with a frame that configures every context to k = 7
  task automatic make_configures();
    for (int c = 0; c < CONTEXTS; c++) begin
      snap_alt[c] = {4'b0001, CODE_CONFIGURE, 45'd0, 3'd7, 2'd0, 6'(c)};
    end
    snap_alt[CONTEXTS] = {4'b0001, CODE_END_OF_FRAME, 56'd0};
    set_name[ALT] = "configures";
    for (int c = 0; c < CONTEXTS; c++) begin
      expected_count[ALT][c] = 0;
      first_line[ALT][c] = -1;
    end
    beat_count[ALT] = CONTEXTS + 1;
    weight_count[ALT] = 0;
    update_count[ALT] = 0;
    solve_count[ALT] = 0;
  endtask

  // test_mode: the reset bypasses the synchronizer, and the first header is taken one cycle after release
  task automatic test_test_mode();
    int target;
    load_set(MAIN, "gain_carry");
    if (!is_snapshot_header(snap_beat(MAIN, 0))) begin
      finish_fail("gain_carry does not begin with a snapshot");
    end

    for (int pass = 0; pass < 2; pass++) begin
      // Set k = 7 everywhere and leave updates of the set in flight before the second reset,
      // which must bring back k = 4 and the init state
      if (pass == 1) begin
        make_configures();
        target = $urandom_range(beat_count[MAIN] - 10, beat_count[MAIN] / 2);
        arm_watchdog(run_budget(MAIN, 1));
        restart_checker(ALT);
        compare_weights = 1'b0;
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        drive_set = ALT;
        drive_index = 0;
        drive_end = beat_count[ALT];
        while (drive_index < drive_end) begin
          step();
        end
        drive_set = MAIN;
        drive_index = 0;
        drive_end = beat_count[MAIN];
        while (drive_index < target) begin
          step();
        end
        #(period_ns * $urandom_range(60, 5) / 100.0);
        $display("test mode reset after %0d snapshot beats, weight valid %0b", drive_index, m_axis_wgt_tvalid);
      end

      pulse_reset();
      ready_mode = READY_ALWAYS;
      arm_watchdog(run_budget(MAIN, 1));
      restart_checker(MAIN);
      drive_end = beat_count[MAIN];
      offer_first_beat(MAIN);
      check_first_accept(pass == 0 ? "first" : "mid-traffic");
      finish_set(MAIN);
    end
  endtask

  // frame_ready: the weights stop in long bursts, so closed frames wait on solves that cannot start
  task automatic test_frame_ready();
    load_set(MAIN, "solve_storm");
    ready_mode = READY_BURSTS;
    run_set(MAIN, 0, 3);
    if (swaps_checked == 0 || swap_wait_cycles == 0) begin
      report_error($sformatf("no closed frame waited on unstarted solves (%0d swaps checked)", swaps_checked));
    end
  endtask

  // round_robin: sets of idle contexts compete for dispatch and then for the readout, whose
  // round-robin order solve_order shows by solving around the context of the last start
  task automatic test_round_robin();
    int frames_before;
    test_plain("round_robin");
    pulse_reset();
    load_set(MAIN, "solve_order");
    frames_before = ordered_frames;
    run_set(MAIN, 0, 1);
    if (ordered_frames - frames_before < 12) begin
      report_error($sformatf("solve_order gave %0d frames of idle solving contexts to check, not at least 12",
                             ordered_frames - frames_before));
    end
  endtask

  task automatic test_plain(string name);
    load_set(MAIN, name);
    run_set(MAIN, 0, 1);
  endtask

  initial begin
    int unsigned seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test given");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        finish_fail("period_ns must be positive");
      end
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    // Hold test_mode from the start, so that every reset of the run bypasses the synchronizer
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      release_cycles = TEST_RELEASE_CYCLES;
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Reset for the minimum length
    #(period_ns / 4.0);
    pulse_reset();

    case (test_name)
      "workload": test_workload();
      "reset_beats": test_reset_beats();
      "reset_random": test_reset_random();
      "backpressure": test_backpressure();
      "solve_storm": test_solve_storm();
      "malformed": test_plain("malformed");
      "ordering": test_plain("ordering");
      "short_frames": test_plain("short_frames");
      "corners": test_plain("corners");
      "round_robin": test_round_robin();
      "test_mode": test_test_mode();
      "frame_ready": test_frame_ready();
      default: finish_fail({"unknown test ", test_name});
    endcase

    $display("frame ready: %0d frame closes, %0d swaps checked, %0d cycles waiting on unstarted solves (longest %0d)",
             frame_closes, swaps_checked, swap_wait_cycles, swap_wait_longest);
    $display("solve order: %0d weight packets in frame order, %0d packets of %0d frames in round-robin order",
             framed_packets, ordered_packets, ordered_frames);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      finish_fail($sformatf("%0d errors, first at cycle %0d: %s", errors, first_error_cycle, first_error));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
