module rtd_valid (
  input logic        clk,
  input logic        rst_n,
  input logic [19:0] stamp,
  input logic        rx_hf,
  input logic [7:0]  rx_hfn,
  input logic [11:0] rx_bfn,
  input logic        sync_loss
);

  logic [19:0] delay;
  logic        valid;

  iqf_rtd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .stamp     (stamp),
    .rx_hf     (rx_hf),
    .rx_hfn    (rx_hfn),
    .rx_bfn    (rx_bfn),
    .sync_loss (sync_loss),
    .delay     (delay),
    .valid     (valid)
  );

  // the valid bit of release 1.1, from the unit's inputs alone
  logic event_seen;
  logic expected;
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      expected <= 1'b0;
    end else begin
      event_seen <= rx_hf;
      if (sync_loss) begin
        expected <= 1'b0;
      end else if (event_seen) begin
        expected <= 1'b1;
      end
    end
  end

  initial assume (!rst_n);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  initial started = 1'b0;

  always_comb begin
    if (started && rst_n) begin
      assert (valid == expected);
    end
  end

  // a loss and a hyperframe event in one cycle at the unit is reachable
  always_comb begin
    cover (started && rst_n && sync_loss && event_seen);
  end

endmodule
