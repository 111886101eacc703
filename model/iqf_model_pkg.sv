package iqf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_WORDS = 32;
  localparam int PAYLOAD_BITS = 1920;
  localparam int FRAMES_PER_HYPERFRAME = 256;
  localparam int HYPERFRAMES_PER_RADIO_FRAME = 150;
  localparam int RADIO_FRAMES_PER_CYCLE = 3;
  localparam int CYCLE_FRAMES = 115200;
  localparam int CYCLES_PER_HYPERFRAME = 8192;
  localparam int HYPERFRAME_NUMBERS = 614400;
  localparam int RTD_BITS = 20;
  localparam int MAX_RATE = 8;
  localparam int MAX_READS = 32;
  localparam int TDEST_RANGE = 16;

  // word 0 reaches link_tx_data L_TX cycles after the strobe, the hyperframe
  // event follows the received word 0 by L_HF cycles
  localparam int L_TX = 6;
  localparam int L_HF = 3;
  localparam int L_RX = 5;
  localparam int FIRST_WORD0_EDGE = 9;
  localparam int RTD_CONSTANT = L_TX + L_HF;

  localparam logic [7:0] SYNC_K28_5 = 8'hBC;
  localparam logic [7:0] SYNC_D16_2 = 8'h50;

  typedef struct packed {
    logic [16:0] den;
    logic [19:0] num;
    logic [10:0] pos;
    logic [4:0]  width;
    logic        enable;
  } entry_t;

  typedef struct packed {
    logic [1:0]  cyc;
    logic [11:0] bfn;
    logic [7:0]  hfn;
    logic [7:0]  x;
  } frame_t;

  typedef logic [PAYLOAD_BITS-1:0] payload_t;

  // table rule codes
  typedef enum int {
    RULE_OK       = 0,
    RULE_WIDTH    = 1,
    RULE_DEN_ZERO = 2,
    RULE_RATE     = 3,
    RULE_DIVIDER  = 4,
    RULE_ORDER    = 5,
    RULE_END      = 6,
    RULE_READS    = 7
  } rule_t;

  // table entries

  function automatic entry_t make_entry(int unsigned width, int unsigned pos,
                                        int unsigned num, int unsigned den);
    entry_t e;
    e.enable = 1'b1;
    e.width  = 5'(width);
    e.pos    = 11'(pos);
    e.num    = 20'(num);
    e.den    = 17'(den);
    return e;
  endfunction

  function automatic int unsigned slot_count(entry_t e);
    if (e.den == 0) return 0;
    return (int'(e.num) + int'(e.den) - 1) / int'(e.den);
  endfunction

  function automatic int unsigned read_count(entry_t e);
    return (slot_count(e) + 1) / 2;
  endfunction

  function automatic int unsigned container_end(entry_t e);
    return int'(e.pos) + 2 * int'(e.width) * slot_count(e);
  endfunction

  function automatic logic [31:0] pos_register(entry_t e);
    return {e.enable, 10'b0, e.width, 5'b0, e.pos};
  endfunction

  function automatic logic [31:0] num_register(entry_t e);
    return {12'b0, e.num};
  endfunction

  function automatic logic [31:0] den_register(entry_t e);
    return {15'b0, e.den};
  endfunction

  function automatic entry_t entry_from_registers(logic [31:0] pos_reg, logic [31:0] num_reg,
                                                  logic [31:0] den_reg);
    entry_t e;
    e.enable = pos_reg[31];
    e.width  = pos_reg[20:16];
    e.pos    = pos_reg[10:0];
    e.num    = num_reg[19:0];
    e.den    = den_reg[16:0];
    return e;
  endfunction

  // first rule that the enabled carriers of a table break
  function automatic rule_t table_rule(entry_t table_entries[TDEST_RANGE], int unsigned carriers);
    int unsigned next_free = 0;
    int unsigned reads = 0;
    for (int c = 0; c < int'(carriers); c++) begin
      entry_t e = table_entries[c];
      if (!e.enable) continue;
      if (e.width < 8 || e.width > 16) return RULE_WIDTH;
      if (e.den == 0) return RULE_DEN_ZERO;
      if (longint'(e.num) > longint'(MAX_RATE) * longint'(e.den)) return RULE_RATE;
      if (CYCLE_FRAMES % int'(e.den) != 0) return RULE_DIVIDER;
      if (int'(e.pos) < next_free) return RULE_ORDER;
      next_free = container_end(e);
      if (next_free > PAYLOAD_BITS) return RULE_END;
      reads += read_count(e);
    end
    if (reads > MAX_READS) return RULE_READS;
    return RULE_OK;
  endfunction

  function automatic int unsigned ring_samples(int unsigned carriers);
    int unsigned per_bank = 1;
    while (per_bank * 2 <= 256 / carriers) per_bank *= 2;
    return 2 * per_bank;
  endfunction

  // frame numbering

  function automatic frame_t next_frame(frame_t f);
    frame_t n = f;
    if (f.x != 8'd255) begin
      n.x = f.x + 8'd1;
      return n;
    end
    n.x = 8'd0;
    if (f.hfn != 8'(HYPERFRAMES_PER_RADIO_FRAME - 1)) begin
      n.hfn = f.hfn + 8'd1;
      return n;
    end
    n.hfn = 8'd0;
    n.bfn = f.bfn + 12'd1;
    n.cyc = (f.cyc == 2'(RADIO_FRAMES_PER_CYCLE - 1)) ? 2'd0 : f.cyc + 2'd1;
    return n;
  endfunction

  function automatic int unsigned cycle_index(frame_t f);
    return int'(f.cyc) * HYPERFRAMES_PER_RADIO_FRAME * FRAMES_PER_HYPERFRAME
         + int'(f.hfn) * FRAMES_PER_HYPERFRAME + int'(f.x);
  endfunction

  function automatic int unsigned hyperframe_index(frame_t f);
    return int'(f.bfn) * HYPERFRAMES_PER_RADIO_FRAME + int'(f.hfn);
  endfunction

  function automatic frame_t make_frame(int unsigned x, int unsigned hfn, int unsigned bfn,
                                        int unsigned cyc);
    frame_t f;
    f.x   = 8'(x);
    f.hfn = 8'(hfn);
    f.bfn = 12'(bfn);
    f.cyc = 2'(cyc);
    return f;
  endfunction

  function automatic logic [31:0] timer_register(frame_t f);
    return {2'b0, f.cyc, f.bfn, f.hfn, f.x};
  endfunction

  function automatic frame_t frame_from_timer(logic [31:0] r);
    return make_frame(r[7:0], r[15:8], r[27:16], r[29:28]);
  endfunction

  // control words

  function automatic logic [7:0] sync_byte(frame_t f);
    return (f.x == 0) ? SYNC_K28_5 : SYNC_D16_2;
  endfunction

  function automatic logic [63:0] control_word0(frame_t f);
    return {26'b0, f.cyc, f.bfn, f.hfn, f.x, sync_byte(f)};
  endfunction

  function automatic logic [63:0] control_word1(logic [31:0] mgmt);
    return {32'b0, mgmt};
  endfunction

  function automatic logic [7:0] word_k(frame_t f, int unsigned word);
    return (word == 0 && f.x == 0) ? 8'h01 : 8'h00;
  endfunction

  function automatic frame_t frame_from_word0(logic [63:0] w);
    return make_frame(w[15:8], w[23:16], w[35:24], w[37:36]);
  endfunction

  // a received word 0 that the sync state machine counts as good
  function automatic bit word0_well_formed(logic [63:0] w, logic [7:0] k);
    frame_t f = frame_from_word0(w);
    if ($isunknown(w) || $isunknown(k)) return 1'b0;
    return w == control_word0(f) && k == word_k(f, 0)
        && f.hfn < HYPERFRAMES_PER_RADIO_FRAME && f.cyc < RADIO_FRAMES_PER_CYCLE;
  endfunction

  // stuffing

  function automatic int unsigned samples_in_frame(int unsigned n, int unsigned num, int unsigned den);
    longint unsigned upper = (longint'(n) + 1) * longint'(num) / longint'(den);
    longint unsigned lower = longint'(n) * longint'(num) / longint'(den);
    return int'(upper - lower);
  endfunction

  // one frame of the accumulator: acc holds (n * num) mod den on entry
  function automatic int unsigned accumulate(inout int unsigned acc, input int unsigned num,
                                             input int unsigned den);
    int unsigned sum = acc + num;
    acc = sum % den;
    return sum / den;
  endfunction

  // samples and containers

  function automatic logic [15:0] msb_mask(int unsigned width);
    return 16'(17'h1_0000 - (17'h1 << (16 - width)));
  endfunction

  function automatic logic [31:0] truncate_sample(logic [31:0] sample, int unsigned width);
    logic [15:0] mask = msb_mask(width);
    return {sample[31:16] & mask, sample[15:0] & mask};
  endfunction

  function automatic int unsigned slot_base(entry_t e, int unsigned slot);
    return int'(e.pos) + 2 * int'(e.width) * slot;
  endfunction

  function automatic payload_t put_slot(payload_t payload, entry_t e, int unsigned slot,
                                        logic [31:0] sample);
    int unsigned w = e.width;
    int unsigned base = slot_base(e, slot);
    for (int unsigned b = 0; b < w; b++) begin
      if (base + b < PAYLOAD_BITS) payload[base + b] = sample[16 - w + b];
      if (base + w + b < PAYLOAD_BITS) payload[base + w + b] = sample[32 - w + b];
    end
    return payload;
  endfunction

  // widened to 16 bits, MSB-aligned
  function automatic logic [31:0] get_slot(payload_t payload, entry_t e, int unsigned slot);
    logic [31:0] sample = '0;
    int unsigned w = e.width;
    int unsigned base = slot_base(e, slot);
    for (int unsigned b = 0; b < w; b++) begin
      if (base + b < PAYLOAD_BITS) sample[16 - w + b] = payload[base + b];
      if (base + w + b < PAYLOAD_BITS) sample[32 - w + b] = payload[base + w + b];
    end
    return sample;
  endfunction

  function automatic logic [63:0] payload_word(payload_t payload, int unsigned word);
    return payload[(word - 2) * 64 +: 64];
  endfunction

  function automatic payload_t set_payload_word(payload_t payload, int unsigned word,
                                                logic [63:0] value);
    payload[(word - 2) * 64 +: 64] = value;
    return payload;
  endfunction

  // round-trip delay

  // only the hyperframe difference modulo 128 fits the 20-bit result
  function automatic longint rtd_formula(int unsigned h_now, int unsigned h_rx,
                                         int unsigned cycles_into_hyperframe, int unsigned constant);
    longint hyperframes = (longint'(h_now) - longint'(h_rx) + HYPERFRAME_NUMBERS) % HYPERFRAME_NUMBERS;
    longint cycles = (hyperframes % (2 ** RTD_BITS / CYCLES_PER_HYPERFRAME)) * CYCLES_PER_HYPERFRAME
                     + longint'(cycles_into_hyperframe) - longint'(constant);
    return cycles & (2 ** RTD_BITS - 1);
  endfunction

  // the formula applied to a loop of the given delay, with the cycle count at
  // zero in the strobe cycle of the sent hyperframe
  function automatic longint loop_rtd(int unsigned delay, int unsigned h_sent);
    longint unsigned elapsed = longint'(delay) + RTD_CONSTANT;
    int unsigned h_now = int'((longint'(h_sent) + elapsed / CYCLES_PER_HYPERFRAME) % HYPERFRAME_NUMBERS);
    return rtd_formula(h_now, h_sent, int'(elapsed % CYCLES_PER_HYPERFRAME), RTD_CONSTANT);
  endfunction

  // self-test against hand-computed values

  function automatic int check(bit ok, string what);
    if (!ok) $display("MODEL SELF-TEST FAILED: %s", what);
    return ok ? 0 : 1;
  endfunction

  function automatic int self_test();
    int errors = 0;
    int unsigned nums[7] = '{1, 1, 6, 8, 325, 8, 1};
    int unsigned dens[7] = '{2, 1, 1, 1, 4608, 25, 3};
    int unsigned sums[7] = '{57600, 115200, 691200, 921600, 8125, 36864, 38400};
    int unsigned delays[7] = '{5, 300, 2000, 8191, 8192, 9000, 1048575};
    payload_t p;
    entry_t e;
    entry_t t[TDEST_RANGE];
    frame_t f;

    // whole cycle of each rate, by accumulator and by the closed form
    for (int r = 0; r < 7; r++) begin
      int unsigned acc = 0;
      int unsigned total = 0;
      int unsigned mismatches = 0;
      for (int unsigned n = 0; n < CYCLE_FRAMES; n++) begin
        int unsigned k = accumulate(acc, nums[r], dens[r]);
        total += k;
        if ((n < 400 || n >= CYCLE_FRAMES - 400) && k != samples_in_frame(n, nums[r], dens[r]))
          mismatches++;
      end
      errors += check(total == sums[r], $sformatf("cycle sum %0d/%0d is %0d", nums[r], dens[r], total));
      errors += check(mismatches == 0, $sformatf("accumulator %0d/%0d differs from k(n)", nums[r], dens[r]));
      errors += check(acc == 0, $sformatf("accumulator %0d/%0d does not return to zero", nums[r], dens[r]));
    end
    errors += check(samples_in_frame(13, 325, 4608) == 0, "gsm k(13)");
    errors += check(samples_in_frame(14, 325, 4608) == 1, "gsm k(14)");
    errors += check(samples_in_frame(27, 325, 4608) == 0, "gsm k(27)");
    errors += check(samples_in_frame(28, 325, 4608) == 1, "gsm k(28)");
    errors += check(samples_in_frame(2, 8, 25) == 0 && samples_in_frame(3, 8, 25) == 1, "8/25 k(2), k(3)");
    errors += check(samples_in_frame(5, 8, 25) == 0 && samples_in_frame(6, 8, 25) == 1, "8/25 k(5), k(6)");
    errors += check(samples_in_frame(1, 1, 3) == 0 && samples_in_frame(2, 1, 3) == 1, "1/3 k(1), k(2)");
    errors += check(samples_in_frame(0, 1, 2) == 0 && samples_in_frame(1, 1, 2) == 1, "1/2 k(0), k(1)");
    errors += check(samples_in_frame(7, 9, 2) == 5 && samples_in_frame(8, 9, 2) == 4, "9/2 k(7), k(8)");

    // control words
    f = make_frame(0, 0, 0, 0);
    errors += check(control_word0(f) == 64'h0000_0000_0000_00BC && word_k(f, 0) == 8'h01, "word 0 of frame 0");
    f = make_frame(5, 149, 4095, 2);
    errors += check(control_word0(f) == 64'h0000_002F_FF95_0550 && word_k(f, 0) == 8'h00, "word 0 of (5,149,4095,2)");
    f = make_frame(255, 1, 12'h123, 1);
    errors += check(control_word0(f) == 64'h0000_0011_2301_FF50, "word 0 of (255,1,0x123,1)");
    errors += check(control_word1(32'hDEAD_BEEF) == 64'h0000_0000_DEAD_BEEF && word_k(f, 1) == 0, "word 1");
    errors += check(frame_from_word0(64'h0000_002F_FF95_0550) == make_frame(5, 149, 4095, 2), "word 0 decode");
    errors += check(next_frame(make_frame(255, 149, 4095, 2)) == make_frame(0, 0, 0, 0), "frame wrap");
    errors += check(next_frame(make_frame(255, 149, 7, 0)) == make_frame(0, 0, 8, 1), "radio frame step");
    errors += check(next_frame(make_frame(255, 3, 7, 1)) == make_frame(0, 4, 7, 1), "hyperframe step");
    errors += check(cycle_index(make_frame(7, 2, 99, 1)) == 38919, "n of (7,2,99,1)");
    errors += check(cycle_index(make_frame(255, 149, 0, 2)) == CYCLE_FRAMES - 1, "last n of the cycle");
    errors += check(timer_register(make_frame(3, 149, 12'hABC, 2)) == 32'h2ABC_9503, "timer register");

    // packing and unpacking
    e = make_entry(15, 0, 8, 1);
    p = put_slot('0, e, 0, 32'h0000_FFFF);
    errors += check(payload_word(p, 2) == 64'h0000_0000_0000_7FFF && p[PAYLOAD_BITS-1:64] == '0, "slot 0 at bit 0");
    e = make_entry(15, 240, 8, 1);
    p = put_slot('0, e, 2, 32'h0002_8000);
    errors += check(payload_word(p, 6) == 64'h0C00_0000_0000_0000, "slot 2 of a container at bit 240");
    errors += check(get_slot(p, e, 2) == 32'h0002_8000, "slot 2 read back");
    e = make_entry(16, 50, 8, 1);
    p = put_slot('0, e, 0, 32'h1234_ABCD);
    errors += check(payload_word(p, 2) == 64'hAF34_0000_0000_0000 && payload_word(p, 3) == 64'h0000_0000_0000_48D2,
                    "slot straddling words 2 and 3");
    e = make_entry(8, 1904, 1, 1);
    p = put_slot('0, e, 0, 32'hA5A5_ABCD);
    errors += check(payload_word(p, 31) == 64'hA5AB_0000_0000_0000, "last slot of the payload");
    errors += check(get_slot(p, e, 0) == 32'hA500_AB00, "widening of an 8-bit slot");
    errors += check(truncate_sample(32'hFFFF_FFFF, 15) == 32'hFFFE_FFFE, "15-bit truncation");
    errors += check(truncate_sample(32'h1234_5678, 16) == 32'h1234_5678, "16-bit truncation");

    // table rules
    for (int c = 0; c < TDEST_RANGE; c++) t[c] = '0;
    for (int c = 0; c < 8; c++) t[c] = make_entry(15, 240 * c, 8, 1);
    errors += check(table_rule(t, 8) == RULE_OK, "design point table");
    errors += check(container_end(t[7]) == PAYLOAD_BITS, "design point fills the payload");
    t[3].width = 7;
    errors += check(table_rule(t, 8) == RULE_WIDTH, "width 7");
    t[3].width = 15;
    t[3].den = 0;
    errors += check(table_rule(t, 8) == RULE_DEN_ZERO, "den 0");
    t[3].den = 1;
    t[3].num = 9;
    errors += check(table_rule(t, 8) == RULE_RATE, "rate 9");
    t[3].num = 8;
    t[3].den = 7;
    errors += check(table_rule(t, 8) == RULE_DIVIDER, "den 7");
    t[3].den = 1;
    t[3].pos = 700;
    errors += check(table_rule(t, 8) == RULE_ORDER, "overlap");
    t[3].pos = 720;
    t[7].pos = 1681;
    errors += check(table_rule(t, 8) == RULE_END, "end beyond bit 1920");
    for (int c = 0; c < 12; c++) t[c] = make_entry(8, 160 * c, 7, 1);
    errors += check(table_rule(t, 12) == RULE_READS, "48 reads");
    errors += check(table_rule(t, 8) == RULE_OK, "32 reads");
    errors += check(ring_samples(8) == 64 && ring_samples(12) == 32 && ring_samples(6) == 64, "ring sizes");

    // round-trip delay
    for (int i = 0; i < 7; i++) begin
      errors += check(loop_rtd(delays[i], 17) == delays[i], $sformatf("rtd of a %0d-cycle loop", delays[i]));
      errors += check(loop_rtd(delays[i], HYPERFRAME_NUMBERS - 1) == delays[i],
                      $sformatf("rtd of a %0d-cycle loop across the number wrap", delays[i]));
    end
    errors += check(rtd_formula(0, HYPERFRAME_NUMBERS - 1, 100, RTD_CONSTANT) == 8192 + 100 - RTD_CONSTANT,
                    "rtd formula at the wrap");
    return errors;
  endfunction

endpackage
