module iqf_rx_unpacker #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] cfg_rx_table,
  input  logic                                        cfg_commit,
  input  logic                                        tx_switch,
  input  logic                                        rx_sync,

  input  logic [7:0]                                  slot_full,
  output logic [2:0]                                  tag_slot,
  input  logic [17:0]                                 slot_tag,
  input  logic                                        slot_stale,
  output logic                                        slot_free,
  output logic                                        slot_drop,

  output logic                                        sram_rd_en,
  output logic [7:0]                                  sram_rd_addr,
  input  logic [31:0]                                 sram_rd_data0,
  input  logic [31:0]                                 sram_rd_data1,

  output logic [63:0]                                 bb_rx_tdata,
  output logic [3:0]                                  bb_rx_tdest,
  output logic                                        bb_rx_tuser,
  output logic                                        bb_rx_tvalid,
  input  logic                                        bb_rx_tready,

  output logic                                        stat_rx_switched
);

  localparam int NC = NUM_CARRIERS;
  localparam int CI = $clog2(NC);
  localparam int EB = iqf_pkg::ENTRY_BITS;

  // kinds of action
  localparam logic [1:0] PAIR = 2'd0;
  localparam logic [1:0] WITH_RESIDUE = 2'd1;
  localparam logic [1:0] RESIDUE_ONLY = 2'd2;

  typedef struct packed {
    logic          valid;
    logic [1:0]    kind;
    logic          save;
    logic [4:0]    width;
    logic [CI-1:0] carrier;
    logic          user;
    logic [2:0]    age;
    logic [5:0]    offset;
  } action_t;

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    return 8'(slot) * 8'd30;
  endfunction

  function automatic logic [CI-1:0] first_set(input logic [NC-1:0] bits);
    logic [CI-1:0] index;
    index = '0;
    for (int c = NC - 1; c >= 0; c--) begin
      if (bits[c]) begin
        index = CI'(c);
      end
    end
    return index;
  endfunction

  // sample field f of width w, returned in the upper w bits of 16
  function automatic logic [15:0] widen(input logic [95:0] bits, input logic [4:0] w, input int f);
    logic [15:0] field;
    case (w)
      5'd8:    field = {bits[f*8 +: 8], 8'b0};
      5'd9:    field = {bits[f*9 +: 9], 7'b0};
      5'd10:   field = {bits[f*10 +: 10], 6'b0};
      5'd11:   field = {bits[f*11 +: 11], 5'b0};
      5'd12:   field = {bits[f*12 +: 12], 4'b0};
      5'd13:   field = {bits[f*13 +: 13], 3'b0};
      5'd14:   field = {bits[f*14 +: 14], 2'b0};
      5'd15:   field = {bits[f*15 +: 15], 1'b0};
      5'd16:   field = bits[f*16 +: 16];
      default: field = '0;
    endcase
    return field;
  endfunction

  logic stall;
  logic rate_load;
  logic place_load;
  logic outside_switch;
  logic look_leave;
  logic look_bank_q;
  logic next_take;

  assign stall = bb_rx_tvalid && !bb_rx_tready;

  // Everything from the sequencer to the port advances together. The gates of registers with a
  // reset also open in reset, so that a simulation that starts in reset applies it by a clock edge.
  logic run_clk;

  iqf_clock_gate u_run_gate (
    .clk     (clk),
    .en      (!stall || !rst_n),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  // tables

  logic [NC-1:0] cfg_enable;
  logic [4:0]    cfg_width [NC];
  logic [10:0]   cfg_pos [NC];
  logic [19:0]   cfg_num [NC];
  logic [16:0]   cfg_den [NC];

  logic          pending_q;
  logic          armed_q;
  logic [NC-1:0] enable_q;
  logic [19:0]   num_q [NC];
  logic [16:0]   den_q [NC];
  logic [4:0]    width_q [NC];
  logic [10:0]   pos_q [NC];

  for (genvar c = 0; c < NC; c++) begin : g_cfg
    assign cfg_enable[c] = cfg_rx_table[c*EB];
    assign cfg_width[c] = cfg_rx_table[c*EB+1 +: 5];
    assign cfg_pos[c] = cfg_rx_table[c*EB+6 +: 11];
    assign cfg_num[c] = cfg_rx_table[c*EB+17 +: 20];
    assign cfg_den[c] = cfg_rx_table[c*EB+37 +: 17];
  end

  // A link without sync switches receive at once: at the transmit switch, or when it loses sync while
  // its switch is armed. Every slot that it stored before is dropped then (slot_drop and the banks'
  // discard marks), since those frames were sent with the old table.
  assign outside_switch = pending_q && !rx_sync && (tx_switch || armed_q);
  assign slot_drop = outside_switch;

  logic rate_clk;
  logic place_clk;

  iqf_clock_gate u_rate_gate (
    .clk     (clk),
    .en      (rate_load || !rst_n),
    .test_en (scan_en),
    .gclk    (rate_clk)
  );

  iqf_clock_gate u_place_gate (
    .clk     (clk),
    .en      (place_load),
    .test_en (scan_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge rate_clk) begin
    num_q <= cfg_num;
    den_q <= cfg_den;
  end

  always_ff @(posedge place_clk) begin
    width_q <= cfg_width;
    pos_q <= cfg_pos;
  end

  // slot intake and k(n), one carrier a cycle

  logic          bank_valid_q [2];
  logic [2:0]    bank_slot_q [2];
  logic          bank_discard_q [2];
  logic          bank_restart_q [2];
  logic          bank_switch_q [2];
  logic [3:0]    bank_k_q [2][NC];

  logic [2:0]    take_slot_q;
  logic          eval_bank_q;
  logic          walking_q;
  logic [CI-1:0] walk_carrier_q;
  logic          walk_zero_q;
  logic          waiting_q;
  logic          have_prev_q;
  logic [17:0]   prev_tag_q;
  logic [16:0]   acc_q [NC];

  logic          start;
  logic          tag_zero;
  logic          tag_next;
  logic          restart;
  logic          discard;
  logic          drop;
  logic          eval_switch;
  logic          eval_done;
  logic [17:0]   succ_tag;

  logic [16:0]   div_acc0_q;
  logic [19:0]   div_num0_q;
  logic [20:0]   div_t1_q;
  logic [19:0]   div_t2_q;
  logic [18:0]   div_t3_q;
  logic [17:0]   div_t4_q;
  logic [1:0]    div_k3_q;
  logic [2:0]    div_k4_q;
  logic          div_k2_q;
  logic [16:0]   div_den_q [5];
  logic          div_enable_q [5];
  logic [CI-1:0] div_carrier_q [5];
  logic [4:0]    div_valid_q;

  logic          step3_q;
  logic          step2_q;
  logic          step1_q;
  logic          step0_q;
  logic [19:0]   step3_t;
  logic [18:0]   step2_t;
  logic [17:0]   step1_t;
  logic [16:0]   remainder;

  assign tag_slot = take_slot_q;
  assign start = !walking_q && div_valid_q == '0 && slot_full[take_slot_q]
                 && !bank_valid_q[eval_bank_q];

  // tag (CYC, HFN, X) of the basic frame after the previous slot
  always_comb begin
    succ_tag = prev_tag_q;
    if (prev_tag_q[7:0] != 8'd255) begin
      succ_tag[7:0] = prev_tag_q[7:0] + 8'd1;
    end else begin
      succ_tag[7:0] = 8'd0;
      if (prev_tag_q[15:8] != 8'd149) begin
        succ_tag[15:8] = prev_tag_q[15:8] + 8'd1;
      end else begin
        succ_tag[15:8] = 8'd0;
        succ_tag[17:16] = (prev_tag_q[17:16] == 2'd2) ? 2'd0 : prev_tag_q[17:16] + 2'd1;
      end
    end
  end

  assign tag_zero = slot_tag == '0;
  assign tag_next = have_prev_q && slot_tag == succ_tag;
  // a slot stored before a switch without a frame, or taken in its cycle, is dropped whatever its tag
  assign drop = slot_stale || outside_switch;
  assign restart = tag_zero && (waiting_q || !tag_next) && !drop;
  assign discard = (!tag_zero && (waiting_q || !tag_next)) || drop;
  assign eval_switch = start && tag_zero && armed_q && !drop;
  assign rate_load = eval_switch || outside_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (cfg_commit) begin
      pending_q <= 1'b1;
    end else if (rate_load) begin
      pending_q <= 1'b0;
    end
  end

  // Receive arms at the transmit switch, not at the commit, because a frame with n = 0 sent with the
  // old table can still be in the loop when the commit is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (rate_load) begin
      armed_q <= 1'b0;
    end else if (pending_q && tx_switch) begin
      armed_q <= 1'b1;
    end
  end

  // t = acc + num, then k = t / den in four restoring steps, one adder to a stage
  always_comb begin
    step3_q = div_t1_q >= {1'b0, div_den_q[1], 3'b0};
    step3_t = 20'(step3_q ? div_t1_q - {1'b0, div_den_q[1], 3'b0} : div_t1_q);
    step2_q = div_t2_q >= {1'b0, div_den_q[2], 2'b0};
    step2_t = 19'(step2_q ? div_t2_q - {1'b0, div_den_q[2], 2'b0} : div_t2_q);
    step1_q = div_t3_q >= {1'b0, div_den_q[3], 1'b0};
    step1_t = 18'(step1_q ? div_t3_q - {1'b0, div_den_q[3], 1'b0} : div_t3_q);
    step0_q = div_t4_q >= {1'b0, div_den_q[4]};
    remainder = 17'(step0_q ? div_t4_q - {1'b0, div_den_q[4]} : div_t4_q);
  end

  assign eval_done = div_valid_q[4] && div_carrier_q[4] == CI'(NC - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_slot_q <= '0;
      eval_bank_q <= 1'b0;
      walking_q <= 1'b0;
      walk_carrier_q <= '0;
      walk_zero_q <= 1'b0;
      waiting_q <= 1'b1;
      have_prev_q <= 1'b0;
      div_valid_q <= '0;
      for (int b = 0; b < 2; b++) begin
        bank_valid_q[b] <= 1'b0;
        bank_slot_q[b] <= '0;
        bank_discard_q[b] <= 1'b0;
        bank_restart_q[b] <= 1'b0;
        bank_switch_q[b] <= 1'b0;
      end
    end else begin
      if (start) begin
        take_slot_q <= take_slot_q + 3'd1;
        have_prev_q <= 1'b1;
        bank_slot_q[eval_bank_q] <= take_slot_q;
        bank_discard_q[eval_bank_q] <= discard;
        bank_restart_q[eval_bank_q] <= restart;
        bank_switch_q[eval_bank_q] <= eval_switch;

        if (discard) begin
          bank_valid_q[eval_bank_q] <= 1'b1;
          eval_bank_q <= !eval_bank_q;
        end else begin
          walking_q <= 1'b1;
          walk_carrier_q <= '0;
          walk_zero_q <= tag_zero;
        end
      end else if (walking_q && walk_carrier_q == CI'(NC - 1)) begin
        walking_q <= 1'b0;
      end else if (walking_q) begin
        walk_carrier_q <= walk_carrier_q + 1'b1;
      end

      if (outside_switch || (start && discard)) begin
        waiting_q <= 1'b1;
      end else if (start && restart) begin
        waiting_q <= 1'b0;
      end

      // The slots in both banks were taken before a switch without a frame: the lookup passes them
      // as discarded, and the carriers that it has already passed on keep their old entries.
      if (outside_switch) begin
        for (int b = 0; b < 2; b++) begin
          if (!(start && eval_bank_q == 1'(b))) begin
            bank_discard_q[b] <= 1'b1;
            bank_switch_q[b] <= 1'b0;
          end
        end
      end

      div_valid_q <= {div_valid_q[3:0], walking_q};

      if (eval_done) begin
        bank_valid_q[eval_bank_q] <= 1'b1;
        eval_bank_q <= !eval_bank_q;
      end

      if (look_leave) begin
        bank_valid_q[look_bank_q] <= 1'b0;
      end
    end
  end

  logic tag_clk;

  iqf_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    prev_tag_q <= slot_tag;
  end

  for (genvar c = 0; c < NC; c++) begin : g_acc
    logic        acc_clk;
    logic [16:0] acc;

    iqf_clock_gate u_gate (
      .clk     (clk),
      .en      (div_valid_q[4] && div_carrier_q[4] == CI'(c)),
      .test_en (scan_en),
      .gclk    (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc <= div_enable_q[4] ? remainder : '0;
    end

    assign acc_q[c] = acc;
  end

  // each divider stage loads only behind a valid carrier, so that its clock can stop
  always_ff @(posedge clk) begin
    if (walking_q) begin
      div_acc0_q <= walk_zero_q ? '0 : acc_q[walk_carrier_q];
      div_num0_q <= num_q[walk_carrier_q];
      div_den_q[0] <= den_q[walk_carrier_q];
      div_enable_q[0] <= enable_q[walk_carrier_q];
      div_carrier_q[0] <= walk_carrier_q;
    end

    for (int i = 1; i < 5; i++) begin
      if (div_valid_q[i-1]) begin
        div_den_q[i] <= div_den_q[i-1];
        div_enable_q[i] <= div_enable_q[i-1];
        div_carrier_q[i] <= div_carrier_q[i-1];
      end
    end

    if (div_valid_q[0]) begin
      div_t1_q <= 21'(div_acc0_q) + 21'(div_num0_q);
    end

    if (div_valid_q[1]) begin
      div_t2_q <= step3_t;
      div_k2_q <= step3_q;
    end

    if (div_valid_q[2]) begin
      div_t3_q <= step2_t;
      div_k3_q <= {div_k2_q, step2_q};
    end

    if (div_valid_q[3]) begin
      div_t4_q <= step1_t;
      div_k4_q <= {div_k3_q, step1_q};
    end

    if (div_valid_q[4]) begin
      bank_k_q[eval_bank_q][div_carrier_q[4]] <= div_enable_q[4] ? {div_k4_q, step0_q} : '0;
    end
  end

  // next carriers, looked up two steps ahead of the sequencer

  logic          look_in_slot_q;
  logic [CI-1:0] look_carrier_q;
  logic          look_go;
  logic          look_cfg;
  logic          look_more;
  logic          look_any;
  logic [CI-1:0] look_pick;
  logic [NC-1:0] look_candidates;
  logic          switched_q;

  logic          pick_valid_q;
  logic          pick_carrier_q;
  logic [CI-1:0] pick_c_q;
  logic [10:0]   pick_pos_q;
  logic [4:0]    pick_width_q;
  logic [3:0]    pick_k_q;
  logic          pick_first_q;
  logic          pick_last_q;
  logic          pick_restart_q;
  logic [2:0]    pick_slot_q;
  logic          pick_move;
  logic [8:0]    pick_span;

  logic          next_valid_q;
  logic          next_carrier_q;
  logic [CI-1:0] next_c_q;
  logic [10:0]   next_pos_q;
  logic [4:0]    next_width_q;
  logic [3:0]    next_k_q;
  logic          next_first_q;
  logic          next_last_q;
  logic          next_restart_q;
  logic [2:0]    next_slot_q;
  logic [4:0]    next_end_word_q;
  logic [6:0]    next_bits1_q;
  logic [6:0]    next_bits2_q;
  logic [6:0]    next_bits3_q;

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      look_candidates[c] = bank_k_q[look_bank_q][c] != '0 && !bank_discard_q[look_bank_q]
                           && (!look_in_slot_q || CI'(c) > look_carrier_q);
    end
  end

  assign look_pick = first_set(look_candidates);
  assign look_more = (look_candidates & (look_candidates - NC'(1))) != '0;
  assign look_any = look_candidates != '0;
  assign pick_move = pick_valid_q && (!next_valid_q || next_take);
  assign look_go = bank_valid_q[look_bank_q] && (!pick_valid_q || pick_move);
  assign look_leave = look_go && !look_more;

  // the table switches as the lookup enters the slot, and only that lookup reads the new entry
  assign look_cfg = !look_in_slot_q && bank_switch_q[look_bank_q];
  assign place_load = (look_go && look_cfg) || outside_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_bank_q <= 1'b0;
      look_in_slot_q <= 1'b0;
      look_carrier_q <= '0;
      pick_valid_q <= 1'b0;
      pick_carrier_q <= 1'b0;
      pick_first_q <= 1'b0;
      pick_last_q <= 1'b0;
      pick_restart_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_carrier_q <= 1'b0;
      next_first_q <= 1'b0;
      next_last_q <= 1'b0;
      next_restart_q <= 1'b0;
      switched_q <= 1'b0;
    end else begin
      switched_q <= place_load;

      if (look_go) begin
        pick_valid_q <= 1'b1;
        pick_carrier_q <= look_any;
        pick_first_q <= !look_in_slot_q;
        pick_last_q <= !look_more;
        pick_restart_q <= !look_in_slot_q && bank_restart_q[look_bank_q];
        look_carrier_q <= look_pick;

        if (look_leave) begin
          look_bank_q <= !look_bank_q;
          look_in_slot_q <= 1'b0;
        end else begin
          look_in_slot_q <= 1'b1;
        end
      end else if (pick_move) begin
        pick_valid_q <= 1'b0;
      end

      if (pick_move) begin
        next_valid_q <= 1'b1;
        next_carrier_q <= pick_carrier_q;
        next_first_q <= pick_first_q;
        next_last_q <= pick_last_q;
        next_restart_q <= pick_restart_q;
      end else if (next_take) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  logic pick_clk;
  logic next_clk;

  iqf_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (look_go),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  iqf_clock_gate u_next_gate (
    .clk     (clk),
    .en      (pick_move),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_c_q <= look_pick;
    pick_pos_q <= look_cfg ? cfg_pos[look_pick] : pos_q[look_pick];
    pick_width_q <= look_cfg ? cfg_width[look_pick] : width_q[look_pick];
    pick_k_q <= bank_k_q[look_bank_q][look_pick];
    pick_slot_q <= bank_slot_q[look_bank_q];
  end

  // bits of one, two and three samples, and the carrier's last word
  assign pick_span = ({4'b0, pick_width_q} * {5'b0, pick_k_q}) << 1;

  always_ff @(posedge next_clk) begin
    next_c_q <= pick_c_q;
    next_pos_q <= pick_pos_q;
    next_width_q <= pick_width_q;
    next_k_q <= pick_k_q;
    next_slot_q <= pick_slot_q;
    next_end_word_q <= 5'((pick_pos_q + 11'(pick_span) - 11'd1) >> 6);
    next_bits1_q <= {1'b0, pick_width_q, 1'b0};
    next_bits2_q <= {pick_width_q, 2'b0};
    next_bits3_q <= {pick_width_q, 2'b0} + {1'b0, pick_width_q, 1'b0};
  end

  assign stat_rx_switched = switched_q;

  // sequencer: one action and one word read a cycle

  typedef struct packed {
    logic [1:0] kind;
    logic       save;
    logic [1:0] samples;
    logic [6:0] bits;
    logic [4:0] last_word;
  } plan_t;

  // the action that takes the next samples of a carrier, its residue sent first and its last
  // sample kept when the count is odd
  function automatic plan_t plan(input logic [3:0] left, input logic with_residue,
                                 input logic [10:0] pos, input logic [6:0] bits1,
                                 input logic [6:0] bits2, input logic [6:0] bits3,
                                 input logic [7:0] ahead);
    plan_t      result;
    logic [7:0] span;
    if (with_residue) begin
      result.kind = WITH_RESIDUE;
      result.save = left == 4'd2;
    end else if (left == 4'd1) begin
      result.kind = RESIDUE_ONLY;
      result.save = 1'b1;
    end else begin
      result.kind = PAIR;
      result.save = left == 4'd3;
    end
    result.samples = 2'(result.kind == PAIR) + 2'(result.save && result.kind != RESIDUE_ONLY)
                     + 2'd1;
    case (result.samples)
      2'd1:    result.bits = bits1;
      2'd2:    result.bits = bits2;
      default: result.bits = bits3;
    endcase
    span = ahead + 8'(result.bits) - 8'd1;
    result.last_word = 5'((pos + 11'(span)) >> 6);
    return result;
  endfunction

  logic          cur_valid_q;
  logic [CI-1:0] cur_c_q;
  logic [10:0]   cur_pos_q;
  logic [4:0]    cur_width_q;
  logic [3:0]    cur_left_q;
  logic          cur_odd_q;
  logic          cur_residue_q;
  logic          cur_last_q;
  logic          cur_user_q;
  logic [4:0]    cur_end_word_q;
  logic [6:0]    cur_bits1_q;
  logic [6:0]    cur_bits2_q;
  logic [6:0]    cur_bits3_q;
  plan_t         act_q;
  logic [7:0]    base_q;
  logic          req_valid_q;
  logic [4:0]    req_word_q;
  logic          prior_valid_q;
  logic [4:0]    prior_word_q;
  logic [NC-1:0] residue_flag_q;
  logic [NC-1:0] user_flag_q;

  logic [4:0]    act_first_word;
  logic          act_covered;
  logic [1:0]    lead_before;
  logic [1:0]    lead_after;
  logic          read_now;
  logic [4:0]    read_word;
  logic          emit;
  logic [2:0]    act_age;
  logic [3:0]    left_after;
  logic          carrier_done;
  logic          take_marker;
  logic          take_carrier;
  logic          load_residue;
  logic          load_user;
  plan_t         plan_next;
  plan_t         plan_load;

  always_comb begin
    act_first_word = cur_pos_q[10:6];
    act_covered = req_valid_q && act_q.last_word <= req_word_q;

    // reads come in word order, so the last two show how far the reads run past the action
    lead_before = 2'(req_valid_q && req_word_q > act_q.last_word)
                  + 2'(prior_valid_q && prior_word_q > act_q.last_word);

    // the next word the action needs, or else one ahead, at most two past the action's last
    if (!act_covered) begin
      read_now = 1'b1;
      read_word = (req_valid_q && req_word_q >= act_first_word) ? req_word_q + 5'd1
                                                                : act_first_word;
      emit = read_word == act_q.last_word;
    end else begin
      emit = 1'b1;
      read_word = req_word_q + 5'd1;
      read_now = lead_before != 2'd2 && req_word_q < cur_end_word_q;
      if (req_word_q >= cur_end_word_q && next_valid_q && next_carrier_q && !next_first_q
          && next_end_word_q > req_word_q) begin
        read_now = lead_before != 2'd2;
        if (next_pos_q[10:6] > req_word_q) begin
          read_word = next_pos_q[10:6];
        end
      end
    end

    if (!cur_valid_q) begin
      read_now = 1'b0;
      emit = 1'b0;
    end

    // age of the action's first word in the window, behind its other words and the words read ahead
    lead_after = read_now ? 2'(act_covered) + 2'(req_valid_q && req_word_q > act_q.last_word)
                          : lead_before;
    act_age = 3'(lead_after) + 3'(act_q.last_word - act_first_word);
    left_after = cur_left_q - 4'(act_q.samples);
    carrier_done = emit && left_after == '0;
  end

  assign take_marker = next_valid_q && !next_carrier_q && !cur_valid_q;
  assign take_carrier = next_valid_q && next_carrier_q && (!cur_valid_q || carrier_done);
  assign next_take = !stall && (take_marker || take_carrier);

  // Residue and tuser state of the carrier being loaded. A load while the same carrier is
  // current can only come as that carrier ends, so its state is passed on directly.
  always_comb begin
    load_residue = residue_flag_q[next_c_q];
    load_user = user_flag_q[next_c_q];
    if (cur_valid_q && cur_c_q == next_c_q) begin
      load_residue = cur_residue_q ^ cur_odd_q;
      load_user = cur_user_q && act_q.kind == RESIDUE_ONLY;
    end
    if (next_first_q && next_restart_q) begin
      load_residue = 1'b0;
      load_user = 1'b1;
    end
  end

  // each action is planned a cycle ahead, so that the read decision starts from registers
  assign plan_next = plan(left_after, 1'b0, cur_pos_q, cur_bits1_q, cur_bits2_q, cur_bits3_q,
                          {1'b0, act_q.bits});
  assign plan_load = plan(next_k_q, load_residue, next_pos_q, next_bits1_q, next_bits2_q,
                          next_bits3_q, 8'd0);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
      prior_valid_q <= 1'b0;
      residue_flag_q <= '0;
      user_flag_q <= '0;
    end else begin
      if (carrier_done) begin
        residue_flag_q[cur_c_q] <= cur_residue_q ^ cur_odd_q;
        user_flag_q[cur_c_q] <= cur_user_q && act_q.kind == RESIDUE_ONLY;
      end

      if (read_now) begin
        req_valid_q <= 1'b1;
        prior_valid_q <= req_valid_q;
      end

      if (carrier_done || take_marker) begin
        cur_valid_q <= take_carrier;
      end else if (take_carrier) begin
        cur_valid_q <= 1'b1;
      end

      if (next_take && next_first_q) begin
        req_valid_q <= 1'b0;
        prior_valid_q <= 1'b0;
        if (next_restart_q) begin
          residue_flag_q <= '0;
          user_flag_q <= '1;
        end
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (read_now) begin
      req_word_q <= read_word;
      prior_word_q <= req_word_q;
    end

    if (emit) begin
      cur_pos_q <= cur_pos_q + 11'(act_q.bits);
      cur_left_q <= left_after;
      act_q <= plan_next;
      if (act_q.kind != RESIDUE_ONLY) begin
        cur_user_q <= 1'b0;
      end
    end

    if (take_carrier) begin
      cur_c_q <= next_c_q;
      cur_pos_q <= next_pos_q;
      cur_width_q <= next_width_q;
      cur_left_q <= next_k_q;
      cur_odd_q <= next_k_q[0];
      cur_residue_q <= load_residue;
      cur_last_q <= next_last_q;
      cur_user_q <= load_user;
      cur_end_word_q <= next_end_word_q;
      cur_bits1_q <= next_bits1_q;
      cur_bits2_q <= next_bits2_q;
      cur_bits3_q <= next_bits3_q;
      act_q <= plan_load;
    end

    if (next_take && next_first_q) begin
      base_q <= slot_base(next_slot_q);
    end
  end

  // word reads and the action pipeline in step with them

  logic        read_valid_q;
  logic        free_q;
  logic [7:0]  read_addr_q;
  logic        read_late_q;
  logic        read_due_q;
  action_t     act_new;
  action_t     act1_q;
  action_t     act2_q;
  action_t     act3_q;
  action_t     act4_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      free_q <= 1'b0;
      read_late_q <= 1'b0;
      read_due_q <= 1'b0;
    end else begin
      read_valid_q <= read_now;
      free_q <= take_marker || (carrier_done && cur_last_q);
      read_late_q <= read_valid_q;
      read_due_q <= read_late_q;
    end
  end

  always_ff @(posedge run_clk) begin
    if (read_now) begin
      read_addr_q <= base_q + 8'(read_word);
    end
  end

  // a stall withholds the read enable, and the macro then holds its output
  assign sram_rd_en = read_valid_q && !stall;
  assign sram_rd_addr = read_addr_q;

  // a slot is given back with its last read, which a stall can hold back for long
  assign slot_free = free_q && !stall;

  always_comb begin
    act_new.valid = emit;
    act_new.kind = act_q.kind;
    act_new.save = act_q.save;
    act_new.width = cur_width_q;
    act_new.carrier = cur_c_q;
    act_new.user = cur_user_q && act_q.kind != RESIDUE_ONLY;
    act_new.age = act_age;
    act_new.offset = cur_pos_q[5:0];
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      act1_q <= '0;
      act2_q <= '0;
      act3_q <= '0;
      act4_q <= '0;
    end else begin
      act1_q <= act_new;
      act2_q <= act1_q;
      act3_q <= act2_q;
      act4_q <= act3_q;
    end
  end

  // window of the last five words read, newest first, and the action's 96 bits

  logic [63:0]  held_q;
  logic         held_valid_q;
  logic [63:0]  word_q [5];
  logic [191:0] coarse;
  logic [191:0] shift [7];
  logic [95:0]  bits;

  // The bank's output register runs on through a stall, so the word due when it starts is kept
  // here. The word after it stays at the output, because the idle macro holds its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (stall && read_due_q) begin
      held_valid_q <= 1'b1;
    end else if (!stall) begin
      held_valid_q <= 1'b0;
    end
  end

  logic held_clk;
  logic window_clk;

  iqf_clock_gate u_held_gate (
    .clk     (clk),
    .en      (stall && read_due_q && !held_valid_q),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  iqf_clock_gate u_window_gate (
    .clk     (clk),
    .en      (!stall && read_due_q),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= {sram_rd_data1, sram_rd_data0};
  end

  always_ff @(posedge window_clk) begin
    word_q[0] <= held_valid_q ? held_q : {sram_rd_data1, sram_rd_data0};
    for (int i = 1; i < 5; i++) begin
      word_q[i] <= word_q[i-1];
    end
  end

  // the action's first word and the two after it, then a shift by the bit offset
  always_comb begin
    case (act4_q.age)
      3'd0:    coarse = {128'b0, word_q[0]};
      3'd1:    coarse = {64'b0, word_q[0], word_q[1]};
      3'd2:    coarse = {word_q[0], word_q[1], word_q[2]};
      3'd3:    coarse = {word_q[1], word_q[2], word_q[3]};
      default: coarse = {word_q[2], word_q[3], word_q[4]};
    endcase

    // largest step first, so that each step is only as wide as the steps after it need
    shift[0] = coarse;
    for (int level = 0; level < 6; level++) begin
      shift[level+1] = act4_q.offset[5-level] ? shift[level] >> (32 >> level) : shift[level];
    end

    bits = shift[6][95:0];
  end

  // widening, residue and beat

  logic [31:0] sample [3];
  logic [31:0] residue_q [NC];
  logic [31:0] residue;
  logic [31:0] saved;

  for (genvar s = 0; s < 3; s++) begin : g_sample
    assign sample[s] = {widen(bits, act4_q.width, 2*s+1), widen(bits, act4_q.width, 2*s)};
  end

  assign residue = residue_q[act4_q.carrier];

  always_comb begin
    case (act4_q.kind)
      WITH_RESIDUE: saved = sample[1];
      RESIDUE_ONLY: saved = sample[0];
      default:      saved = sample[2];
    endcase
  end

  for (genvar c = 0; c < NC; c++) begin : g_residue
    logic        residue_clk;
    logic [31:0] value;

    iqf_clock_gate u_gate (
      .clk     (clk),
      .en      (!stall && act4_q.valid && act4_q.save && act4_q.carrier == CI'(c)),
      .test_en (scan_en),
      .gclk    (residue_clk)
    );

    always_ff @(posedge residue_clk) begin
      value <= saved;
    end

    assign residue_q[c] = value;
  end

  always_ff @(posedge run_clk) begin
    if (act4_q.kind == WITH_RESIDUE) begin
      bb_rx_tdata <= {sample[0], residue};
    end else begin
      bb_rx_tdata <= {sample[1], sample[0]};
    end
    bb_rx_tdest <= 4'(act4_q.carrier);
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_rx_tvalid <= 1'b0;
      bb_rx_tuser <= 1'b0;
    end else begin
      bb_rx_tvalid <= act4_q.valid && act4_q.kind != RESIDUE_ONLY;
      bb_rx_tuser <= act4_q.user;
    end
  end

endmodule
