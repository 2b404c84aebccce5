`timescale 1ns/1ps

// Top reset bypass bench

module reset_bypass_top_tb;

  localparam real PERIOD_NS = 12.12;
  localparam int RESET_CYCLES = 4;
  localparam int ACCEPT_EDGE = 2;
  localparam int MAX_BEATS = 1 << 14;
  localparam int CONTEXTS = 40;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int DRAIN_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic [63:0] s_axis_snap_tdata = '0;
  logic s_axis_snap_tvalid = 1'b0;
  logic s_axis_snap_tlast = 1'b0;
  wire s_axis_snap_tready;
  wire [31:0] m_axis_wgt_tdata;
  wire [8:0] m_axis_wgt_tuser;
  wire m_axis_wgt_tvalid;
  wire m_axis_wgt_tlast;
  wire [19:0] scan_out;

  grinnell_qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_snap_tdata(s_axis_snap_tdata),
    .s_axis_snap_tvalid(s_axis_snap_tvalid),
    .s_axis_snap_tlast(s_axis_snap_tlast),
    .s_axis_snap_tready(s_axis_snap_tready),
    .m_axis_wgt_tdata(m_axis_wgt_tdata),
    .m_axis_wgt_tuser(m_axis_wgt_tuser),
    .m_axis_wgt_tvalid(m_axis_wgt_tvalid),
    .m_axis_wgt_tlast(m_axis_wgt_tlast),
    .m_axis_wgt_tready(1'b1),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Asynchronous reset pins of every flop, as reset_pins
  `include "reset_pins.svh"

  // Case files and run state
  logic [67:0] beats [MAX_BEATS];
  logic [43:0] weights [MAX_BEATS];
  logic [31:0] lengths [3];
  int next_weight [MAX_BEATS];
  int cursor [CONTEXTS];
  int beat_count;
  int weight_count;
  int beat_index = 0;
  int received = 0;
  int cycle = 0;
  int errors = 0;
  int release_cycle = -1;
  int first_accept = -1;
  int last_weight = -1;
  int budget;
  int engine_jobs [4];
  logic in_reset = 1'b0;
  logic offered = 1'b0;
  logic ready_seen = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("reset_bypass_top_tb: error at cycle %0d, %s", cycle, message);
    end
  endfunction

  // Compare a weight beat with the next one listed for its context
  function automatic void take_weight();
    int context_id;
    logic [43:0] got;
    logic [43:0] expected;
    got = {2'b00, m_axis_wgt_tlast, m_axis_wgt_tuser, m_axis_wgt_tdata};
    context_id = m_axis_wgt_tuser[5:0];
    if (^got === 1'bx) begin
      report_error($sformatf("weight beat with X: %h", got));
    end else if (context_id >= CONTEXTS || cursor[context_id] < 0) begin
      report_error($sformatf("unexpected weight beat %h", got));
    end else begin
      expected = weights[cursor[context_id]];
      if (got !== expected) begin
        report_error($sformatf("context %0d weight beat %h, expected %h", context_id, got, expected));
      end
      cursor[context_id] = next_weight[cursor[context_id]];
    end
    received++;
    last_weight = cycle - release_cycle;
  endfunction

  task automatic check_pins(logic level, string when);
    int wrong;
    wrong = 0;
    for (int pin = 0; pin < RESET_PINS; pin++) begin
      if (reset_pins[pin] !== level) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      report_error($sformatf("%0d of %0d reset pins are not %0b %s", wrong, RESET_PINS, level, when));
    end else begin
      $display("reset_bypass_top_tb: all %0d reset pins at %0b %s", RESET_PINS, level, when);
    end
  endtask

  // Sample the outputs and drive the inputs a quarter cycle after each edge
  always @(posedge clk) begin
    cycle++;
    #(PERIOD_NS / 4.0);

    // Count the beat taken at this edge
    if (offered && ready_seen) begin
      if (first_accept < 0) begin
        first_accept = cycle - release_cycle;
      end
      beat_index++;
    end

    if (in_reset) begin
      if (s_axis_snap_tready !== 1'b0 || m_axis_wgt_tvalid !== 1'b0) begin
        report_error("s_axis_snap_tready or m_axis_wgt_tvalid is not low during reset");
      end
    end else if (release_cycle >= 0) begin
      // Test for X with a reduction XOR. Icarus 13 gives wrong $isunknown results
      // for concatenations and for memory words at a computed index.
      if (^{s_axis_snap_tready, m_axis_wgt_tvalid} === 1'bx) begin
        report_error("s_axis_snap_tready or m_axis_wgt_tvalid is X");
      end
      if (m_axis_wgt_tvalid === 1'b1) begin
        take_weight();
      end
      engine_jobs[0] += dut.u_engine0.done_valid === 1'b1;
      engine_jobs[1] += dut.u_engine1.done_valid === 1'b1;
      engine_jobs[2] += dut.u_engine2.done_valid === 1'b1;
      engine_jobs[3] += dut.u_engine3.done_valid === 1'b1;
      if (beat_index < beat_count) begin
        s_axis_snap_tvalid = 1'b1;
        {s_axis_snap_tlast, s_axis_snap_tdata} = beats[beat_index][64:0];
      end else begin
        s_axis_snap_tvalid = 1'b0;
      end
      if ((cycle - release_cycle) % PROGRESS_CYCLES == 0) begin
        $display("reset_bypass_top_tb: cycle %0d after the release, %0d of %0d beats sent, %0d of %0d weights",
                 cycle - release_cycle, beat_index, beat_count, received, weight_count);
        $fflush();
      end
    end
    offered = s_axis_snap_tvalid;
    ready_seen = s_axis_snap_tready === 1'b1;
  end

  initial begin
    int mode;
    int last [CONTEXTS];

    // Load the case
    $readmemh("case.len.hex", lengths);
    beat_count = lengths[0];
    weight_count = lengths[1];
    if (^lengths[2] === 1'bx || beat_count > MAX_BEATS || weight_count > MAX_BEATS || beat_count == 0) begin
      $display("reset_bypass_top_tb: BENCH FAIL, case.len.hex is not three lengths within the bench's limits");
      $finish;
    end
    $readmemh("case.snap.hex", beats, 0, beat_count - 1);
    $readmemh("case.wgt.hex", weights, 0, weight_count - 1);
    if (^beats[beat_count - 1] === 1'bx || ^weights[weight_count - 1] === 1'bx) begin
      $display("reset_bypass_top_tb: BENCH FAIL, a case file is shorter than case.len.hex gives");
      $finish;
    end
    if (beats[0][63:56] != 8'h01) begin
      $display("reset_bypass_top_tb: BENCH FAIL, the case does not begin with a snapshot header");
      $finish;
    end

    // Chain the weight beats of each context
    for (int engine = 0; engine < 4; engine++) begin
      engine_jobs[engine] = 0;
    end
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      cursor[context_id] = -1;
      last[context_id] = -1;
    end
    for (int line = 0; line < weight_count; line++) begin
      int context_id;
      context_id = weights[line][37:32];
      next_weight[line] = -1;
      if (context_id >= CONTEXTS) begin
        $display("reset_bypass_top_tb: BENCH FAIL, case.wgt.hex line %0d has context %0d", line + 1, context_id);
        $finish;
      end
      if (last[context_id] < 0) begin
        cursor[context_id] = line;
      end else begin
        next_weight[last[context_id]] = line;
      end
      last[context_id] = line;
    end

    if ($value$plusargs("test_mode=%d", mode)) begin
      test_mode = mode != 0;
    end
    budget = 4 * beat_count + 200 * weight_count / 8 + 4000;
    $display("reset_bypass_top_tb: test_mode %0b, %0d beats, %0d weight beats, %0d reset pins, budget %0d cycles",
             test_mode, beat_count, weight_count, RESET_PINS, budget);

    // Assert reset between edges, and check that it reaches every pin at once
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0 + 0.5);
    rst_n = 1'b0;
    in_reset = 1'b1;
    #(PERIOD_NS / 4.0);
    check_pins(1'b0, "before the first edge of the reset");

    // Release, then offer the first header at once
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0 + 0.5);
    check_pins(1'b0, "at the end of the reset");
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
    s_axis_snap_tvalid = 1'b1;
    {s_axis_snap_tlast, s_axis_snap_tdata} = beats[0][64:0];
    offered = 1'b1;
    #(PERIOD_NS / 8.0);
    check_pins(1'b1, "before the first edge after the release");

    // Run the case
    while (cycle - release_cycle < budget && (beat_index < beat_count || received < weight_count)) begin
      @(posedge clk);
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    #(PERIOD_NS / 2.0);

    if (first_accept != ACCEPT_EDGE) begin
      report_error($sformatf("the first header was taken at rising edge %0d after the release, not %0d",
                             first_accept, ACCEPT_EDGE));
    end
    if (beat_index != beat_count || received != weight_count) begin
      report_error($sformatf("%0d of %0d beats sent and %0d of %0d weight beats received in %0d cycles",
                             beat_index, beat_count, received, weight_count, cycle - release_cycle));
    end
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_jobs[engine] == 0) begin
        report_error($sformatf("u_engine%0d finished no job", engine));
      end
    end
    $display("reset_bypass_top_tb: first header taken at rising edge %0d after the release", first_accept);
    $display("reset_bypass_top_tb: u_engine0 to u_engine3 finished %0d, %0d, %0d and %0d jobs",
             engine_jobs[0], engine_jobs[1], engine_jobs[2], engine_jobs[3]);
    $display("reset_bypass_top_tb: %0d beats sent, %0d weight beats received, the last at cycle %0d after the release",
             beat_index, received, last_weight);
    if (errors > 0) begin
      $display("reset_bypass_top_tb: BENCH FAIL, %0d errors", errors);
    end else begin
      $display("reset_bypass_top_tb: BENCH PASS");
    end
    $finish;
  end

endmodule
