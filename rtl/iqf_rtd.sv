module iqf_rtd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [19:0] stamp,
  input  logic        rx_hf,
  input  logic [7:0]  rx_hfn,
  input  logic [11:0] rx_bfn,
  input  logic        sync_loss,

  output logic [19:0] delay,
  output logic        valid
);

  logic       event_q;
  logic [6:0] rx_h_q;
  logic       unused_high;

  // only the count modulo 128 is needed
  assign unused_high = &{1'b0, rx_hfn[7], rx_bfn[11:7]};

  // received hyperframe count BFN x 150 + HFN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      rx_h_q  <= '0;
    end else begin
      event_q <= rx_hf;
      rx_h_q  <= 7'(rx_bfn[6:0] * 7'd22) + rx_hfn[6:0];
    end
  end

  // The delay keeps the last measurement, valid or not. From release 1.1 a loss of hyperframe sync
  // clears valid, and the first hyperframe received in sync afterwards sets it again; a loss and a
  // hyperframe event in one cycle leave valid clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (event_q) begin
      delay <= {stamp[19:13] - rx_h_q, stamp[12:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (sync_loss) begin
      valid <= 1'b0;
    end else if (event_q) begin
      valid <= 1'b1;
    end
  end

endmodule
