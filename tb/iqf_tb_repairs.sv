`timescale 1ns / 1ps

// Five runs beside the locked bench, chosen with +test=.
//
// sync_loss_commit follows the specification's Table commit and Sync state machine. Link 0 commits
// new tables in sync with a 3,000-cycle loop, and its fiber is cut 40 cycles after the transmit
// switch, with bb_rx0 held so that the store is full of old frames. The commit must finish within
// five basic frames of the cut, the link's tables must then take writes, and no frame sent with the
// old table may come out of bb_rx0 with the new layout. With the fiber back and a new n = 0, the
// new table must carry the samples. Then every link commits again and is cut at a hyperframe, so
// that its transmit switch finds it out of sync with nothing stored. The far end comes back numbering
// each word 0 as the hyperframe that was cut, and no beat may come out before the next n = 0.
//
// zero_num_carrier follows the specification's Ingress and Configuration rules. Carrier 0 is
// enabled with num = 0 and carrier 1 runs at two samples a frame, and the port is offered a beat in
// every cycle, three in four for carrier 0. The port must never wait longer than the bound for a
// full ring, carrier 1 must stay primed with no underrun counted, and its samples must come back
// intact. Commits on link 2 check that such a container ends at its pos.
//
// full_ring_bursts follows the specification's Ingress. Every link is offered a beat in every cycle,
// in blocks of consecutive beats for one carrier, more than its table takes, so that its rings fill
// and the beats of a block wait behind their own carrier's full ring. Every container must carry the
// samples that the port took, in order; none may go empty once every carrier is primed; the port
// must wait inside a block on every link and never longer than the bound for a full ring; and the
// samples must come back intact at bb_rx.
//
// reset_answer follows the specification's Resets and Register handshake. rst_core_n is asserted at
// a sweep of times through a read of ID, a TX table write and a COMMIT. An access acknowledged
// after the reset asserted must end with reg_err and zero data, one acknowledged before keeps its
// answer, and the first accesses after the release are served as the specification says. Last, a
// TX table write is held through both resets, which end at a sweep of offsets, and its answer must
// match what the register then holds.
//
// shift_assertions follows the specification's Modes and Test protocol. From full traffic on every
// link the chains shift for three flushes, capture for one basic frame and shift again, all without
// a reset. A reset then brings back traffic. The run fails on any assertion of the design, through
// the simulator's exit status.

module iqf_tb_repairs;

  import iqf_model_pkg::*;
  import iqf_tb_pkg::*;

  localparam int LINKS = 4;
  localparam int LOOP_DEPTH = 4096;
  localparam int REG_TIMEOUT = 400;
  localparam int RESET_CORE_CYCLES = 25;
  localparam int RESET_REG_CYCLES = 10;
  localparam real RELEASE_SEEN_NS = 4 * 20.0;
  localparam int SYNC_LOSS_FRAMES = 4;
  localparam int CUT_AFTER_SWITCH = 40;
  localparam int STALL_LIMIT = 48;
  localparam int SHIFT_PULSES = 3 * 96 * 32;
  localparam int UNLOAD_PULSES = 96 * 32;
  localparam int CAPTURE_CYCLES = 32;
  localparam real READ_STEP_NS = 2.5;
  localparam real WRITE_STEP_NS = 5.0;
  localparam real SWEEP_END_NS = 200.0;

  localparam logic [31:0] ID_VALUE = 32'h4951_4601;
  localparam int REG_ID = 12'h000;
  localparam int REG_TIMER = 12'h001;
  localparam int REG_CARRIERS = 12'h002;
  localparam int REG_COMMIT = 8'h80;
  localparam int REG_TX_UNDERRUN = 8'h82;
  localparam int REG_RX_DROP = 8'h83;
  localparam int REG_RX_SYNC_LOSS = 8'h84;
  localparam int REG_RX_TABLE = 8'h40;

  typedef entry_t table_t [TDEST_RANGE];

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
  bit          test_clock_on;
  realtime     deadline = 500us;
  int          carriers;
  link_bench   lk [LINKS];

  longint cycle = 0;
  longint edge_index = -1;
  bit     core_in_reset = 1'b1;
  int     reset_cycles = 0;
  bit     models_on = 1'b1;
  event   word0_event;

  logic [72:0] loop_line [LINKS][LOOP_DEPTH];
  bit          loop_on [LINKS];
  longint      cut_at [LINKS];
  bit          cut_at_hyperframe [LINKS];
  frame_t      cut_frame [LINKS];
  bit          renumber [LINKS];
  logic [63:0] rx_data_next [LINKS];
  logic [7:0]  rx_k_next [LINKS];
  bit          pattern_on [LINKS];
  longint      pattern_beats [LINKS];
  int          block_beats [LINKS];
  int          block_carriers [LINKS];
  int          last_dest [LINKS];
  longint      block_waits [LINKS];
  bit          sink_hold [LINKS];
  bit          rx_ready [LINKS];
  logic        rx_held [LINKS];
  logic [63:0] rx_held_data [LINKS];
  logic [3:0]  rx_held_dest [LINKS];
  logic        rx_held_user [LINKS];

  longint reg_req_cycle;
  longint reg_ack_cycle;
  realtime reg_req_time;
  realtime core_release_time;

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

  always @(posedge clk_core) begin
    longint t;
    t = cycle;
    cycle++;
    now_cycle = t;
    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset && models_on)
        for (int l = 0; l < LINKS; l++) lk[l].core_reset();
      core_in_reset = 1'b1;
      reset_cycles++;
      edge_index = -1;
    end else begin
      core_in_reset = 1'b0;
      reset_cycles = 0;
      edge_index++;
    end
    if (models_on) begin
      for (int l = 0; l < LINKS; l++) link_cycle(l, t);
      if (lk[0].frame_cycle == t) ->word0_event;
    end
  end

  function automatic void link_cycle(int l, longint t);
    logic [63:0] tx_data;
    logic [7:0]  tx_k;
    longint      e;
    longint      source_cycle;
    bit          is_word0;
    logic [72:0] word;
    longint      accepted;
    tx_data = link_tx_data[l];
    tx_k = link_tx_k[l];
    e = edge_index - 1;
    source_cycle = t + 1 - lk[l].delay;
    is_word0 = !core_in_reset && e >= FIRST_WORD0_EDGE && (e - FIRST_WORD0_EDGE) % WORD0_PERIOD == 0;

    // transmitter
    if (!core_in_reset && e >= 0) lk[l].tx_word(t, e, tx_data, tx_k);

    // loop, held at zero from cut_at on
    if (t == cut_at[l]) loop_on[l] = 1'b0;
    loop_line[l][t % LOOP_DEPTH] = {is_word0, tx_k, tx_data};
    word = '0;
    if (loop_on[l] && lk[l].delay >= 1 && source_cycle >= 0) word = loop_line[l][source_cycle % LOOP_DEPTH];

    // cut at the first word 0 of a hyperframe, which leaves frame X = 255 the last one stored
    if (cut_at_hyperframe[l] && word[72] && word[71:64] == 8'h01) begin
      cut_frame[l] = frame_from_word0(word[63:0]);
      cut_at_hyperframe[l] = 1'b0;
      loop_on[l] = 1'b0;
      word = '0;
    end

    // every word 0 numbered as the hyperframe that was cut
    if (renumber[l] && word[72]) begin
      word[23:16] = cut_frame[l].hfn;
      word[37:36] = cut_frame[l].cyc;
    end
    {rx_k_next[l], rx_data_next[l]} = word[71:0];

    // ports stay quiet in reset
    if (core_in_reset) begin
      if (reset_cycles >= 2 && bb_tx_tready[l] !== 1'b0)
        fail($sformatf("link %0d: bb_tx_tready is %b in core reset", l, bb_tx_tready[l]));
      if (reset_cycles >= 2 && bb_rx_tvalid[l] !== 1'b0)
        fail($sformatf("link %0d: bb_rx_tvalid is %b in core reset", l, bb_rx_tvalid[l]));
      rx_held[l] = 1'b0;
      return;
    end

    // source, and the fixed pattern of beats where it is on
    if (bb_tx_tvalid[l] === 1'b1 && $isunknown(bb_tx_tready[l]))
      fail($sformatf("link %0d: bb_tx_tready is unknown", l));
    // a wait that starts on a beat for the carrier of the beat taken before it
    if (lk[l].beat_valid && bb_tx_tready[l] === 1'b0 && lk[l].stall == 0 && int'(lk[l].beat_dest) == last_dest[l])
      block_waits[l]++;
    accepted = lk[l].beats_accepted;
    lk[l].source_cycle(t, bb_tx_tready[l]);
    if (lk[l].beats_accepted != accepted) last_dest[l] = int'(lk[l].beat_dest);
    if (pattern_on[l] && !lk[l].beat_valid) begin
      lk[l].beat_valid = 1;
      if (block_beats[l] > 0)
        lk[l].beat_dest = 4'((pattern_beats[l] / block_beats[l]) % block_carriers[l]);
      else
        lk[l].beat_dest = (pattern_beats[l] % 4 == 3) ? 4'd1 : 4'd0;
      lk[l].beat_data = {random_sample(), random_sample()};
      lk[l].beat_user = 0;
      pattern_beats[l]++;
    end

    // sink, ready unless held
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
  endfunction

  always @(negedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      if (models_on && lk[l] != null) begin
        bb_tx_tvalid[l] = lk[l].beat_valid;
        bb_tx_tdata[l] = lk[l].beat_data;
        bb_tx_tdest[l] = lk[l].beat_dest;
        bb_tx_tuser[l] = lk[l].beat_user;
      end
      link_rx_data[l] = rx_data_next[l];
      link_rx_k[l] = rx_k_next[l];
      rx_ready[l] = !sink_hold[l];
      bb_rx_tready[l] = rx_ready[l];
    end
  end

  // register port

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waited;
    waited = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req_cycle = cycle;
    reg_req_time = $realtime;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) break;
      if (++waited == REG_TIMEOUT) break;
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_ack_cycle = cycle;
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

  // waits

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
    table_t t;
    t = empty_table();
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

  task automatic commit_link(int l);
    reg_write(link_reg(l, REG_COMMIT), 32'h1);
    lk[l].commit(reg_ack_cycle);
  endtask

  task automatic load_timer(frame_t value);
    for (int l = 0; l < LINKS; l++) lk[l].expect_load(value);
    reg_write(REG_TIMER, timer_register(value));
    for (int l = 0; l < LINKS; l++) lk[l].load_ack_cycle = reg_ack_cycle;
  endtask

  // the next X = 0 becomes n = 0, with X kept continuous so that sync is undisturbed
  task automatic timer_wrap(int first_x = 1);
    frame_t f;
    do @(word0_event); while (lk[0].frame.x < first_x || lk[0].frame.x > 250);
    f = lk[0].frame;
    load_timer(make_frame(f.x + 1, HYPERFRAMES_PER_RADIO_FRAME - 1, f.bfn, RADIO_FRAMES_PER_CYCLE - 1));
  endtask

  task automatic wait_sync(int mask, int timeout_cycles, bit wanted = 1'b1);
    longint limit;
    limit = cycle + timeout_cycles;
    for (int l = 0; l < LINKS; l++) begin
      logic [31:0] status;
      if (!mask[l]) continue;
      do begin
        reg_read(link_reg(l, REG_COMMIT), status);
      end while (status[4] !== wanted && cycle < limit);
      if (status[4] !== wanted)
        fail($sformatf("link %0d %s hyperframe sync after %0d cycles", l, wanted ? "not in" : "still in",
                       timeout_cycles));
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
    int waited;
    waited = 0;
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

  // the register counts empty containers when they are scheduled, ahead of the link
  task automatic check_underruns(int l);
    logic [31:0] value;
    int seen;
    seen = -1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      seen = lk[l].underruns;
      reg_read(link_reg(l, REG_TX_UNDERRUN), value);
      if (value[15:0] == 16'(seen) && lk[l].underruns == seen) return;
      wait_frames(2);
    end
    fail($sformatf("link %0d: TX_UNDERRUN reads %0d, %0d containers went empty", l, value[15:0], seen));
  endtask

  task automatic check_received(int l, int minimum);
    for (int c = 0; c < carriers; c++)
      if (lk[l].rx_table[c].enable && lk[l].rx_samples[c] < minimum)
        fail($sformatf("link %0d: carrier %0d delivered %0d samples at bb_rx, fewer than %0d", l, c,
                       lk[l].rx_samples[c], minimum));
  endtask

  // sync loss after the transmit switch

  // the scheduler's lead L, from the table of lead and depth
  function automatic int scheduler_lead(int count);
    case (count)
      6:       return 10;
      7:       return 12;
      12:      return 16;
      default: return 15;
    endcase
  endfunction

  // the design point's carriers with narrower samples at other bits, so that a slot unpacked with
  // the wrong table gives other samples
  function automatic table_t moved_table();
    table_t t;
    t = empty_table();
    for (int c = 0; c < 8; c++) t[c] = make_entry(12, 210 * c + 7, 8, 1);
    return t;
  endfunction

  task automatic run_sync_loss_commit();
    table_t old_table;
    table_t new_table;
    longint switched;
    longint cut;
    longint settled;
    longint beats;
    longint delivered [TDEST_RANGE];
    int armed_reads;
    int late_reads;
    longint finished;
    logic [31:0] value;
    old_table = design_point();
    new_table = moved_table();
    armed_reads = 0;
    late_reads = 0;
    finished = -1;
    deadline = 1600us;
    lk[0].delay = 3000;
    use_round_robin(0, 8);
    if (table_rule(new_table, 8) != RULE_OK) fail("bench table is illegal");
    power_on_reset();
    check_identity();
    require_design_point();

    // first commit while the link hunts, so receive switches with transmit
    program_link(0, old_table, old_table);
    commit_link(0);
    timer_wrap();
    wait_n0();
    wait_frames(2);
    expect_pending(0, 3'b000);

    // old table in sync and delivering
    wait_sync(4'b0001, 3 * CYCLES_PER_HYPERFRAME);
    strict_when_locked(4'b0001, 16);
    wait_until(lk[0].n0_cycle + lk[0].delay + 16 * WORD0_PERIOD);
    check_received(0, 32);

    // The new tables switch at the next n = 0 with the link in sync. The timer is loaded 55 frames
    // before it, so that the frames in the loop at the cut follow each other and the unpacker still
    // takes them.
    program_link(0, new_table, new_table);
    commit_link(0);
    expect_pending(0, 3'b111);
    timer_wrap(200);

    // bb_rx0 held from ten frames before the switch, so that the store is full of old frames at the loss
    do @(word0_event); while (lk[0].frame.x != 8'(FRAMES_PER_HYPERFRAME - 10));
    sink_hold[0] = 1'b1;
    wait_n0();
    switched = lk[0].n0_cycle - L_TX - scheduler_lead(carriers) - 1;
    cut = switched + CUT_AFTER_SWITCH;
    cut_at[0] = cut;

    // Four bad frames in a row lose sync, and the cut can fall just after a word 0, so the commit
    // must have finished five frames after the cut. Before the third frame receive is still armed.
    settled = cut + (SYNC_LOSS_FRAMES + 1) * WORD0_PERIOD;
    note($sformatf("link 0: transmit switch at cycle %0d, fiber cut at %0d", switched, cut));
    while (late_reads < 3) begin
      reg_read(link_reg(0, REG_COMMIT), value);
      if (finished < 0 && value[2:0] === 3'b000) finished = reg_req_cycle;
      if (reg_ack_cycle < cut + (SYNC_LOSS_FRAMES - 1) * WORD0_PERIOD) begin
        armed_reads++;
        if (value[4:0] !== 5'b10101)
          fail($sformatf("link 0: COMMIT reads %h %0d cycles after the transmit switch, in sync with receive pending",
                         value, reg_ack_cycle - switched));
      end else if (reg_req_cycle >= settled) begin
        late_reads++;
        if (value[4:0] !== 5'b00000)
          fail($sformatf("link 0: COMMIT reads %h %0d cycles after the fiber cut, the commit should have finished at the loss of sync",
                         value, reg_req_cycle - cut));
      end else if (value[1] !== 1'b0 || (value[2:0] !== 3'b101 && value[2:0] !== 3'b000)) begin
        fail($sformatf("link 0: COMMIT reads %h while sync is being lost", value));
      end
    end
    if (armed_reads == 0) fail("link 0: no COMMIT read between the transmit switch and the loss of sync");
    if (finished >= 0)
      note($sformatf("link 0: commit seen finished by a read raised %0d cycles after the cut", finished - cut));
    reg_expect(link_reg(0, REG_RX_SYNC_LOSS), 32'h1);

    // The old frames in the store may come out under the old table or not at all. A sample unpacked
    // under other entries fails the receiver's checks.
    beats = lk[0].rx_beats;
    sink_hold[0] = 1'b0;

    // the link's tables take writes again
    reg_write(entry_reg(0, 0, 0, 1), 32'h4);
    reg_expect(entry_reg(0, 0, 0, 1), 32'h4);
    reg_write(entry_reg(0, 1, 0, 1), 32'h4);
    reg_write(entry_reg(0, 0, 0, 1), num_register(new_table[0]));
    reg_write(entry_reg(0, 1, 0, 1), num_register(new_table[0]));

    // then nothing comes out
    wait_until(settled + 16 * WORD0_PERIOD);
    note($sformatf("link 0: %0d RX beats from the frames stored before the loss", lk[0].rx_beats - beats));
    beats = lk[0].rx_beats;
    wait_frames(16);
    if (lk[0].rx_beats != beats) fail($sformatf("link 0: %0d RX beats with the fiber cut", lk[0].rx_beats - beats));

    // fiber back, and the new table carries from the next n = 0
    loop_on[0] = 1'b1;
    cut_at[0] = -1;
    wait_sync(4'b0001, 3 * CYCLES_PER_HYPERFRAME);
    timer_wrap();
    wait_n0();
    wait_until(lk[0].n0_cycle + lk[0].delay + 8 * WORD0_PERIOD);
    strict_when_locked(4'b0001, 8);
    for (int c = 0; c < TDEST_RANGE; c++) delivered[c] = lk[0].rx_samples[c];
    wait_frames(16);
    for (int c = 0; c < 8; c++)
      if (lk[0].rx_samples[c] < delivered[c] + 15 * 8)
        fail($sformatf("link 0: carrier %0d delivered %0d samples of the new table in 16 frames", c,
                       lk[0].rx_samples[c] - delivered[c]));
    reg_expect(link_reg(0, REG_COMMIT), 32'h10);
    reg_expect(link_reg(0, REG_RX_SYNC_LOSS), 32'h1);
    check_underruns(0);

    switch_out_of_sync();
  endtask

  // transmit switch on every link while it is out of sync, with nothing stored

  task automatic switch_out_of_sync();
    int link_delays [LINKS];
    table_t first_table;
    table_t next_table [LINKS];
    longint beats [LINKS];
    longint delivered [LINKS][TDEST_RANGE];
    link_delays = '{3000, 120, 184, 248};
    first_table = design_point();
    next_table[0] = design_point();
    for (int l = 1; l < LINKS; l++) next_table[l] = moved_table();

    // links 1 to 3 join on the design point, link 0 keeps the moved table
    for (int l = 1; l < LINKS; l++) begin
      lk[l].delay = link_delays[l];
      use_round_robin(l, 8);
      program_link(l, first_table, first_table);
      commit_link(l);
    end
    timer_wrap();
    wait_n0();
    wait_sync(4'b1110, 3 * CYCLES_PER_HYPERFRAME);
    strict_when_locked(4'b1110, 16);
    wait_until(lk[0].n0_cycle + lk[0].delay + 16 * WORD0_PERIOD);
    for (int l = 0; l < LINKS; l++) check_received(l, 32);

    // commit on every link, then every fiber cut at its next hyperframe
    for (int l = 0; l < LINKS; l++) begin
      program_link(l, next_table[l], next_table[l]);
      commit_link(l);
      expect_pending(l, 3'b111);
      cut_at_hyperframe[l] = 1'b1;
    end
    wait_sync(4'b1111, 2 * CYCLES_PER_HYPERFRAME, 1'b0);
    for (int l = 0; l < LINKS; l++) begin
      note($sformatf("link %0d: cut before frame (x %0d, hfn %0d, cyc %0d)", l, cut_frame[l].x, cut_frame[l].hfn,
                     cut_frame[l].cyc));
      if (cut_frame[l].x != 0 || cycle_index(cut_frame[l]) == 0)
        fail($sformatf("link %0d: fiber cut at frame n = %0d", l, cycle_index(cut_frame[l])));
    end

    // the store has drained, so the switch out of sync finds the unpacker running
    timer_wrap();
    wait_n0();
    wait_frames(2);
    for (int l = 0; l < LINKS; l++) begin
      expect_pending(l, 3'b000);
      beats[l] = lk[l].rx_beats;
    end

    // The far end comes back with every word 0 numbered as the hyperframe that was cut, so the first
    // frame stored in sync follows the last one stored before. It must still be dropped, because the
    // switch made the unpacker wait for n = 0.
    for (int l = 0; l < LINKS; l++) begin
      renumber[l] = 1'b1;
      loop_on[l] = 1'b1;
    end
    wait_sync(4'b1111, 3 * CYCLES_PER_HYPERFRAME);
    wait_frames(32);
    for (int l = 0; l < LINKS; l++) begin
      if (lk[l].rx_beats != beats[l])
        fail($sformatf("link %0d: %0d RX beats after a switch out of sync, with no frame n = 0 stored since",
                       l, lk[l].rx_beats - beats[l]));
      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), l == 0 ? 32'h2 : 32'h1);
      reg_expect(link_reg(l, REG_COMMIT), 32'h10);
    end

    // true numbering again, and the new tables carry from the next n = 0
    for (int l = 0; l < LINKS; l++) renumber[l] = 1'b0;
    timer_wrap();
    wait_n0();
    wait_until(lk[0].n0_cycle + lk[0].delay + 8 * WORD0_PERIOD);
    strict_when_locked(4'b1111, 8);
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < TDEST_RANGE; c++) delivered[l][c] = lk[l].rx_samples[c];
    wait_frames(16);
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < 8; c++)
        if (lk[l].rx_samples[c] < delivered[l][c] + 15 * 8)
          fail($sformatf("link %0d: carrier %0d delivered %0d samples of the new table in 16 frames", l, c,
                         lk[l].rx_samples[c] - delivered[l][c]));
      check_underruns(l);
    end
  endtask

  // enabled carrier with num = 0

  function automatic table_t idle_carrier_table();
    table_t t;
    t = empty_table();
    t[0] = make_entry(16, 0, 0, 1);
    t[1] = make_entry(16, 0, 2, 1);
    return t;
  endfunction

  // a commit is refused exactly when the model finds a rule broken
  task automatic try_commit(int l, table_t tx, table_t rx, string what);
    logic [31:0] unused;
    logic err;
    bit refused;
    refused = table_rule(tx, carriers) != RULE_OK || table_rule(rx, carriers) != RULE_OK;
    program_link(l, tx, rx);
    reg_access(1'b1, link_reg(l, REG_COMMIT), 32'h1, unused, err);
    if (err !== refused)
      fail($sformatf("link %0d: commit of %s answered reg_err %b, expected %b", l, what, err, refused));
    if (err === 1'b0) lk[l].commit(reg_ack_cycle);
  endtask

  task automatic run_zero_num_carrier();
    table_t tx;
    table_t rx_alone;
    table_t probe;
    logic [31:0] counted_from [2];
    logic [31:0] counted_to [2];
    longint delivered [2];
    tx = idle_carrier_table();
    rx_alone = idle_carrier_table();
    deadline = 400us;
    rx_alone[0] = '0;
    lk[0].delay = 40;
    lk[1].delay = 56;
    power_on_reset();
    check_identity();

    // an empty container ends at its pos
    probe = empty_table();
    probe[0] = make_entry(16, 2000, 0, 1);
    try_commit(2, probe, empty_table(), "an empty container past bit 1920");
    probe[0].pos = 600;
    probe[1] = make_entry(16, 0, 2, 1);
    try_commit(2, probe, empty_table(), "a container before the end of an empty one");
    probe = empty_table();
    probe[0] = make_entry(16, 1920, 0, 1);
    try_commit(2, probe, probe, "an empty container at bit 1920");
    expect_pending(2, 3'b111);

    // link 0 receives carrier 1 alone, link 1 both entries
    try_commit(0, tx, rx_alone, "carrier 0 enabled with num 0");
    try_commit(1, tx, tx, "carrier 0 enabled with num 0 in both tables");
    for (int l = 0; l < 2; l++) expect_pending(l, 3'b111);
    timer_wrap();
    wait_n0();

    // a beat in every cycle, three in four for carrier 0
    for (int l = 0; l < 2; l++) begin
      lk[l].stall_limit = STALL_LIMIT;
      pattern_on[l] = 1'b1;
    end

    // carrier 1 primes and never goes empty again
    for (int l = 0; l < 2; l++) begin
      int waited;
      waited = 0;
      while (!lk[l].locked[1] && waited < 16) begin
        wait_frames(1);
        waited++;
      end
      if (!lk[l].locked[1]) fail($sformatf("link %0d: carrier 1 never sent a sample", l));
      lk[l].strict[1] = 1;
    end
    wait_frames(4);
    for (int l = 0; l < 2; l++) begin
      reg_read(link_reg(l, REG_TX_UNDERRUN), counted_from[l]);
      delivered[l] = lk[l].rx_samples[1];
    end
    wait_frames(48);
    for (int l = 0; l < 2; l++) begin
      reg_read(link_reg(l, REG_TX_UNDERRUN), counted_to[l]);
      if (counted_to[l][15:0] != counted_from[l][15:0])
        fail($sformatf("link %0d: TX_UNDERRUN went from %0d to %0d in 48 frames with carrier 1 fed", l,
                       counted_from[l][15:0], counted_to[l][15:0]));
      if (lk[l].rx_samples[1] < delivered[l] + 2 * 48 - 4)
        fail($sformatf("link %0d: carrier 1 delivered %0d samples at bb_rx in 48 frames", l,
                       lk[l].rx_samples[1] - delivered[l]));
      if (lk[l].rx_samples[0] != 0)
        fail($sformatf("link %0d: carrier 0 delivered %0d samples at bb_rx", l, lk[l].rx_samples[0]));
      if (lk[l].stall_worst >= STALL_LIMIT)
        fail($sformatf("link %0d: TX port held a beat for %0d cycles at worst", l, lk[l].stall_worst));
      note($sformatf("link %0d: %0d pattern beats, TX port waited %0d cycles at worst", l, pattern_beats[l],
                     lk[l].stall_worst));
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
    end
    expect_pending(2, 3'b000);
  endtask

  // blocks of beats for one carrier into full rings

  // each link's table and the length of its blocks, over the carriers it enables
  function automatic table_t burst_table(int l);
    table_t t;
    t = empty_table();
    case (l)
      0: for (int c = 0; c < 8; c++) t[c] = make_entry(15, 180 * c, 6, 1);
      1: for (int c = 0; c < 8; c++) t[c] = make_entry(13, 180 * c + 5, 5, 1);
      2: begin
        t[0] = make_entry(16, 0, 8, 1);
        t[1] = make_entry(16, 300, 8, 1);
      end
      default: for (int c = 0; c < 4; c++) t[c] = make_entry(14, 400 * c, 7, 1);
    endcase
    return t;
  endfunction

  task automatic run_full_ring_bursts();
    table_t tables [LINKS];
    int blocks [LINKS];
    int used [LINKS];
    longint beats_from [LINKS];
    longint waits_from [LINKS];
    longint carried_from [LINKS];
    longint carried_to;
    blocks = '{4, 3, 8, 2};
    used = '{8, 8, 2, 4};
    deadline = 600us;
    for (int l = 0; l < LINKS; l++) begin
      tables[l] = burst_table(l);
      lk[l].delay = 20 + 24 * l;
      lk[l].stall_limit = STALL_LIMIT;
      block_beats[l] = blocks[l];
      block_carriers[l] = used[l];
    end
    power_on_reset();
    check_identity();
    require_design_point();
    start_traffic(4'b1111, tables, tables);
    for (int l = 0; l < LINKS; l++) pattern_on[l] = 1'b1;
    wait_sync(4'b1111, 3 * CYCLES_PER_HYPERFRAME);
    strict_when_locked(4'b1111, 32);

    // the rings fill, then 64 frames are counted
    wait_frames(32);
    for (int l = 0; l < LINKS; l++) begin
      beats_from[l] = lk[l].beats_accepted;
      waits_from[l] = block_waits[l];
      carried_from[l] = 0;
      for (int c = 0; c < used[l]; c++) carried_from[l] += lk[l].carried[c].size();
    end
    wait_frames(64);
    for (int l = 0; l < LINKS; l++) begin
      carried_to = 0;
      for (int c = 0; c < used[l]; c++) carried_to += lk[l].carried[c].size();
      if (block_waits[l] - waits_from[l] < 16)
        fail($sformatf("link %0d: TX port waited inside a block %0d times in 64 frames", l,
                       block_waits[l] - waits_from[l]));
      if (lk[l].stall_worst >= STALL_LIMIT)
        fail($sformatf("link %0d: TX port held a beat for %0d cycles at worst", l, lk[l].stall_worst));
      note($sformatf("link %0d: in 64 frames %0d beats taken, %0d samples carried, %0d waits inside a block; longest wait %0d cycles",
                     l, lk[l].beats_accepted - beats_from[l], carried_to - carried_from[l],
                     block_waits[l] - waits_from[l], lk[l].stall_worst));
      check_received(l, 64);
      check_underruns(l);
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), 32'h0);
    end
  endtask

  // core reset in a register access

  realtime reset_at;
  realtime ack_at;

  // The reset is asserted offset ns after reg_req rises and held for its minimum, a negative offset
  // leaving it off. The answer must hold for as long as reg_ack is high.
  task automatic access_with_reset(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                   input real offset, output logic [31:0] rdata, output logic err,
                                   output realtime latency);
    realtime raised;
    reset_at = -1;
    ack_at = -1;
    rdata = 'x;
    err = 1'bx;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    raised = $realtime;
    fork
      if (offset >= 0.0) begin
        #(offset);
        rst_core_n = 1'b0;
        reset_at = $realtime;
        fork
          repeat (RESET_CORE_CYCLES + 1) @(posedge clk_core);
          repeat (RESET_REG_CYCLES + 1) @(posedge clk_reg);
        join
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        int waited;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 2 * REG_TIMEOUT) begin
          @(reg_ack or clk_reg);
          waited++;
        end
        ack_at = $realtime;
        #1;
        rdata = reg_rdata;
        err = reg_err;
        if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for %s of address %h", we ? "write" : "read", addr));
        @(negedge clk_reg);
        reg_req = 1'b0;
        reg_we = 1'(random32());
        reg_addr = 12'(random32());
        reg_wdata = random32();
        waited = 0;
        while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
          if (reg_rdata !== rdata || reg_err !== err)
            fail($sformatf("%s of %h: answer went from %h, reg_err %b to %h, reg_err %b while reg_ack was high",
                           we ? "write" : "read", addr, rdata, err, reg_rdata, reg_err));
          @(negedge clk_reg);
          waited++;
        end
        if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the request for %h", addr));
      end
    join
    latency = ack_at - raised;
  endtask

  int answered_before;
  int answered_after;
  int answered_with;

  // An access acknowledged before the reset keeps its answer and one acknowledged after it ends with
  // reg_err and zero. Where both fall in one time step either full answer is taken, never a mix.
  function automatic void judge_answer(string what, real offset, bit we, logic [31:0] rdata, logic err,
                                       logic [31:0] kept);
    bit kept_answer;
    bit refused;
    kept_answer = err === 1'b0 && (we || rdata === kept);
    refused = err === 1'b1 && rdata === 32'h0;
    if (ack_at < reset_at) begin
      answered_before++;
      if (!kept_answer)
        fail($sformatf("%s, core reset %0.1f ns after the request: reg_ack %0.1f ns before the reset with %h, reg_err %b, expected %h, reg_err 0",
                       what, offset, reset_at - ack_at, rdata, err, we ? 32'hx : kept));
    end else if (ack_at > reset_at) begin
      answered_after++;
      if (!refused)
        fail($sformatf("%s, core reset %0.1f ns after the request: reg_ack %0.1f ns after the reset with %h, reg_err %b, expected 00000000, reg_err 1",
                       what, offset, ack_at - reset_at, rdata, err));
    end else begin
      answered_with++;
      if (!kept_answer && !refused)
        fail($sformatf("%s, core reset %0.1f ns after the request: reg_ack at the reset with %h, reg_err %b",
                       what, offset, rdata, err));
    end
  endfunction

  // A read raised at once after the release may still be refused, one raised at the first clk_reg
  // falling edge from four cycles on must be served.
  task automatic read_after_core_reset(logic [11:0] addr, logic [31:0] expected, string what, bit at_bound = 0);
    logic [31:0] value;
    logic err;
    if (at_bound)
      while ($realtime + 20.0 < core_release_time + RELEASE_SEEN_NS) @(negedge clk_reg);
    reg_access(1'b0, addr, 32'h0, value, err);
    if (err === 1'b1 && reg_req_time >= core_release_time + RELEASE_SEEN_NS)
      fail($sformatf("%s: read of %h refused, requested %0.1f ns after the core reset ended", what, addr,
                     reg_req_time - core_release_time));
    else if (err === 1'b0 && value !== expected)
      fail($sformatf("%s: first read of %h after the core reset gives %h, expected %h", what, addr, value,
                     expected));
    reg_expect(addr, expected);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CORE_CYCLES + 5) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // kind 0 reads ID, kind 1 writes TX_POS of carrier 0, kind 2 commits a legal table
  task automatic reset_sweep(int kind);
    string names [3];
    logic [11:0] addr [3];
    logic [31:0] written [3];
    logic [31:0] reset_value;
    entry_t e;
    real step;
    real last;
    real offset;
    logic [31:0] rdata;
    logic err;
    realtime latency;

    // Assigned in statements, because a simulator may drop the initializer of an automatic array
    // that calls a function.
    names[0] = "read of ID";
    names[1] = "TX_POS write";
    names[2] = "COMMIT";
    addr[0] = REG_ID;
    addr[1] = entry_reg(0, 0, 0, 0);
    addr[2] = link_reg(0, REG_COMMIT);
    written[0] = 32'h0;
    written[1] = pos_register(make_entry(9, 77, 1, 1));
    written[2] = 32'h1;
    reset_value = kind == 0 ? ID_VALUE : 32'h0;
    e = make_entry(15, 0, 8, 1);
    step = kind == 0 ? READ_STEP_NS : WRITE_STEP_NS;
    answered_before = 0;
    answered_after = 0;
    answered_with = 0;

    // the access alone gives the sweep's length
    if (kind == 2)
      for (int f = 0; f < 3; f++) begin
        reg_write(entry_reg(0, 0, 0, f), field_value(e, f));
        reg_write(entry_reg(0, 1, 0, f), field_value(e, f));
      end
    access_with_reset(kind > 0, addr[kind], written[kind], -1.0, rdata, err, latency);
    if (err !== 1'b0 || (kind == 0 && rdata !== ID_VALUE))
      fail($sformatf("%s without a reset: %h, reg_err %b", names[kind], rdata, err));
    note($sformatf("%s acknowledged %0.1f ns after the request", names[kind], latency));
    if (kind > 0) begin
      pulse_core_reset();
      read_after_core_reset(addr[kind], reset_value, $sformatf("%s without a reset", names[kind]));
    end
    last = latency + 40.0 > SWEEP_END_NS ? latency + 40.0 : SWEEP_END_NS;

    for (int i = 0; i * step <= last; i++) begin
      offset = i * step;
      if (kind == 2)
        for (int f = 0; f < 3; f++) begin
          reg_write(entry_reg(0, 0, 0, f), field_value(e, f));
          reg_write(entry_reg(0, 1, 0, f), field_value(e, f));
        end
      access_with_reset(kind > 0, addr[kind], written[kind], offset, rdata, err, latency);
      judge_answer(names[kind], offset, kind > 0, rdata, err, ID_VALUE);
      read_after_core_reset(addr[kind], reset_value, $sformatf("%s, reset at %0.1f ns", names[kind], offset), i % 2);
    end
    note($sformatf("%s: %0d acknowledged before the reset, %0d after, %0d at the same time", names[kind],
                   answered_before, answered_after, answered_with));
    if (answered_before == 0 || answered_after == 0)
      fail($sformatf("%s: the sweep did not reach both sides of the acknowledge", names[kind]));
  endtask

  // both resets end around a write held through them

  // The write is raised while both resets hold. rst_reg_n is released at a falling clk_reg edge and
  // rst_core_n offset ns after it, a negative offset releasing rst_core_n first.
  task automatic release_with_write(input real offset, input logic [11:0] addr, input logic [31:0] value,
                                    output logic err);
    logic [31:0] unused;
    real reg_delay;
    real core_delay;
    reg_delay = offset < 0.0 ? -offset : 0.0;
    core_delay = offset > 0.0 ? offset : 0.0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      reg_access(1'b1, addr, value, unused, err);
      begin
        fork
          repeat (RESET_CORE_CYCLES + 1) @(posedge clk_core);
          repeat (RESET_REG_CYCLES + 1) @(posedge clk_reg);
        join
        @(negedge clk_reg);
        fork
          begin
            #(reg_delay);
            rst_reg_n = 1'b1;
          end
          begin
            #(core_delay);
            rst_core_n = 1'b1;
            core_release_time = $realtime;
          end
        join
      end
    join
  endtask

  // A write answered with reg_err must have changed nothing, and one answered without it must have
  // been made.
  task automatic release_sweep();
    logic [11:0] addr;
    logic [31:0] value;
    logic err;
    real offset;
    int refused;
    int served;
    addr = entry_reg(0, 0, 0, 0);
    value = pos_register(make_entry(9, 77, 1, 1));
    refused = 0;
    served = 0;
    for (int i = 0; i <= 40; i++) begin
      offset = -40.0 + i * 2.5;
      release_with_write(offset, addr, value, err);
      if (err === 1'b1) refused++;
      if (err === 1'b0) served++;
      read_after_core_reset(addr, err === 1'b0 ? value : 32'h0,
                            $sformatf("TX_POS write held through both resets, rst_core_n released %0.1f ns after rst_reg_n, reg_err %b",
                                      offset, err), 1);
    end
    note($sformatf("TX_POS write held through both resets: %0d answered with reg_err, %0d served", refused, served));
    if (refused == 0 || served == 0) fail("the release sweep did not reach both answers");
  endtask

  task automatic run_reset_answer();
    deadline = 1500us;
    power_on_reset();
    check_identity();
    for (int kind = 0; kind < 3; kind++) reset_sweep(kind);
    release_sweep();
  endtask

  // assertions in shift

  task automatic scan_pulses(int pulses);
    test_clock_on = 1'b1;
    repeat (pulses) begin
      @(posedge clk_test);
      #6 scan_in[15:8] = 8'(random32());
      #24 scan_in[7:0] = 8'(random32());
      scan_in[19:16] = 4'(random32());
    end
    test_clock_on = 1'b0;
    #100;
  endtask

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

  task automatic new_models(int delays [LINKS]);
    for (int l = 0; l < LINKS; l++) begin
      lk[l] = new(l);
      lk[l].carriers = carriers;
      lk[l].delay = delays[l];
      use_round_robin(l, 8);
      loop_on[l] = 1'b1;
      cut_at[l] = -1;
      for (int i = 0; i < LOOP_DEPTH; i++) loop_line[l][i] = '0;
    end
  endtask

  task automatic traffic_window(int delays [LINKS]);
    table_t tables [LINKS];
    for (int l = 0; l < LINKS; l++) tables[l] = design_point();
    start_traffic(4'b1111, tables, tables);
    wait_sync(4'b1111, 3 * CYCLES_PER_HYPERFRAME);
    strict_when_locked(4'b1111, 16);
    wait_until(lk[0].n0_cycle + delays[LINKS - 1] + 24 * WORD0_PERIOD);
    for (int l = 0; l < LINKS; l++) begin
      check_received(l, 64);
      check_underruns(l);
      reg_expect(link_reg(l, REG_RX_DROP), 32'h0);
      reg_expect(link_reg(l, REG_RX_SYNC_LOSS), 32'h0);
      reg_expect(link_reg(l, REG_COMMIT), 32'h10);
    end
  endtask

  task automatic run_shift_assertions();
    int delays [LINKS];
    delays = '{20, 44, 68, 92};
    deadline = 1500us;
    new_models(delays);
    power_on_reset();
    check_identity();
    require_design_point();
    traffic_window(delays);

    // shift from full traffic, every clock stopped low around each change
    stop_clocks();
    models_on = 1'b0;
    test_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
    note($sformatf("shift for %0d pulses", SHIFT_PULSES));
    scan_pulses(SHIFT_PULSES);
    scan_en = 1'b0;
    #100;

    // capture at speed, then the chains unloaded, all without a reset
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    repeat (CAPTURE_CYCLES) @(posedge clk_core);
    stop_clocks();
    scan_en = 1'b1;
    #100;
    scan_pulses(UNLOAD_PULSES);
    scan_en = 1'b0;
    #100;

    // both resets, asserted with the clocks stopped, then func
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #100;
    test_mode = 1'b0;
    new_models(delays);
    models_on = 1'b1;
    start_clocks();
    fork
      repeat (RESET_CORE_CYCLES + 5) @(negedge clk_core);
      repeat (RESET_REG_CYCLES + 2) @(negedge clk_reg);
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    note("reset after shift");
    check_identity();
    traffic_window(delays);
  endtask

  // watchdog

  initial begin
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
      $error("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // main

  initial begin
    int model_errors;
    test_name = "sync_loss_commit";
    seed = 1;
    carriers = 8;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_errors=%d", printed_errors));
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
    reg_req_time = 0;
    core_release_time = 0;
    for (int l = 0; l < LINKS; l++) begin
      lk[l] = new(l);
      loop_on[l] = 1'b1;
      cut_at[l] = -1;
      cut_at_hyperframe[l] = 1'b0;
      cut_frame[l] = '0;
      renumber[l] = 1'b0;
      pattern_on[l] = 1'b0;
      pattern_beats[l] = 0;
      block_beats[l] = 0;
      block_carriers[l] = 1;
      last_dest[l] = -1;
      block_waits[l] = 0;
      sink_hold[l] = 1'b0;
      rx_ready[l] = 1'b1;
      rx_held[l] = 1'b0;
      rx_data_next[l] = '0;
      rx_k_next[l] = '0;
      for (int i = 0; i < LOOP_DEPTH; i++) loop_line[l][i] = '0;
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
      "sync_loss_commit": run_sync_loss_commit();
      "zero_num_carrier": run_zero_num_carrier();
      "full_ring_bursts": run_full_ring_bursts();
      "reset_answer":     run_reset_answer();
      "shift_assertions": run_shift_assertions();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
