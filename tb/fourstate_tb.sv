`timescale 1ns/1ps

// grinnell_qrd four-state output check

module fourstate_tb;

  localparam real PERIOD_NS = 12.12;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 3;
  localparam int MAX_BEATS = 1 << 14;
  localparam int PROGRESS_CYCLES = 500;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg [63:0] s_axis_snap_tdata = 64'bx;
  reg s_axis_snap_tvalid = 1'b0;
  reg s_axis_snap_tlast = 1'bx;
  wire s_axis_snap_tready;
  wire [31:0] m_axis_wgt_tdata;
  wire [8:0] m_axis_wgt_tuser;
  wire m_axis_wgt_tvalid;
  wire m_axis_wgt_tlast;
  reg m_axis_wgt_tready = 1'b1;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  // Every port of the block is wired to the signal of the same name
  grinnell_qrd dut (.*);

  // Run settings
  reg [67:0] beats [0:MAX_BEATS-1];
  reg [8*256-1:0] snap_path;
  integer idle_cycles;
  integer beat_limit;
  integer drain_cycles;
  integer ready_percent;
  integer seed;

  // Run state
  integer cycle = 0;
  integer released = 0;
  integer beat_index = 0;
  integer weight_beats = 0;
  integer weight_stalls = 0;
  reg traffic = 1'b0;
  reg in_reset = 1'b0;
  reg checking = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  task fail(input string message);
    begin
      if (in_reset) begin
        $display("FOURSTATE FAIL cycle %0d (in reset): %0s", cycle, message);
      end else begin
        $display("FOURSTATE FAIL cycle %0d (%0d after the release): %0s", cycle, released, message);
      end
      $fatal(1, "four-state check failed");
    end
  endtask

  // Check the outputs in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      if (in_reset || released < RELEASE_CYCLES) begin
        if (s_axis_snap_tready !== 1'b0) begin
          fail($sformatf("s_axis_snap_tready is %b in reset or the %0d cycles after it, not 0", s_axis_snap_tready,
                         RELEASE_CYCLES));
        end
        if (m_axis_wgt_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_wgt_tvalid is %b in reset or the %0d cycles after it, not 0", m_axis_wgt_tvalid,
                         RELEASE_CYCLES));
        end
      end
      if ($isunknown(s_axis_snap_tready)) begin
        fail($sformatf("s_axis_snap_tready is %b", s_axis_snap_tready));
      end
      if ($isunknown(m_axis_wgt_tvalid)) begin
        fail($sformatf("m_axis_wgt_tvalid is %b", m_axis_wgt_tvalid));
      end
      if ($isunknown(m_axis_wgt_tlast)) begin
        fail($sformatf("m_axis_wgt_tlast is %b", m_axis_wgt_tlast));
      end
      if ($isunknown(m_axis_wgt_tuser)) begin
        fail($sformatf("m_axis_wgt_tuser is %b, m_axis_wgt_tvalid %b", m_axis_wgt_tuser, m_axis_wgt_tvalid));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
      if (m_axis_wgt_tvalid === 1'b1 && $isunknown(m_axis_wgt_tdata)) begin
        fail($sformatf("m_axis_wgt_tdata is %h while m_axis_wgt_tvalid is high", m_axis_wgt_tdata));
      end
    end
  end

  // Count cycles and report progress
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!in_reset && checking) begin
      released = released + 1;
    end
    if (cycle % PROGRESS_CYCLES == 0) begin
      $display("cycle %0d: %0d of %0d beats sent, %0d weight beats taken", cycle, beat_index, beat_limit, weight_beats);
    end
  end

  // Drive the snapshot beats, and X on the data while no beat is offered
  always @(posedge clk) begin
    if (s_axis_snap_tvalid && s_axis_snap_tready === 1'b1) begin
      beat_index = beat_index + 1;
    end
    if (!s_axis_snap_tvalid || s_axis_snap_tready === 1'b1) begin
      if (traffic && beat_index < beat_limit) begin
        s_axis_snap_tvalid <= 1'b1;
        s_axis_snap_tdata <= beats[beat_index][63:0];
        s_axis_snap_tlast <= beats[beat_index][64];
      end else begin
        s_axis_snap_tvalid <= 1'b0;
        s_axis_snap_tdata <= 64'bx;
        s_axis_snap_tlast <= 1'bx;
      end
    end
  end

  // Take weights with a random ready
  always @(posedge clk) begin
    if (m_axis_wgt_tvalid === 1'b1) begin
      if (m_axis_wgt_tready) begin
        weight_beats = weight_beats + 1;
      end else begin
        weight_stalls = weight_stalls + 1;
      end
    end
    if (traffic) begin
      m_axis_wgt_tready <= (($random(seed) & 32'h7fff_ffff) % 100) < ready_percent;
    end
  end

  integer file;
  integer count;
  reg [8*64-1:0] line;
  integer wait_cycles;

  initial begin
    // Read the settings
    if (!$value$plusargs("snap=%s", snap_path)) begin
      $display("FOURSTATE FAIL: no +snap=FILE given");
      $fatal(1, "no stimulus");
    end
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 400;
    if (!$value$plusargs("beats=%d", beat_limit)) beat_limit = 400;
    if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 1500;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (beat_limit > MAX_BEATS) begin
      $display("FOURSTATE FAIL: +beats=%0d is above %0d", beat_limit, MAX_BEATS);
      $fatal(1, "bad setting");
    end

    // Load the stimulus
    file = $fopen(snap_path, "r");
    if (file == 0) begin
      $display("FOURSTATE FAIL: %0s cannot be opened", snap_path);
      $fatal(1, "no stimulus");
    end
    count = 0;
    while (count < beat_limit && $fgets(line, file) > 0) begin
      if ($sscanf(line, "%h", beats[count]) != 1 || beats[count][67:65] != 3'b000) begin
        $display("FOURSTATE FAIL: %0s line %0d is not a beat: %0s", snap_path, count + 1, line);
        $fatal(1, "bad stimulus");
      end
      count = count + 1;
    end
    $fclose(file);
    if (count < beat_limit) begin
      $display("FOURSTATE FAIL: %0s has %0d beats, not %0d", snap_path, count, beat_limit);
      $fatal(1, "bad stimulus");
    end
    $display("loaded %0d beats of %0s", beat_limit, snap_path);

    // Assert reset after time zero so that every register starts as X and sees the edge
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    $display("cycle %0d: rst_n low for %0d cycles", cycle, RESET_CYCLES);
    #(PERIOD_NS * RESET_CYCLES - PERIOD_NS / 4.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("cycle %0d: rst_n released, %0d idle cycles", cycle, idle_cycles);

    // Idle inputs
    repeat (idle_cycles) @(posedge clk);

    // Traffic, then let the weights drain
    $display("cycle %0d: traffic of %0d beats, weight ready %0d%%", cycle, beat_limit, ready_percent);
    traffic = 1'b1;
    wait_cycles = 0;
    while (beat_index < beat_limit) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > 40 * beat_limit + 20000) begin
        $display("FOURSTATE FAIL cycle %0d: time-out, %0d of %0d beats sent", cycle, beat_index, beat_limit);
        $fatal(1, "time-out");
      end
    end
    $display("cycle %0d: all beats sent, %0d drain cycles", cycle, drain_cycles);
    repeat (drain_cycles) @(posedge clk);

    // Weights must have flowed, or the data check has not run
    if (weight_beats == 0) begin
      $display("FOURSTATE FAIL cycle %0d: no weight beat was taken, so m_axis_wgt_tdata went unchecked", cycle);
      $fatal(1, "no weights");
    end
    $display("cycle %0d: %0d beats sent, %0d weight beats taken, %0d stalled cycles", cycle, beat_index, weight_beats,
             weight_stalls);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
