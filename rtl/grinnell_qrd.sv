// grinnell-qrd top level

module grinnell_qrd
  import qrd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Snapshot stream
  input  logic [63:0] s_axis_snap_tdata,
  input  logic        s_axis_snap_tvalid,
  input  logic        s_axis_snap_tlast,
  output logic        s_axis_snap_tready,

  // Weight stream
  output logic [31:0] m_axis_wgt_tdata,
  output logic [8:0]  m_axis_wgt_tuser,
  output logic        m_axis_wgt_tvalid,
  output logic        m_axis_wgt_tlast,
  input  logic        m_axis_wgt_tready,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic rst_n_sync;

  // Sample buffers
  logic [1:0]  sb_wr_en;
  logic [8:0]  sb_wr_addr;
  logic [31:0] sb_wr_data;
  logic [1:0]  sb_rd_en;
  logic [8:0]  sb_rd_addr;
  logic [31:0] sb_rd_data0;
  logic [31:0] sb_rd_data1;

  // Draining frame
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

  // Dispatch bus
  logic [ENGINES-1:0]   disp_valid;
  logic [2:0]           disp_beat;
  logic [31:0]          disp_data;
  logic [5:0]           disp_context;
  logic                 disp_init;
  logic [1:0]           disp_k;
  logic [ENGINES-1:0]   disp_taken;
  logic [2*ENGINES-1:0] disp_taken_bank;
  logic [ENGINES-1:0]   done_valid;
  logic [6*ENGINES-1:0] done_context;

  // Solves
  logic       solve_valid;
  logic [5:0] solve_context;
  logic       solve_ready;
  logic       solve_release;

  // Engine slots and bank ports
  logic [ENGINES-1:0][1:0]  slot_bank;
  logic [ENGINES-1:0]       slot_valid;
  logic [ENGINES-1:0]       north_rd_valid;
  logic [ENGINES-1:0]       north_rd_bank;
  logic [ENGINES-1:0][8:0]  north_rd_addr;
  logic [ENGINES-1:0]       north_wr_valid;
  logic [ENGINES-1:0]       north_wr_bank;
  logic [ENGINES-1:0][8:0]  north_wr_addr;
  logic [ENGINES-1:0][31:0] north_wr_data;
  logic [ENGINES-1:0][31:0] north_rd_data;
  logic [ENGINES-1:0]       south_rd_valid;
  logic [ENGINES-1:0]       south_rd_bank;
  logic [ENGINES-1:0][8:0]  south_rd_addr;
  logic [ENGINES-1:0]       south_wr_valid;
  logic [ENGINES-1:0]       south_wr_bank;
  logic [ENGINES-1:0][8:0]  south_wr_addr;
  logic [ENGINES-1:0][31:0] south_wr_data;
  logic [ENGINES-1:0][31:0] south_rd_data;

  // Readout
  logic        readout_valid;
  logic [1:0]  readout_bank;
  logic [8:0]  readout_addr;
  logic        readout_data_valid;
  logic [31:0] readout_data;

  // Factor banks
  logic [BANKS-1:0]       bank_wr_en;
  logic [BANKS-1:0][8:0]  bank_wr_addr;
  logic [BANKS-1:0][31:0] bank_wr_data;
  logic [BANKS-1:0]       bank_rd_en;
  logic [BANKS-1:0][8:0]  bank_rd_addr;
  logic [BANKS-1:0][31:0] bank_rd_data;

  // Reset
  qrd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // Sample buffers A and B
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

  // Snapshot ingest
  qrd_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .s_axis_snap_tdata (s_axis_snap_tdata),
    .s_axis_snap_tvalid(s_axis_snap_tvalid),
    .s_axis_snap_tlast (s_axis_snap_tlast),
    .s_axis_snap_tready(s_axis_snap_tready),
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

  // Job scheduler
  qrd_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n_sync),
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

  // Engines
  qrd_engine u_engine0 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .disp_valid     (disp_valid[0]),
    .disp_beat      (disp_beat),
    .disp_data      (disp_data),
    .disp_context   (disp_context),
    .disp_init      (disp_init),
    .disp_k         (disp_k),
    .disp_taken     (disp_taken[0]),
    .disp_taken_bank(disp_taken_bank[1:0]),
    .done_valid     (done_valid[0]),
    .done_context   (done_context[5:0]),
    .slot_bank      (slot_bank[0]),
    .slot_valid     (slot_valid[0]),
    .north_rd_valid (north_rd_valid[0]),
    .north_rd_bank  (north_rd_bank[0]),
    .north_rd_addr  (north_rd_addr[0]),
    .north_wr_valid (north_wr_valid[0]),
    .north_wr_bank  (north_wr_bank[0]),
    .north_wr_addr  (north_wr_addr[0]),
    .north_wr_data  (north_wr_data[0]),
    .north_rd_data  (north_rd_data[0]),
    .south_rd_valid (south_rd_valid[0]),
    .south_rd_bank  (south_rd_bank[0]),
    .south_rd_addr  (south_rd_addr[0]),
    .south_wr_valid (south_wr_valid[0]),
    .south_wr_bank  (south_wr_bank[0]),
    .south_wr_addr  (south_wr_addr[0]),
    .south_wr_data  (south_wr_data[0]),
    .south_rd_data  (south_rd_data[0])
  );

  qrd_engine u_engine1 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .disp_valid     (disp_valid[1]),
    .disp_beat      (disp_beat),
    .disp_data      (disp_data),
    .disp_context   (disp_context),
    .disp_init      (disp_init),
    .disp_k         (disp_k),
    .disp_taken     (disp_taken[1]),
    .disp_taken_bank(disp_taken_bank[3:2]),
    .done_valid     (done_valid[1]),
    .done_context   (done_context[11:6]),
    .slot_bank      (slot_bank[1]),
    .slot_valid     (slot_valid[1]),
    .north_rd_valid (north_rd_valid[1]),
    .north_rd_bank  (north_rd_bank[1]),
    .north_rd_addr  (north_rd_addr[1]),
    .north_wr_valid (north_wr_valid[1]),
    .north_wr_bank  (north_wr_bank[1]),
    .north_wr_addr  (north_wr_addr[1]),
    .north_wr_data  (north_wr_data[1]),
    .north_rd_data  (north_rd_data[1]),
    .south_rd_valid (south_rd_valid[1]),
    .south_rd_bank  (south_rd_bank[1]),
    .south_rd_addr  (south_rd_addr[1]),
    .south_wr_valid (south_wr_valid[1]),
    .south_wr_bank  (south_wr_bank[1]),
    .south_wr_addr  (south_wr_addr[1]),
    .south_wr_data  (south_wr_data[1]),
    .south_rd_data  (south_rd_data[1])
  );

  qrd_engine u_engine2 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .disp_valid     (disp_valid[2]),
    .disp_beat      (disp_beat),
    .disp_data      (disp_data),
    .disp_context   (disp_context),
    .disp_init      (disp_init),
    .disp_k         (disp_k),
    .disp_taken     (disp_taken[2]),
    .disp_taken_bank(disp_taken_bank[5:4]),
    .done_valid     (done_valid[2]),
    .done_context   (done_context[17:12]),
    .slot_bank      (slot_bank[2]),
    .slot_valid     (slot_valid[2]),
    .north_rd_valid (north_rd_valid[2]),
    .north_rd_bank  (north_rd_bank[2]),
    .north_rd_addr  (north_rd_addr[2]),
    .north_wr_valid (north_wr_valid[2]),
    .north_wr_bank  (north_wr_bank[2]),
    .north_wr_addr  (north_wr_addr[2]),
    .north_wr_data  (north_wr_data[2]),
    .north_rd_data  (north_rd_data[2]),
    .south_rd_valid (south_rd_valid[2]),
    .south_rd_bank  (south_rd_bank[2]),
    .south_rd_addr  (south_rd_addr[2]),
    .south_wr_valid (south_wr_valid[2]),
    .south_wr_bank  (south_wr_bank[2]),
    .south_wr_addr  (south_wr_addr[2]),
    .south_wr_data  (south_wr_data[2]),
    .south_rd_data  (south_rd_data[2])
  );

  qrd_engine u_engine3 (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .disp_valid     (disp_valid[3]),
    .disp_beat      (disp_beat),
    .disp_data      (disp_data),
    .disp_context   (disp_context),
    .disp_init      (disp_init),
    .disp_k         (disp_k),
    .disp_taken     (disp_taken[3]),
    .disp_taken_bank(disp_taken_bank[7:6]),
    .done_valid     (done_valid[3]),
    .done_context   (done_context[23:18]),
    .slot_bank      (slot_bank[3]),
    .slot_valid     (slot_valid[3]),
    .north_rd_valid (north_rd_valid[3]),
    .north_rd_bank  (north_rd_bank[3]),
    .north_rd_addr  (north_rd_addr[3]),
    .north_wr_valid (north_wr_valid[3]),
    .north_wr_bank  (north_wr_bank[3]),
    .north_wr_addr  (north_wr_addr[3]),
    .north_wr_data  (north_wr_data[3]),
    .north_rd_data  (north_rd_data[3]),
    .south_rd_valid (south_rd_valid[3]),
    .south_rd_bank  (south_rd_bank[3]),
    .south_rd_addr  (south_rd_addr[3]),
    .south_wr_valid (south_wr_valid[3]),
    .south_wr_bank  (south_wr_bank[3]),
    .south_wr_addr  (south_wr_addr[3]),
    .south_wr_data  (south_wr_data[3]),
    .south_rd_data  (south_rd_data[3])
  );

  // The flow stitches the top level's own chains 16 to 19
  assign scan_out[19:16] = 4'b0000;

  // Bank crossbar
  qrd_xbar u_xbar (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .slot_bank         (slot_bank),
    .slot_valid        (slot_valid),
    .north_rd_valid    (north_rd_valid),
    .north_rd_bank     (north_rd_bank),
    .north_rd_addr     (north_rd_addr),
    .north_wr_valid    (north_wr_valid),
    .north_wr_bank     (north_wr_bank),
    .north_wr_addr     (north_wr_addr),
    .north_wr_data     (north_wr_data),
    .north_rd_data     (north_rd_data),
    .south_rd_valid    (south_rd_valid),
    .south_rd_bank     (south_rd_bank),
    .south_rd_addr     (south_rd_addr),
    .south_wr_valid    (south_wr_valid),
    .south_wr_bank     (south_wr_bank),
    .south_wr_addr     (south_wr_addr),
    .south_wr_data     (south_wr_data),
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

  // Factor banks
  qrd_sram_512x32 u_bank0 (
    .clk    (clk),
    .wr_en  (bank_wr_en[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0]),
    .rd_en  (bank_rd_en[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank_rd_data[0])
  );

  qrd_sram_512x32 u_bank1 (
    .clk    (clk),
    .wr_en  (bank_wr_en[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1]),
    .rd_en  (bank_rd_en[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank_rd_data[1])
  );

  qrd_sram_512x32 u_bank2 (
    .clk    (clk),
    .wr_en  (bank_wr_en[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2]),
    .rd_en  (bank_rd_en[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank_rd_data[2])
  );

  qrd_sram_512x32 u_bank3 (
    .clk    (clk),
    .wr_en  (bank_wr_en[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3]),
    .rd_en  (bank_rd_en[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank_rd_data[3])
  );

  // Back-substitution and weight stream
  qrd_backsub u_backsub (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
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

endmodule
