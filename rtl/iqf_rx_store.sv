module iqf_rx_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] link_rx_data,

  input  logic [63:0] word_data,
  input  logic        frame_start,
  input  logic [4:0]  frame_word,
  input  logic [17:0] frame_tag,

  output logic [7:0]  slot_full,
  input  logic [2:0]  tag_slot,
  output logic [17:0] slot_tag,
  output logic        slot_stale,
  input  logic        slot_free,
  input  logic        slot_drop,

  output logic        sram_wr_en,
  output logic [7:0]  sram_wr_addr,
  output logic [31:0] sram_wr_data0,
  output logic [31:0] sram_wr_data1,

  output logic        stat_rx_drop
);

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    return 8'(slot) * 8'd30;
  endfunction

  logic [2:0]  write_slot_q;
  logic [2:0]  free_slot_q;
  logic [2:0]  frame_slot_q;
  logic        storing_q;
  logic [17:0] tag_q [8];

  // accept or drop at word 0
  logic accept;

  assign accept = frame_start && !slot_full[write_slot_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      frame_slot_q <= '0;
      storing_q <= 1'b0;
      stat_rx_drop <= 1'b0;
    end else begin
      stat_rx_drop <= frame_start && slot_full[write_slot_q];

      if (accept) begin
        write_slot_q <= write_slot_q + 3'd1;
        frame_slot_q <= write_slot_q;
        storing_q <= 1'b1;
      end else if (frame_word == 5'd31) begin
        storing_q <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_tag
    logic        tag_clk;
    logic [17:0] tag;

    iqf_clock_gate u_gate (
      .clk     (clk),
      .en      (accept && write_slot_q == 3'(s)),
      .test_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= frame_tag;
    end

    assign tag_q[s] = tag;
  end

  assign slot_tag = tag_q[tag_slot];

  // A receive switch without a frame marks every slot that holds or takes a frame of the old table,
  // so that the unpacker drops it; a frame accepted after the switch clears its slot's mark.
  logic [7:0] stale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= '0;
    end else if (slot_drop) begin
      stale_q <= '1;
    end else if (accept) begin
      stale_q[write_slot_q] <= 1'b0;
    end
  end

  assign slot_stale = stale_q[tag_slot];

  // four stages to the SRAM pins, so that a word is written five cycles after the port
  logic [63:0] data_s2_q;
  logic [63:0] data_s3_q;
  logic [63:0] data_s4_q;
  logic [7:0]  addr_s3_q;
  logic [7:0]  addr_s4_q;
  logic        write_s3_q;
  logic        write_s4_q;
  logic        last_s3_q;
  logic        last_s4_q;
  logic        last_pin_q;
  logic [2:0]  slot_s3_q;
  logic [2:0]  slot_s4_q;
  logic [2:0]  slot_pin_q;

  logic write_s2;

  assign write_s2 = storing_q && frame_word >= 5'd2;

  // a stage loads only a word that will be written, so that its clock can stop
  always_ff @(posedge clk) begin
    data_s2_q <= word_data;

    if (write_s2) begin
      data_s3_q <= data_s2_q;
      addr_s3_q <= slot_base(frame_slot_q) + 8'(frame_word) - 8'd2;
      slot_s3_q <= frame_slot_q;
    end

    if (write_s3_q) begin
      data_s4_q <= data_s3_q;
      addr_s4_q <= addr_s3_q;
      slot_s4_q <= slot_s3_q;
    end

    if (write_s4_q) begin
      {sram_wr_data1, sram_wr_data0} <= data_s4_q;
      sram_wr_addr <= addr_s4_q;
      slot_pin_q <= slot_s4_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_s3_q <= 1'b0;
      write_s4_q <= 1'b0;
      sram_wr_en <= 1'b0;
      last_s3_q <= 1'b0;
      last_s4_q <= 1'b0;
      last_pin_q <= 1'b0;
    end else begin
      write_s3_q <= write_s2;
      write_s4_q <= write_s3_q;
      sram_wr_en <= write_s4_q;
      last_s3_q <= storing_q && frame_word == 5'd31;
      last_s4_q <= last_s3_q;
      last_pin_q <= last_s4_q;
    end
  end

  // a slot is full from the write of its last word until the unpacker frees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      free_slot_q <= '0;
    end else begin
      if (slot_free) begin
        free_slot_q <= free_slot_q + 3'd1;
      end

      for (int s = 0; s < 8; s++) begin
        if (slot_free && free_slot_q == 3'(s)) begin
          slot_full[s] <= 1'b0;
        end else if (last_pin_q && slot_pin_q == 3'(s)) begin
          slot_full[s] <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The SRAM pins are not visible at the top's ports, so the latency is checked here. The check
  // starts at a reset, since a random start state may hold a write enable. Shift leaves the state
  // arbitrary, so it stops when scan_en rises and starts again at the next reset.
  bit reset_seen = 1'b0;

  always @(negedge rst_n or posedge scan_en) begin
    reset_seen <= !scan_en;
  end

  property write_latency;
    @(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
      sram_wr_en |-> {sram_wr_data1, sram_wr_data0} == $past(link_rx_data, 5);
  endproperty

  assert property (write_latency)
    else $error("SRAM write data differs from the port word of five cycles before");
`endif

endmodule
