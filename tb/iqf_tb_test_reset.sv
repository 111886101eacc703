`timescale 1ns / 1ps

module iqf_tb_test_reset;

  import iqf_model_pkg::*;
  import iqf_tb_pkg::*;

  localparam int LINKS = 4;
  localparam int CARRIERS = 8;
  localparam int RESET_CORE_CYCLES = 25;
  localparam int RESET_REG_CYCLES = 10;
  localparam int REG_TIMEOUT = 200;
  localparam int REFERENCE_ACCESSES = 24;
  localparam int TRANSFER_OFFSETS = 13;
  localparam int FRAMES_KEPT = 16;

  localparam logic [31:0] ID_VALUE = 32'h4951_4601;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TIMER = 12'h001;
  localparam logic [11:0] REG_CARRIERS = 12'h002;
  localparam int REG_COMMIT = 8'h80;
  localparam int REG_RTD = 8'h81;
  localparam int REG_MGMT_TX = 8'h85;
  localparam int REG_MGMT_RX = 8'h86;
  localparam int REG_RX_TABLE = 8'h40;

  // ports

  logic        clk_core;
  logic        clk_reg;
  logic        clk_test;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  logic [63:0] bb_tx_tdata [LINKS];
  logic [3:0]  bb_tx_tdest [LINKS];
  logic        bb_tx_tuser [LINKS];
  logic        bb_tx_tvalid [LINKS];
  wire         bb_tx_tready [LINKS];
  wire  [63:0] bb_rx_tdata [LINKS];
  wire  [3:0]  bb_rx_tdest [LINKS];
  wire         bb_rx_tuser [LINKS];
  wire         bb_rx_tvalid [LINKS];
  logic        bb_rx_tready [LINKS];
  wire  [63:0] link_tx_data [LINKS];
  wire  [7:0]  link_tx_k [LINKS];
  logic [63:0] link_rx_data [LINKS];
  logic [7:0]  link_rx_k [LINKS];

  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_err;

  iqf_top dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .bb_tx0_tdata   (bb_tx_tdata[0]),
    .bb_tx0_tdest   (bb_tx_tdest[0]),
    .bb_tx0_tuser   (bb_tx_tuser[0]),
    .bb_tx0_tvalid  (bb_tx_tvalid[0]),
    .bb_tx0_tready  (bb_tx_tready[0]),
    .bb_rx0_tdata   (bb_rx_tdata[0]),
    .bb_rx0_tdest   (bb_rx_tdest[0]),
    .bb_rx0_tuser   (bb_rx_tuser[0]),
    .bb_rx0_tvalid  (bb_rx_tvalid[0]),
    .bb_rx0_tready  (bb_rx_tready[0]),
    .link0_tx_data  (link_tx_data[0]),
    .link0_tx_k     (link_tx_k[0]),
    .link0_rx_data  (link_rx_data[0]),
    .link0_rx_k     (link_rx_k[0]),
    .bb_tx1_tdata   (bb_tx_tdata[1]),
    .bb_tx1_tdest   (bb_tx_tdest[1]),
    .bb_tx1_tuser   (bb_tx_tuser[1]),
    .bb_tx1_tvalid  (bb_tx_tvalid[1]),
    .bb_tx1_tready  (bb_tx_tready[1]),
    .bb_rx1_tdata   (bb_rx_tdata[1]),
    .bb_rx1_tdest   (bb_rx_tdest[1]),
    .bb_rx1_tuser   (bb_rx_tuser[1]),
    .bb_rx1_tvalid  (bb_rx_tvalid[1]),
    .bb_rx1_tready  (bb_rx_tready[1]),
    .link1_tx_data  (link_tx_data[1]),
    .link1_tx_k     (link_tx_k[1]),
    .link1_rx_data  (link_rx_data[1]),
    .link1_rx_k     (link_rx_k[1]),
    .bb_tx2_tdata   (bb_tx_tdata[2]),
    .bb_tx2_tdest   (bb_tx_tdest[2]),
    .bb_tx2_tuser   (bb_tx_tuser[2]),
    .bb_tx2_tvalid  (bb_tx_tvalid[2]),
    .bb_tx2_tready  (bb_tx_tready[2]),
    .bb_rx2_tdata   (bb_rx_tdata[2]),
    .bb_rx2_tdest   (bb_rx_tdest[2]),
    .bb_rx2_tuser   (bb_rx_tuser[2]),
    .bb_rx2_tvalid  (bb_rx_tvalid[2]),
    .bb_rx2_tready  (bb_rx_tready[2]),
    .link2_tx_data  (link_tx_data[2]),
    .link2_tx_k     (link_tx_k[2]),
    .link2_rx_data  (link_rx_data[2]),
    .link2_rx_k     (link_rx_k[2]),
    .bb_tx3_tdata   (bb_tx_tdata[3]),
    .bb_tx3_tdest   (bb_tx_tdest[3]),
    .bb_tx3_tuser   (bb_tx_tuser[3]),
    .bb_tx3_tvalid  (bb_tx_tvalid[3]),
    .bb_tx3_tready  (bb_tx_tready[3]),
    .bb_rx3_tdata   (bb_rx_tdata[3]),
    .bb_rx3_tdest   (bb_rx_tdest[3]),
    .bb_rx3_tuser   (bb_rx_tuser[3]),
    .bb_rx3_tvalid  (bb_rx_tvalid[3]),
    .bb_rx3_tready  (bb_rx_tready[3]),
    .link3_tx_data  (link_tx_data[3]),
    .link3_tx_k     (link_tx_k[3]),
    .link3_rx_data  (link_rx_data[3]),
    .link3_rx_k     (link_rx_k[3]),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state

  string       test_name;
  int unsigned seed;
  real         core_period;
  bit          core_clock_on;
  bit          reg_clock_on;
  realtime     deadline;
  bit          watching;

  // Monitor state is set where it is declared, because Verilator took the value assigned in the
  // main initial block for a later read there and missed the monitors' writes in between.
  longint core_edges = 0;
  longint reg_edges = 0;
  longint edge_index = -1;

  frame_t      frame = '0;
  bit          frame_known = 0;
  longint      frames_sent = 0;
  frame_t      sent_frames[$];
  longint      sent_edges[$];
  logic [31:0] mgmt_line [LINKS][$];
  logic [31:0] mgmt_value [LINKS];

  longint access_from;
  longint access_to;
  int     latency_min [2];
  int     latency_max [2];
  int     release_latency_min [2];
  int     release_latency_max [2];

  // clocks

  initial begin
    clk_core = 1'b0;
    core_period = 8.138;
    core_clock_on = 1'b1;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = core_clock_on ? ~clk_core : 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    reg_clock_on = 1'b1;
    #3.3;
    forever #10 clk_reg = reg_clock_on ? ~clk_reg : 1'b0;
  end

  always @(posedge clk_core) begin
    core_edges++;
    now_cycle = core_edges;
    edge_index = (rst_core_n === 1'b1) ? edge_index + 1 : -1;
  end

  // the register port is quiet in its reset

  always @(posedge clk_reg) begin
    reg_edges++;
    if (watching && rst_reg_n !== 1'b1 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b in register reset", reg_ack));
  end

  always @(posedge reg_ack) begin
    if (watching && (reg_req !== 1'b1 || rst_reg_n !== 1'b1))
      fail($sformatf("reg_ack rose with reg_req %b and rst_reg_n %b", reg_req, rst_reg_n));
  end

  // link words, checked after each edge; no carrier is active, so payload words are fill

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && edge_index >= 0) check_links(edge_index);
  end

  function automatic void check_links(longint e);
    if (e >= FIRST_WORD0_EDGE && (e - FIRST_WORD0_EDGE) % WORD0_PERIOD == 0) begin
      frame = frame_known ? next_frame(frame) : make_frame(0, 0, 0, 0);
      frame_known = 1;
      frames_sent++;
      sent_frames.push_back(frame);
      sent_edges.push_back(core_edges);
      if (sent_frames.size() > FRAMES_KEPT) begin
        void'(sent_frames.pop_front());
        void'(sent_edges.pop_front());
      end
    end
    for (int l = 0; l < LINKS; l++) check_link(l, e);
  endfunction

  function automatic void check_link(int l, longint e);
    longint w = (e - FIRST_WORD0_EDGE) % WORD0_PERIOD;
    logic [63:0] data = link_tx_data[l];
    logic [7:0] k = link_tx_k[l];
    int found = -1;
    if (e < FIRST_WORD0_EDGE) begin
      if (data !== 64'h0 || k !== 8'h00)
        fail($sformatf("link %0d: link_tx is %h, K %h after edge %0d, before the first word 0", l, data, k, e));
      return;
    end
    if (w == 0) begin
      if (data !== control_word0(frame) || k !== word_k(frame, 0))
        fail($sformatf("link %0d: word 0 is %h, K %h, expected frame (x %0d, hfn %0d, bfn %0d, cyc %0d)", l, data, k,
                       frame.x, frame.hfn, frame.bfn, frame.cyc));
      return;
    end
    if (k !== 8'h00) fail($sformatf("link %0d: K flags %h in word %0d", l, k, w));
    if (w != 1) begin
      if (data !== 64'h0) fail($sformatf("link %0d: word %0d is %h with no carrier active", l, w, data));
      return;
    end
    for (int i = 0; i < mgmt_line[l].size() && found < 0; i++)
      if (data === control_word1(mgmt_line[l][i])) found = i;
    if (found < 0) begin
      fail($sformatf("link %0d: word 1 is %h, management word %h", l, data, mgmt_value[l]));
      return;
    end
    repeat (found) void'(mgmt_line[l].pop_front());
  endfunction

  // register port

  function automatic logic [11:0] link_reg(int l, int offset);
    return 12'((l + 1) * 256 + offset);
  endfunction

  function automatic logic [11:0] entry_reg(int l, bit rx, int c, int field);
    return link_reg(l, (rx ? REG_RX_TABLE : 0) + 4 * c + field);
  endfunction

  function automatic logic [31:0] field_value(entry_t e, int field);
    case (field)
      0:       return pos_register(e);
      1:       return num_register(e);
      default: return den_register(e);
    endcase
  endfunction

  // a write to MGMT_TX may reach word 1 before reg_ack, so the line may carry it from the request on
  task automatic raise(bit we, logic [11:0] addr, logic [31:0] wdata);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    access_from = core_edges;
    if (we && addr[11:8] >= 4'd1 && addr[11:8] <= 4'd4 && addr[7:0] == 8'(REG_MGMT_TX)) begin
      mgmt_line[addr[11:8] - 1].push_back(wdata);
      mgmt_value[addr[11:8] - 1] = wdata;
    end
  endtask

  // waits at falling edges of clk_reg for reg_ack, then drops the request; seen is the count of
  // rising clk_reg edges when reg_ack was seen
  task automatic complete(output logic [31:0] rdata, output logic err, output longint seen);
    bit          we = reg_we;
    logic [11:0] addr = reg_addr;
    int          waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    seen = reg_edges;
    access_to = core_edges;
    rdata = reg_rdata;
    err = reg_err;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of address %h", we ? "write" : "read", addr));
      err = 1'bx;
    end else if ($isunknown(err) || (!we && !err && $isunknown(rdata))) begin
      fail($sformatf("unknown reg_err or reg_rdata for address %h", addr));
    end

    // address and data change at once, so that late sampling shows
    reg_req = 1'b0;
    reg_we = 1'(random32());
    reg_addr = 12'(random32());
    reg_wdata = random32();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the request for %h", addr));
  endtask

  // latency counts the rising clk_reg edges from the request to the falling edge that sees reg_ack
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    longint start;
    longint seen;
    int latency;
    @(negedge clk_reg);
    start = reg_edges;
    raise(we, addr, wdata);
    complete(rdata, err, seen);
    latency = int'(seen - start);
    if (latency < latency_min[test_mode]) latency_min[test_mode] = latency;
    if (latency > latency_max[test_mode]) latency_max[test_mode] = latency;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic err;
    reg_access(1'b1, addr, data, unused, err);
    if (err !== 1'b0) fail($sformatf("write of %h to %h: reg_err %b", data, addr, err));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    reg_access(1'b0, addr, 32'h0, data, err);
    if (err !== 1'b0) fail($sformatf("read of %h: reg_err %b", addr, err));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  function automatic bit timer_matches(logic [31:0] value, longint from, longint to);
    foreach (sent_frames[i])
      if (timer_register(sent_frames[i]) == value && sent_edges[i] - L_TX <= to
          && sent_edges[i] - L_TX + WORD0_PERIOD > from)
        return 1;
    return 0;
  endfunction

  task automatic check_timer();
    logic [31:0] value;
    reg_read(REG_TIMER, value);
    if (!timer_matches(value, access_from, access_to))
      fail($sformatf("TIMER reads %h, no frame of the link words started during the read", value));
  endtask

  // tables and management words

  entry_t tx_entry [LINKS][CARRIERS];
  entry_t rx_entry [LINKS][CARRIERS];

  function automatic entry_t bench_entry(int l, int c, bit rx);
    return make_entry(8 + (l + c + rx) % 9, 200 * c + 10 * l + (rx ? 5 : 0), 1 + (c + l) % 8, 1 + rx);
  endfunction

  task automatic write_tables();
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < CARRIERS; c++) begin
        tx_entry[l][c] = '0;
        rx_entry[l][c] = '0;
      end
    for (int l = 0; l < LINKS; l++) begin
      int c = (2 * l + 1) % CARRIERS;
      tx_entry[l][c] = bench_entry(l, c, 0);
      rx_entry[l][CARRIERS - 1 - c] = bench_entry(l, CARRIERS - 1 - c, 1);
      for (int f = 0; f < 3; f++) begin
        reg_write(entry_reg(l, 0, c, f), field_value(tx_entry[l][c], f));
        reg_write(entry_reg(l, 1, CARRIERS - 1 - c, f), field_value(rx_entry[l][CARRIERS - 1 - c], f));
      end
    end
  endtask

  // every register that the run uses, against what the host wrote
  task automatic check_registers();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CARRIERS, 32'(CARRIERS));
    for (int l = 0; l < LINKS; l++) begin
      int c = (2 * l + 1) % CARRIERS;
      for (int f = 0; f < 3; f++) begin
        reg_expect(entry_reg(l, 0, c, f), field_value(tx_entry[l][c], f));
        reg_expect(entry_reg(l, 1, CARRIERS - 1 - c, f), field_value(rx_entry[l][CARRIERS - 1 - c], f));
      end
      reg_expect(link_reg(l, REG_MGMT_TX), mgmt_value[l]);
      for (int a = REG_COMMIT; a <= REG_MGMT_RX; a++)
        if (a != REG_MGMT_TX) reg_expect(link_reg(l, a), 32'h0);
    end
    check_timer();
  endtask

  // clocks and resets

  // every clock stopped low for 100 ns around a change of test_mode or of a reset in capture
  task automatic stop_clocks();
    core_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    #100;
  endtask

  task automatic start_clocks();
    #100;
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      repeat (RESET_CORE_CYCLES + 5) @(posedge clk_core);
      repeat (RESET_REG_CYCLES + 2) @(posedge clk_reg);
    join
    @(negedge clk_reg) rst_reg_n = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
    watching = 1'b1;

    // the register side refuses until it has seen the core's release
    repeat (8) @(posedge clk_reg);
  endtask

  // test_mode takes rst_reg_n straight to the flops, so it changes with the clocks stopped and is
  // held for its minimum with both clocks running
  task automatic assert_register_reset();
    stop_clocks();
    rst_reg_n = 1'b0;
    #1;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b as the register reset is asserted", reg_ack));
    start_clocks();
  endtask

  task automatic hold_register_reset();
    fork
      repeat (RESET_CORE_CYCLES) @(posedge clk_core);
      repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    join
  endtask

  // leaves the clocks stopped, so that a request can be raised for the first clk_reg edge
  task automatic release_register_reset(output longint released);
    stop_clocks();
    rst_reg_n = 1'b1;
    released = reg_edges;
    #100;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b after the register reset", reg_ack));
  endtask

  // test_mode bypasses the register side's reset synchronizer, so in capture a request at the
  // release is taken at the first clk_reg edge, two edges sooner than in func
  function automatic void take_release_latency(longint released, longint seen, string what);
    int latency = int'(seen - released);
    if (latency < release_latency_min[test_mode]) release_latency_min[test_mode] = latency;
    if (latency > release_latency_max[test_mode]) release_latency_max[test_mode] = latency;
    if (test_mode && (latency > latency_max[1] || latency + 2 > release_latency_min[0]))
      fail($sformatf("%s: first access after the register reset acknowledged %0d clk_reg edges after the release, against %0d at most for other accesses in capture and %0d after a release in func",
                     what, latency, latency_max[1], release_latency_min[0]));
  endfunction

  // an access raised in the first clk_reg cycle after the reset ends
  task automatic reset_then_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    logic err;
    longint released;
    longint seen;
    assert_register_reset();
    hold_register_reset();
    release_register_reset(released);
    raise(1'b0, addr, 32'h0);
    start_clocks();
    complete(data, err, seen);
    if (err !== 1'b0 || data !== expected)
      fail($sformatf("%s: first read of %h after the register reset gives %h, reg_err %b, expected %h", what, addr,
                     data, err, expected));
    take_release_latency(released, seen, what);
  endtask

  // a write held by the host while the port is reset, offset core edges after its request
  task automatic reset_in_transfer(int offset, logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    logic err;
    longint released;
    longint seen;
    bit fresh = 0;
    string what = $sformatf("reset %0d core cycles into a write", offset);
    @(negedge clk_reg);
    raise(1'b1, addr, value);
    fork
      complete(data, err, seen);
      begin
        repeat (offset) @(posedge clk_core);
        assert_register_reset();
        hold_register_reset();
        release_register_reset(released);
        if (reg_req !== 1'b1) begin
          fresh = 1;
          raise(1'b0, REG_ID, 32'h0);
        end
        start_clocks();
      end
    join
    if (err !== 1'b0) fail($sformatf("%s: reg_err %b", what, err));
    if (fresh) begin
      note($sformatf("%s: the write was acknowledged before the reset, ID read instead", what));
      complete(data, err, seen);
      if (err !== 1'b0 || data !== ID_VALUE)
        fail($sformatf("%s: first read of ID after the register reset gives %h, reg_err %b", what, data, err));
    end
    take_release_latency(released, seen, what);
    reg_expect(addr, value);
  endtask

  // a request raised in the reset and held is taken once it ends
  task automatic request_in_reset(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    logic err;
    longint released;
    longint seen;
    assert_register_reset();
    repeat (3) @(negedge clk_reg);
    raise(1'b0, addr, 32'h0);
    hold_register_reset();
    release_register_reset(released);
    start_clocks();
    complete(data, err, seen);
    if (err !== 1'b0 || data !== expected)
      fail($sformatf("read of %h held through the register reset gives %h, reg_err %b, expected %h", addr, data,
                     err, expected));
    take_release_latency(released, seen, "request held through the reset");
  endtask

  // a write raised in the reset and dropped before it ends changes nothing
  task automatic request_dropped_in_reset(int l, logic [31:0] value);
    longint released;
    assert_register_reset();
    repeat (2) @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = link_reg(l, REG_MGMT_TX);
    reg_wdata = value;
    repeat (5) @(negedge clk_reg);
    reg_req = 1'b0;
    hold_register_reset();
    release_register_reset(released);
    start_clocks();
    repeat (20) @(negedge clk_reg);
    reg_expect(link_reg(l, REG_MGMT_TX), mgmt_value[l]);
  endtask

  // the test

  task automatic run_capture_reset();
    logic [31:0] data;
    logic err;
    deadline = 120us;
    power_on_reset();

    // reset values
    for (int l = 0; l < LINKS; l++) begin
      int c = (2 * l + 1) % CARRIERS;
      for (int f = 0; f < 3; f++) begin
        reg_expect(entry_reg(l, 0, c, f), 32'h0);
        reg_expect(entry_reg(l, 1, CARRIERS - 1 - c, f), 32'h0);
      end
      for (int a = REG_COMMIT; a <= REG_MGMT_RX; a++) reg_expect(link_reg(l, a), 32'h0);
    end

    // tables and management words in func
    write_tables();
    for (int l = 0; l < LINKS; l++) reg_write(link_reg(l, REG_MGMT_TX), 32'h7E00_0000 + l);
    check_registers();

    // in func the release passes the synchronizer, two clk_reg edges
    reset_then_read(REG_ID, ID_VALUE, "func");
    if (release_latency_min[0] < latency_min[0] + 2 || release_latency_max[0] > latency_max[0] + 2)
      fail($sformatf("func: first access after the register reset acknowledged %0d clk_reg edges after the release, other accesses %0d to %0d",
                     release_latency_max[0], latency_min[0], latency_max[0]));

    // capture
    stop_clocks();
    test_mode = 1'b1;
    start_clocks();
    check_registers();
    for (int i = 0; i < REFERENCE_ACCESSES; i++) begin
      int l = random_below(LINKS);
      repeat (random_below(4)) @(negedge clk_reg);
      if (i % 3 == 0) reg_write(link_reg(l, REG_MGMT_TX), random32());
      else reg_read(entry_reg(l, 0, (2 * l + 1) % CARRIERS, random_below(3)), data);
    end
    note($sformatf("accesses take %0d to %0d clk_reg edges in func, %0d to %0d in capture", latency_min[0],
                   latency_max[0], latency_min[1], latency_max[1]));

    // register reset in mid-transfer, one offset a step through the handshake
    for (int offset = 0; offset < TRANSFER_OFFSETS; offset++) begin
      int l = offset % LINKS;
      reset_in_transfer(offset, link_reg(l, REG_MGMT_TX), 32'h3000_0000 + 32'(offset << 8) + 32'(l));
    end

    // idle port, a read in the first cycle after the release
    for (int l = 0; l < LINKS; l++) begin
      int c = (2 * l + 1) % CARRIERS;
      reset_then_read(entry_reg(l, 0, c, l % 3), field_value(tx_entry[l][c], l % 3), "idle port");
    end

    request_in_reset(entry_reg(2, 1, CARRIERS - 1 - 5, 0), field_value(rx_entry[2][CARRIERS - 1 - 5], 0));
    request_dropped_in_reset(1, 32'h0BAD_0001);

    // tables, management words and the timer are kept
    check_registers();
    note($sformatf("first access after a register reset: %0d clk_reg edges in func, %0d to %0d in capture",
                   release_latency_max[0], release_latency_min[1], release_latency_max[1]));
  endtask

  // watchdog

  initial begin
    deadline = 200us;
    forever begin
      #10us;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    note($sformatf("%0d frames on the links", frames_sent));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in run %s", errors, test_name);
    end
  endtask

  // main

  initial begin
    test_name = "capture_reset";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_errors=%d", printed_errors));
    seed_random(seed);
    watching = 1'b0;
    access_from = 0;
    access_to = 0;
    for (int m = 0; m < 2; m++) begin
      latency_min[m] = REG_TIMEOUT;
      latency_max[m] = 0;
      release_latency_min[m] = REG_TIMEOUT;
      release_latency_max[m] = 0;
    end
    clk_test = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int l = 0; l < LINKS; l++) begin
      mgmt_line[l].delete();
      mgmt_line[l].push_back(32'h0);
      mgmt_value[l] = 32'h0;
      bb_tx_tvalid[l] = 1'b0;
      bb_tx_tdata[l] = '0;
      bb_tx_tdest[l] = '0;
      bb_tx_tuser[l] = 1'b0;
      bb_rx_tready[l] = 1'b1;
      link_rx_data[l] = '0;
      link_rx_k[l] = '0;
    end
    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
    case (test_name)
      "capture_reset": run_capture_reset();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
