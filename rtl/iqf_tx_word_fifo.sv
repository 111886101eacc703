module iqf_tx_word_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push0,
  input  logic [WIDTH-1:0] push_data0,
  input  logic             push1,
  input  logic [WIDTH-1:0] push_data1,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int CNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_next;
  logic [PTR_BITS-1:0] wr_after;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [CNT_BITS-1:0] count;
  logic [WIDTH-1:0]    even_data;
  logic [WIDTH-1:0]    odd_data;
  logic [DEPTH-1:0]    load;
  logic [DEPTH-1:0]    entry_clk;
  logic [WIDTH-1:0]    stored [DEPTH];

  assign wr_next  = wr_ptr == LAST ? '0 : wr_ptr + 1'b1;
  assign wr_after = wr_next == LAST ? '0 : wr_next + 1'b1;

  // the two words of a cycle land in neighbouring entries, so every even
  // entry takes one write bus and every odd entry the other
  assign even_data = wr_ptr[0] ? push_data1 : push_data0;
  assign odd_data  = wr_ptr[0] ? push_data0 : push_data1;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      load[e] = (push0 && 32'(wr_ptr) == e) || (push1 && 32'(wr_next) == e);
    end
  end

  // Each group of four entries sees the write buses only in a cycle that loads one of them, so that
  // the data pins of the other entries stay still while the packer's words change.
  localparam int GROUP  = 4;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;

  logic [GROUPS-1:0] group_load;
  logic [WIDTH-1:0]  group_even [GROUPS];
  logic [WIDTH-1:0]  group_odd [GROUPS];

  always_comb begin
    group_load = '0;
    for (int e = 0; e < DEPTH; e++) begin
      group_load[e / GROUP] = group_load[e / GROUP] | load[e];
    end

    for (int g = 0; g < GROUPS; g++) begin
      group_even[g] = even_data & {WIDTH{group_load[g]}};
      group_odd[g]  = odd_data & {WIDTH{group_load[g]}};
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    iqf_clock_gate u_gate (
      .clk     (clk),
      .en      (load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= e % 2 == 0 ? group_even[e / GROUP] : group_odd[e / GROUP];
    end

    assign stored[e] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push1) begin
        wr_ptr <= wr_after;
      end else if (push0) begin
        wr_ptr <= wr_next;
      end
      if (pop) begin
        rd_ptr <= rd_ptr == LAST ? '0 : rd_ptr + 1'b1;
      end
      count <= count + CNT_BITS'(push0) + CNT_BITS'(push1) - CNT_BITS'(pop);
    end
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (32'(rd_ptr) == e) begin
        head_data = stored[e];
      end
    end
  end

  assign head_valid = count != '0;

`ifndef SYNTHESIS
  // The checks start at a reset, since a random start state may hold anything. Shift leaves the
  // state arbitrary, so they stop when scan_en rises and start again at the next reset.
  bit reset_seen = 1'b0;

  always @(negedge rst_n or posedge scan_en) begin
    reset_seen <= !scan_en;
  end

  initial begin
    assert (DEPTH % 2 == 0) else $fatal(1, "word FIFO depth must be even");
  end

  // verilator lint_off SYNCASYNCNET
  overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    32'(count) + 32'(push0) + 32'(push1) - 32'(pop) <= DEPTH)
    else $error("word FIFO overflow");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
