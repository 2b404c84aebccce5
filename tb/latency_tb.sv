`timescale 1ns/1ps

// Bank read latency harness

module latency_tb;

  import qrd_pkg::*;

  localparam real PERIOD_NS = 12.12;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_BEATS = 1 << 17;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 200;
  localparam logic [31:0] TAG_BASE = 32'h5a00_0000;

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
  logic [19:0] scan_out;

  // The weight sink is always ready and scan is off; every other port is
  // wired to the signal of the same name
  grinnell_qrd dut (
    .m_axis_wgt_tready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .*
  );

  // Run settings and state
  logic [67:0] beats [MAX_BEATS];
  string snap_path;
  string log_path;
  int beat_count;
  int weight_count;
  int log_file;
  longint cycle = 0;
  longint watchdog_limit;
  int beat_index = 0;
  int weight_beats = 0;
  int request_count = 0;
  int steal_count = 0;
  logic running = 1'b0;
  logic [31:0] tag = TAG_BASE;

  // Last logged response registers
  logic [ENGINES-1:0][31:0] north_seen;
  logic [ENGINES-1:0][31:0] south_seen;
  logic [31:0] readout_seen;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Put a fresh tag into the word a request reads, before the bank can latch it.
  // Factor words repeat after an init, so each read is marked by its own tag. The
  // engines and the readout then compute with tags, which moves no request because
  // their schedules do not depend on data.
  task automatic plant(int bank, logic [8:0] addr, output logic [31:0] planted);
    tag = tag + 32'd1;
    planted = tag;
    case (bank)
      0: dut.u_bank0.u_sram.memory[addr] = tag;
      1: dut.u_bank1.u_sram.memory[addr] = tag;
      2: dut.u_bank2.u_sram.memory[addr] = tag;
      default: dut.u_bank3.u_sram.memory[addr] = tag;
    endcase
  endtask

  function automatic logic [31:0] engine_response(int engine, logic south);
    case (engine)
      0: return south ? dut.u_engine0.south_rd_data_q : dut.u_engine0.north_rd_data_q;
      1: return south ? dut.u_engine1.south_rd_data_q : dut.u_engine1.north_rd_data_q;
      2: return south ? dut.u_engine2.south_rd_data_q : dut.u_engine2.north_rd_data_q;
      default: return south ? dut.u_engine3.south_rd_data_q : dut.u_engine3.north_rd_data_q;
    endcase
  endfunction

  // Log requests, stolen slots and responses in the middle of every cycle
  always @(negedge clk) begin
    logic [31:0] planted;
    logic [31:0] value;
    if (running) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (dut.north_rd_valid[e]) begin
          plant(int'(dut.north_rd_bank[e]), dut.north_rd_addr[e], planted);
          $fdisplay(log_file, "request %0d engine%0d %0d north %0d %08h", cycle, e, int'(dut.north_rd_bank[e]),
                    dut.north_rd_addr[e], planted);
          request_count++;
        end
        if (dut.south_rd_valid[e]) begin
          plant(2 + int'(dut.south_rd_bank[e]), dut.south_rd_addr[e], planted);
          $fdisplay(log_file, "request %0d engine%0d %0d south %0d %08h", cycle, e, 2 + int'(dut.south_rd_bank[e]),
                    dut.south_rd_addr[e], planted);
          request_count++;
        end
        if (!dut.slot_valid[e]) begin
          $fdisplay(log_file, "stolen %0d engine%0d %0d", cycle, e, int'(dut.slot_bank[e]));
          steal_count++;
        end
      end
      if (dut.readout_valid) begin
        plant(int'(dut.readout_bank), dut.readout_addr, planted);
        $fdisplay(log_file, "request %0d readout %0d readout %0d %08h", cycle, int'(dut.readout_bank),
                  dut.readout_addr, planted);
        request_count++;
      end

      // Responses, logged when they change
      for (int e = 0; e < ENGINES; e++) begin
        value = engine_response(e, 1'b0);
        if (value !== north_seen[e]) begin
          $fdisplay(log_file, "response %0d engine%0d north %08h", cycle, e, value);
          north_seen[e] = value;
        end
        value = engine_response(e, 1'b1);
        if (value !== south_seen[e]) begin
          $fdisplay(log_file, "response %0d engine%0d south %08h", cycle, e, value);
          south_seen[e] = value;
        end
      end
      if (dut.u_backsub.a_data !== readout_seen) begin
        $fdisplay(log_file, "response %0d readout readout %08h", cycle, dut.u_backsub.a_data);
        readout_seen = dut.u_backsub.a_data;
      end
    end
  end

  // Cycle count, watchdog and progress
  always @(posedge clk) begin
    cycle++;
    if (cycle >= watchdog_limit) begin
      $display("LATENCY FAIL cycle %0d: watchdog, %0d of %0d beats sent, %0d of %0d weight beats", cycle, beat_index,
               beat_count, weight_beats, weight_count);
      $fatal(1, "watchdog");
    end
    if (cycle % longint'(PROGRESS_CYCLES) == 0) begin
      $display("cycle %0d: %0d of %0d beats sent, %0d of %0d weight beats, %0d reads, %0d stolen slots", cycle,
               beat_index, beat_count, weight_beats, weight_count, request_count, steal_count);
    end
  end

  // Snapshot stream and weight count
  always @(posedge clk) begin
    if (s_axis_snap_tvalid && s_axis_snap_tready) begin
      beat_index++;
    end
    if (!s_axis_snap_tvalid || s_axis_snap_tready) begin
      if (running && beat_index < beat_count) begin
        s_axis_snap_tvalid <= 1'b1;
        s_axis_snap_tdata <= beats[beat_index][63:0];
        s_axis_snap_tlast <= beats[beat_index][64];
      end else begin
        s_axis_snap_tvalid <= 1'b0;
      end
    end
    if (m_axis_wgt_tvalid) begin
      weight_beats++;
    end
  end

  initial begin
    // Read the settings and the beats
    if (!$value$plusargs("snap=%s", snap_path) || !$value$plusargs("beats=%d", beat_count) ||
        !$value$plusargs("weights=%d", weight_count) || !$value$plusargs("log=%s", log_path)) begin
      $display("LATENCY FAIL: give +snap=FILE +beats=N +weights=N +log=FILE");
      $fatal(1, "missing settings");
    end
    if (beat_count < 1 || beat_count > MAX_BEATS) begin
      $display("LATENCY FAIL: +beats=%0d is outside 1 to %0d", beat_count, MAX_BEATS);
      $fatal(1, "bad setting");
    end
    $readmemh(snap_path, beats, 0, beat_count - 1);
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(beats[i]) || beats[i][67:65] != 3'b000) begin
        $display("LATENCY FAIL: line %0d of %s is not a beat", i + 1, snap_path);
        $fatal(1, "bad stimulus");
      end
    end
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("LATENCY FAIL: %s cannot be written", log_path);
      $fatal(1, "no log");
    end
    watchdog_limit = 64 * longint'(beat_count) + 20000;
    $display("loaded %0d beats of %s, expecting %0d weight beats", beat_count, snap_path, weight_count);

    // Reset for the minimum length
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    #(PERIOD_NS * RESET_CYCLES);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    running = 1'b1;

    // Send every beat and wait for every weight
    while (beat_index < beat_count || weight_beats < weight_count) begin
      @(posedge clk);
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    $fclose(log_file);
    $display("cycle %0d: %0d beats sent, %0d weight beats, %0d reads, %0d stolen slots", cycle, beat_index, weight_beats,
             request_count, steal_count);
    $display("LATENCY HARNESS DONE");
    $finish;
  end

endmodule
