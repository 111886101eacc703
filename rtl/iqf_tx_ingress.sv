module iqf_tx_ingress #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [63:0]                                 bb_tx_tdata,
  input  logic [3:0]                                  bb_tx_tdest,
  input  logic                                        bb_tx_tuser,
  input  logic                                        bb_tx_tvalid,
  output logic                                        bb_tx_tready,

  input  logic [NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] active_table,
  input  logic [NUM_CARRIERS-1:0]                     ring_clear,

  input  logic                                        look_valid,
  input  logic [3:0]                                  look_carrier,
  output logic [7:0]                                  look_level,
  output logic [7:0]                                  look_rptr,

  input  logic                                        consume_valid,
  input  logic [3:0]                                  consume_carrier,
  input  logic [1:0]                                  consume_count,

  output logic                                        sram_wr_en,
  output logic [7:0]                                  sram_wr_addr,
  output logic [31:0]                                 sram_wr_data0,
  output logic [31:0]                                 sram_wr_data1
);

  localparam int EB        = iqf_pkg::ENTRY_BITS;
  localparam int RING_BITS = $clog2(256 / NUM_CARRIERS + 1) - 1;
  localparam int WP_BITS   = RING_BITS + 1;
  localparam int RP_BITS   = RING_BITS + 2;
  localparam logic [RP_BITS-1:0] FULL_LEVEL = RP_BITS'(2 << RING_BITS);

  logic [NUM_CARRIERS-1:0] enabled;

  logic [WP_BITS-1:0]      wptr [NUM_CARRIERS];
  logic [RP_BITS-1:0]      rptr [NUM_CARRIERS];
  logic [NUM_CARRIERS-1:0] blocked;
  logic [RP_BITS-1:0]      level [NUM_CARRIERS];
  logic                    running;

  logic                    store;
  logic [NUM_CARRIERS-1:0] store_mask;
  logic [NUM_CARRIERS-1:0] restart_mask;
  logic [NUM_CARRIERS-1:0] clear_any;
  logic [NUM_CARRIERS-1:0] holding;
  logic [15:0]             held;
  logic [15:0]             clear_wide;
  logic [RING_BITS-1:0]    dest_wptr;

  logic [3:0]              guard;
  logic                    kill;
  logic [2:0]              since_look;
  logic [NUM_CARRIERS-1:0] stale;

  logic                    beat_valid;
  logic [7:0]              beat_addr;
  logic [63:0]             beat_data;

  // carrier view of the active table: a carrier with num = 0 is never read, so its beats are
  // discarded as those of a disabled carrier are, and never wait for ring space
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      enabled[c] = active_table[c*EB] && active_table[c*EB+17 +: 20] != '0;
    end
  end

  // port handshake
  assign holding      = enabled & (blocked | stale);
  assign held         = 16'(holding);
  assign bb_tx_tready = running & ~held[bb_tx_tdest];

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      store_mask[c]   = bb_tx_tvalid && running && 32'(bb_tx_tdest) == c && enabled[c] && !blocked[c] && !stale[c];
      restart_mask[c] = store_mask[c] & bb_tx_tuser;
    end
  end

  assign store = |store_mask;

  assign clear_any  = ring_clear | restart_mask;
  assign clear_wide = 16'(clear_any);

  // consumption guard: a clear after the scheduler looked at a ring voids the
  // rest of that container's consumption, so the read pointer never passes
  // the write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard      <= '0;
      kill       <= 1'b0;
      since_look <= '0;
    end else if (look_valid) begin
      guard      <= look_carrier;
      kill       <= clear_wide[look_carrier];
      since_look <= 3'd1;
    end else begin
      kill       <= kill | clear_wide[guard];
      since_look <= since_look == 3'd7 ? since_look : since_look + 3'd1;
    end
  end

  // the voided container may still read its slots up to four cycles after
  // the look, and a slot is free only after its read, so its carrier takes
  // no beat until then
  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      stale[c] = kill && since_look <= 3'd3 && 32'(guard) == c;
    end
  end

  // ring pointers; a port beat only steers the last choice of each next
  // state, so that the port's late arrival meets the registers
  always_ff @(posedge clk or negedge rst_n) begin
    logic [RP_BITS-1:0] rkept;
    logic [RP_BITS-1:0] held_level;

    if (!rst_n) begin
      running <= 1'b0;
      blocked <= '0;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        wptr[c] <= '0;
        rptr[c] <= '0;
      end
    end else begin
      running <= 1'b1;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        rkept = rptr[c];
        if (consume_valid && !kill && 32'(consume_carrier) == c) begin
          rkept = rptr[c] + RP_BITS'(consume_count);
        end
        held_level = {wptr[c], 1'b0} - rkept;

        wptr[c] <= wptr[c] + WP_BITS'(store_mask[c]);

        // a restart keeps its own beat, a table switch drops the beat of
        // the same cycle with the rest of the ring
        if (ring_clear[c]) begin
          rptr[c]    <= {wptr[c] + WP_BITS'(store_mask[c]), 1'b0};
          blocked[c] <= 1'b0;
        end else if (restart_mask[c]) begin
          rptr[c]    <= {wptr[c], 1'b0};
          blocked[c] <= 1'b0;
        end else begin
          rptr[c]    <= rkept;
          blocked[c] <= store_mask[c] ? held_level > FULL_LEVEL - RP_BITS'(4) : held_level > FULL_LEVEL - RP_BITS'(2);
        end
      end
    end
  end

  // level and read pointer at the scheduler's look
  always_comb begin
    look_level = '0;
    look_rptr  = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      level[c] = {wptr[c], 1'b0} - rptr[c];
      if (32'(look_carrier) == c) begin
        look_level = 8'(level[c]);
        look_rptr  = 8'(rptr[c]);
      end
    end
  end

  always_comb begin
    dest_wptr = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (32'(bb_tx_tdest) == c) begin
        dest_wptr = wptr[c][RING_BITS-1:0];
      end
    end
  end

  // beat register, written to both banks in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_addr  <= '0;
    end else begin
      beat_valid <= store;
      if (store) begin
        beat_addr <= 8'((32'(bb_tx_tdest) << RING_BITS) + 32'(dest_wptr));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      beat_data <= bb_tx_tdata;
    end
  end

  assign sram_wr_en    = beat_valid;
  assign sram_wr_addr  = beat_addr;
  assign sram_wr_data0 = beat_data[31:0];
  assign sram_wr_data1 = beat_data[63:32];

endmodule
