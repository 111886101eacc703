module iqf_link #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // test_mode has no use inside the partition, and the chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                                  scan_out,

  input  logic [63:0]                                 bb_tx_tdata,
  input  logic [3:0]                                  bb_tx_tdest,
  input  logic                                        bb_tx_tuser,
  input  logic                                        bb_tx_tvalid,
  output logic                                        bb_tx_tready,

  output logic [63:0]                                 bb_rx_tdata,
  output logic [3:0]                                  bb_rx_tdest,
  output logic                                        bb_rx_tuser,
  output logic                                        bb_rx_tvalid,
  input  logic                                        bb_rx_tready,

  output logic [63:0]                                 link_tx_data,
  output logic [7:0]                                  link_tx_k,
  input  logic [63:0]                                 link_rx_data,
  input  logic [7:0]                                  link_rx_k,

  input  logic [NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] cfg_tx_table,
  input  logic [NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] cfg_rx_table,
  input  logic                                        cfg_commit,

  input  logic                                        tmr_bf_strobe,
  input  logic [7:0]                                  tmr_x,
  input  logic [7:0]                                  tmr_hfn,
  input  logic [11:0]                                 tmr_bfn,
  input  logic [1:0]                                  tmr_cyc,

  input  logic [31:0]                                 mgmt_tx_word,
  output logic [31:0]                                 mgmt_rx_word,

  output logic                                        stat_tx_switched,
  output logic                                        stat_rx_switched,
  output logic                                        stat_tx_underrun,
  output logic                                        stat_rx_drop,
  output logic                                        stat_rx_sync,
  output logic                                        stat_rx_sync_loss,
  output logic                                        stat_rx_hf,
  output logic [7:0]                                  stat_rx_hfn,
  output logic [11:0]                                 stat_rx_bfn
);

  localparam int TABLE_BITS = NUM_CARRIERS * iqf_pkg::ENTRY_BITS;

  assign scan_out = '0;

  // transmit

  logic [TABLE_BITS-1:0]   tx_active_table;
  logic [NUM_CARRIERS-1:0] tx_ring_clear;
  logic                    tx_look_valid;
  logic [3:0]              tx_look_carrier;
  logic [7:0]              tx_look_level;
  logic [7:0]              tx_look_rptr;
  logic                    tx_consume_valid;
  logic [3:0]              tx_consume_carrier;
  logic [1:0]              tx_consume_count;
  logic                    tx_wr_en;
  logic [7:0]              tx_wr_addr;
  logic [31:0]             tx_wr_data0;
  logic [31:0]             tx_wr_data1;
  logic                    tx_rd_en0;
  logic [7:0]              tx_rd_addr0;
  logic [31:0]             tx_rd_data0;
  logic                    tx_rd_en1;
  logic [7:0]              tx_rd_addr1;
  logic [31:0]             tx_rd_data1;
  logic                    tx_cmd_valid;
  logic [10:0]             tx_cmd_pos;
  logic [4:0]              tx_cmd_width;
  logic [1:0]              tx_cmd_present;
  logic                    tx_cmd_pair;
  logic                    tx_cmd_swap;
  logic                    tx_cmd_last;
  logic                    tx_cmd_parity;
  logic                    tx_word_valid;
  logic [4:0]              tx_word_index;
  logic                    tx_word_parity;
  logic [63:0]             tx_word_data;
  logic                    tx_word_pop;
  logic                    tx_switch;

  iqf_tx_ingress #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_tx_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .bb_tx_tdata     (bb_tx_tdata),
    .bb_tx_tdest     (bb_tx_tdest),
    .bb_tx_tuser     (bb_tx_tuser),
    .bb_tx_tvalid    (bb_tx_tvalid),
    .bb_tx_tready    (bb_tx_tready),
    .active_table    (tx_active_table),
    .ring_clear      (tx_ring_clear),
    .look_valid      (tx_look_valid),
    .look_carrier    (tx_look_carrier),
    .look_level      (tx_look_level),
    .look_rptr       (tx_look_rptr),
    .consume_valid   (tx_consume_valid),
    .consume_carrier (tx_consume_carrier),
    .consume_count   (tx_consume_count),
    .sram_wr_en      (tx_wr_en),
    .sram_wr_addr    (tx_wr_addr),
    .sram_wr_data0   (tx_wr_data0),
    .sram_wr_data1   (tx_wr_data1)
  );

  iqf_tx_scheduler #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_tx_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_tx_table     (cfg_tx_table),
    .cfg_commit       (cfg_commit),
    .tmr_bf_strobe    (tmr_bf_strobe),
    .tmr_x            (tmr_x),
    .tmr_hfn          (tmr_hfn),
    .tmr_cyc          (tmr_cyc),
    .active_table     (tx_active_table),
    .ring_clear       (tx_ring_clear),
    .look_valid       (tx_look_valid),
    .look_carrier     (tx_look_carrier),
    .look_level       (tx_look_level),
    .look_rptr        (tx_look_rptr),
    .consume_valid    (tx_consume_valid),
    .consume_carrier  (tx_consume_carrier),
    .consume_count    (tx_consume_count),
    .sram_rd_en0      (tx_rd_en0),
    .sram_rd_addr0    (tx_rd_addr0),
    .sram_rd_en1      (tx_rd_en1),
    .sram_rd_addr1    (tx_rd_addr1),
    .cmd_valid        (tx_cmd_valid),
    .cmd_pos          (tx_cmd_pos),
    .cmd_width        (tx_cmd_width),
    .cmd_present      (tx_cmd_present),
    .cmd_pair         (tx_cmd_pair),
    .cmd_swap         (tx_cmd_swap),
    .cmd_last         (tx_cmd_last),
    .cmd_parity       (tx_cmd_parity),
    .tx_switch        (tx_switch),
    .stat_tx_switched (stat_tx_switched),
    .stat_tx_underrun (stat_tx_underrun)
  );

  iqf_sram_2p256x32 u_tx_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (tx_wr_en),
    .wr_addr (tx_wr_addr),
    .wr_data (tx_wr_data0),
    .rd_en   (tx_rd_en0),
    .rd_addr (tx_rd_addr0),
    .rd_data (tx_rd_data0)
  );

  iqf_sram_2p256x32 u_tx_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (tx_wr_en),
    .wr_addr (tx_wr_addr),
    .wr_data (tx_wr_data1),
    .rd_en   (tx_rd_en1),
    .rd_addr (tx_rd_addr1),
    .rd_data (tx_rd_data1)
  );

  iqf_tx_packer #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_tx_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (tx_cmd_valid),
    .cmd_pos       (tx_cmd_pos),
    .cmd_width     (tx_cmd_width),
    .cmd_present   (tx_cmd_present),
    .cmd_pair      (tx_cmd_pair),
    .cmd_swap      (tx_cmd_swap),
    .cmd_last      (tx_cmd_last),
    .cmd_parity    (tx_cmd_parity),
    .sram_rd_data0 (tx_rd_data0),
    .sram_rd_data1 (tx_rd_data1),
    .word_valid    (tx_word_valid),
    .word_index    (tx_word_index),
    .word_parity   (tx_word_parity),
    .word_data     (tx_word_data),
    .word_pop      (tx_word_pop)
  );

  iqf_tx_cw u_tx_cw (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tmr_bf_strobe (tmr_bf_strobe),
    .tmr_x         (tmr_x),
    .tmr_hfn       (tmr_hfn),
    .tmr_bfn       (tmr_bfn),
    .tmr_cyc       (tmr_cyc),
    .mgmt_tx_word  (mgmt_tx_word),
    .word_valid    (tx_word_valid),
    .word_index    (tx_word_index),
    .word_parity   (tx_word_parity),
    .word_data     (tx_word_data),
    .word_pop      (tx_word_pop),
    .link_tx_data  (link_tx_data),
    .link_tx_k     (link_tx_k)
  );

  // receive

  logic [63:0] rx_word;
  logic        rx_frame_start;
  logic [4:0]  rx_frame_word;
  logic [17:0] rx_frame_tag;
  logic [7:0]  rx_slot_full;
  logic [2:0]  rx_tag_slot;
  logic [17:0] rx_slot_tag;
  logic        rx_slot_stale;
  logic        rx_slot_free;
  logic        rx_slot_drop;
  logic        rx_wr_en;
  logic [7:0]  rx_wr_addr;
  logic [31:0] rx_wr_data0;
  logic [31:0] rx_wr_data1;
  logic        rx_rd_en;
  logic [7:0]  rx_rd_addr;
  logic [31:0] rx_rd_data0;
  logic [31:0] rx_rd_data1;

  iqf_rx_sync u_rx_sync (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .link_rx_data      (link_rx_data),
    .link_rx_k         (link_rx_k),
    .word_data         (rx_word),
    .frame_start       (rx_frame_start),
    .frame_word        (rx_frame_word),
    .frame_tag         (rx_frame_tag),
    .mgmt_rx_word      (mgmt_rx_word),
    .stat_rx_sync      (stat_rx_sync),
    .stat_rx_sync_loss (stat_rx_sync_loss),
    .stat_rx_hf        (stat_rx_hf),
    .stat_rx_hfn       (stat_rx_hfn),
    .stat_rx_bfn       (stat_rx_bfn)
  );

  iqf_rx_store u_rx_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_rx_data  (link_rx_data),
    .word_data     (rx_word),
    .frame_start   (rx_frame_start),
    .frame_word    (rx_frame_word),
    .frame_tag     (rx_frame_tag),
    .slot_full     (rx_slot_full),
    .tag_slot      (rx_tag_slot),
    .slot_tag      (rx_slot_tag),
    .slot_stale    (rx_slot_stale),
    .slot_free     (rx_slot_free),
    .slot_drop     (rx_slot_drop),
    .sram_wr_en    (rx_wr_en),
    .sram_wr_addr  (rx_wr_addr),
    .sram_wr_data0 (rx_wr_data0),
    .sram_wr_data1 (rx_wr_data1),
    .stat_rx_drop  (stat_rx_drop)
  );

  iqf_sram_2p256x32 u_rx_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rx_wr_en),
    .wr_addr (rx_wr_addr),
    .wr_data (rx_wr_data0),
    .rd_en   (rx_rd_en),
    .rd_addr (rx_rd_addr),
    .rd_data (rx_rd_data0)
  );

  iqf_sram_2p256x32 u_rx_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (rx_wr_en),
    .wr_addr (rx_wr_addr),
    .wr_data (rx_wr_data1),
    .rd_en   (rx_rd_en),
    .rd_addr (rx_rd_addr),
    .rd_data (rx_rd_data1)
  );

  iqf_rx_unpacker #(
    .NUM_CARRIERS (NUM_CARRIERS)
  ) u_rx_unpacker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_rx_table     (cfg_rx_table),
    .cfg_commit       (cfg_commit),
    .tx_switch        (tx_switch),
    .rx_sync          (stat_rx_sync),
    .slot_full        (rx_slot_full),
    .tag_slot         (rx_tag_slot),
    .slot_tag         (rx_slot_tag),
    .slot_stale       (rx_slot_stale),
    .slot_free        (rx_slot_free),
    .slot_drop        (rx_slot_drop),
    .sram_rd_en       (rx_rd_en),
    .sram_rd_addr     (rx_rd_addr),
    .sram_rd_data0    (rx_rd_data0),
    .sram_rd_data1    (rx_rd_data1),
    .bb_rx_tdata      (bb_rx_tdata),
    .bb_rx_tdest      (bb_rx_tdest),
    .bb_rx_tuser      (bb_rx_tuser),
    .bb_rx_tvalid     (bb_rx_tvalid),
    .bb_rx_tready     (bb_rx_tready),
    .stat_rx_switched (stat_rx_switched)
  );

endmodule
