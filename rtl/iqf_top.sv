module iqf_top #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic [63:0] bb_tx0_tdata,
  input  logic [3:0]  bb_tx0_tdest,
  input  logic        bb_tx0_tuser,
  input  logic        bb_tx0_tvalid,
  output logic        bb_tx0_tready,
  output logic [63:0] bb_rx0_tdata,
  output logic [3:0]  bb_rx0_tdest,
  output logic        bb_rx0_tuser,
  output logic        bb_rx0_tvalid,
  input  logic        bb_rx0_tready,
  output logic [63:0] link0_tx_data,
  output logic [7:0]  link0_tx_k,
  input  logic [63:0] link0_rx_data,
  input  logic [7:0]  link0_rx_k,

  input  logic [63:0] bb_tx1_tdata,
  input  logic [3:0]  bb_tx1_tdest,
  input  logic        bb_tx1_tuser,
  input  logic        bb_tx1_tvalid,
  output logic        bb_tx1_tready,
  output logic [63:0] bb_rx1_tdata,
  output logic [3:0]  bb_rx1_tdest,
  output logic        bb_rx1_tuser,
  output logic        bb_rx1_tvalid,
  input  logic        bb_rx1_tready,
  output logic [63:0] link1_tx_data,
  output logic [7:0]  link1_tx_k,
  input  logic [63:0] link1_rx_data,
  input  logic [7:0]  link1_rx_k,

  input  logic [63:0] bb_tx2_tdata,
  input  logic [3:0]  bb_tx2_tdest,
  input  logic        bb_tx2_tuser,
  input  logic        bb_tx2_tvalid,
  output logic        bb_tx2_tready,
  output logic [63:0] bb_rx2_tdata,
  output logic [3:0]  bb_rx2_tdest,
  output logic        bb_rx2_tuser,
  output logic        bb_rx2_tvalid,
  input  logic        bb_rx2_tready,
  output logic [63:0] link2_tx_data,
  output logic [7:0]  link2_tx_k,
  input  logic [63:0] link2_rx_data,
  input  logic [7:0]  link2_rx_k,

  input  logic [63:0] bb_tx3_tdata,
  input  logic [3:0]  bb_tx3_tdest,
  input  logic        bb_tx3_tuser,
  input  logic        bb_tx3_tvalid,
  output logic        bb_tx3_tready,
  output logic [63:0] bb_rx3_tdata,
  output logic [3:0]  bb_rx3_tdest,
  output logic        bb_rx3_tuser,
  output logic        bb_rx3_tvalid,
  input  logic        bb_rx3_tready,
  output logic [63:0] link3_tx_data,
  output logic [7:0]  link3_tx_k,
  input  logic [63:0] link3_rx_data,
  input  logic [7:0]  link3_rx_k,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int EB         = iqf_pkg::ENTRY_BITS;
  localparam int TABLE_BITS = NUM_CARRIERS * EB;
  localparam int BEAT_BITS  = 69;
  localparam int STAT_BITS  = 27;

  // clocks and resets
  logic [3:0] link_clk;
  logic       top_clk;
  logic       top_reg_clk;
  logic       core_sync_n;
  logic       reg_sync_n;
  logic       core_rst_n;
  logic       reg_rst_n;

  iqf_test_clocks u_test_clocks (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .clk_test    (clk_test),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .link_clk    (link_clk),
    .top_clk     (top_clk),
    .top_reg_clk (top_reg_clk)
  );

  iqf_sync u_core_reset_sync (
    .clk   (top_clk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  iqf_sync u_reg_reset_sync (
    .clk   (top_reg_clk),
    .rst_n (rst_reg_n),
    .d     (1'b1),
    .q     (reg_sync_n)
  );

  // Test modes take the resets straight from the ports. The select is the kit's mux cell, so that
  // synthesis keeps it whole and test_mode cuts the synchronizers' paths in the test modes.
  iqf_clock_mux u_core_reset_mux (
    .clk0 (core_sync_n),
    .clk1 (rst_core_n),
    .sel  (test_mode),
    .clk  (core_rst_n)
  );

  iqf_clock_mux u_reg_reset_mux (
    .clk0 (reg_sync_n),
    .clk1 (rst_reg_n),
    .sel  (test_mode),
    .clk  (reg_rst_n)
  );

  // baseband and link ports
  logic [3:0][BEAT_BITS-1:0] tx_port_beat;
  logic [3:0]                tx_port_valid;
  logic [3:0]                tx_port_ready;
  logic [3:0][BEAT_BITS-1:0] rx_port_beat;
  logic [3:0]                rx_port_valid;
  logic [3:0]                bb_rx_valid;
  logic [3:0]                rx_port_ready;
  logic [3:0][63:0]          link_tx_data;
  logic [3:0][7:0]           link_tx_k;
  logic [3:0][63:0]          link_rx_data;
  logic [3:0][7:0]           link_rx_k;

  assign tx_port_beat[0]  = {bb_tx0_tuser, bb_tx0_tdest, bb_tx0_tdata};
  assign tx_port_beat[1]  = {bb_tx1_tuser, bb_tx1_tdest, bb_tx1_tdata};
  assign tx_port_beat[2]  = {bb_tx2_tuser, bb_tx2_tdest, bb_tx2_tdata};
  assign tx_port_beat[3]  = {bb_tx3_tuser, bb_tx3_tdest, bb_tx3_tdata};
  assign tx_port_valid    = {bb_tx3_tvalid, bb_tx2_tvalid, bb_tx1_tvalid, bb_tx0_tvalid};
  assign bb_tx0_tready    = tx_port_ready[0];
  assign bb_tx1_tready    = tx_port_ready[1];
  assign bb_tx2_tready    = tx_port_ready[2];
  assign bb_tx3_tready    = tx_port_ready[3];

  assign {bb_rx0_tuser, bb_rx0_tdest, bb_rx0_tdata} = rx_port_beat[0];
  assign {bb_rx1_tuser, bb_rx1_tdest, bb_rx1_tdata} = rx_port_beat[1];
  assign {bb_rx2_tuser, bb_rx2_tdest, bb_rx2_tdata} = rx_port_beat[2];
  assign {bb_rx3_tuser, bb_rx3_tdest, bb_rx3_tdata} = rx_port_beat[3];
  assign bb_rx0_tvalid    = bb_rx_valid[0];
  assign bb_rx1_tvalid    = bb_rx_valid[1];
  assign bb_rx2_tvalid    = bb_rx_valid[2];
  assign bb_rx3_tvalid    = bb_rx_valid[3];
  assign rx_port_ready    = {bb_rx3_tready, bb_rx2_tready, bb_rx1_tready, bb_rx0_tready};

  assign link0_tx_data    = link_tx_data[0];
  assign link1_tx_data    = link_tx_data[1];
  assign link2_tx_data    = link_tx_data[2];
  assign link3_tx_data    = link_tx_data[3];
  assign link0_tx_k       = link_tx_k[0];
  assign link1_tx_k       = link_tx_k[1];
  assign link2_tx_k       = link_tx_k[2];
  assign link3_tx_k       = link_tx_k[3];
  assign link_rx_data     = {link3_rx_data, link2_rx_data, link1_rx_data, link0_rx_data};
  assign link_rx_k        = {link3_rx_k, link2_rx_k, link1_rx_k, link0_rx_k};

  // baseband slices
  logic [3:0][BEAT_BITS-1:0] tx_slice_beat;
  logic [3:0]                tx_slice_valid;
  logic [3:0]                tx_slice_ready;
  logic [3:0][BEAT_BITS-1:0] rx_slice_beat;
  logic [3:0]                rx_slice_valid;
  logic [3:0]                rx_slice_ready;

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_tx_slice0 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (tx_port_valid[0]),
    .s_ready (tx_port_ready[0]),
    .s_data  (tx_port_beat[0]),
    .m_valid (tx_slice_valid[0]),
    .m_ready (tx_slice_ready[0]),
    .m_data  (tx_slice_beat[0])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_tx_slice1 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (tx_port_valid[1]),
    .s_ready (tx_port_ready[1]),
    .s_data  (tx_port_beat[1]),
    .m_valid (tx_slice_valid[1]),
    .m_ready (tx_slice_ready[1]),
    .m_data  (tx_slice_beat[1])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_tx_slice2 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (tx_port_valid[2]),
    .s_ready (tx_port_ready[2]),
    .s_data  (tx_port_beat[2]),
    .m_valid (tx_slice_valid[2]),
    .m_ready (tx_slice_ready[2]),
    .m_data  (tx_slice_beat[2])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_tx_slice3 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (tx_port_valid[3]),
    .s_ready (tx_port_ready[3]),
    .s_data  (tx_port_beat[3]),
    .m_valid (tx_slice_valid[3]),
    .m_ready (tx_slice_ready[3]),
    .m_data  (tx_slice_beat[3])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_rx_slice0 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (rx_slice_valid[0]),
    .s_ready (rx_slice_ready[0]),
    .s_data  (rx_slice_beat[0]),
    .m_valid (rx_port_valid[0]),
    .m_ready (rx_port_ready[0]),
    .m_data  (rx_port_beat[0])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_rx_slice1 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (rx_slice_valid[1]),
    .s_ready (rx_slice_ready[1]),
    .s_data  (rx_slice_beat[1]),
    .m_valid (rx_port_valid[1]),
    .m_ready (rx_port_ready[1]),
    .m_data  (rx_port_beat[1])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_rx_slice2 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (rx_slice_valid[2]),
    .s_ready (rx_slice_ready[2]),
    .s_data  (rx_slice_beat[2]),
    .m_valid (rx_port_valid[2]),
    .m_ready (rx_port_ready[2]),
    .m_data  (rx_port_beat[2])
  );

  iqf_axis_slice #(.WIDTH(BEAT_BITS)) u_bb_rx_slice3 (
    .clk     (top_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .s_valid (rx_slice_valid[3]),
    .s_ready (rx_slice_ready[3]),
    .s_data  (rx_slice_beat[3]),
    .m_valid (rx_port_valid[3]),
    .m_ready (rx_port_ready[3]),
    .m_data  (rx_port_beat[3])
  );

  // frame timer
  logic        bf_strobe;
  logic [7:0]  tmr_x;
  logic [7:0]  tmr_hfn;
  logic [11:0] tmr_bfn;
  logic [1:0]  tmr_cyc;
  logic [19:0] stamp;
  logic        timer_load;
  logic [31:0] write_data;

  iqf_frame_timer u_frame_timer (
    .clk        (top_clk),
    .rst_n      (core_rst_n),
    .load       (timer_load),
    .load_value (write_data[29:0]),
    .bf_strobe  (bf_strobe),
    .x          (tmr_x),
    .hfn        (tmr_hfn),
    .bfn        (tmr_bfn),
    .cyc        (tmr_cyc),
    .stamp      (stamp)
  );

  // carrier tables
  logic [1:0]                 sel_link;
  logic                       sel_dir;
  logic [3:0]                 sel_carrier;
  logic [1:0]                 sel_field;
  logic                       table_write;
  logic [EB-1:0]              read_entry;
  logic                       commit;
  logic                       commit_abort;
  logic                       commit_done;
  logic                       commit_ok;
  logic [3:0]                 tx_pending;
  logic [3:0]                 rx_pending;
  logic [3:0]                 cfg_commit;
  logic [3:0][TABLE_BITS-1:0] cfg_tx_table;
  logic [3:0][TABLE_BITS-1:0] cfg_rx_table;
  logic [3:0]                 tx_switched;
  logic [3:0]                 rx_switched;

  iqf_carrier_config #(.NUM_CARRIERS(NUM_CARRIERS)) u_carrier_config (
    .clk          (top_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sel_link     (sel_link),
    .sel_dir      (sel_dir),
    .sel_carrier  (sel_carrier),
    .sel_field    (sel_field),
    .write        (table_write),
    .write_data   (write_data),
    .read_entry   (read_entry),
    .commit       (commit),
    .commit_abort (commit_abort),
    .commit_done  (commit_done),
    .commit_ok    (commit_ok),
    .tx_switched  (tx_switched),
    .rx_switched  (rx_switched),
    .tx_pending   (tx_pending),
    .rx_pending   (rx_pending),
    .cfg_commit   (cfg_commit),
    .cfg_tx_table (cfg_tx_table),
    .cfg_rx_table (cfg_rx_table)
  );

  // register port
  logic [3:0][19:0] rtd_delay;
  logic [3:0]       rtd_valid;
  logic [3:0]       rx_sync;
  logic [3:0]       tx_underrun;
  logic [3:0]       rx_drop;
  logic [3:0]       rx_sync_loss;
  logic [3:0]       rx_hf;
  logic [3:0][7:0]  rx_hfn;
  logic [3:0][11:0] rx_bfn;
  logic [3:0][31:0] mgmt_tx_word;
  logic [3:0][31:0] mgmt_rx_word;

  iqf_reg_port #(.NUM_CARRIERS(NUM_CARRIERS)) u_reg_port (
    .clk_reg      (top_reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .clk          (top_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sel_link     (sel_link),
    .sel_dir      (sel_dir),
    .sel_carrier  (sel_carrier),
    .sel_field    (sel_field),
    .table_write  (table_write),
    .write_data   (write_data),
    .read_entry   (read_entry),
    .commit       (commit),
    .commit_abort (commit_abort),
    .commit_done  (commit_done),
    .commit_ok    (commit_ok),
    .tx_pending   (tx_pending),
    .rx_pending   (rx_pending),
    .timer_load   (timer_load),
    .timer_now    ({tmr_cyc, tmr_bfn, tmr_hfn, tmr_x}),
    .rtd_delay    (rtd_delay),
    .rtd_valid    (rtd_valid),
    .rx_sync      (rx_sync),
    .tx_underrun  (tx_underrun),
    .rx_drop      (rx_drop),
    .rx_sync_loss (rx_sync_loss),
    .mgmt_rx_word (mgmt_rx_word),
    .mgmt_tx_word (mgmt_tx_word)
  );

  // partition boundary
  logic [3:0][BEAT_BITS-1:0]  p_tx_beat;
  logic [3:0]                 p_tx_valid;
  logic [3:0]                 p_tx_ready;
  logic [3:0][BEAT_BITS-1:0]  p_rx_beat;
  logic [3:0]                 p_rx_valid;
  logic [3:0]                 p_rx_ready;
  logic [3:0][63:0]           p_link_tx_data;
  logic [3:0][7:0]            p_link_tx_k;
  logic [3:0][63:0]           p_link_rx_data;
  logic [3:0][7:0]            p_link_rx_k;
  logic [3:0][TABLE_BITS-1:0] p_cfg_tx_table;
  logic [3:0][TABLE_BITS-1:0] p_cfg_rx_table;
  logic [3:0]                 p_cfg_commit;
  logic [3:0]                 p_bf_strobe;
  logic [3:0][7:0]            p_tmr_x;
  logic [3:0][7:0]            p_tmr_hfn;
  logic [3:0][11:0]           p_tmr_bfn;
  logic [3:0][1:0]            p_tmr_cyc;
  logic [3:0][31:0]           p_mgmt_tx_word;
  logic [3:0][31:0]           p_mgmt_rx_word;
  logic [3:0][STAT_BITS-1:0]  p_stat;
  logic [3:0][3:0]            p_scan_out;

  for (genvar l = 0; l < 4; l++) begin : g_link
    // partition inputs
    iqf_shift_gate #(.WIDTH(BEAT_BITS + 1)) u_gate_bb_tx (
      .scan_en (scan_en),
      .a       ({tx_slice_valid[l], tx_slice_beat[l]}),
      .y       ({p_tx_valid[l], p_tx_beat[l]})
    );

    iqf_shift_gate #(.WIDTH(1)) u_gate_bb_rx_ready (
      .scan_en (scan_en),
      .a       (rx_slice_ready[l]),
      .y       (p_rx_ready[l])
    );

    iqf_shift_gate #(.WIDTH(72)) u_gate_link_rx (
      .scan_en (scan_en),
      .a       ({link_rx_k[l], link_rx_data[l]}),
      .y       ({p_link_rx_k[l], p_link_rx_data[l]})
    );

    iqf_shift_gate #(.WIDTH(2 * TABLE_BITS + 1)) u_gate_cfg (
      .scan_en (scan_en),
      .a       ({cfg_commit[l], cfg_rx_table[l], cfg_tx_table[l]}),
      .y       ({p_cfg_commit[l], p_cfg_rx_table[l], p_cfg_tx_table[l]})
    );

    iqf_shift_gate #(.WIDTH(31)) u_gate_tmr (
      .scan_en (scan_en),
      .a       ({bf_strobe, tmr_x, tmr_hfn, tmr_bfn, tmr_cyc}),
      .y       ({p_bf_strobe[l], p_tmr_x[l], p_tmr_hfn[l], p_tmr_bfn[l], p_tmr_cyc[l]})
    );

    iqf_shift_gate #(.WIDTH(32)) u_gate_mgmt_tx (
      .scan_en (scan_en),
      .a       (mgmt_tx_word[l]),
      .y       (p_mgmt_tx_word[l])
    );

    // partition outputs
    iqf_shift_gate #(.WIDTH(1)) u_gate_bb_tx_ready (
      .scan_en (scan_en),
      .a       (p_tx_ready[l]),
      .y       (tx_slice_ready[l])
    );

    iqf_shift_gate #(.WIDTH(BEAT_BITS + 1)) u_gate_bb_rx (
      .scan_en (scan_en),
      .a       ({p_rx_valid[l], p_rx_beat[l]}),
      .y       ({rx_slice_valid[l], rx_slice_beat[l]})
    );

    iqf_shift_gate #(.WIDTH(72)) u_gate_link_tx (
      .scan_en (scan_en),
      .a       ({p_link_tx_k[l], p_link_tx_data[l]}),
      .y       ({link_tx_k[l], link_tx_data[l]})
    );

    iqf_shift_gate #(.WIDTH(32)) u_gate_mgmt_rx (
      .scan_en (scan_en),
      .a       (p_mgmt_rx_word[l]),
      .y       (mgmt_rx_word[l])
    );

    // the baseband sees no beat while the chains shift
    iqf_shift_gate #(.WIDTH(1)) u_gate_bb_rx_valid (
      .scan_en (scan_en),
      .a       (rx_port_valid[l]),
      .y       (bb_rx_valid[l])
    );

    iqf_shift_gate #(.WIDTH(STAT_BITS)) u_gate_stat (
      .scan_en (scan_en),
      .a       (p_stat[l]),
      .y       ({rx_bfn[l], rx_hfn[l], rx_hf[l], rx_sync_loss[l], rx_sync[l], rx_drop[l],
                 tx_underrun[l], rx_switched[l], tx_switched[l]})
    );

    iqf_rtd u_rtd (
      .clk       (top_clk),
      .rst_n     (core_rst_n),
      .stamp     (stamp),
      .rx_hf     (rx_hf[l]),
      .rx_hfn    (rx_hfn[l]),
      .rx_bfn    (rx_bfn[l]),
      .sync_loss (rx_sync_loss[l]),
      .delay     (rtd_delay[l]),
      .valid     (rtd_valid[l])
    );
  end

  // partitions
  iqf_link u_link0 (
    .clk               (link_clk[0]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (p_scan_out[0]),
    .bb_tx_tdata       (p_tx_beat[0][63:0]),
    .bb_tx_tdest       (p_tx_beat[0][67:64]),
    .bb_tx_tuser       (p_tx_beat[0][68]),
    .bb_tx_tvalid      (p_tx_valid[0]),
    .bb_tx_tready      (p_tx_ready[0]),
    .bb_rx_tdata       (p_rx_beat[0][63:0]),
    .bb_rx_tdest       (p_rx_beat[0][67:64]),
    .bb_rx_tuser       (p_rx_beat[0][68]),
    .bb_rx_tvalid      (p_rx_valid[0]),
    .bb_rx_tready      (p_rx_ready[0]),
    .link_tx_data      (p_link_tx_data[0]),
    .link_tx_k         (p_link_tx_k[0]),
    .link_rx_data      (p_link_rx_data[0]),
    .link_rx_k         (p_link_rx_k[0]),
    .cfg_tx_table      (p_cfg_tx_table[0]),
    .cfg_rx_table      (p_cfg_rx_table[0]),
    .cfg_commit        (p_cfg_commit[0]),
    .tmr_bf_strobe     (p_bf_strobe[0]),
    .tmr_x             (p_tmr_x[0]),
    .tmr_hfn           (p_tmr_hfn[0]),
    .tmr_bfn           (p_tmr_bfn[0]),
    .tmr_cyc           (p_tmr_cyc[0]),
    .mgmt_tx_word      (p_mgmt_tx_word[0]),
    .mgmt_rx_word      (p_mgmt_rx_word[0]),
    .stat_tx_switched  (p_stat[0][0]),
    .stat_rx_switched  (p_stat[0][1]),
    .stat_tx_underrun  (p_stat[0][2]),
    .stat_rx_drop      (p_stat[0][3]),
    .stat_rx_sync      (p_stat[0][4]),
    .stat_rx_sync_loss (p_stat[0][5]),
    .stat_rx_hf        (p_stat[0][6]),
    .stat_rx_hfn       (p_stat[0][14:7]),
    .stat_rx_bfn       (p_stat[0][26:15])
  );

  iqf_link u_link1 (
    .clk               (link_clk[1]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (p_scan_out[1]),
    .bb_tx_tdata       (p_tx_beat[1][63:0]),
    .bb_tx_tdest       (p_tx_beat[1][67:64]),
    .bb_tx_tuser       (p_tx_beat[1][68]),
    .bb_tx_tvalid      (p_tx_valid[1]),
    .bb_tx_tready      (p_tx_ready[1]),
    .bb_rx_tdata       (p_rx_beat[1][63:0]),
    .bb_rx_tdest       (p_rx_beat[1][67:64]),
    .bb_rx_tuser       (p_rx_beat[1][68]),
    .bb_rx_tvalid      (p_rx_valid[1]),
    .bb_rx_tready      (p_rx_ready[1]),
    .link_tx_data      (p_link_tx_data[1]),
    .link_tx_k         (p_link_tx_k[1]),
    .link_rx_data      (p_link_rx_data[1]),
    .link_rx_k         (p_link_rx_k[1]),
    .cfg_tx_table      (p_cfg_tx_table[1]),
    .cfg_rx_table      (p_cfg_rx_table[1]),
    .cfg_commit        (p_cfg_commit[1]),
    .tmr_bf_strobe     (p_bf_strobe[1]),
    .tmr_x             (p_tmr_x[1]),
    .tmr_hfn           (p_tmr_hfn[1]),
    .tmr_bfn           (p_tmr_bfn[1]),
    .tmr_cyc           (p_tmr_cyc[1]),
    .mgmt_tx_word      (p_mgmt_tx_word[1]),
    .mgmt_rx_word      (p_mgmt_rx_word[1]),
    .stat_tx_switched  (p_stat[1][0]),
    .stat_rx_switched  (p_stat[1][1]),
    .stat_tx_underrun  (p_stat[1][2]),
    .stat_rx_drop      (p_stat[1][3]),
    .stat_rx_sync      (p_stat[1][4]),
    .stat_rx_sync_loss (p_stat[1][5]),
    .stat_rx_hf        (p_stat[1][6]),
    .stat_rx_hfn       (p_stat[1][14:7]),
    .stat_rx_bfn       (p_stat[1][26:15])
  );

  iqf_link u_link2 (
    .clk               (link_clk[2]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (p_scan_out[2]),
    .bb_tx_tdata       (p_tx_beat[2][63:0]),
    .bb_tx_tdest       (p_tx_beat[2][67:64]),
    .bb_tx_tuser       (p_tx_beat[2][68]),
    .bb_tx_tvalid      (p_tx_valid[2]),
    .bb_tx_tready      (p_tx_ready[2]),
    .bb_rx_tdata       (p_rx_beat[2][63:0]),
    .bb_rx_tdest       (p_rx_beat[2][67:64]),
    .bb_rx_tuser       (p_rx_beat[2][68]),
    .bb_rx_tvalid      (p_rx_valid[2]),
    .bb_rx_tready      (p_rx_ready[2]),
    .link_tx_data      (p_link_tx_data[2]),
    .link_tx_k         (p_link_tx_k[2]),
    .link_rx_data      (p_link_rx_data[2]),
    .link_rx_k         (p_link_rx_k[2]),
    .cfg_tx_table      (p_cfg_tx_table[2]),
    .cfg_rx_table      (p_cfg_rx_table[2]),
    .cfg_commit        (p_cfg_commit[2]),
    .tmr_bf_strobe     (p_bf_strobe[2]),
    .tmr_x             (p_tmr_x[2]),
    .tmr_hfn           (p_tmr_hfn[2]),
    .tmr_bfn           (p_tmr_bfn[2]),
    .tmr_cyc           (p_tmr_cyc[2]),
    .mgmt_tx_word      (p_mgmt_tx_word[2]),
    .mgmt_rx_word      (p_mgmt_rx_word[2]),
    .stat_tx_switched  (p_stat[2][0]),
    .stat_rx_switched  (p_stat[2][1]),
    .stat_tx_underrun  (p_stat[2][2]),
    .stat_rx_drop      (p_stat[2][3]),
    .stat_rx_sync      (p_stat[2][4]),
    .stat_rx_sync_loss (p_stat[2][5]),
    .stat_rx_hf        (p_stat[2][6]),
    .stat_rx_hfn       (p_stat[2][14:7]),
    .stat_rx_bfn       (p_stat[2][26:15])
  );

  iqf_link u_link3 (
    .clk               (link_clk[3]),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (p_scan_out[3]),
    .bb_tx_tdata       (p_tx_beat[3][63:0]),
    .bb_tx_tdest       (p_tx_beat[3][67:64]),
    .bb_tx_tuser       (p_tx_beat[3][68]),
    .bb_tx_tvalid      (p_tx_valid[3]),
    .bb_tx_tready      (p_tx_ready[3]),
    .bb_rx_tdata       (p_rx_beat[3][63:0]),
    .bb_rx_tdest       (p_rx_beat[3][67:64]),
    .bb_rx_tuser       (p_rx_beat[3][68]),
    .bb_rx_tvalid      (p_rx_valid[3]),
    .bb_rx_tready      (p_rx_ready[3]),
    .link_tx_data      (p_link_tx_data[3]),
    .link_tx_k         (p_link_tx_k[3]),
    .link_rx_data      (p_link_rx_data[3]),
    .link_rx_k         (p_link_rx_k[3]),
    .cfg_tx_table      (p_cfg_tx_table[3]),
    .cfg_rx_table      (p_cfg_rx_table[3]),
    .cfg_commit        (p_cfg_commit[3]),
    .tmr_bf_strobe     (p_bf_strobe[3]),
    .tmr_x             (p_tmr_x[3]),
    .tmr_hfn           (p_tmr_hfn[3]),
    .tmr_bfn           (p_tmr_bfn[3]),
    .tmr_cyc           (p_tmr_cyc[3]),
    .mgmt_tx_word      (p_mgmt_tx_word[3]),
    .mgmt_rx_word      (p_mgmt_rx_word[3]),
    .stat_tx_switched  (p_stat[3][0]),
    .stat_rx_switched  (p_stat[3][1]),
    .stat_tx_underrun  (p_stat[3][2]),
    .stat_rx_drop      (p_stat[3][3]),
    .stat_rx_sync      (p_stat[3][4]),
    .stat_rx_sync_loss (p_stat[3][5]),
    .stat_rx_hf        (p_stat[3][6]),
    .stat_rx_hfn       (p_stat[3][14:7]),
    .stat_rx_bfn       (p_stat[3][26:15])
  );

  // scan chains; the top's own are stitched in layout
  logic unused_scan_in;

  assign scan_out[15:0]  = {p_scan_out[3], p_scan_out[2], p_scan_out[1], p_scan_out[0]};
  assign scan_out[19:16] = '0;
  assign unused_scan_in  = &{1'b0, scan_in[19:16]};

endmodule
