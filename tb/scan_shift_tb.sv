`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 20;
`else
  localparam int PORTS = 4;
`endif
  localparam realtime PERIOD = 40ns;
  localparam realtime QUIET = 100ns;
  localparam realtime FIRST_EDGE = 2 * QUIET;
  // The clock stops after each load, and the flops are read once the last group's pulse has ended
  // (about 57 ns after the edge at the slow corner) and before the next edge reaches the first group.
  localparam realtime PAUSE = 2 * PERIOD;
  localparam realtime READ_AT = 80ns;

  logic             clk_test = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  iqf_top dut (
    .clk_core       (1'b0),
    .clk_reg        (1'b0),
    .clk_test       (clk_test),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .bb_tx0_tdata   ('0), .bb_tx0_tdest ('0), .bb_tx0_tuser (1'b0), .bb_tx0_tvalid (1'b0),
    .bb_tx0_tready  (), .bb_rx0_tdata (), .bb_rx0_tdest (), .bb_rx0_tuser (), .bb_rx0_tvalid (),
    .bb_rx0_tready  (1'b0), .link0_tx_data (), .link0_tx_k (), .link0_rx_data ('0), .link0_rx_k ('0),
    .bb_tx1_tdata   ('0), .bb_tx1_tdest ('0), .bb_tx1_tuser (1'b0), .bb_tx1_tvalid (1'b0),
    .bb_tx1_tready  (), .bb_rx1_tdata (), .bb_rx1_tdest (), .bb_rx1_tuser (), .bb_rx1_tvalid (),
    .bb_rx1_tready  (1'b0), .link1_tx_data (), .link1_tx_k (), .link1_rx_data ('0), .link1_rx_k ('0),
    .bb_tx2_tdata   ('0), .bb_tx2_tdest ('0), .bb_tx2_tuser (1'b0), .bb_tx2_tvalid (1'b0),
    .bb_tx2_tready  (), .bb_rx2_tdata (), .bb_rx2_tdest (), .bb_rx2_tuser (), .bb_rx2_tvalid (),
    .bb_rx2_tready  (1'b0), .link2_tx_data (), .link2_tx_k (), .link2_rx_data ('0), .link2_rx_k ('0),
    .bb_tx3_tdata   ('0), .bb_tx3_tdest ('0), .bb_tx3_tuser (1'b0), .bb_tx3_tvalid (1'b0),
    .bb_tx3_tready  (), .bb_rx3_tdata (), .bb_rx3_tdest (), .bb_rx3_tuser (), .bb_rx3_tvalid (),
    .bb_rx3_tready  (1'b0), .link3_tx_data (), .link3_tx_k (), .link3_rx_data ('0), .link3_rx_k ('0),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      (),
    .reg_err        (),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  iqf_link dut (
    .clk               (clk_test),
    .rst_n             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bb_tx_tdata       ('0),
    .bb_tx_tdest       ('0),
    .bb_tx_tuser       (1'b0),
    .bb_tx_tvalid      (1'b0),
    .bb_tx_tready      (),
    .bb_rx_tdata       (),
    .bb_rx_tdest       (),
    .bb_rx_tuser       (),
    .bb_rx_tvalid      (),
    .bb_rx_tready      (1'b0),
    .link_tx_data      (),
    .link_tx_k         (),
    .link_rx_data      ('0),
    .link_rx_k         ('0),
    .cfg_tx_table      ('0),
    .cfg_rx_table      ('0),
    .cfg_commit        (1'b0),
    .tmr_bf_strobe     (1'b0),
    .tmr_x             ('0),
    .tmr_hfn           ('0),
    .tmr_bfn           ('0),
    .tmr_cyc           ('0),
    .mgmt_tx_word      ('0),
    .mgmt_rx_word      (),
    .stat_tx_switched  (),
    .stat_rx_switched  (),
    .stat_tx_underrun  (),
    .stat_rx_drop      (),
    .stat_rx_sync      (),
    .stat_rx_sync_loss (),
    .stat_rx_hf        (),
    .stat_rx_hfn       (),
    .stat_rx_bfn       ()
  );
`endif

  // chains and tester times
  int      length [PORTS];
  int      source [PORTS];
  int      base [PORTS];
  int      steps [PORTS];
  realtime drive_at [PORTS];
  realtime strobe_at [PORTS];
  int      drive_next [PORTS];
  int      flops;
  int      loads;
  int      longest;
  int      edges;
  int      checked;
  int      errors;
  int      port_errors [PORTS];
  int      flops_checked;
  int      order_errors;
  int      port_order_flops [PORTS];
  bit      pattern [PORTS][];
  logic    flop_q [];
  bit      flop_wrong [];
  string   flop_name [];

`include "scan_flops.svh"

  // stagger steps and tester times of link 0, link 1, link 2, link 3 and top; a strobe past
  // 40 ns lies in the next period
  function automatic void group_times(int port);
    int group;
    int group_steps [5] = '{0, 1, 3, 4, 2};
    realtime group_drive [5] = '{30ns, 30ns, 6ns, 6ns, 30ns};
    realtime group_strobe [5] = '{30ns, 30ns, 44ns, 48ns, 35ns};
    group = PORTS == 4 ? 0 : port / 4;
    steps[port] = group_steps[group];
    drive_at[port] = group_drive[group];
    strobe_at[port] = group_strobe[group];
  endfunction

  // A drive before the group's fastest capture goes to the edge of its own period, one after
  // the slowest capture to the next edge. A strobe sees the edge of the period it is counted
  // from. Times in the window between are no valid tester program.
  function automatic void place_times(int port);
    realtime fast = (3.5 * steps[port] + 1.0) * 1ns;
    realtime slow = (9.3 * steps[port] + 2.5) * 1ns;
    if (drive_at[port] < fast)
      drive_next[port] = 0;
    else if (drive_at[port] > slow)
      drive_next[port] = 1;
    else
      $fatal(1, "scan_in[%0d] driven at %0t inside the capture window", port, drive_at[port]);
    if (strobe_at[port] <= slow || strobe_at[port] >= PERIOD + fast)
      $fatal(1, "scan_out[%0d] strobed at %0t outside the output window", port, strobe_at[port]);
  endfunction

  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // every load takes as many edges as the longest chain, and the clock pauses after each
  function automatic realtime edge_time(int edge_index);
    int pauses = edge_index < 0 ? 0 : edge_index / longest;
    if (pauses > loads) pauses = loads;
    return FIRST_EDGE + edge_index * PERIOD + pauses * PAUSE;
  endfunction

  function automatic int last_edge(int load);
    return (load + 1) * longest - 1;
  endfunction

  // flops are numbered by scan_out port and then by position from scan_in; load k puts bit k of
  // the flop's number plus one into it, so that the loads give every flop of the level its own
  // code, never all zeros or all ones
  function automatic logic expected_bit(int port, int position, int load);
    int code = base[port] + position + 1;
    return code[load];
  endfunction

  initial begin
    longest = 0;
    flops = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", port), length[port]) ||
          !$value$plusargs($sformatf("source%0d=%%d", port), source[port]))
        $fatal(1, "no chain given for scan_out[%0d]", port);
      if (length[port] < 1)
        $fatal(1, "scan_out[%0d] has a chain of %0d flops", port, length[port]);
      group_times(port);
      place_times(port);
      base[port] = flops;
      flops += length[port];
      if (length[port] > longest) longest = length[port];
    end
    if (flops != LISTED_FLOPS)
      $fatal(1, "the chains hold %0d flops, the probes %0d", flops, LISTED_FLOPS);
    loads = $clog2(flops + 2);
    edges = (loads + 1) * longest;
    flop_q = new[flops];
    flop_wrong = new[flops];
    flop_name = new[flops];
    name_flops();

    // random bits of the port's own seed where no flop takes the load, and in the last unload
    for (int port = 0; port < PORTS; port++) begin
      automatic int unsigned state = 32'h9e37_79b9 ^ (port * 32'h0101_0101 + 1);
      pattern[port] = new[edges];
      for (int n = 0; n < edges; n++)
        pattern[port][n] = next_bit(state);
    end
    for (int port = 0; port < PORTS; port++)
      for (int load = 0; load < loads; load++)
        for (int position = 0; position < length[port]; position++)
          pattern[source[port]][last_edge(load) - position] = expected_bit(port, position, load);
  end

  // clocks low around every change of scan_en
  initial begin
    #QUIET scan_en = 1'b1;
    for (int n = 0; n < edges; n++) begin
      #(edge_time(n) - $realtime) clk_test = 1'b1;
      #(PERIOD / 2) clk_test = 1'b0;
    end
    #(PERIOD / 2 + QUIET) scan_en = 1'b0;
    #QUIET;
    if (checked == 0 || flops_checked == 0)
      $fatal(1, "no scan_out strobe or flop was checked");
    for (int port = 0; port < PORTS; port++) begin
      if (port_errors[port] > 0)
        $display("mismatch: scan_out[%0d] wrong at %0d strobes", port, port_errors[port]);
      if (port_order_flops[port] > 0)
        $display("order: scan_out[%0d] wrong at %0d flops", port, port_order_flops[port]);
    end
    $display("scan shift: %0d chains, %0d edges, %0d strobes checked, %0d mismatches", PORTS, edges, checked, errors);
    $display("scan order: %0d flops read after each of %0d loads, %0d reads checked, %0d wrong",
             flops, loads, flops_checked, order_errors);
    if (errors == 0 && order_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // every flop read by name after each load, against its position's bit
  initial begin
    #1;
    for (int load = 0; load < loads; load++) begin
      #(edge_time(last_edge(load)) + READ_AT - $realtime);
      read_flops();
      for (int port = 0; port < PORTS; port++)
        for (int position = 0; position < length[port]; position++) begin
          automatic logic expected = expected_bit(port, position, load);
          automatic logic actual = flop_q[base[port] + position];
          flops_checked++;
          if (actual !== expected) begin
            order_errors++;
            if (!flop_wrong[base[port] + position]) port_order_flops[port]++;
            flop_wrong[base[port] + position] = 1'b1;
            if (order_errors <= 20)
              $error("flop %s at position %0d of scan_out[%0d] holds %b after load %0d, expected %b",
                     flop_name[base[port] + position], position, port, actual, load, expected);
          end
        end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    initial begin
      #1;
      for (int n = 0; n < edges; n++) begin
        automatic realtime at = edge_time(n - drive_next[port]) + drive_at[port];
        if (at > $realtime) #(at - $realtime);
        scan_in[port] = pattern[port][n];
      end
    end

    initial begin
      #1;
      for (int edge_index = 0; edge_index < edges; edge_index++) begin
        automatic realtime at = edge_time(edge_index) + strobe_at[port];
        automatic int first = edge_index - length[port] + 1;
        #(at - $realtime);
        if (first >= 0) begin
          automatic logic expected = pattern[source[port]][first];
          checked++;
          if (scan_out[port] !== expected) begin
            errors++;
            port_errors[port]++;
            if (errors <= 20)
              $error("scan_out[%0d] after edge %0d: %b, expected %b (bit %0d of scan_in[%0d])",
                     port, edge_index, scan_out[port], expected, first, source[port]);
          end
        end
      end
    end
  end

endmodule
