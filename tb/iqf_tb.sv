`timescale 1ns / 1ps

module iqf_tb;

  import iqf_model_pkg::*;
  import iqf_tb_pkg::*;

  localparam int LINKS = 4;
  localparam int LOOP_DEPTH = 16384;
  localparam int REG_TIMEOUT = 400;
  localparam int RESET_CORE_CYCLES = 25;

  // the register side refuses until the released core reset has crossed
  // both synchronizers, then serves normally
  localparam int CORE_RELEASE_CYCLES = 12;

  // longer than every scan chain, and a whole even number of frames, so that
  // the frame phase and the frame bit come out of shift where they went in
  localparam int SHIFT_PULSES = 96 * 32;

  localparam logic [31:0] ID_VALUE = 32'h4951_4601;
  localparam int REG_ID = 12'h000;
  localparam int REG_TIMER = 12'h001;
  localparam int REG_CARRIERS = 12'h002;
  localparam int REG_COMMIT = 8'h80;
  localparam int REG_RTD = 8'h81;
  localparam int REG_TX_UNDERRUN = 8'h82;
  localparam int REG_RX_DROP = 8'h83;
  localparam int REG_RX_SYNC_LOSS = 8'h84;
  localparam int REG_MGMT_TX = 8'h85;
  localparam int REG_MGMT_RX = 8'h86;
  localparam int REG_RX_TABLE = 8'h40;

  typedef entry_t table_t [TDEST_RANGE];
  typedef enum int { SINK_READY, SINK_RANDOM, SINK_HOLD } sink_mode_t;
  typedef enum int { RESET_CORE, RESET_REG, RESET_BOTH } reset_kind_t;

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
  bit          test_clock_on;
  bit          reg_clock_on;
  realtime     deadline;
  int          carriers;
  link_bench   lk [LINKS];

  longint cycle;
  longint edge_index;
  bit     core_in_reset;
  int     reset_cycles;
  int     reg_reset_cycles;
  event   word0_event;

  logic [72:0] loop_line [LINKS][LOOP_DEPTH];
  bit          loop_on [LINKS];
  int          corrupt_word0 [LINKS];
  logic [63:0] rx_data_next [LINKS];
  logic [7:0]  rx_k_next [LINKS];

  sink_mode_t  sink_mode [LINKS];
  int          sink_percent [LINKS];
  bit          rx_ready [LINKS];
  bit          rx_ready_next [LINKS];
  logic        rx_held [LINKS];
  logic [63:0] rx_held_data [LINKS];
  logic [3:0]  rx_held_dest [LINKS];
  logic        rx_held_user [LINKS];

  longint reg_req_cycle;
  longint reg_ack_cycle;
  bit     trace_registers;
  longint core_release_cycle;
  bit     ack_watch;
  logic   ack_before;
  logic   req_before;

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

  initial begin
    clk_test = 1'b0;
    test_clock_on = 1'b0;
    forever begin
      #20;
      clk_test = test_clock_on ? ~clk_test : 1'b0;
    end
  end

  // core-clock process: sample at the rising edge, drive at the falling edge

  initial begin
    cycle = 0;
    edge_index = -1;
    core_in_reset = 1'b1;
    reset_cycles = 0;
    reg_reset_cycles = 0;
    for (int l = 0; l < LINKS; l++) begin
      loop_on[l] = 1'b1;
      corrupt_word0[l] = 0;
      rx_data_next[l] = '0;
      rx_k_next[l] = '0;
      sink_mode[l] = SINK_READY;
      sink_percent[l] = 100;
      rx_ready[l] = 1'b1;
      rx_ready_next[l] = 1'b1;
      rx_held[l] = 1'b0;
      rx_held_data[l] = '0;
      rx_held_dest[l] = '0;
      rx_held_user[l] = 1'b0;
      for (int i = 0; i < LOOP_DEPTH; i++) loop_line[l][i] = '0;
    end
  end

  always @(posedge clk_core) begin
    longint t;
    t = cycle;
    cycle++;
    now_cycle = t;
    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset)
        for (int l = 0; l < LINKS; l++) lk[l].core_reset();
      core_in_reset = 1'b1;
      reset_cycles++;
      edge_index = -1;
    end else begin
      core_in_reset = 1'b0;
      reset_cycles = 0;
      edge_index++;
    end
    for (int l = 0; l < LINKS; l++) link_cycle(l, t);
    if (lk[0].frame_cycle == t) ->word0_event;
  end

  function automatic void link_cycle(int l, longint t);
    logic [63:0] tx_data = link_tx_data[l];
    logic [7:0]  tx_k = link_tx_k[l];
    longint      e = edge_index - 1;
    longint      source_cycle = t + 1 - lk[l].delay;
    bit          is_word0 = !core_in_reset && e >= FIRST_WORD0_EDGE && (e - FIRST_WORD0_EDGE) % WORD0_PERIOD == 0;

    // transmitter
    if (!core_in_reset && e >= 0) lk[l].tx_word(t, e, tx_data, tx_k);

    // loop, with word 0 marked so that it can be corrupted on the way
    loop_line[l][t % LOOP_DEPTH] = {is_word0, tx_k, tx_data};
    if (loop_on[l] && lk[l].delay >= 1 && source_cycle >= 0) begin
      logic [72:0] word = loop_line[l][source_cycle % LOOP_DEPTH];
      if (word[72] && corrupt_word0[l] > 0) begin
        case (corrupt_word0[l] % 3)
          1:       word[7:0] = word[7:0] ^ 8'h03;
          2:       word[64] = ~word[64];
          default: word[8] = ~word[8];
        endcase
        corrupt_word0[l]--;
      end
      rx_data_next[l] = word[63:0];
      rx_k_next[l] = word[71:64];
    end else begin
      rx_data_next[l] = '0;
      rx_k_next[l] = '0;
    end

    // ports stay quiet in reset
    if (core_in_reset) begin
      if (reset_cycles >= 2 && bb_tx_tready[l] !== 1'b0)
        fail($sformatf("link %0d: bb_tx_tready is %b in core reset", l, bb_tx_tready[l]));
      if (reset_cycles >= 2 && bb_rx_tvalid[l] !== 1'b0)
        fail($sformatf("link %0d: bb_rx_tvalid is %b in core reset", l, bb_rx_tvalid[l]));
      rx_held[l] = 1'b0;
      return;
    end

    // source
    if (bb_tx_tvalid[l] === 1'b1 && $isunknown(bb_tx_tready[l]))
      fail($sformatf("link %0d: bb_tx_tready is unknown", l));
    lk[l].source_cycle(t, bb_tx_tready[l]);

    // sink
    if (bb_rx_tvalid[l] !== 1'b0 && bb_rx_tvalid[l] !== 1'b1)
      fail($sformatf("link %0d: bb_rx_tvalid is unknown", l));
    if (rx_held[l] && (bb_rx_tvalid[l] !== 1'b1 || bb_rx_tdata[l] !== rx_held_data[l]
                       || bb_rx_tdest[l] !== rx_held_dest[l] || bb_rx_tuser[l] !== rx_held_user[l]))
      fail($sformatf("link %0d: RX beat changed or withdrawn before it was taken", l));
    rx_held[l] = bb_rx_tvalid[l] === 1'b1 && !rx_ready[l];
    rx_held_data[l] = bb_rx_tdata[l];
    rx_held_dest[l] = bb_rx_tdest[l];
    rx_held_user[l] = bb_rx_tuser[l];
    if (bb_rx_tvalid[l] === 1'b1 && rx_ready[l])
      lk[l].rx_beat(t, bb_rx_tdest[l], bb_rx_tdata[l], bb_rx_tuser[l]);
    case (sink_mode[l])
      SINK_READY:  rx_ready_next[l] = 1'b1;
      SINK_RANDOM: rx_ready_next[l] = random_below(100) < sink_percent[l];
      default:     rx_ready_next[l] = 1'b0;
    endcase
    if (!rx_ready_next[l]) lk[l].rx_stalled();
  endfunction

  always @(negedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      bb_tx_tvalid[l] = lk[l].beat_valid;
      bb_tx_tdata[l] = lk[l].beat_data;
      bb_tx_tdest[l] = lk[l].beat_dest;
      bb_tx_tuser[l] = lk[l].beat_user;
      link_rx_data[l] = rx_data_next[l];
      link_rx_k[l] = rx_k_next[l];
      rx_ready[l] = rx_ready_next[l];
      bb_rx_tready[l] = rx_ready_next[l];
    end
  end

  // register port

  always @(posedge clk_reg) begin
    if (rst_reg_n !== 1'b1) begin
      reg_reset_cycles++;
      if (reg_reset_cycles >= 2 && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b in register reset", reg_ack));
    end else begin
      reg_reset_cycles = 0;
    end
  end

  // reg_ack rises only for a request that was up when the port took its decision
  always @(posedge clk_reg) begin
    if (ack_watch && rst_reg_n === 1'b1 && reg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1)
      fail("reg_ack rose with no request");
    ack_before = reg_ack;
    req_before = reg_req;
  end

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waited = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req_cycle = cycle;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) break;
      if (++waited == REG_TIMEOUT) break;
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_ack_cycle = cycle;
    if (trace_registers)
      note($sformatf("%s %h %h: reg_err %b, requested at cycle %0d", we ? "write" : "read", addr,
                     we ? wdata : rdata, err, reg_req_cycle));
    if (waited == REG_TIMEOUT) begin
      fail($sformatf("no reg_ack for %s of address %h", we ? "write" : "read", addr));
      err = 1'bx;
    end else if ($isunknown(err) || (!we && !err && $isunknown(rdata))) begin
      fail($sformatf("unknown reg_err or reg_rdata for address %h", addr));
    end

    // address and data change at once, so that late sampling shows
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'(random32());
    reg_addr = 12'(random32());
    reg_wdata = random32();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(posedge clk_reg);
      waited++;
    end
    if (waited >= REG_TIMEOUT) fail($sformatf("reg_ack stays high after the request for %h", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit refused = 0);
    logic [31:0] unused;
    logic err;
    reg_access(1'b1, addr, data, unused, err);
    if (err !== refused)
      fail($sformatf("write of %h to %h: reg_err %b, expected %b", data, addr, err, refused));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit refused = 0);
    logic err;
    reg_access(1'b0, addr, 32'h0, data, err);
    if (err !== refused)
      fail($sformatf("read of %h: reg_err %b, expected %b", addr, err, refused));
    if (refused && data !== 32'h0)
      fail($sformatf("refused read of %h returns %h", addr, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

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

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_frames(int count);
    repeat (count) @(word0_event);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk_core);
  endtask

  task automatic wait_n0();
    do @(word0_event); while (cycle_index(lk[0].frame) != 0);
  endtask

  // tables and timer

  function automatic table_t empty_table();
    table_t t;
    for (int c = 0; c < TDEST_RANGE; c++) t[c] = '0;
    return t;
  endfunction

  function automatic table_t design_point();
    table_t t = empty_table();
    for (int c = 0; c < 8; c++) t[c] = make_entry(15, 240 * c, 8, 1);
    return t;
  endfunction

  // writes the registers that differ from what the link holds
  task automatic program_link(int l, table_t tx, table_t rx);
    for (int c = 0; c < carriers; c++) begin
      for (int f = 0; f < 3; f++) begin
        if (field_value(tx[c], f) != field_value(lk[l].cfg_tx[c], f)) begin
          reg_write(entry_reg(l, 0, c, f), field_value(tx[c], f));
          lk[l].cfg_tx[c] = update_field(lk[l].cfg_tx[c], f, field_value(tx[c], f));
        end
        if (field_value(rx[c], f) != field_value(lk[l].cfg_rx[c], f)) begin
          reg_write(entry_reg(l, 1, c, f), field_value(rx[c], f));
          lk[l].cfg_rx[c] = update_field(lk[l].cfg_rx[c], f, field_value(rx[c], f));
        end
      end
    end
  endtask

  function automatic entry_t update_field(entry_t e, int field, logic [31:0] value);
    case (field)
      0: begin
        e.enable = value[31];
        e.width = value[20:16];
        e.pos = value[10:0];
      end
      1:       e.num = value[19:0];
      default: e.den = value[16:0];
    endcase
    return e;
  endfunction

  task automatic commit_link(int l);
    reg_write(link_reg(l, REG_COMMIT), 32'h1);
    lk[l].commit(reg_ack_cycle);
  endtask

  task automatic set_mgmt(int l, logic [31:0] value);
    lk[l].mgmt_now = value;
    reg_write(link_reg(l, REG_MGMT_TX), value);
  endtask

  task automatic load_timer(frame_t value);
    for (int l = 0; l < LINKS; l++) lk[l].expect_load(value);
    reg_write(REG_TIMER, timer_register(value));
    for (int l = 0; l < LINKS; l++) lk[l].load_ack_cycle = reg_ack_cycle;
  endtask

  // the next X = 0 becomes n = 0, with X kept continuous so that sync and
  // the round-trip delay are undisturbed
  task automatic timer_wrap();
    frame_t f;
    do @(word0_event); while (lk[0].frame.x < 1 || lk[0].frame.x > 250);
    f = lk[0].frame;
    load_timer(make_frame(f.x + 1, HYPERFRAMES_PER_RADIO_FRAME - 1, f.bfn, RADIO_FRAMES_PER_CYCLE - 1));
  endtask

  task automatic check_timer_read();
    logic [31:0] value;
    longint from;
    reg_read(REG_TIMER, value);
    from = reg_req_cycle;
    if (!lk[0].timer_read_matches(frame_from_timer(value), from, reg_ack_cycle))
      fail($sformatf("TIMER reads %h, not a frame started during the read (cycles %0d to %0d)",
                     value, from, reg_ack_cycle));
  endtask

  // the read lands in the last frame of the radio frame, where CYC must hold
  task automatic check_timer_before_wrap();
    do @(word0_event); while (lk[0].frame.x != 8'd255 || lk[0].frame.hfn != 8'(HYPERFRAMES_PER_RADIO_FRAME - 1));
    check_timer_read();
  endtask

  task automatic wait_sync(int mask, int timeout_cycles);
    longint limit = cycle + timeout_cycles;
    for (int l = 0; l < LINKS; l++) begin
      logic [31:0] status;
      if (!mask[l]) continue;
      do begin
        reg_read(link_reg(l, REG_COMMIT), status);
      end while (!status[4] && cycle < limit);
      if (!status[4]) fail($sformatf("link %0d not in hyperframe sync after %0d cycles", l, timeout_cycles));
    end
  endtask

  task automatic wait_switched(int mask, int timeout_cycles);
    longint limit = cycle + timeout_cycles;
    for (int l = 0; l < LINKS; l++) begin
      logic [31:0] status;
      if (!mask[l]) continue;
      do begin
        reg_read(link_reg(l, REG_COMMIT), status);
      end while (status[0] && cycle < limit);
      if (status[0]) fail($sformatf("link %0d: commit still pending after %0d cycles", l, timeout_cycles));
    end
  endtask

  task automatic expect_pending(int l, logic [2:0] pending);
    reg_expect(link_reg(l, REG_COMMIT), {29'b0, pending}, 32'h0000_0007);
  endtask

  // resets

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_CORE_CYCLES + 5) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
  endtask

  task automatic check_identity();
    logic [31:0] value;
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_CARRIERS, value);
    carriers = int'(value);
    if (carriers < 6 || carriers > 12) begin
      fail($sformatf("CARRIERS reads %0d", carriers));
      carriers = 8;
    end
    for (int l = 0; l < LINKS; l++) lk[l].carriers = carriers;
  endtask

  task automatic require_design_point();
    if (carriers < 8) fail($sformatf("%0d carriers cannot carry the design point", carriers));
  endtask

  // the usual start: tables committed, then frame n = 0 at the first hyperframe
  // boundary, where transmit switches and every link starts to store
  task automatic start_traffic(int mask, table_t tx [LINKS], table_t rx [LINKS]);
    for (int l = 0; l < LINKS; l++)
      if (mask[l]) begin
        program_link(l, tx[l], rx[l]);
        commit_link(l);
      end
    timer_wrap();
    wait_n0();
  endtask

  task automatic use_round_robin(int l, int count);
    lk[l].source_mode = SOURCE_ROUND_ROBIN;
    for (int c = 0; c < TDEST_RANGE; c++) lk[l].send[c] = c < count;
  endtask

  task automatic strict_when_locked(int mask, int timeout_frames);
    int waited = 0;
    for (int l = 0; l < LINKS; l++)
      if (mask[l])
        while (!lk[l].all_locked() && waited < timeout_frames) begin
          wait_frames(1);
          waited++;
        end
    for (int l = 0; l < LINKS; l++)
      if (mask[l]) begin
        if (!lk[l].all_locked()) fail($sformatf("link %0d: carriers never primed", l));
        lk[l].set_strict(1);
      end
  endtask

  task automatic check_counters(int l, bit drops_allowed);
    logic [31:0] value;
    reg_read(link_reg(l, REG_TX_UNDERRUN), value);
    if (value[15:0] != 16'(lk[l].underruns))
      fail($sformatf("link %0d: TX_UNDERRUN reads %0d, %0d containers went empty", l, value[15:0], lk[l].underruns));
    if (!drops_allowed) begin
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), 32'h0);
    end
  endtask

  task automatic check_rtd(int l, int expected_delay);
    logic [31:0] value;
    reg_read(link_reg(l, REG_RTD), value);
    if (!value[31] || value[19:0] != 20'(expected_delay))
      fail($sformatf("link %0d: RTD reads %h (valid %b, %0d cycles), the loop is %0d cycles", l, value,
                     value[31], value[19:0], expected_delay));
  endtask

  task automatic check_received(int l, int minimum);
    for (int c = 0; c < carriers; c++)
      if (lk[l].rx_table[c].enable && lk[l].rx_samples[c] < minimum)
        fail($sformatf("link %0d: carrier %0d delivered %0d samples at bb_rx, fewer than %0d", l, c,
                       lk[l].rx_samples[c], minimum));
  endtask

  // runs

  task automatic run_workload();
    int delays [LINKS] = '{5, 300, 2000, 9000};
    table_t tables [LINKS];
    longint window_start;
    longint window_end;
    longint figure = -1;
    deadline = 400us;
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      lk[l].delay_check = 1;
      use_round_robin(l, 8);
      tables[l] = design_point();
    end
    power_on_reset();
    check_identity();
    require_design_point();
    for (int l = 0; l < LINKS; l++) set_mgmt(l, 32'h4D47_5400 + l);
    for (int l = 0; l < LINKS; l++) begin
      program_link(l, tables[l], tables[l]);
      commit_link(l);
      expect_pending(l, 3'b111);
    end
    timer_wrap();
    check_timer_before_wrap();
    wait_n0();
    wait_frames(4);
    for (int l = 0; l < LINKS; l++) expect_pending(l, 3'b000);

    // a second stuffing-cycle start restarts every receiver, then traffic is steady
    timer_wrap();
    wait_n0();

    // window: every link in sync and every ring primed
    wait_sync(4'b1111, 20000);
    strict_when_locked(4'b1111, 16);
    window_start = cycle;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_frames(48);
    window_end = cycle;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    check_timer_read();
    for (int l = 0; l < LINKS; l++)
      while (!lk[l].window_delivered(window_end) && cycle < window_end + delays[LINKS - 1] + 1000)
        wait_frames(1);
    for (int l = 0; l < LINKS; l++) begin
      longint frames = lk[l].frames_between(window_start, window_end);
      longint bits = lk[l].delivered_bits(window_start, window_end, 1);
      longint per_frame = frames > 0 ? bits / frames : 0;
      note($sformatf("link %0d: %0d IQ bits in %0d frames of the window", l, bits, frames));
      if (figure < 0 || per_frame < figure) figure = per_frame;
    end
    $display("FIGURE payload_bits_per_frame %0d", figure);

    for (int l = 0; l < LINKS; l++) begin
      check_rtd(l, delays[l]);
      check_counters(l, 0);
      reg_expect(link_reg(l, REG_MGMT_RX), 32'h4D47_5400 + l);
      reg_expect(link_reg(l, REG_COMMIT), 32'h10);
      check_received(l, 64);
    end
  endtask

  function automatic table_t six_per_frame();
    table_t t = empty_table();
    for (int c = 0; c < 8; c++) t[c] = make_entry(15, 180 * c, 6, 1);
    return t;
  endfunction

  function automatic table_t rates_table_a();
    table_t t = empty_table();
    t[0] = make_entry(16, 0, 1, 2);
    t[1] = make_entry(15, 37, 1, 1);
    t[2] = make_entry(12, 100, 6, 1);
    t[3] = make_entry(13, 250, 325, 4608);
    t[4] = make_entry(14, 300, 8, 25);
    t[5] = make_entry(11, 500, 5, 2);
    t[6] = make_entry(9, 1000, 9, 2);
    t[7] = make_entry(10, 1900, 1, 3);
    return t;
  endfunction

  // the same rates over the widest denominator, and a carrier of 7.1 samples
  function automatic table_t rates_table_wide();
    table_t t = rates_table_a();
    t[0].num = 32768;
    t[0].den = 57600;
    t[1].num = 4608;
    t[1].den = 4608;
    t[2].num = 691200;
    t[2].den = 115200;
    t[4].num = 36864;
    t[4].den = 115200;
    t[5].num = 288000;
    t[5].den = 115200;
    t[6].num = 518400;
    t[6].den = 115200;
    t[7] = make_entry(8, 1780, 32768, 4608);
    return t;
  endfunction

  function automatic table_t rates_table_b();
    table_t t = empty_table();
    t[0] = make_entry(16, 3, 75, 64);
    t[1] = make_entry(8, 70, 2, 1);
    t[2] = make_entry(16, 128, 8, 1);
    t[3] = make_entry(13, 400, 7, 3);
    t[4] = make_entry(12, 481, 17, 9);
    t[5] = make_entry(15, 530, 1, 25);
    t[6] = make_entry(14, 1713, 32, 5);
    return t;
  endfunction

  // the register counts empty containers when they are scheduled, ahead of the link
  task automatic check_underruns(int l);
    logic [31:0] value;
    int seen = -1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      seen = lk[l].underruns;
      reg_read(link_reg(l, REG_TX_UNDERRUN), value);
      if (value[15:0] == 16'(seen) && lk[l].underruns == seen) return;
      wait_frames(2);
    end
    fail($sformatf("link %0d: TX_UNDERRUN reads %0d, %0d containers went empty", l, value[15:0], seen));
  endtask

  task automatic run_rates();
    int delays [LINKS] = '{37, 53, 91, 122};
    table_t tables [LINKS];
    int restarts [8];
    deadline = 400us;
    tables[0] = rates_table_a();
    tables[1] = rates_table_b();
    tables[2] = rates_table_b();
    tables[3] = rates_table_wide();
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      lk[l].source_mode = SOURCE_PACED;
      lk[l].start_on_switch = 1;
      lk[l].pace_ahead = 12;
      lk[l].restart_every = 97;
      lk[l].idle_percent = 20;
      lk[l].delay_check = 1;
      for (int c = 0; c < 8; c++) lk[l].send[c] = 1;
    end
    sink_mode[2] = SINK_RANDOM;
    sink_percent[2] = 70;
    sink_mode[3] = SINK_RANDOM;
    sink_percent[3] = 85;

    // beats for a disabled carrier and for a tdest above the carriers, from the start
    lk[1].pace[7] = make_entry(8, 0, 1, 1);
    lk[1].send[15] = 1;
    lk[1].pace[15] = make_entry(8, 0, 1, 2);
    power_on_reset();
    check_identity();
    require_design_point();
    start_traffic(4'b1111, tables, tables);
    wait_frames(150);
    for (int c = 0; c < 8; c++) restarts[c] = lk[0].rx_restarts[c];
    timer_wrap();
    check_timer_before_wrap();
    wait_n0();
    wait_frames(48);
    for (int l = 0; l < LINKS; l++) lk[l].restart_every = 0;
    wait_frames(12);
    for (int l = 0; l < LINKS; l++) begin
      if (!lk[l].all_locked()) fail($sformatf("link %0d: a carrier never sent a sample", l));
      check_underruns(l);
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
      check_received(l, 4);
    end
    for (int c = 0; c < 8; c++)
      if (lk[0].rx_restarts[c] != restarts[c] + 1)
        fail($sformatf("link 0: carrier %0d restarted %0d times at the stuffing-cycle wrap", c,
                       lk[0].rx_restarts[c] - restarts[c]));
  endtask

  function automatic table_t wide_then_narrow();
    table_t t = empty_table();
    for (int c = 0; c < 7; c++) t[c] = make_entry(16, 256 * c, 8, 1);
    t[7] = make_entry(8, 1792, 8, 1);
    return t;
  endfunction

  function automatic table_t wide_gap_narrow();
    table_t t = empty_table();
    for (int c = 0; c < 4; c++) t[c] = make_entry(16, 256 * c, 8, 1);
    for (int c = 4; c < 8; c++) t[c] = make_entry(8, 1408 + 128 * (c - 4), 8, 1);
    return t;
  endfunction

  // worst tables of the FIFO bound at eight carriers
  function automatic table_t lead_worst();
    table_t t = empty_table();
    for (int c = 0; c < 8; c++) t[c] = make_entry(8, 112 * c, 7, 1);
    return t;
  endfunction

  function automatic table_t depth_worst();
    table_t t = empty_table();
    for (int c = 0; c < 4; c++) t[c] = make_entry(8, 113 + 128 * c, 1, 1);
    for (int c = 4; c < 8; c++) t[c] = make_entry(13, 625 + 320 * (c - 4), 8, 1);
    return t;
  endfunction

  task automatic run_fifo();
    int delays [LINKS] = '{16, 24, 33, 41};
    table_t first [LINKS];
    table_t second [LINKS];
    deadline = 300us;
    first[0] = lead_worst();
    second[0] = depth_worst();
    first[1] = wide_then_narrow();
    second[1] = wide_gap_narrow();
    first[2] = depth_worst();
    second[2] = lead_worst();
    first[3] = wide_gap_narrow();
    second[3] = wide_then_narrow();
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      lk[l].delay_check = 1;
      lk[l].source_mode = SOURCE_PACED;
      lk[l].start_on_switch = 1;
      for (int c = 0; c < 8; c++) lk[l].send[c] = 1;
      if (table_rule(first[l], 8) != RULE_OK || table_rule(second[l], 8) != RULE_OK)
        fail("bench table is illegal");
    end
    power_on_reset();
    check_identity();
    require_design_point();
    for (int l = 0; l < LINKS; l++) begin
      program_link(l, first[l], first[l]);
      commit_link(l);
    end
    timer_wrap();
    wait_n0();
    strict_when_locked(4'b1111, 8);
    wait_frames(16);
    for (int l = 0; l < LINKS; l++) begin
      program_link(l, second[l], second[l]);
      commit_link(l);
    end
    timer_wrap();
    wait_n0();
    strict_when_locked(4'b1111, 8);
    wait_frames(40);
    for (int l = 0; l < LINKS; l++) begin
      check_received(l, 32);
      check_counters(l, 0);
    end
  endtask

  function automatic table_t switch_table_old();
    table_t t = design_point();
    t[7] = '0;
    return t;
  endfunction

  // carrier 5 moves, carrier 6 leaves (payload word 25 empties), carrier 7 starts
  function automatic table_t switch_table_new();
    table_t t = design_point();
    t[5].pos = 1232;
    t[6] = '0;
    return t;
  endfunction

  task automatic run_switch();
    table_t old_tables [LINKS];
    table_t new_tables [LINKS];
    deadline = 450us;
    lk[0].delay = 7400;
    lk[1].delay = 37;
    for (int l = 0; l < LINKS; l++) begin
      old_tables[l] = switch_table_old();
      new_tables[l] = switch_table_new();
    end
    for (int l = 0; l < 2; l++) begin
      use_round_robin(l, 8);
      lk[l].delay_check = 1;
    end
    power_on_reset();
    check_identity();
    require_design_point();
    start_traffic(4'b0011, old_tables, old_tables);
    strict_when_locked(4'b0011, 8);
    for (int l = 0; l < 2; l++) program_link(l, new_tables[l], new_tables[l]);
    commit_link(1);

    // link 0 commits once it has stored its frame n = 0, so that none is in flight
    wait_until(lk[0].n0_cycle + lk[0].delay + 64);
    commit_link(0);
    timer_wrap();
    wait_n0();
    for (int l = 0; l < 2; l++) begin
      lk[l].set_strict(1);
      if (lk[l].tx_switches != 2) fail($sformatf("link %0d: %0d table switches", l, lk[l].tx_switches));
    end
    wait_until(lk[0].n0_cycle + lk[0].delay + 30 * WORD0_PERIOD);
    strict_when_locked(4'b0011, 8);
    for (int l = 0; l < 2; l++) begin
      longint previous = lk[l].rx_samples[7];
      expect_pending(l, 3'b000);
      wait_frames(4);
      if (lk[l].rx_samples[7] == previous) fail($sformatf("link %0d: carrier 7 delivers nothing", l));
    end
  endtask

  // commit status while a switch is pending: receive may clear only once the
  // frame n = 0 that switched transmit has come back
  bit rx_alone_seen [LINKS];
  bit rx_cleared [LINKS];

  task automatic watch_commit(int mask, int sync_mask, longint end_cycle);
    logic [31:0] value;
    while (cycle < end_cycle) begin
      bit polled = 0;
      for (int l = 0; l < LINKS; l++) begin
        if (!mask[l] || rx_cleared[l]) continue;
        polled = 1;
        reg_read(link_reg(l, REG_COMMIT), value);
        if (value[4] !== sync_mask[l]) fail($sformatf("link %0d: COMMIT reads %h, sync %b expected", l, value, sync_mask[l]));
        if (value[2:0] == 3'b101) begin
          rx_alone_seen[l] = 1;
        end else if (!value[2]) begin
          rx_cleared[l] = 1;
          if (value[1] || lk[l].commit_open)
            fail($sformatf("link %0d: receive switched before transmit, at the frame n = 0 in the loop at the commit (COMMIT %h)",
                           l, value));
          else if (reg_ack_cycle < lk[l].n0_cycle + lk[l].delay)
            fail($sformatf("link %0d: receive switched %0d cycles after transmit, before the frame n = 0 sent with the new table came back",
                           l, reg_ack_cycle - lk[l].n0_cycle));
          else if (value[2:0] != 3'b000)
            fail($sformatf("link %0d: COMMIT reads %h after receive switched", l, value));
        end else if (value[2:0] != 3'b111) begin
          fail($sformatf("link %0d: COMMIT reads %h while the commit is pending", l, value));
          rx_cleared[l] = 1;
        end
      end
      if (!polled) wait_until(end_cycle);
    end
  endtask

  // a commit written while the frame n = 0 sent with the old table is still
  // in the loop; links 0 to 2 are in sync, link 3 receives nothing
  task automatic run_inflight();
    int delays [LINKS] = '{3000, 6000, 400, 40};
    int order [LINKS] = '{2, 0, 1, 3};
    longint delivered [LINKS];
    int fresh [LINKS] = '{7, 6, 7, 0};
    table_t old_tables [LINKS];
    table_t new_tables [LINKS];
    longint sent_n0;
    deadline = 350us;
    old_tables[0] = switch_table_old();
    new_tables[0] = switch_table_new();
    old_tables[1] = switch_table_new();
    new_tables[1] = switch_table_old();
    old_tables[2] = rates_table_b();
    new_tables[2] = rates_table_a();
    old_tables[3] = design_point();
    new_tables[3] = switch_table_new();
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      rx_alone_seen[l] = 0;
      rx_cleared[l] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      use_round_robin(l, 8);
      lk[l].delay_check = 1;
    end
    lk[2].source_mode = SOURCE_PACED;
    lk[2].start_on_switch = 1;
    for (int c = 0; c < 8; c++) lk[2].send[c] = 1;
    loop_on[3] = 0;
    power_on_reset();
    check_identity();
    require_design_point();
    start_traffic(4'b1111, old_tables, old_tables);
    strict_when_locked(4'b0011, 8);
    for (int l = 0; l < LINKS; l++) program_link(l, new_tables[l], new_tables[l]);
    wait_sync(4'b0111, 8000);

    // the next frame n = 0 leaves with the old table, and the shortest loop
    // commits first
    timer_wrap();
    wait_n0();
    sent_n0 = lk[0].n0_cycle;
    foreach (order[i]) begin
      int l = order[i];
      commit_link(l);
      if (l < 3 && reg_ack_cycle >= sent_n0 + lk[l].delay)
        fail($sformatf("link %0d: commit %0d cycles after the frame n = 0 left, nothing in the loop", l,
                       reg_ack_cycle - sent_n0));
    end
    note($sformatf("commits done %0d cycles after the frame n = 0 left", reg_ack_cycle - sent_n0));

    // the old frame comes back on every loop before transmit switches
    watch_commit(4'b1111, 4'b0111, sent_n0 + delays[1] + 8 * WORD0_PERIOD);
    timer_wrap();
    watch_commit(4'b0111, 4'b0111, sent_n0 + CYCLES_PER_HYPERFRAME + delays[1] + 8 * WORD0_PERIOD);
    if (lk[0].n0_cycle != sent_n0 + CYCLES_PER_HYPERFRAME)
      fail($sformatf("frame n = 0 with the new table left %0d cycles after the old one", lk[0].n0_cycle - sent_n0));
    for (int l = 0; l < 3; l++) begin
      if (!rx_cleared[l]) fail($sformatf("link %0d: receive still pending", l));
      if (lk[l].tx_switches != 2) fail($sformatf("link %0d: %0d table switches", l, lk[l].tx_switches));
    end

    // the short loop's window is too brief for the polling to see
    for (int l = 0; l < 2; l++)
      if (!rx_alone_seen[l]) fail($sformatf("link %0d: receive pending alone never seen", l));
    expect_pending(3, 3'b000);

    // traffic on the new tables
    wait_until(lk[0].n0_cycle + delays[1] + 24 * WORD0_PERIOD);
    strict_when_locked(4'b0011, 8);
    for (int l = 0; l < 3; l++) delivered[l] = lk[l].rx_samples[fresh[l]];
    wait_frames(12);
    for (int l = 0; l < 3; l++) begin
      check_underruns(l);
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
      reg_expect(link_reg(l, REG_COMMIT), 32'h10);
    end
    for (int l = 0; l < 3; l++)
      if (lk[l].rx_samples[fresh[l]] == delivered[l])
        fail($sformatf("link %0d: carrier %0d of the new table delivers nothing", l, fresh[l]));
  endtask

  task automatic run_backpressure();
    table_t tables [LINKS];
    logic [31:0] drops;
    logic [31:0] drops_later;
    int restarts [8];
    deadline = 300us;
    lk[0].delay = 20;
    lk[1].delay = 45;
    lk[2].delay = 29;
    lk[3].delay = 61;
    tables[0] = six_per_frame();
    tables[1] = design_point();
    tables[2] = rates_table_a();
    tables[3] = rates_table_b();

    // link 0 is offered 8 samples a frame per carrier and takes 6, so its
    // rings fill and the port waits on the scheduler
    for (int l = 0; l < 2; l++) use_round_robin(l, 8);

    // links 2 and 3 carry odd counts into a port that takes three beats in four
    for (int l = 2; l < LINKS; l++) begin
      lk[l].source_mode = SOURCE_PACED;
      lk[l].start_on_switch = 1;
      for (int c = 0; c < 8; c++) lk[l].send[c] = 1;
      sink_mode[l] = SINK_RANDOM;
      sink_percent[l] = l == 2 ? 75 : 60;
    end
    power_on_reset();
    check_identity();
    require_design_point();
    start_traffic(4'b1111, tables, tables);
    strict_when_locked(4'b0011, 8);
    wait_frames(12);

    // link 0 holds its RX port for 40 frames, link 1 starves a carrier for 12
    for (int c = 0; c < 8; c++) restarts[c] = lk[0].rx_restarts[c];
    sink_mode[0] = SINK_HOLD;
    lk[1].strict[5] = 0;
    lk[1].hold[5] = 1;
    wait_frames(12);
    lk[1].hold[5] = 0;
    wait_frames(28);
    sink_mode[0] = SINK_READY;
    wait_frames(12);
    reg_read(link_reg(0, REG_RX_DROP), drops);
    if (drops[15:0] < 16 || drops[15:0] > 56)
      fail($sformatf("link 0: RX_DROP reads %0d after a 40-frame hold", drops[15:0]));
    if (lk[1].carrier_underruns[5] < 10)
      fail($sformatf("link 1: the starved carrier went empty %0d times in 12 frames", lk[1].carrier_underruns[5]));
    if (lk[0].stall_cycles < 100)
      fail($sformatf("link 0: TX port waited %0d cycles in all with its rings full", lk[0].stall_cycles));

    // output resumes at the next n = 0
    timer_wrap();
    wait_n0();
    wait_frames(24);
    reg_read(link_reg(0, REG_RX_DROP), drops_later);
    if (drops_later != drops) fail($sformatf("link 0: RX_DROP went on from %0d to %0d", drops, drops_later));
    for (int c = 0; c < 8; c++)
      if (lk[0].rx_restarts[c] != restarts[c] + 1)
        fail($sformatf("link 0: carrier %0d restarted %0d times after the hold", c, lk[0].rx_restarts[c] - restarts[c]));
    for (int l = 1; l < LINKS; l++) check_counters(l, 0);
    check_received(0, 64);
    check_received(2, 2);
    check_received(3, 2);
    check_rtd(2, lk[2].delay);
  endtask

  task automatic try_illegal(int l, table_t tx, table_t rx, string rule);
    logic [31:0] unused;
    logic err;
    program_link(l, tx, rx);
    reg_access(1'b1, link_reg(l, REG_COMMIT), 32'h1, unused, err);
    if (err !== 1'b1) fail($sformatf("link %0d: commit of a table with %s accepted", l, rule));
    expect_pending(l, 3'b000);
  endtask

  function automatic bit address_exists(int offset);
    int field = offset % 4;
    int c = (offset % REG_RX_TABLE) / 4;
    if (offset < 2 * REG_RX_TABLE) return field < 3 && c < carriers;
    return offset >= REG_COMMIT && offset <= REG_MGMT_RX;
  endfunction

  task automatic run_commit();
    table_t tables [LINKS];
    table_t bad;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] later;
    longint rx_wait_end;
    bit rx_pending_seen = 0;
    deadline = 400us;
    loop_on[0] = 0;
    lk[1].delay = 3000;
    lk[2].delay = 10;
    lk[3].delay = 20;
    for (int l = 0; l < LINKS; l++) tables[l] = design_point();
    power_on_reset();
    check_identity();
    require_design_point();

    // register map
    for (int a = 0; a < 16; a++) begin
      if (a == REG_TIMER) continue;
      reg_read(12'(a), value, a > REG_CARRIERS);
      if (a == REG_ID && value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    end
    reg_read(12'h0FF, value, 1);
    for (int a = 0; a < 256; a += a < REG_COMMIT + 16 ? 1 : 7) begin
      reg_read(link_reg(0, a), value, !address_exists(a));
      if (address_exists(a) && value !== 32'h0) fail($sformatf("register %h resets to %h", link_reg(0, a), value));
    end
    for (int l = 1; l < LINKS; l++) begin
      int offsets [10] = '{0, 3, 4 * carriers, REG_RX_TABLE - 1, REG_RX_TABLE + 1,
                           REG_RX_TABLE + 4 * carriers + 1, REG_COMMIT - 1, REG_MGMT_RX + 1, 8'hC0, 8'hFF};
      foreach (offsets[i]) reg_read(link_reg(l, offsets[i]), value, !address_exists(offsets[i]));
    end
    reg_read(12'h500, value, 1);
    reg_read(12'hFFF, value, 1);
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_CARRIERS, 32'h0, 1);
    reg_write(link_reg(0, REG_RTD), 32'hFFFF_FFFF, 1);
    reg_write(link_reg(0, REG_MGMT_RX), 32'hFFFF_FFFF, 1);
    reg_write(link_reg(0, 3), 32'hFFFF_FFFF, 1);
    reg_write(link_reg(0, 4 * carriers), 32'hFFFF_FFFF, 1);
    reg_write(link_reg(0, REG_RX_TABLE + 4 * carriers + 2), 32'hFFFF_FFFF, 1);
    reg_write(link_reg(0, 8'hFF), 32'hFFFF_FFFF, 1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CARRIERS, carriers);
    for (int a = 0; a < 3; a++) begin
      reg_expect(link_reg(0, a), 32'h0);
      reg_expect(link_reg(0, REG_RX_TABLE + a), 32'h0);
    end

    // fields and their masks
    for (int rx = 0; rx < 2; rx++) begin
      reg_write(entry_reg(0, rx, 1, 0), 32'hFFFF_FFFF);
      reg_write(entry_reg(0, rx, 1, 1), 32'hFFFF_FFFF);
      reg_write(entry_reg(0, rx, 1, 2), 32'hFFFF_FFFF);
      reg_expect(entry_reg(0, rx, 1, 0), 32'h801F_07FF);
      reg_expect(entry_reg(0, rx, 1, 1), 32'h000F_FFFF);
      reg_expect(entry_reg(0, rx, 1, 2), 32'h0001_FFFF);
      for (int f = 0; f < 3; f++) reg_write(entry_reg(0, rx, 1, f), 32'h0);
    end
    set_mgmt(3, 32'hFFFF_FFFF);
    reg_expect(link_reg(3, REG_MGMT_TX), 32'hFFFF_FFFF);
    reg_write(link_reg(3, REG_COMMIT), 32'hFFFF_FFFE);
    expect_pending(3, 3'b000);
    reg_write(REG_TIMER, timer_register(make_frame(0, 150, 0, 0)), 1);
    reg_write(REG_TIMER, timer_register(make_frame(0, 0, 0, 3)), 1);
    check_timer_read();

    // links 0 and 1 commit now and stay pending until the TIMER load below
    set_mgmt(1, 32'hC0DE_0001);
    for (int l = 0; l < 2; l++) begin
      program_link(l, tables[l], tables[l]);
      commit_link(l);
      expect_pending(l, 3'b111);
    end
    reg_read(entry_reg(0, 0, 2, 0), previous);
    reg_write(entry_reg(0, 0, 2, 0), 32'h0, 1);
    reg_write(entry_reg(0, 1, 3, 1), 32'h1, 1);
    reg_write(link_reg(0, REG_COMMIT), 32'h1, 1);
    reg_read(entry_reg(0, 0, 2, 0), later);
    if (later !== previous) fail($sformatf("a refused write changed TX_POS from %h to %h", previous, later));
    reg_expect(entry_reg(0, 1, 3, 1), 32'h8);
    expect_pending(0, 3'b111);

    // illegal tables on link 2, one for each rule
    bad = design_point();
    bad[2].width = 7;
    try_illegal(2, bad, tables[2], "width 7");
    bad = design_point();
    bad[2].width = 17;
    bad[2].num = 4;
    try_illegal(2, bad, tables[2], "width 17");
    bad = design_point();
    bad[4].den = 0;
    try_illegal(2, bad, tables[2], "den 0");
    bad = design_point();
    bad[7].width = 8;
    bad[7].num = 17;
    bad[7].den = 2;
    try_illegal(2, bad, tables[2], "rate above 8");
    bad = design_point();
    bad[1].num = 7;
    bad[1].den = 7;
    try_illegal(2, bad, tables[2], "den 7");
    bad = design_point();
    bad[3].pos = 700;
    try_illegal(2, bad, tables[2], "overlapping containers");
    bad = design_point();
    bad[0].pos = 240;
    bad[1].pos = 0;
    try_illegal(2, bad, tables[2], "containers out of carrier order");
    bad = design_point();
    bad[7].pos = 1681;
    try_illegal(2, bad, tables[2], "a container past bit 1920");
    bad = design_point();
    bad[7].width = 16;
    try_illegal(2, tables[2], bad, "a receive container past bit 1920");
    if (carriers > 8) begin
      bad = empty_table();
      for (int c = 0; c < 9; c++) bad[c] = make_entry(8, 112 * c, 7, 1);
      try_illegal(2, bad, bad, "36 reads");
    end

    // a disabled entry is not checked
    tables[2][6].enable = 0;
    tables[2][6].den = 7;
    tables[2][6].width = 3;
    program_link(2, tables[2], tables[2]);
    commit_link(2);
    expect_pending(2, 3'b111);

    // loss of sync on link 3
    wait_sync(4'b1000, 4000);
    loop_on[3] = 0;
    wait_frames(8);
    reg_expect(link_reg(3, REG_COMMIT), 32'h0, 32'h10);
    reg_expect(link_reg(3, REG_RX_SYNC_LOSS), 32'h1);
    reg_write(link_reg(3, REG_RX_SYNC_LOSS), 32'h0);
    reg_expect(link_reg(3, REG_RX_SYNC_LOSS), 32'h0);
    loop_on[3] = 1;

    // transmit switches at the start of hyperframe 2, when link 1 is in sync
    do @(word0_event); while (lk[0].frame.hfn == 0);
    timer_wrap();
    wait_sync(4'b0010, 8000);
    wait_n0();
    wait_frames(4);
    expect_pending(0, 3'b000);
    rx_wait_end = lk[1].n0_cycle + lk[1].delay + 256;
    while (cycle < rx_wait_end) begin
      reg_read(link_reg(1, REG_COMMIT), value);
      if (value[2:0] == 3'b101) begin
        rx_pending_seen = 1;
      end else if (value[2:0] == 3'b000) begin
        if (reg_ack_cycle < lk[1].n0_cycle + lk[1].delay)
          fail("link 1: receive switched before the frame n = 0 that switched transmit came back");
        break;
      end else begin
        fail($sformatf("link 1: COMMIT reads %h after transmit switched", value));
      end
    end
    if (!rx_pending_seen) fail("link 1: receive pending never seen alone");
    wait_until(rx_wait_end);
    expect_pending(1, 3'b000);
    expect_pending(2, 3'b000);

    // counters, management word and round-trip delay
    reg_read(link_reg(2, REG_TX_UNDERRUN), value);
    if (value[15:0] < 16'(lk[2].underruns) || value[15:0] > 16'(lk[2].underruns + 3 * carriers))
      fail($sformatf("link 2: TX_UNDERRUN reads %0d, %0d containers went empty", value[15:0], lk[2].underruns));
    reg_write(link_reg(2, REG_TX_UNDERRUN), 32'h0);
    reg_read(link_reg(2, REG_TX_UNDERRUN), value);
    if (value[15:0] > 16'(3 * carriers)) fail($sformatf("link 2: TX_UNDERRUN reads %0d after clearing", value[15:0]));
    reg_write(link_reg(2, REG_RX_DROP), 32'h0);
    reg_expect(link_reg(2, REG_RX_DROP), 32'h0);
    reg_expect(link_reg(1, REG_MGMT_RX), 32'hC0DE_0001);
    reg_expect(link_reg(0, REG_MGMT_RX), 32'h0);
    reg_expect(link_reg(0, REG_RTD), 32'h0, 32'h8000_0000);
    check_rtd(1, lk[1].delay);
    check_rtd(2, lk[2].delay);
    reg_expect(link_reg(0, REG_COMMIT), 32'h0);
    reg_expect(link_reg(1, REG_COMMIT), 32'h10);
  endtask

  // resets

  task automatic pulse_reset(reset_kind_t kind, int core_cycles);
    @(negedge clk_core);
    if (kind != RESET_REG) rst_core_n = 1'b0;
    if (kind != RESET_CORE) rst_reg_n = 1'b0;
    repeat (core_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    if (kind != RESET_REG) core_release_cycle = cycle;
  endtask

  task automatic read_after_core_reset(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    logic err;
    reg_access(1'b0, addr, 32'h0, value, err);
    if (err === 1'b1 && reg_req_cycle > core_release_cycle + CORE_RELEASE_CYCLES)
      fail($sformatf("read of %h refused %0d cycles after the core reset ended", addr,
                     reg_req_cycle - core_release_cycle));
    else if (err === 1'b0 && value !== expected)
      fail($sformatf("first read of %h after the core reset gives %h, expected %h", addr, value, expected));
    reg_expect(addr, expected);
  endtask

  task automatic restart_traffic(int mask);
    for (int l = 0; l < LINKS; l++)
      if (mask[l]) begin
        program_link(l, design_point(), design_point());
        commit_link(l);
      end
    load_timer(make_frame(250, HYPERFRAMES_PER_RADIO_FRAME - 1, 0, RADIO_FRAMES_PER_CYCLE - 1));
    wait_n0();
    strict_when_locked(mask, 8);
  endtask

  // a write in flight when the reset arrives, offset core cycles after reg_req rises
  task automatic reset_during_write(reset_kind_t kind, int offset, logic [11:0] addr, logic [31:0] value,
                                    output logic err, input int hold_cycles = RESET_CORE_CYCLES);
    logic [31:0] unused;
    fork
      reg_access(1'b1, addr, value, unused, err);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk_core);
        pulse_reset(kind, hold_cycles);
      end
    join
  endtask

  task automatic check_after_reset(reset_kind_t kind, logic [11:0] addr, logic [31:0] value, logic err,
                                   logic [11:0] other, logic [31:0] other_value);
    logic [31:0] first;
    logic first_err;
    reg_access(1'b0, addr, 32'h0, first, first_err);
    case (kind)
      RESET_REG: begin
        if (err !== 1'b0) fail($sformatf("write interrupted by the register reset answered reg_err %b", err));
        if (first_err !== 1'b0 || first !== value)
          fail($sformatf("after a register reset %h reads %h (reg_err %b), %h was written", addr, first, first_err, value));
        reg_expect(other, other_value);
      end
      RESET_CORE: begin
        if (first_err === 1'b1 && reg_req_cycle > core_release_cycle + CORE_RELEASE_CYCLES)
          fail($sformatf("read of %h refused %0d cycles after the core reset ended", addr,
                         reg_req_cycle - core_release_cycle));
        if (first_err === 1'b0 && first !== 32'h0)
          fail($sformatf("after a core reset %h reads %h", addr, first));
        reg_expect(addr, 32'h0);
      end
      default: begin
        reg_read(addr, first);
        if (first !== 32'h0 && first !== value)
          fail($sformatf("after both resets %h reads %h", addr, first));
        if (first === value && err !== 1'b0)
          fail("a write answered with reg_err took effect");
      end
    endcase
  endtask

  // every table field, the management word and the counters read zero
  task automatic check_reset_values();
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < carriers; c++)
        for (int f = 0; f < 3; f++) begin
          reg_expect(entry_reg(l, 0, c, f), 32'h0);
          reg_expect(entry_reg(l, 1, c, f), 32'h0);
        end
      for (int a = REG_COMMIT; a <= REG_MGMT_TX; a++)
        if (a != REG_RTD) reg_expect(link_reg(l, a), 32'h0);
    end
  endtask

  task automatic run_resets();
    logic err;
    logic [31:0] value;
    logic [11:0] target = entry_reg(3, 0, 0, 1);
    logic [11:0] other = entry_reg(2, 1, 5, 1);
    table_t reference = design_point();
    table_t moved;
    int delays [LINKS] = '{5, 40, 13, 22};
    deadline = 300us;
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      use_round_robin(l, 8);
    end
    power_on_reset();
    check_identity();
    require_design_point();
    for (int l = 0; l < LINKS; l++) set_mgmt(l, 32'h5200_0000 + l);
    restart_traffic(4'b1111);

    // register reset in mid-traffic keeps tables and traffic
    wait_frames(4);
    lk[2].mgmt_now = 32'h3_0001;
    reset_during_write(RESET_REG, 6, link_reg(2, REG_MGMT_TX), 32'h3_0001, err);
    check_after_reset(RESET_REG, link_reg(2, REG_MGMT_TX), 32'h3_0001, err, link_reg(3, REG_MGMT_TX), 32'h5200_0003);
    reg_expect(entry_reg(0, 0, 3, 0), pos_register(reference[3]));
    reg_expect(entry_reg(1, 1, 7, 1), 32'h8);
    expect_pending(0, 3'b000);
    wait_frames(8);

    // core reset in mid-traffic, a write in flight as it starts and a read
    // while it holds, which is refused at once
    fork
      reset_during_write(RESET_CORE, 9, target, 32'h3_0002, err, 3 * RESET_CORE_CYCLES);
      begin
        @(negedge rst_core_n);
        repeat (RESET_CORE_CYCLES) @(negedge clk_core);
        reg_access(1'b0, REG_ID, 32'h0, value, err);
        if (err !== 1'b1) fail($sformatf("read during core reset answered reg_err %b", err));
      end
    join
    read_after_core_reset(target, 32'h0);
    check_reset_values();
    check_timer_read();
    restart_traffic(4'b0011);
    wait_frames(4);

    // both in mid-traffic
    reset_during_write(RESET_BOTH, 4, target, 32'h3_0003, err);
    check_after_reset(RESET_BOTH, target, 32'h3_0003, err, other, 32'h0);
    reg_expect(entry_reg(0, 0, 0, 0), 32'h0);
    restart_traffic(4'b0001);

    // every cycle of one transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        logic [31:0] written = {12'h0, 4'h5, 8'(kind), 8'(offset)};
        logic [31:0] kept = {12'h0, 4'hD, 8'(kind), 8'(offset)};
        if (kind == RESET_REG) reg_write(other, kept);
        reset_during_write(reset_kind_t'(kind), offset, target, written, err);
        check_after_reset(reset_kind_t'(kind), target, written, err, other, kept);
      end
    end
    restart_traffic(4'b0001);

    // a register reset during the rule check abandons the commit; the host is
    // reset too and drops its request, so link 0 keeps sending the old table
    moved = design_point();
    moved[3].pos = 740;
    moved[4].pos = 980;
    program_link(0, moved, moved);
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = link_reg(0, REG_COMMIT);
    reg_wdata = 32'h1;
    reg_req = 1'b1;
    repeat (60) @(negedge clk_core);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    rst_reg_n = 1'b1;
    expect_pending(0, 3'b000);
    load_timer(make_frame(250, HYPERFRAMES_PER_RADIO_FRAME - 1, 0, RADIO_FRAMES_PER_CYCLE - 1));
    wait_n0();
    wait_frames(8);
  endtask

  task automatic run_shift();
    bit failed = 0;
    longint frames;
    deadline = 100us;
    power_on_reset();
    wait_cycles(40);

    // clocks low around every change of test_mode and scan_en; in capture the
    // frames go on where they stopped
    core_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    #100;
    test_mode = 1'b1;
    #100;
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    frames = lk[0].frames;
    wait_cycles(320);
    if (lk[0].frames < frames + 9) fail($sformatf("%0d frames in 320 capture cycles", lk[0].frames - frames));
    core_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    #100;
    scan_en = 1'b1;
    #100;
    test_clock_on = 1'b1;
    $display("FIGURE shift_start_ns %0d", longint'($realtime));
    repeat (400) begin
      @(posedge clk_test);
      #6 scan_in[15:8] = 8'(random32());
      #24 scan_in[7:0] = 8'(random32());
      scan_in[19:16] = 4'(random32());
      #5;
      for (int l = 0; l < LINKS; l++)
        if (link_tx_data[l] !== 64'h0 || link_tx_k[l] !== 8'h0 || bb_rx_tvalid[l] !== 1'b0) begin
          if (!failed)
            fail($sformatf("link %0d: functional outputs not forced in shift: data %h k %h tvalid %b", l,
                           link_tx_data[l], link_tx_k[l], bb_rx_tvalid[l]));
          failed = 1;
        end
    end
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    test_clock_on = 1'b0;
    #100;
    scan_en = 1'b0;
    #100;
  endtask

  // the receive state machine: a bad word 0 in VERIFY, three in SYNC, then four
  task automatic run_sync();
    table_t tables [LINKS];
    int restarts [8];
    longint beats;
    deadline = 300us;
    lk[0].delay = 20;
    lk[1].delay = 20;
    lk[2].delay = 700;
    lk[3].delay = 5000;
    tables[0] = design_point();
    tables[1] = empty_table();
    tables[2] = rates_table_b();
    tables[3] = empty_table();
    use_round_robin(0, 8);
    lk[0].delay_check = 1;
    lk[2].source_mode = SOURCE_PACED;
    lk[2].start_on_switch = 1;
    for (int c = 0; c < 8; c++) lk[2].send[c] = 1;
    sink_mode[2] = SINK_RANDOM;
    sink_percent[2] = 80;
    power_on_reset();
    check_identity();
    require_design_point();

    // link 1 sees one bad word 0 in VERIFY and hunts again from the next X = 0
    corrupt_word0[1] = 1;
    for (int l = 0; l < 3; l += 2) begin
      program_link(l, tables[l], tables[l]);
      commit_link(l);
    end
    timer_wrap();
    wait_n0();
    wait_frames(2);
    reg_expect(link_reg(1, REG_COMMIT), 32'h0, 32'h10);
    reg_expect(link_reg(0, REG_COMMIT), 32'h10, 32'h10);

    // round-trip delays from the frame n = 0 before the next TIMER load
    wait_until(lk[0].n0_cycle + lk[3].delay + 64);
    check_rtd(2, lk[2].delay);
    check_rtd(3, lk[3].delay);

    // three bad frames keep sync but are not stored, so receive restarts at n = 0
    for (int c = 0; c < 8; c++) restarts[c] = lk[0].rx_restarts[c];
    corrupt_word0[0] = 3;
    corrupt_word0[2] = 3;
    wait_frames(8);
    for (int l = 0; l < 3; l += 2) begin
      reg_expect(link_reg(l, REG_COMMIT), 32'h10, 32'h10);
      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), 32'h0);
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
    end
    timer_wrap();
    wait_n0();
    wait_frames(12);
    for (int c = 0; c < 8; c++)
      if (lk[0].rx_restarts[c] != restarts[c] + 1)
        fail($sformatf("link 0: carrier %0d restarted %0d times after three bad frames", c,
                       lk[0].rx_restarts[c] - restarts[c]));

    // four bad frames lose sync and stop the output
    corrupt_word0[0] = 4;
    wait_frames(6);
    beats = lk[0].rx_beats;
    wait_frames(8);
    if (lk[0].rx_beats != beats) fail("link 0: RX beats after loss of sync");
    reg_expect(link_reg(0, REG_COMMIT), 32'h0, 32'h10);
    reg_expect(link_reg(0, REG_RX_SYNC_LOSS), 32'h1);
    reg_expect(link_reg(2, REG_RX_SYNC_LOSS), 32'h0);
    check_rtd(2, lk[2].delay);
    check_received(2, 4);
    check_counters(2, 0);
    wait_sync(4'b0010, 4000);
  endtask

  // random legal tables, at most the given samples a frame

  function automatic table_t random_table(int max_samples);
    int nums [14] = '{1, 1, 2, 3, 6, 8, 7, 5, 9, 325, 8, 1, 75, 17};
    int dens [14] = '{2, 1, 1, 1, 1, 1, 2, 2, 2, 4608, 25, 3, 64, 9};
    table_t t = empty_table();
    int next_free = random_below(64);
    int reads = 0;
    int samples = 0;
    for (int c = 0; c < carriers && c < 8; c++) begin
      int r = random_below(14);
      int scale = random_below(4) == 0 ? 115200 / dens[r] : 1;
      entry_t e = make_entry(8 + random_below(9), next_free + random_below(48), nums[r] * scale, dens[r] * scale);
      if (random_below(8) == 0 || container_end(e) > PAYLOAD_BITS || reads + read_count(e) > MAX_READS
          || samples + slot_count(e) > max_samples)
        continue;
      t[c] = e;
      next_free = container_end(e);
      reads += read_count(e);
      samples += slot_count(e);
    end
    return t;
  endfunction

  task automatic run_random();
    int delays [LINKS] = '{11, 170, 47, 2600};
    int ready [LINKS] = '{95, 80, 70, 90};
    table_t first [LINKS];
    table_t second [LINKS];
    deadline = 400us;
    power_on_reset();
    check_identity();
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      lk[l].source_mode = SOURCE_PACED;
      lk[l].start_on_switch = 1;
      lk[l].restart_every = 151;
      lk[l].idle_percent = 25;
      for (int c = 0; c < TDEST_RANGE; c++) lk[l].send[c] = c < carriers;
      sink_mode[l] = SINK_RANDOM;
      sink_percent[l] = ready[l];
      first[l] = random_table(ready[l] * 2 * WORD0_PERIOD / 140);
      second[l] = random_table(ready[l] * 2 * WORD0_PERIOD / 140);
      if (table_rule(first[l], carriers) != RULE_OK || table_rule(second[l], carriers) != RULE_OK)
        fail("bench drew an illegal table");
    end
    start_traffic(4'b1111, first, first);
    wait_switched(4'b1111, 2 * lk[3].delay + 1000);
    for (int l = 0; l < LINKS; l++) program_link(l, second[l], second[l]);
    wait_until(lk[0].n0_cycle + lk[3].delay + 64);
    for (int l = 0; l < LINKS; l++) commit_link(l);
    timer_wrap();
    wait_n0();
    wait_until(lk[0].n0_cycle + lk[3].delay + 40 * WORD0_PERIOD);
    for (int l = 0; l < LINKS; l++) lk[l].restart_every = 0;
    wait_frames(12);
    for (int l = 0; l < LINKS; l++) begin
      if (!lk[l].all_locked()) fail($sformatf("link %0d: a carrier never sent a sample", l));
      check_underruns(l);
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
      reg_expect(link_reg(l, REG_COMMIT), 32'h10);
    end
  endtask

  // corner cases

  // eight containers of 512/64 samples a frame fill the receive port, and every
  // second one starts 48 bits into the word after the last read of the one before
  function automatic table_t full_port_table();
    table_t t = empty_table();
    for (int c = 0; c < 8; c += 2) begin
      t[c] = make_entry(8, 512 * (c / 2), 512, 64);
      t[c + 1] = make_entry(8, 512 * (c / 2) + 176, 512, 64);
    end
    return t;
  endfunction

  // five 16-bit samples a frame, 48 bits into a word, so that the three-sample
  // action of a frame without residue ends two words after the pair before it
  function automatic table_t odd_wide_table();
    table_t t = empty_table();
    for (int c = 0; c < 8; c++) t[c] = make_entry(16, 192 * c + 48, 5, 1);
    return t;
  endfunction

  // requests while the core is in reset are refused and leave nothing behind,
  // the last one made just as the reset ends
  task automatic requests_in_core_reset();
    logic [31:0] value;
    logic err;
    logic late_err;
    ack_watch = 1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    for (int l = 1; l < 3; l++) begin
      reg_access(1'b1, link_reg(l, REG_MGMT_TX), 32'h5E00_0000 + l, value, err);
      if (err !== 1'b1) fail($sformatf("write during core reset answered reg_err %b", err));
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    lk[3].mgmt_now = 32'h5E00_0003;
    reg_access(1'b1, link_reg(3, REG_MGMT_TX), 32'h5E00_0003, value, late_err);
    if (late_err === 1'b1) lk[3].mgmt_now = 32'h0;
    repeat (40) @(posedge clk_reg);
    reg_expect(link_reg(1, REG_MGMT_TX), 32'h0);
    reg_expect(link_reg(2, REG_MGMT_TX), 32'h0);
    reg_expect(link_reg(3, REG_MGMT_TX), lk[3].mgmt_now);
  endtask

  // a restart that clears a ring while the scheduler reads it holds that carrier
  // alone, so beats for other carriers right behind it must flow at once
  task automatic restarts_at_reads(table_t t);
    // the first look of a frame, the scheduler's lead of 15 cycles ahead of the next strobe
    int look = WORD0_PERIOD - L_TX - 1 - 15;
    for (int l = 0; l < LINKS; l++) begin
      lk[l].source_mode = SOURCE_OFF;
      lk[l].set_strict(0);
    end
    wait_cycles(4);

    // restart swept around the scheduler's look at each ring
    for (int a = 0; a < 8; a++) begin
      for (int offset = look - 5; offset <= look + 3; offset++) begin
        int order [5] = '{a, a ^ 2, a ^ 1, a ^ 3, a ^ 2};
        bit held [LINKS] = '{0, 0, 0, 0};
        wait_frames(1);
        wait_until(lk[0].frame_cycle + offset);
        #1;
        foreach (order[i]) begin
          for (int l = 0; l < LINKS; l++) begin
            lk[l].beat_valid = 1;
            lk[l].beat_dest = 4'(order[i]);
            lk[l].beat_data = {random_sample(), random_sample()};
            lk[l].beat_user = i == 0;
          end
          @(posedge clk_core);
          #1;
          for (int l = 0; l < LINKS; l++)
            if (i > 0 && lk[l].beat_valid && !held[l]) begin
              fail($sformatf("link %0d: beat for carrier %0d waited after carrier %0d restarted %0d cycles after word 0",
                             l, order[i], a, offset));
              held[l] = 1;
            end
          while (lk[0].beat_valid || lk[1].beat_valid || lk[2].beat_valid || lk[3].beat_valid) begin
            @(posedge clk_core);
            #1;
          end
        end
      end
      look += read_count(t[a]);
    end
  endtask

  // every clock stopped low around each change of test_mode and scan_en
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

  // shift entered and left with the test clock stopped, so no group sees an edge
  task automatic shift_without_pulses();
    wait_frames(1);
    stop_clocks();
    test_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
    scan_en = 1'b0;
    #100;
    test_mode = 1'b0;
    start_clocks();
  endtask

  // a group whose scan_out moves in shift has stitched chains, and without them
  // every register runs its own logic at each pulse of its group's test clock
  task automatic shift_pulses(int pulses, output logic [4:0] moved);
    logic [19:0] start_out;
    stop_clocks();
    test_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
    start_out = scan_out;
    moved = '0;
    test_clock_on = 1'b1;
    repeat (pulses) begin
      @(posedge clk_test);
      #6 scan_in[15:8] = 8'(random32());
      #24 scan_in[7:0] = 8'(random32());
      scan_in[19:16] = 4'(random32());
      #5;
      for (int g = 0; g < 5; g++)
        if (scan_out[4*g +: 4] !== start_out[4*g +: 4]) moved[g] = 1'b1;
    end
    test_clock_on = 1'b0;
    #100;
    scan_en = 1'b0;
    #100;
  endtask

  task automatic run_corners();
    int delays [LINKS] = '{6, 9, 12, 15};
    table_t full [LINKS];
    table_t odd [LINKS];
    table_t empty [LINKS];
    longint beats [LINKS];
    logic [4:0] moved;
    logic [31:0] value;
    deadline = 800us;
    for (int l = 0; l < LINKS; l++) begin
      lk[l].delay = delays[l];
      full[l] = full_port_table();
      odd[l] = odd_wide_table();
      empty[l] = empty_table();
      if (table_rule(full[l], 8) != RULE_OK || table_rule(odd[l], 8) != RULE_OK)
        fail("bench table is illegal");
    end
    power_on_reset();
    check_identity();
    require_design_point();
    requests_in_core_reset();

    // full receive port
    for (int l = 0; l < LINKS; l++) begin
      use_round_robin(l, 8);
      set_mgmt(l, 32'h7C00_0000 + l);
    end
    start_traffic(4'b1111, full, full);
    wait_sync(4'b1111, 12000);
    strict_when_locked(4'b1111, 8);
    wait_frames(8);
    for (int l = 0; l < LINKS; l++) beats[l] = lk[l].rx_beats;
    wait_frames(16);
    for (int l = 0; l < LINKS; l++) begin
      if (lk[l].rx_beats - beats[l] < 16 * WORD0_PERIOD - 2)
        fail($sformatf("link %0d: %0d RX beats in 16 frames of a full port", l, lk[l].rx_beats - beats[l]));
      check_counters(l, 0);
      check_received(l, 64);
    end

    // the clock muxes switch with both inputs low
    shift_without_pulses();
    wait_frames(6);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(link_reg(l, REG_COMMIT), 32'h10);
      check_counters(l, 0);
    end

    // odd counts of wide samples
    start_traffic(4'b1111, odd, odd);
    strict_when_locked(4'b1111, 8);
    wait_frames(24);
    for (int l = 0; l < LINKS; l++) begin
      check_counters(l, 0);
      check_received(l, 32);
    end

    restarts_at_reads(odd[0]);

    // shift from sync with empty tables, after which the timer is SHIFT_PULSES / 32
    // frames on and every link has lost sync on its forced-low inputs, unless the
    // chains are stitched and the state is the shifted data, which is then reset
    for (int l = 0; l < LINKS; l++) set_mgmt(l, 32'h0);
    start_traffic(4'b1111, empty, empty);
    wait_frames(2);
    for (int l = 0; l < LINKS; l++) reg_expect(link_reg(l, REG_COMMIT), 32'h10);
    wait_frames(1);
    shift_pulses(SHIFT_PULSES, moved);
    if (moved == '0) begin
      for (int l = 0; l < LINKS; l++)
        repeat (SHIFT_PULSES / WORD0_PERIOD) lk[l].frame = next_frame(lk[l].frame);
      test_mode = 1'b0;
      start_clocks();
      wait_frames(2);
      for (int l = 0; l < LINKS; l++) begin
        reg_read(link_reg(l, REG_COMMIT), value);
        if (value[4] !== 1'b0) fail($sformatf("link %0d: still in sync after %0d shift pulses", l, SHIFT_PULSES));
      end
      check_timer_read();
    end else begin
      note($sformatf("scan_out moved in shift for groups %b (top, links 3 to 0)", moved));
      if (moved[3:0] != 4'b0000 && moved[3:0] != 4'b1111)
        fail($sformatf("scan_out of links %b never moved in %0d shift pulses", ~moved[3:0], SHIFT_PULSES));
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      #100;
      test_mode = 1'b0;
      start_clocks();
      repeat (RESET_CORE_CYCLES + 5) @(negedge clk_core);
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      check_identity();
      wait_frames(4);
    end
  endtask

  // watchdog

  initial begin
    deadline = 500us;
    forever begin
      #10us;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    for (int l = 0; l < LINKS; l++)
      if (lk[l].frames > 0 || lk[l].beats_accepted > 0)
        note($sformatf("link %0d: %0d frames, %0d empty containers, %0d TX beats, %0d RX beats, TX waits %0d cycles, longest %0d",
                       l, lk[l].frames, lk[l].underruns, lk[l].beats_accepted, lk[l].rx_beats, lk[l].stall_cycles,
                       lk[l].stall_worst));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // main

  initial begin
    int model_errors;
    test_name = "workload";
    seed = 1;
    carriers = 8;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_errors=%d", printed_errors));
    trace_registers = $test$plusargs("trace_registers");
    ack_watch = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    seed_random(seed);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_req_cycle = 0;
    reg_ack_cycle = 0;
    core_release_cycle = 0;
    for (int l = 0; l < LINKS; l++) begin
      lk[l] = new(l);
      bb_tx_tvalid[l] = 1'b0;
      bb_tx_tdata[l] = '0;
      bb_tx_tdest[l] = '0;
      bb_tx_tuser[l] = 1'b0;
      bb_rx_tready[l] = 1'b1;
      link_rx_data[l] = '0;
      link_rx_k[l] = '0;
    end
    model_errors = self_test();
    if (model_errors != 0) fail($sformatf("model self-test: %0d errors", model_errors));
    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload":     run_workload();
      "rates":        run_rates();
      "fifo":         run_fifo();
      "switch":       run_switch();
      "inflight":     run_inflight();
      "backpressure": run_backpressure();
      "commit":       run_commit();
      "resets":       run_resets();
      "shift":        run_shift();
      "sync":         run_sync();
      "random":       run_random();
      "corners":      run_corners();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
