module iqf_tx_cw (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,        // read only by the simulation checks
  // verilator lint_on UNUSEDSIGNAL

  input  logic        tmr_bf_strobe,
  input  logic [7:0]  tmr_x,
  input  logic [7:0]  tmr_hfn,
  input  logic [11:0] tmr_bfn,
  input  logic [1:0]  tmr_cyc,

  input  logic [31:0] mgmt_tx_word,

  input  logic        word_valid,
  input  logic [4:0]  word_index,
  input  logic        word_parity,
  input  logic [63:0] word_data,
  output logic        word_pop,

  output logic [63:0] link_tx_data,
  output logic [7:0]  link_tx_k
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D16_2 = 8'h50;

  logic        run;
  logic [4:0]  due;
  logic        due_parity;
  logic [7:0]  x;
  logic [7:0]  hfn;
  logic [11:0] bfn;
  logic [1:0]  cyc;
  logic        match;
  logic [63:0] next_data;
  logic [7:0]  next_k;

  // frame number of the strobe; word 0 is chosen four cycles later and
  // leaves the output register six cycles after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      due        <= '0;
      due_parity <= 1'b1;
      x          <= '0;
      hfn        <= '0;
      bfn        <= '0;
      cyc        <= '0;
    end else begin
      if (tmr_bf_strobe) begin
        run <= 1'b1;
        due <= 5'd28;
        x   <= tmr_x;
        hfn <= tmr_hfn;
        bfn <= tmr_bfn;
        cyc <= tmr_cyc;
      end else begin
        due <= due + 5'd1;
      end
      if (run && due == 5'd31) begin
        due_parity <= ~due_parity;
      end
    end
  end

  // payload word from the FIFO head when its tag is due, else fill
  assign match    = run && due >= 5'd2 && word_valid && word_index == due && word_parity == due_parity;
  assign word_pop = match;

  always_comb begin
    next_k = '0;
    if (!run) begin
      next_data = '0;
    end else if (due == 5'd0) begin
      next_data = {26'b0, cyc, bfn, hfn, x, x == 8'd0 ? K28_5 : D16_2};
      next_k    = {7'b0, x == 8'd0};
    end else if (due == 5'd1) begin
      next_data = {32'b0, mgmt_tx_word};
    end else begin
      next_data = match ? word_data : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tx_data <= '0;
      link_tx_k    <= '0;
    end else begin
      link_tx_data <= next_data;
      link_tx_k    <= next_k;
    end
  end

`ifndef SYNTHESIS
  // The checks start at a reset, since a random start state may hold anything. Shift leaves the
  // state arbitrary, so they stop when scan_en rises and start again at the next reset.
  bit reset_seen = 1'b0;

  always @(negedge rst_n or posedge scan_en) begin
    reset_seen <= !scan_en;
  end

  // a payload word that reached the FIFO after its slot would sit at the
  // head behind its own time; the head is never such a word, so the FIFO
  // never runs dry when a tagged word is due
  // verilator lint_off SYNCASYNCNET
  word_on_time : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    run && word_valid && (due == 5'd0 || (due >= 5'd2 && word_parity == due_parity))
      |-> word_parity == due_parity && (due == 5'd0 || word_index >= due))
    else $error("payload word %0d reached the word FIFO after its slot", word_index);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
