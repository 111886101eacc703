module iqf_tx_scheduler #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] cfg_tx_table,
  input  logic                                        cfg_commit,

  input  logic                                        tmr_bf_strobe,
  input  logic [7:0]                                  tmr_x,
  input  logic [7:0]                                  tmr_hfn,
  input  logic [1:0]                                  tmr_cyc,

  output logic [NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] active_table,
  output logic [NUM_CARRIERS-1:0]                     ring_clear,

  output logic                                        look_valid,
  output logic [3:0]                                  look_carrier,
  input  logic [7:0]                                  look_level,
  input  logic [7:0]                                  look_rptr,

  output logic                                        consume_valid,
  output logic [3:0]                                  consume_carrier,
  output logic [1:0]                                  consume_count,

  output logic                                        sram_rd_en0,
  output logic [7:0]                                  sram_rd_addr0,
  output logic                                        sram_rd_en1,
  output logic [7:0]                                  sram_rd_addr1,

  output logic                                        cmd_valid,
  output logic [10:0]                                 cmd_pos,
  output logic [4:0]                                  cmd_width,
  output logic [1:0]                                  cmd_present,
  output logic                                        cmd_pair,
  output logic                                        cmd_swap,
  output logic                                        cmd_last,
  output logic                                        cmd_parity,

  output logic                                        tx_switch,
  output logic                                        stat_tx_switched,
  output logic                                        stat_tx_underrun
);

  localparam int EB        = iqf_pkg::ENTRY_BITS;
  localparam int RING_BITS = $clog2(256 / NUM_CARRIERS + 1) - 1;
  localparam int RP_BITS   = RING_BITS + 2;
  localparam logic [7:0] ROW_MASK = 8'((1 << RING_BITS) - 1);

  // cycles from the first read request of a frame to its strobe, derived in
  // the specification's word FIFO section
  function automatic int lead_cycles(int carriers);
    case (carriers)
      6:       return 10;
      7:       return 12;
      8:       return 15;
      9:       return 15;
      10:      return 15;
      11:      return 15;
      default: return 16;
    endcase
  endfunction

  localparam int LEAD = lead_cycles(NUM_CARRIERS);

  // window events, counted from the cycle after the strobe; the window of
  // a frame opens seven cycles before its first read request
  localparam logic [4:0] ARM_AT     = 5'(24 - LEAD);
  localparam logic [4:0] A_START_AT = ARM_AT + 5'd1;
  localparam logic [4:0] PREP_AT    = ARM_AT + 5'd4;
  localparam logic [4:0] B_START_AT = ARM_AT + 5'd5;

  typedef struct packed {
    logic [16:0] den;
    logic [19:0] num;
    logic [10:0] pos;
    logic [4:0]  width;
    logic        enable;
  } entry_t;

  entry_t                  cfg_entry    [NUM_CARRIERS];
  entry_t                  active_entry [NUM_CARRIERS];
  logic [NUM_CARRIERS-1:0] cfg_mask;
  logic [NUM_CARRIERS-1:0] active_mask;
  logic [NUM_CARRIERS-1:0] changed;

  // frame timing
  logic [4:0]              phase;
  logic                    strobe_parity;
  logic                    last_frame_seen;
  logic                    pending;
  logic                    armed;
  logic                    zero_frame;
  logic                    frame_parity;
  logic                    switch_now;
  logic                    table_clk;

  // rate pipeline
  logic                    a_run;
  logic [3:0]              a_carrier;
  logic [19:0]             a_num;
  logic [16:0]             a_den;
  logic [16:0]             a_acc_in;
  logic                    a1_valid;
  logic [3:0]              a1_carrier;
  logic [19:0]             a1_num;
  logic [16:0]             a1_acc;
  logic [16:0]             a1_den;
  logic                    a2_valid;
  logic [3:0]              a2_carrier;
  logic [18:0]             a2_rem;
  logic [16:0]             a2_den;
  logic [18:0]             a2_den3;
  logic [1:0]              a2_qhi;
  logic [16:0]             acc     [NUM_CARRIERS];
  logic [3:0]              samples [NUM_CARRIERS];
  logic [3:0]              slots   [NUM_CARRIERS];
  logic [NUM_CARRIERS-1:0] rate_clk;
  logic                    a3_valid;
  logic [3:0]              a3_carrier;
  logic [16:0]             a3_acc;
  logic [3:0]              a3_samples;
  logic [3:0]              a3_slots;
  logic [16:0]             next_acc;
  logic [3:0]              next_samples;

  // read sequencer
  logic                    b_run;
  logic [3:0]              b_carrier;
  logic [1:0]              b_read;
  logic [RP_BITS-1:0]      b_ptr;
  logic                    b_present;
  logic [10:0]             b_bitpos;
  logic                    b_parity;

  function automatic logic [3:0] lowest(input logic [NUM_CARRIERS-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int c = NUM_CARRIERS - 1; c >= 0; c--) begin
      if (mask[c]) begin
        index = 4'(c);
      end
    end
    return index;
  endfunction

  function automatic logic [NUM_CARRIERS-1:0] above(input logic [NUM_CARRIERS-1:0] mask,
                                                    input logic [3:0] carrier);
    logic [NUM_CARRIERS-1:0] upper;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      upper[c] = mask[c] && c > 32'(carrier);
    end
    return upper;
  endfunction

  // table views
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      cfg_entry[c]    = cfg_tx_table[c*EB +: EB];
      active_entry[c] = active_table[c*EB +: EB];
      cfg_mask[c]     = cfg_entry[c].enable && cfg_entry[c].num != '0;
      active_mask[c]  = active_entry[c].enable && active_entry[c].num != '0;
      changed[c]      = cfg_entry[c] != active_entry[c];
    end
  end

  // strobe tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= '0;
      strobe_parity   <= 1'b1;
      last_frame_seen <= 1'b0;
    end else if (tmr_bf_strobe) begin
      phase           <= '0;
      strobe_parity   <= ~strobe_parity;
      last_frame_seen <= tmr_x == 8'd255 && tmr_hfn == 8'd149 && tmr_cyc == 2'd2;
    end else begin
      phase           <= phase + 5'd1;
    end
  end

  // commit and switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      armed            <= 1'b0;
      zero_frame       <= 1'b0;
      frame_parity     <= 1'b0;
      switch_now       <= 1'b0;
      ring_clear       <= '0;
      tx_switch        <= 1'b0;
      stat_tx_switched <= 1'b0;
    end else begin
      if (cfg_commit) begin
        pending <= 1'b1;
      end else if (switch_now) begin
        pending <= 1'b0;
      end
      if (phase == ARM_AT) begin
        armed        <= pending & last_frame_seen;
        zero_frame   <= last_frame_seen;
        frame_parity <= ~strobe_parity;
      end
      switch_now       <= phase == PREP_AT && armed;
      ring_clear       <= phase == PREP_AT && armed ? changed : '0;
      tx_switch        <= switch_now;
      stat_tx_switched <= switch_now;
    end
  end

  // the gate also opens in reset, so that a simulation that starts in reset applies it by a clock edge
  iqf_clock_gate u_table_gate (
    .clk     (clk),
    .en      (switch_now || !rst_n),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= '0;
    end else begin
      active_table <= cfg_tx_table;
    end
  end

  // rate stage 0: operands of one enabled carrier a cycle
  always_comb begin
    a_num    = '0;
    a_den    = '0;
    a_acc_in = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (32'(a_carrier) == c) begin
        a_num    = armed ? cfg_entry[c].num : active_entry[c].num;
        a_den    = armed ? cfg_entry[c].den : active_entry[c].den;
        a_acc_in = zero_frame ? '0 : acc[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_run      <= 1'b0;
      a_carrier  <= '0;
      a1_valid   <= 1'b0;
      a1_carrier <= '0;
      a1_num     <= '0;
      a1_den     <= '0;
      a1_acc     <= '0;
    end else begin
      if (phase == A_START_AT) begin
        a_run     <= (armed ? cfg_mask : active_mask) != '0;
        a_carrier <= lowest(armed ? cfg_mask : active_mask);
      end else if (a_run) begin
        a_run     <= above(armed ? cfg_mask : active_mask, a_carrier) != '0;
        a_carrier <= lowest(above(armed ? cfg_mask : active_mask, a_carrier));
      end
      a1_valid   <= a_run;

      // a stage loads only a valid carrier, so that its clock can stop
      if (a_run) begin
        a1_carrier <= a_carrier;
        a1_num     <= a_num;
        a1_den     <= a_den;
        a1_acc     <= a_acc_in;
      end
    end
  end

  // rate stage 1: quotient bits 3:2 of acc + num, which is below 9 x den
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_valid   <= 1'b0;
      a2_carrier <= '0;
      a2_rem     <= '0;
      a2_den     <= '0;
      a2_den3    <= '0;
      a2_qhi     <= '0;
    end else begin
      // verilator lint_off UNUSEDSIGNAL
      logic [21:0] sum;
      logic [21:0] minus8;
      logic [21:0] minus4;
      // verilator lint_on UNUSEDSIGNAL

      sum    = 22'(a1_acc) + 22'(a1_num);
      minus8 = 22'(a1_acc) + 22'(a1_num) - {2'b0, a1_den, 3'b0};
      minus4 = 22'(a1_acc) + 22'(a1_num) - {3'b0, a1_den, 2'b0};
      a2_valid <= a1_valid;

      if (a1_valid) begin
        if (!minus8[21]) begin
          a2_qhi <= 2'd2;
          a2_rem <= minus8[18:0];
        end else if (!minus4[21]) begin
          a2_qhi <= 2'd1;
          a2_rem <= minus4[18:0];
        end else begin
          a2_qhi <= 2'd0;
          a2_rem <= sum[18:0];
        end
        a2_carrier <= a1_carrier;
        a2_den     <= a1_den;
        a2_den3    <= 19'(a1_den) + {1'b0, a1_den, 1'b0};
      end
    end
  end

  // rate stage 2: quotient bits 1:0 and the new accumulator
  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    logic [19:0] minus1;
    logic [19:0] minus2;
    logic [19:0] minus3;
    // verilator lint_on UNUSEDSIGNAL

    minus1 = {1'b0, a2_rem} - {3'b0, a2_den};
    minus2 = {1'b0, a2_rem} - {2'b0, a2_den, 1'b0};
    minus3 = {1'b0, a2_rem} - {1'b0, a2_den3};
    if (!minus3[19]) begin
      next_samples = {a2_qhi, 2'd3};
      next_acc     = minus3[16:0];
    end else if (!minus2[19]) begin
      next_samples = {a2_qhi, 2'd2};
      next_acc     = minus2[16:0];
    end else if (!minus1[19]) begin
      next_samples = {a2_qhi, 2'd1};
      next_acc     = minus1[16:0];
    end else begin
      next_samples = {a2_qhi, 2'd0};
      next_acc     = a2_rem[16:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a3_valid   <= 1'b0;
      a3_carrier <= '0;
      a3_acc     <= '0;
      a3_samples <= '0;
    end else begin
      a3_valid <= a2_valid;

      if (a2_valid) begin
        a3_carrier <= a2_carrier;
        a3_acc     <= next_acc;
        a3_samples <= next_samples;
      end
    end
  end

  // the container size C = ceil(num / den) is taken at n = 0, where the
  // accumulator starts from zero: the quotient, plus one unless den divides num
  assign a3_slots = a3_samples + 4'(a3_acc != '0);

  // per-carrier rate state
  for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_rate
    iqf_clock_gate u_gate (
      .clk     (clk),
      .en      (a3_valid && 32'(a3_carrier) == c),
      .test_en (scan_en),
      .gclk    (rate_clk[c])
    );

    logic [16:0] acc_q;
    logic [3:0]  samples_q;
    logic [3:0]  slots_q;

    always_ff @(posedge rate_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        acc_q     <= '0;
        samples_q <= '0;
        slots_q   <= '0;
      end else begin
        acc_q     <= a3_acc;
        samples_q <= a3_samples;
        if (zero_frame) begin
          slots_q <= a3_slots;
        end
      end
    end

    assign acc[c]     = acc_q;
    assign samples[c] = samples_q;
    assign slots[c]   = slots_q;
  end

  // read sequencer, one read cycle a clock from the first read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_run            <= 1'b0;
      b_carrier        <= '0;
      b_read           <= '0;
      b_ptr            <= '0;
      b_present        <= 1'b0;
      b_bitpos         <= '0;
      b_parity         <= 1'b0;
      sram_rd_en0      <= 1'b0;
      sram_rd_en1      <= 1'b0;
      sram_rd_addr0    <= '0;
      sram_rd_addr1    <= '0;
      cmd_valid        <= 1'b0;
      cmd_pos          <= '0;
      cmd_width        <= '0;
      cmd_present      <= '0;
      cmd_pair         <= 1'b0;
      cmd_swap         <= 1'b0;
      cmd_last         <= 1'b0;
      cmd_parity       <= 1'b0;
      consume_valid    <= 1'b0;
      consume_carrier  <= '0;
      consume_count    <= '0;
      stat_tx_underrun <= 1'b0;
    end else begin
      logic [10:0]             pos;
      logic [4:0]              width;
      logic [3:0]              k;
      logic [3:0]              size;
      logic                    first;
      logic                    present;
      logic [RP_BITS-1:0]      ptr;
      logic [10:0]             bitpos;
      logic [2:0]              slot;
      logic                    take0;
      logic                    take1;
      logic                    pair;
      logic                    carrier_done;
      logic [NUM_CARRIERS-1:0] later;
      logic [7:0]              base;

      pos   = '0;
      width = '0;
      k     = '0;
      size  = '0;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (32'(b_carrier) == c) begin
          pos   = active_entry[c].pos;
          width = active_entry[c].width;
          k     = samples[c];
          size  = slots[c];
        end
      end

      first   = b_read == 2'd0;
      present = first ? {1'b0, look_level} >= 9'(k) : b_present;
      ptr     = first ? RP_BITS'(look_rptr) : b_ptr;
      bitpos  = first ? pos : b_bitpos;
      slot    = {b_read, 1'b0};
      take0   = b_run && present && {1'b0, slot} < k;
      take1   = b_run && present && {1'b0, slot} + 4'd1 < k;
      pair    = {1'b0, slot} + 4'd1 < size;
      base    = 8'(32'(b_carrier) << RING_BITS);

      carrier_done = {1'b0, b_read} + 3'd1 >= 3'(size[3:1] + 3'(size[0]));
      later        = above(active_mask, b_carrier);

      // read request and packer command
      sram_rd_en0      <= ptr[0] ? take1 : take0;
      sram_rd_en1      <= ptr[0] ? take0 : take1;
      sram_rd_addr0    <= base | (8'(32'(ptr + RP_BITS'(1)) >> 1) & ROW_MASK);
      sram_rd_addr1    <= base | (8'(32'(ptr) >> 1) & ROW_MASK);
      cmd_valid        <= b_run;
      cmd_pos          <= bitpos;
      cmd_width        <= width;
      cmd_present      <= {take1, take0};
      cmd_pair         <= pair;
      cmd_swap         <= ptr[0];
      cmd_last         <= b_run && carrier_done && later == '0;
      cmd_parity       <= b_parity;
      consume_valid    <= take0 | take1;
      consume_carrier  <= b_carrier;
      consume_count    <= 2'(take0) + 2'(take1);
      stat_tx_underrun <= b_run && first && !present;

      if (phase == B_START_AT) begin
        b_run     <= (armed ? cfg_mask : active_mask) != '0;
        b_carrier <= lowest(armed ? cfg_mask : active_mask);
        b_read    <= '0;
        b_parity  <= frame_parity;
      end else if (b_run) begin
        if (carrier_done) begin
          b_run     <= later != '0;
          b_carrier <= lowest(later);
          b_read    <= '0;
        end else begin
          b_read    <= b_read + 2'd1;
        end
      end
      b_ptr     <= ptr + RP_BITS'(2);
      b_present <= present;
      b_bitpos  <= bitpos + {4'b0, width, 2'b0};
    end
  end

  assign look_valid   = b_run && b_read == 2'd0;
  assign look_carrier = b_carrier;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_rptr;
  assign unused_rptr = ^look_rptr[7:RP_BITS];
  // verilator lint_on UNUSEDSIGNAL

endmodule
