`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.138ns;
  localparam realtime REG_PERIOD = 20ns;
  localparam int RESET_CORE_CYCLES = 25;
  localparam int RESET_REG_CYCLES = 10;
  localparam int RUN_CORE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

`ifdef RESET_LINK
  localparam int TABLE_BITS = iqf_pkg::NUM_CARRIERS * iqf_pkg::ENTRY_BITS;

  logic       bb_tx_tready;
  logic       bb_rx_tvalid;
  logic [7:0] link_tx_k;
  logic [6:0] status;

  iqf_link dut (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .bb_tx_tdata       ('0),
    .bb_tx_tdest       ('0),
    .bb_tx_tuser       (1'b0),
    .bb_tx_tvalid      (1'b0),
    .bb_tx_tready      (bb_tx_tready),
    .bb_rx_tdata       (),
    .bb_rx_tdest       (),
    .bb_rx_tuser       (),
    .bb_rx_tvalid      (bb_rx_tvalid),
    .bb_rx_tready      (1'b1),
    .link_tx_data      (),
    .link_tx_k         (link_tx_k),
    .link_rx_data      ('0),
    .link_rx_k         ('0),
    .cfg_tx_table      (TABLE_BITS'(0)),
    .cfg_rx_table      (TABLE_BITS'(0)),
    .cfg_commit        (1'b0),
    .tmr_bf_strobe     (1'b0),
    .tmr_x             ('0),
    .tmr_hfn           ('0),
    .tmr_bfn           ('0),
    .tmr_cyc           ('0),
    .mgmt_tx_word      ('0),
    .mgmt_rx_word      (),
    .stat_tx_switched  (status[0]),
    .stat_rx_switched  (status[1]),
    .stat_tx_underrun  (status[2]),
    .stat_rx_drop      (status[3]),
    .stat_rx_sync      (status[4]),
    .stat_rx_sync_loss (status[5]),
    .stat_rx_hf        (status[6]),
    .stat_rx_hfn       (),
    .stat_rx_bfn       ()
  );

  function automatic string unknown_outputs();
    string names = "";
    string status_names [7] = '{"stat_tx_switched", "stat_rx_switched", "stat_tx_underrun",
                                "stat_rx_drop", "stat_rx_sync", "stat_rx_sync_loss", "stat_rx_hf"};
    if ($isunknown(bb_tx_tready)) names = {names, " bb_tx_tready"};
    if ($isunknown(bb_rx_tvalid)) names = {names, " bb_rx_tvalid"};
    if ($isunknown(link_tx_k)) names = {names, " link_tx_k"};
    for (int i = 0; i < 7; i++)
      if ($isunknown(status[i])) names = {names, " ", status_names[i]};
    return names;
  endfunction

  localparam int OUTPUT_COUNT = 10;
`else
  logic [3:0]  bb_tx_tready;
  logic [3:0]  bb_rx_tvalid;
  logic [31:0] link_tx_k;
  logic        reg_ack;
  logic        reg_err;

  iqf_top dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .clk_test       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .bb_tx0_tdata   ('0), .bb_tx0_tdest ('0), .bb_tx0_tuser (1'b0), .bb_tx0_tvalid (1'b0),
    .bb_tx0_tready  (bb_tx_tready[0]), .bb_rx0_tdata (), .bb_rx0_tdest (), .bb_rx0_tuser (),
    .bb_rx0_tvalid  (bb_rx_tvalid[0]), .bb_rx0_tready (1'b1),
    .link0_tx_data  (), .link0_tx_k (link_tx_k[7:0]), .link0_rx_data ('0), .link0_rx_k ('0),
    .bb_tx1_tdata   ('0), .bb_tx1_tdest ('0), .bb_tx1_tuser (1'b0), .bb_tx1_tvalid (1'b0),
    .bb_tx1_tready  (bb_tx_tready[1]), .bb_rx1_tdata (), .bb_rx1_tdest (), .bb_rx1_tuser (),
    .bb_rx1_tvalid  (bb_rx_tvalid[1]), .bb_rx1_tready (1'b1),
    .link1_tx_data  (), .link1_tx_k (link_tx_k[15:8]), .link1_rx_data ('0), .link1_rx_k ('0),
    .bb_tx2_tdata   ('0), .bb_tx2_tdest ('0), .bb_tx2_tuser (1'b0), .bb_tx2_tvalid (1'b0),
    .bb_tx2_tready  (bb_tx_tready[2]), .bb_rx2_tdata (), .bb_rx2_tdest (), .bb_rx2_tuser (),
    .bb_rx2_tvalid  (bb_rx_tvalid[2]), .bb_rx2_tready (1'b1),
    .link2_tx_data  (), .link2_tx_k (link_tx_k[23:16]), .link2_rx_data ('0), .link2_rx_k ('0),
    .bb_tx3_tdata   ('0), .bb_tx3_tdest ('0), .bb_tx3_tuser (1'b0), .bb_tx3_tvalid (1'b0),
    .bb_tx3_tready  (bb_tx_tready[3]), .bb_rx3_tdata (), .bb_rx3_tdest (), .bb_rx3_tuser (),
    .bb_rx3_tvalid  (bb_rx_tvalid[3]), .bb_rx3_tready (1'b1),
    .link3_tx_data  (), .link3_tx_k (link_tx_k[31:24]), .link3_rx_data ('0), .link3_rx_k ('0),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (reg_ack),
    .reg_rdata      (),
    .reg_err        (reg_err),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  function automatic string unknown_outputs();
    string names = "";
    for (int l = 0; l < 4; l++) begin
      if ($isunknown(bb_tx_tready[l])) names = {names, $sformatf(" bb_tx%0d_tready", l)};
      if ($isunknown(bb_rx_tvalid[l])) names = {names, $sformatf(" bb_rx%0d_tvalid", l)};
      if ($isunknown(link_tx_k[8*l +: 8])) names = {names, $sformatf(" link%0d_tx_k", l)};
    end
    if ($isunknown(reg_ack)) names = {names, " reg_ack"};
    if ($isunknown(reg_err)) names = {names, " reg_err"};
    return names;
  endfunction

  localparam int OUTPUT_COUNT = 14;
`endif

  int    samples;
  int    failures;
  bit    watching;
  string at_start;

  // A start that is already known would make the run prove nothing. A netlist's reset acts at
  // once, so the resets are asserted only after the first look. They are held for the minimum
  // time in both domains and released at falling edges.
  initial begin
    #1ns at_start = unknown_outputs();
    if (at_start == "")
      $fatal(1, "every output is known before the first clock edge");
    #1ns;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      repeat (RESET_CORE_CYCLES) @(posedge clk_core);
      repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    join
    @(negedge clk_reg) rst_reg_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    watching = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    watching = 1'b0;
    $display("reset: %0d outputs, unknown at start:%s", OUTPUT_COUNT, at_start);
    $display("reset: %0d samples after release, %0d with unknown bits", samples, failures);
    if (samples > 0 && failures == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

  always @(negedge clk_core or negedge clk_reg) begin
    if (watching) begin
      automatic string names = unknown_outputs();
      samples++;
      if (names != "") begin
        failures++;
        if (failures <= 10)
          $error("unknown after reset:%s", names);
      end
    end
  end

endmodule
