package iqf_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import iqf_model_pkg::*;

  localparam int WORD0_PERIOD = 32;

  // a commit must reach the scheduler before it starts frame n = 0; the bench
  // keeps every commit at least this far ahead of that frame's word 0
  localparam int COMMIT_MARGIN = 96;

  // a sample that entered the TX port this long before word 0 of a frame is in
  // its ring when the scheduler looks, 15 cycles ahead of the strobe; a clear
  // from then until the last read of the frame leaves the count open
  localparam int RING_SURE = 61;
  localparam int RING_OPEN_AFTER = 16;

  typedef enum int { SOURCE_OFF, SOURCE_ROUND_ROBIN, SOURCE_PACED } source_mode_t;

  typedef struct {
    longint start;
    int     count;
    longint tx_cycle;
    bit     carried;
    bit     steady;
    int     width;
    int     pos;
  } block_t;

  int errors = 0;
  int printed_errors = 60;
  longint now_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= printed_errors)
      $display("ERROR %0t cycle %0d: %s", $realtime, now_cycle, message);
    else if (errors == printed_errors + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("%0t cycle %0d: %s", $realtime, now_cycle, message);
  endfunction

  // xorshift, so that every simulator sends the same samples
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // the eight MSBs of I are never all zero, so no sample truncates to zero
  function automatic logic [31:0] random_sample();
    logic [31:0] s = random32();
    if (s[15:8] == 8'h00) s[15] = 1'b1;
    return s;
  endfunction

  class link_bench;

    int link;
    int carriers;
    int delay;

    // baseband source
    source_mode_t source_mode;
    bit     send[TDEST_RANGE];
    bit     hold[TDEST_RANGE];
    bit     first_beat[TDEST_RANGE];
    bit     start_on_switch;
    entry_t pace[TDEST_RANGE];
    longint pace_start[TDEST_RANGE];
    longint pace_count[TDEST_RANGE];
    int     pace_ahead;
    int     restart_every;
    int     idle_percent;
    int     rotation;
    bit          beat_valid;
    logic [63:0] beat_data;
    logic [3:0]  beat_dest;
    bit          beat_user;
    int     stall;
    int     stall_limit;
    int     stall_worst;
    longint stall_cycles;
    longint beats_accepted;

    logic [31:0] sent[TDEST_RANGE][$];
    longint      sent_cycle[TDEST_RANGE][$];
    longint      tuser_at[TDEST_RANGE][$];
    longint      tuser_cycle[TDEST_RANGE][$];

    // tables: register copy, committed copy, active copies
    entry_t cfg_tx[TDEST_RANGE];
    entry_t cfg_rx[TDEST_RANGE];
    entry_t next_tx[TDEST_RANGE];
    entry_t next_rx[TDEST_RANGE];
    entry_t tx_table[TDEST_RANGE];
    entry_t rx_table[TDEST_RANGE];
    bit     commit_open;
    longint commit_cycle;
    bit     rx_switch_open;
    longint rx_switch_cycle;
    int     tx_switches;

    // link transmitter
    bit       frame_known;
    frame_t   frame;
    longint   frame_cycle;
    bit       load_open;
    frame_t   load_value;
    longint   load_ack_cycle;
    payload_t payload;
    logic [31:0] mgmt_now;
    logic [31:0] mgmt_old;
    int unsigned acc[TDEST_RANGE];
    bit       locked[TDEST_RANGE];
    longint   cursor[TDEST_RANGE];
    bit       strict[TDEST_RANGE];
    int       underruns;
    int       carrier_underruns[TDEST_RANGE];
    longint   frames;
    longint   frame_cycles[$];
    frame_t   frame_numbers[$];
    longint   frame_number_cycles[$];
    longint   n0_cycle;

    // samples as they went over the link, zeros for a container sent empty
    logic [31:0] carried[TDEST_RANGE][$];
    block_t      blocks[TDEST_RANGE][$];
    longint      n0_marks[TDEST_RANGE][$];

    // baseband receiver
    bit     rx_locked[TDEST_RANGE];
    longint rx_pos[TDEST_RANGE];
    longint rx_floor[TDEST_RANGE];
    longint rx_first[TDEST_RANGE];
    bit     rx_started[TDEST_RANGE];
    bit     rx_tuser_optional[TDEST_RANGE];
    int     rx_restarts[TDEST_RANGE];
    longint rx_samples[TDEST_RANGE];
    longint skip_from[TDEST_RANGE][$];
    longint skip_to[TDEST_RANGE][$];
    longint rx_beats;
    int     block_index[TDEST_RANGE];
    bit     delay_check;
    bit     delay_known[TDEST_RANGE];
    longint delay_value[TDEST_RANGE];
    int     delay_pos[TDEST_RANGE];

    function new(int link_number);
      link = link_number;
      carriers = 8;
      delay = 0;
      source_mode = SOURCE_OFF;
      start_on_switch = 0;
      pace_ahead = 12;
      restart_every = 0;
      idle_percent = 0;
      rotation = TDEST_RANGE - 1;
      beat_valid = 0;
      beat_data = '0;
      beat_dest = '0;
      beat_user = 0;
      stall = 0;
      stall_limit = 48;
      stall_worst = 0;
      stall_cycles = 0;
      beats_accepted = 0;
      commit_open = 0;
      commit_cycle = 0;
      rx_switch_open = 0;
      rx_switch_cycle = 0;
      tx_switches = 0;
      frame_known = 0;
      frame = '0;
      frame_cycle = -1;
      load_open = 0;
      load_value = '0;
      load_ack_cycle = 0;
      payload = '0;
      mgmt_now = '0;
      mgmt_old = '0;
      underruns = 0;
      frames = 0;
      n0_cycle = -1;
      rx_beats = 0;
      delay_check = 0;
      for (int c = 0; c < TDEST_RANGE; c++) begin
        send[c] = 0;
        hold[c] = 0;
        first_beat[c] = 1;
        pace[c] = '0;
        pace_start[c] = 0;
        pace_count[c] = 0;
        cfg_tx[c] = '0;
        cfg_rx[c] = '0;
        next_tx[c] = '0;
        next_rx[c] = '0;
        tx_table[c] = '0;
        rx_table[c] = '0;
        acc[c] = 0;
        locked[c] = 0;
        cursor[c] = 0;
        strict[c] = 0;
        carrier_underruns[c] = 0;
        rx_locked[c] = 0;
        rx_pos[c] = 0;
        rx_floor[c] = 0;
        rx_first[c] = -1;
        rx_started[c] = 0;
        rx_tuser_optional[c] = 0;
        rx_restarts[c] = 0;
        rx_samples[c] = 0;
        block_index[c] = 0;
        delay_known[c] = 0;
        delay_value[c] = 0;
        delay_pos[c] = -1;
      end
    endfunction

    function string name();
      return $sformatf("link %0d", link);
    endfunction

    // core reset: tables, rings, timer and unpacker start again
    function void core_reset();
      commit_open = 0;
      rx_switch_open = 0;
      frame_known = 0;
      load_open = 0;
      mgmt_now = '0;
      mgmt_old = '0;
      for (int c = 0; c < TDEST_RANGE; c++) begin
        cfg_tx[c] = '0;
        cfg_rx[c] = '0;
        tx_table[c] = '0;
        rx_table[c] = '0;
        acc[c] = 0;
        locked[c] = 0;
        strict[c] = 0;
        rx_locked[c] = 0;
        rx_floor[c] = carried[c].size();
        rx_tuser_optional[c] = 0;
        delay_known[c] = 0;
      end
    endfunction

    // source

    function longint paced_allowance(int d, longint t);
      if (t < pace_start[d] || pace[d].den == 0) return 0;
      return ((t - pace_start[d]) * longint'(pace[d].num)) / (WORD0_PERIOD * longint'(pace[d].den))
             + pace_ahead;
    endfunction

    function bit eligible(int d, longint t);
      if (!send[d] || hold[d]) return 0;
      if (source_mode == SOURCE_PACED) return pace_count[d] < paced_allowance(d, t);
      return source_mode == SOURCE_ROUND_ROBIN;
    endfunction

    function void start_paced(int d, longint t);
      pace_start[d] = t;
      pace_count[d] = 0;
      first_beat[d] = 1;
    endfunction

    // t is the cycle whose inputs are being sampled
    function void source_cycle(longint t, logic tready);
      if (beat_valid) begin
        if (tready === 1'b1) begin
          int d = beat_dest;
          if (beat_user) begin
            tuser_at[d].push_back(sent[d].size());
            tuser_cycle[d].push_back(t);
          end
          sent[d].push_back(beat_data[31:0]);
          sent[d].push_back(beat_data[63:32]);
          sent_cycle[d].push_back(t);
          sent_cycle[d].push_back(t);
          beats_accepted++;
          beat_valid = 0;
          stall = 0;
        end else begin
          stall++;
          stall_cycles++;
          if (stall > stall_worst) stall_worst = stall;
          if (stall == stall_limit)
            fail($sformatf("%s: TX port held a beat for carrier %0d for %0d cycles", name(), beat_dest, stall));
        end
      end
      if (beat_valid || source_mode == SOURCE_OFF) return;
      if (idle_percent > 0 && random_below(100) < idle_percent) return;
      for (int i = 1; i <= TDEST_RANGE; i++) begin
        int d = (rotation + i) % TDEST_RANGE;
        if (eligible(d, t)) begin
          rotation = d;
          beat_valid = 1;
          beat_dest = 4'(d);
          beat_data = {random_sample(), random_sample()};
          beat_user = first_beat[d] || (restart_every > 0 && random_below(restart_every) == 0);
          first_beat[d] = 0;
          pace_count[d] += 2;
          break;
        end
      end
    endfunction

    // tables

    function void commit(longint t);
      for (int c = 0; c < TDEST_RANGE; c++) begin
        next_tx[c] = cfg_tx[c];
        next_rx[c] = cfg_rx[c];
      end
      commit_open = 1;
      commit_cycle = t;
    endfunction

    function void apply_tx_switch(longint t);
      for (int c = 0; c < TDEST_RANGE; c++) begin
        if (next_tx[c] != tx_table[c]) begin
          locked[c] = 0;
          strict[c] = 0;
          if (start_on_switch && next_tx[c].enable) begin
            pace[c] = next_tx[c];
            start_paced(c, t);
          end
        end
        if (next_rx[c] != rx_table[c] && next_rx[c].enable && receiving()) rx_tuser_optional[c] = 1;
        tx_table[c] = next_tx[c];
      end
      commit_open = 0;
      rx_switch_open = 1;
      rx_switch_cycle = t + delay + 4 * WORD0_PERIOD;
      tx_switches++;
    endfunction

    function bit receiving();
      for (int c = 0; c < TDEST_RANGE; c++)
        if (rx_locked[c]) return 1;
      return 0;
    endfunction

    // a timer read gives the frame whose strobe fell inside the transfer
    function bit timer_read_matches(frame_t value, longint from, longint to);
      foreach (frame_numbers[i])
        if (frame_numbers[i] == value && frame_number_cycles[i] - L_TX <= to
            && frame_number_cycles[i] - L_TX + WORD0_PERIOD > from)
          return 1;
      return 0;
    endfunction

    function bit rx_enabled(int c, longint t);
      if (rx_switch_open && t >= rx_switch_cycle) begin
        for (int i = 0; i < TDEST_RANGE; i++) rx_table[i] = next_rx[i];
        rx_switch_open = 0;
      end
      return rx_table[c].enable || (rx_switch_open && next_rx[c].enable);
    endfunction

    function void expect_load(frame_t value);
      load_open = 1;
      load_value = value;
      load_ack_cycle = 64'h7FFF_FFFF_FFFF;
    endfunction

    function void set_strict(bit on);
      for (int c = 0; c < TDEST_RANGE; c++)
        strict[c] = on && tx_table[c].enable && locked[c];
    endfunction

    function bit all_locked();
      for (int c = 0; c < carriers; c++)
        if (tx_table[c].enable && !locked[c]) return 0;
      return 1;
    endfunction

    // link transmitter: e is the edge after which the word is at link_tx_data

    function void tx_word(longint t, longint e, logic [63:0] data, logic [7:0] k);
      int w;
      if (e < FIRST_WORD0_EDGE) begin
        if (data !== 64'h0 || k !== 8'h00)
          fail($sformatf("%s: link_tx is %h, K %h after edge %0d, before the first word 0", name(), data, k, e));
        return;
      end
      w = int'((e - FIRST_WORD0_EDGE) % WORD0_PERIOD);
      if (w == 0) begin
        word0(t, e, data, k);
        return;
      end
      if (!frame_known) return;
      if (k !== 8'h00)
        fail($sformatf("%s: K flags %h in word %0d", name(), k, w));
      if (w == 1) begin
        if (data === control_word1(mgmt_now)) mgmt_old = mgmt_now;
        else if (data !== control_word1(mgmt_old))
          fail($sformatf("%s: word 1 is %h, management word %h", name(), data, mgmt_now));
        return;
      end
      payload = set_payload_word(payload, w, data);
      if (w == WORD0_PERIOD - 1) end_frame(t);
    endfunction

    function void word0(longint t, longint e, logic [63:0] data, logic [7:0] k);
      frame_t f = frame_from_word0(data);
      frame_t expected = frame_known ? next_frame(frame) : make_frame(0, 0, 0, 0);
      if ($isunknown(data) || $isunknown(k) || data !== control_word0(f) || k !== word_k(f, 0)
          || f.hfn >= HYPERFRAMES_PER_RADIO_FRAME || f.cyc >= RADIO_FRAMES_PER_CYCLE) begin
        fail($sformatf("%s: no word 0 after edge %0d: data %h k %h", name(), e, data, k));
        return;
      end
      if (load_open && f == load_value) begin
        load_open = 0;
      end else if (f != expected) begin
        fail($sformatf("%s: frame (x %0d, hfn %0d, bfn %0d, cyc %0d) after (x %0d, hfn %0d, bfn %0d, cyc %0d)",
                       name(), f.x, f.hfn, f.bfn, f.cyc, frame.x, frame.hfn, frame.bfn, frame.cyc));
      end
      if (load_open && t - L_TX > load_ack_cycle) begin
        fail($sformatf("%s: TIMER load (x %0d, hfn %0d) not applied at the next basic-frame boundary",
                       name(), load_value.x, load_value.hfn));
        load_open = 0;
      end
      frame = f;
      frame_known = 1;
      frame_cycle = t;
      frames++;
      frame_cycles.push_back(t);
      frame_numbers.push_back(f);
      frame_number_cycles.push_back(t);
      if (frame_numbers.size() > 64) begin
        void'(frame_numbers.pop_front());
        void'(frame_number_cycles.pop_front());
      end
      payload = '0;
      if (cycle_index(f) != 0) return;
      n0_cycle = t;
      if (commit_open) begin
        if (commit_cycle + COMMIT_MARGIN <= t) apply_tx_switch(t);
        else if (commit_cycle < t)
          fail($sformatf("%s: bench placed a commit %0d cycles before frame n = 0", name(), t - commit_cycle));
      end
      for (int c = 0; c < TDEST_RANGE; c++) begin
        acc[c] = 0;
        if (tx_table[c].enable) n0_marks[c].push_back(carried[c].size());
      end
    endfunction

    function bit container_matches(int c, longint start, logic [31:0] got[8], int k, int width);
      if (start < 0 || start + k > sent[c].size()) return 0;
      for (int j = 0; j < k; j++)
        if (truncate_sample(sent[c][start + j], width) !== got[j]) return 0;
      return 1;
    endfunction

    // whether the ring can have held fewer than k samples when the scheduler looked
    function bit empty_allowed(int c, int k, longint word0_cycle);
      longint sure = word0_cycle - RING_SURE;
      longint first = cursor[c];
      int present = 0;
      for (int i = 0; i < tuser_at[c].size(); i++) begin
        if (tuser_at[c][i] < cursor[c]) continue;
        if (tuser_cycle[c][i] > sure && tuser_cycle[c][i] <= word0_cycle + RING_OPEN_AFTER) return 1;
        if (tuser_cycle[c][i] <= sure && tuser_at[c][i] > first) first = tuser_at[c][i];
      end
      for (longint i = first; i < sent[c].size() && sent_cycle[c][i] <= sure && present < k; i++) present++;
      return present < k;
    endfunction

    // first sent sample of a container, or -1
    function longint find_container(int c, logic [31:0] got[8], int k, int width);
      if (locked[c]) begin
        if (container_matches(c, cursor[c], got, k, width)) return cursor[c];
        for (int i = 0; i < tuser_at[c].size(); i++)
          if (tuser_at[c][i] > cursor[c] && container_matches(c, tuser_at[c][i], got, k, width))
            return tuser_at[c][i];
        return -1;
      end
      for (longint i = (cursor[c] + 1) & ~64'd1; i + k <= sent[c].size(); i += 2)
        if (container_matches(c, i, got, k, width)) return i;
      return -1;
    endfunction

    // every carrier has the same even count in every frame, so beat times repeat
    function bit steady_table();
      for (int c = 0; c < carriers; c++)
        if (tx_table[c].enable && (tx_table[c].den != 1 || tx_table[c].num[0] != 1'b0)) return 0;
      return 1;
    endfunction

    function void add_block(int c, int k, longint t, bit is_carried, logic [31:0] samples[8]);
      block_t b;
      b.start = carried[c].size();
      b.count = k;
      b.tx_cycle = t;
      b.carried = is_carried;
      b.steady = steady_table();
      b.width = tx_table[c].width;
      b.pos = tx_table[c].pos;
      blocks[c].push_back(b);
      for (int j = 0; j < k; j++) carried[c].push_back(is_carried ? samples[j] : 32'h0);
    endfunction

    function void end_frame(longint t);
      payload_t expected = '0;
      int n = cycle_index(frame);
      for (int c = 0; c < carriers; c++) begin
        entry_t e = tx_table[c];
        int k;
        logic [31:0] got[8];
        logic [31:0] samples[8];
        bit empty = 1;
        longint start;
        if (!e.enable) continue;
        k = accumulate(acc[c], e.num, e.den);
        if (k == 0) continue;
        for (int j = 0; j < 8; j++) begin
          got[j] = (j < k) ? get_slot(payload, e, j) : 32'h0;
          samples[j] = 32'h0;
          if (j < k && got[j] !== 32'h0) empty = 0;
        end
        if (empty) begin
          underruns++;
          carrier_underruns[c]++;
          if (strict[c])
            fail($sformatf("%s: carrier %0d sent empty in frame n = %0d", name(), c, n));
          else if (locked[c] && !empty_allowed(c, k, frame_cycle))
            fail($sformatf("%s: carrier %0d sent empty in frame n = %0d with %0d samples in its ring since cycle %0d",
                           name(), c, n, k, frame_cycle - RING_SURE));
          add_block(c, k, t, 0, samples);
          continue;
        end
        start = find_container(c, got, k, e.width);
        if (start < 0) begin
          fail($sformatf("%s: carrier %0d in frame n = %0d carries %h %h ... (%0d samples), expected %h %h ... from sample %0d",
                         name(), c, n, got[0], got[1], k,
                         cursor[c] < sent[c].size() ? truncate_sample(sent[c][cursor[c]], e.width) : 32'hx,
                         cursor[c] + 1 < sent[c].size() ? truncate_sample(sent[c][cursor[c] + 1], e.width) : 32'hx,
                         cursor[c]));
          for (int j = 0; j < k; j++) expected = put_slot(expected, e, j, got[j]);
          locked[c] = 0;
          add_block(c, k, t, 0, samples);
          continue;
        end
        for (int j = 0; j < k; j++) begin
          samples[j] = truncate_sample(sent[c][start + j], e.width);
          expected = put_slot(expected, e, j, samples[j]);
        end
        locked[c] = 1;
        cursor[c] = start + k;
        add_block(c, k, t, 1, samples);
      end
      for (int w = 2; w < WORD0_PERIOD; w++)
        if (payload_word(payload, w) !== payload_word(expected, w))
          fail($sformatf("%s: frame n = %0d word %0d is %h, expected %h", name(), n, w,
                         payload_word(payload, w), payload_word(expected, w)));
    endfunction

    // baseband receiver: t is the cycle in which the beat moved

    function void rx_stalled();
      for (int c = 0; c < TDEST_RANGE; c++) delay_known[c] = 0;
    endfunction

    function longint find_restart(int c, longint floor, logic [31:0] s0, logic [31:0] s1);
      for (int i = 0; i < n0_marks[c].size(); i++) begin
        longint b = n0_marks[c][i];
        if (b >= floor && b + 2 <= carried[c].size() && carried[c][b] === s0 && carried[c][b + 1] === s1)
          return b;
      end
      return -1;
    endfunction

    function void rx_beat(longint t, logic [3:0] dest, logic [63:0] data, logic user);
      int c = dest;
      logic [31:0] s0 = data[31:0];
      logic [31:0] s1 = data[63:32];
      longint first;
      rx_beats++;
      if ($isunknown(dest) || $isunknown(user)) begin
        fail($sformatf("%s: RX beat with unknown tdest or tuser", name()));
        return;
      end
      if (c >= carriers) begin
        fail($sformatf("%s: RX beat for tdest %0d", name(), c));
        return;
      end
      if (!rx_enabled(c, t))
        fail($sformatf("%s: RX beat for carrier %0d, which the receive table does not enable", name(), c));
      if (rx_locked[c] && user !== 1'b1) begin
        first = rx_pos[c];
        if (first + 2 > carried[c].size()) begin
          fail($sformatf("%s: RX carrier %0d delivered sample %0d before the link carried it", name(), c, first));
          rx_locked[c] = 0;
          return;
        end
        if (s0 !== carried[c][first] || s1 !== carried[c][first + 1]) begin
          fail($sformatf("%s: RX carrier %0d samples %0d and %0d are %h %h, sent %h %h", name(), c,
                         first, first + 1, s0, s1, carried[c][first], carried[c][first + 1]));
          skip_from[c].push_back(first);
          skip_to[c].push_back(first + 2);
          rx_pos[c] = first + 2;
          return;
        end
      end else begin
        first = find_restart(c, rx_locked[c] ? rx_pos[c] : rx_floor[c], s0, s1);
        if (user !== 1'b1 && !rx_tuser_optional[c])
          fail($sformatf("%s: first RX beat of carrier %0d after a restart has no tuser", name(), c));
        if (first < 0) begin
          fail($sformatf("%s: RX carrier %0d restarts with %h %h, which no frame n = 0 sent", name(), c, s0, s1));
          rx_locked[c] = 0;
          return;
        end
        if (rx_locked[c]) begin
          rx_restarts[c]++;
          if (first > rx_pos[c]) begin
            skip_from[c].push_back(rx_pos[c]);
            skip_to[c].push_back(first);
          end
        end
        if (!rx_started[c]) rx_first[c] = first;
        rx_started[c] = 1;
        rx_locked[c] = 1;
        rx_tuser_optional[c] = 0;
        delay_known[c] = 0;
      end
      rx_pos[c] = first + 2;
      rx_samples[c] += 2;
      if (delay_check) check_delay(c, t, first);
    endfunction

    // word 0 of a frame at link_rx to the first beat that carries its samples
    function void check_delay(int c, longint t, longint first);
      longint d;
      while (block_index[c] < blocks[c].size()
             && blocks[c][block_index[c]].start + blocks[c][block_index[c]].count <= first)
        block_index[c]++;
      if (block_index[c] >= blocks[c].size()) return;
      if (blocks[c][block_index[c]].start != first || !blocks[c][block_index[c]].steady) return;
      d = t - (blocks[c][block_index[c]].tx_cycle + delay);
      if (!delay_known[c] || delay_pos[c] != blocks[c][block_index[c]].pos) begin
        delay_known[c] = 1;
        delay_value[c] = d;
        delay_pos[c] = blocks[c][block_index[c]].pos;
      end else if (d != delay_value[c]) begin
        fail($sformatf("%s: carrier %0d link_rx to bb_rx delay is %0d cycles, was %0d", name(), c, d, delay_value[c]));
        delay_value[c] = d;
      end
    endfunction

    // window

    function bit skipped(int c, longint from, longint to);
      for (int i = 0; i < skip_from[c].size(); i++)
        if (skip_from[c][i] < to && skip_to[c][i] > from) return 1;
      return 0;
    endfunction

    function longint frames_between(longint from, longint to);
      longint count = 0;
      foreach (frame_cycles[i])
        if (frame_cycles[i] >= from && frame_cycles[i] < to) count++;
      return count;
    endfunction

    // IQ bits sent in frames whose word 0 left in [from, to), checked on the link and at bb_rx
    function longint delivered_bits(longint from, longint to, bit report_loss);
      longint bits = 0;
      for (int c = 0; c < carriers; c++) begin
        for (int i = 0; i < blocks[c].size(); i++) begin
          block_t b = blocks[c][i];
          if (b.tx_cycle < from || b.tx_cycle >= to) continue;
          if (b.carried && rx_started[c] && b.start >= rx_first[c] && b.start + b.count <= rx_pos[c]
              && !skipped(c, b.start, b.start + b.count))
            bits += 2 * b.width * b.count;
          else if (report_loss)
            fail($sformatf("%s: carrier %0d samples %0d to %0d of the window were not %s", name(), c,
                           b.start, b.start + b.count - 1, b.carried ? "delivered" : "sent"));
        end
      end
      return bits;
    endfunction

    function bit window_delivered(longint to);
      for (int c = 0; c < carriers; c++)
        for (int i = 0; i < blocks[c].size(); i++)
          if (blocks[c][i].tx_cycle < to && blocks[c][i].carried && rx_started[c]
              && blocks[c][i].start >= rx_first[c] && blocks[c][i].start + blocks[c][i].count > rx_pos[c])
            return 0;
      return 1;
    endfunction

  endclass

endpackage
