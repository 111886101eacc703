module iqf_tx_packer #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [10:0] cmd_pos,
  input  logic [4:0]  cmd_width,
  input  logic [1:0]  cmd_present,
  input  logic        cmd_pair,
  input  logic        cmd_swap,
  input  logic        cmd_last,
  input  logic        cmd_parity,

  input  logic [31:0] sram_rd_data0,
  input  logic [31:0] sram_rd_data1,

  output logic        word_valid,
  output logic [4:0]  word_index,
  output logic        word_parity,
  output logic [63:0] word_data,
  input  logic        word_pop
);

  // entries of the word FIFO, derived in the specification's word FIFO
  // section and rounded up to an even count
  function automatic int fifo_entries(int carriers);
    case (carriers)
      6:       return 26;
      7:       return 26;
      8:       return 28;
      9:       return 30;
      10:      return 30;
      11:      return 30;
      default: return 30;
    endcase
  endfunction

  localparam int DEPTH = fifo_entries(NUM_CARRIERS);
  localparam int WIDTH = 70;

  // read request stage, aligned with the banks
  logic        q1_valid;
  logic [10:0] q1_pos;
  logic [4:0]  q1_width;
  logic [1:0]  q1_present;
  logic        q1_pair;
  logic        q1_swap;
  logic        q1_last;
  logic        q1_parity;

  // read data stage
  logic        q2_valid;
  logic [10:0] q2_pos;
  logic [4:0]  q2_width;
  logic [1:0]  q2_present;
  logic        q2_pair;
  logic        q2_swap;
  logic        q2_last;
  logic        q2_parity;
  logic [31:0] q2_slot0;
  logic [31:0] q2_slot1;
  logic [63:0] q2_bits;
  logic [6:0]  q2_end;

  // merge stage
  logic        q3_valid;
  logic [63:0] q3_bits;
  logic [5:0]  q3_offset;
  logic [4:0]  q3_word;
  logic        q3_spill;
  logic        q3_last;
  logic        q3_parity;
  logic [63:0] rotated;
  logic [63:0] low_mask;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        next_same;
  logic        next_after;
  logic        push_a;
  logic        push_b;

  logic        open_valid;
  logic [63:0] open_data;

  logic [WIDTH-1:0] head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid   <= 1'b0;
      q1_pos     <= '0;
      q1_width   <= '0;
      q1_present <= '0;
      q1_pair    <= 1'b0;
      q1_swap    <= 1'b0;
      q1_last    <= 1'b0;
      q1_parity  <= 1'b0;
      q2_valid   <= 1'b0;
      q2_pos     <= '0;
      q2_width   <= '0;
      q2_present <= '0;
      q2_pair    <= 1'b0;
      q2_swap    <= 1'b0;
      q2_last    <= 1'b0;
      q2_parity  <= 1'b0;
    end else begin
      q1_valid   <= cmd_valid;
      q1_pos     <= cmd_pos;
      q1_width   <= cmd_width;
      q1_present <= cmd_present;
      q1_pair    <= cmd_pair;
      q1_swap    <= cmd_swap;
      q1_last    <= cmd_last;
      q1_parity  <= cmd_parity;
      q2_valid   <= q1_valid;
      q2_pos     <= q1_pos;
      q2_width   <= q1_width;
      q2_present <= q1_present;
      q2_pair    <= q1_pair;
      q2_swap    <= q1_swap;
      q2_last    <= q1_last;
      q2_parity  <= q1_parity;
    end
  end

  // samples in slot order, absent slots zero
  assign q2_slot0 = q2_present[0] ? (q2_swap ? sram_rd_data1 : sram_rd_data0) : '0;
  assign q2_slot1 = q2_present[1] ? (q2_swap ? sram_rd_data0 : sram_rd_data1) : '0;

  // cut each of I0, Q0, I1 and Q1 to its W most significant bits and pack
  // them from bit 0
  always_comb begin
    q2_bits = '0;
    for (int w = 8; w <= 16; w++) begin
      if (32'(q2_width) == w) begin
        for (int b = 0; b < w; b++) begin
          q2_bits[b]       = q2_slot0[16-w+b];
          q2_bits[w+b]     = q2_slot0[32-w+b];
          q2_bits[2*w+b]   = q2_slot1[16-w+b];
          q2_bits[3*w+b]   = q2_slot1[32-w+b];
        end
      end
    end
  end

  assign q2_end = {1'b0, q2_pos[5:0]} + (q2_pair ? {q2_width, 2'b0} : {1'b0, q2_width, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q3_valid  <= 1'b0;
      q3_offset <= '0;
      q3_word   <= '0;
      q3_spill  <= 1'b0;
      q3_last   <= 1'b0;
      q3_parity <= 1'b0;
    end else begin
      q3_valid  <= q2_valid;
      q3_offset <= q2_pos[5:0];
      q3_word   <= q2_pos[10:6];
      q3_spill  <= q2_end > 7'd64;
      q3_last   <= q2_last;
      q3_parity <= q2_parity;
    end
  end

  always_ff @(posedge clk) begin
    q3_bits <= q2_bits;
  end

  // rotate to the bit position; the bits that wrap belong to the next word
  always_comb begin
    rotated = q3_bits;
    for (int b = 0; b < 6; b++) begin
      if (q3_offset[b]) begin
        rotated = 64'({rotated, rotated} >> (64 - (1 << b)));
      end
    end
  end

  assign low_mask = ~64'd0 << q3_offset;
  assign word_a   = (open_valid ? open_data : '0) | (rotated & low_mask);
  assign word_b   = rotated & ~low_mask;

  // the read behind this one is one stage back, since the reads of a frame
  // have no bubbles; a word is pushed as soon as no later read can touch it
  assign next_same  = !q3_last && q2_pos[10:6] == q3_word;
  assign next_after = !q3_last && q2_pos[10:6] == q3_word + 5'd1;
  assign push_a     = q3_valid && !next_same;
  assign push_b     = q3_valid && q3_spill && !next_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (q3_valid) begin
      open_valid <= q3_spill ? !push_b : !push_a;
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      open_data <= q3_spill ? word_b : word_a;
    end
  end

  iqf_tx_word_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push0      (push_a),
    .push_data0 ({q3_parity, q3_word + 5'd2, word_a}),
    .push1      (push_b),
    .push_data1 ({q3_parity, q3_word + 5'd3, word_b}),
    .head_valid (word_valid),
    .head_data  (head),
    .pop        (word_pop)
  );

  assign word_parity = head[69];
  assign word_index  = head[68:64];
  assign word_data   = head[63:0];

endmodule
