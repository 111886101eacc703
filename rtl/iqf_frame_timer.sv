module iqf_frame_timer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [29:0] load_value,

  output logic        bf_strobe,
  output logic [7:0]  x,
  output logic [7:0]  hfn,
  output logic [11:0] bfn,
  output logic [1:0]  cyc,
  output logic [19:0] stamp
);

  // stamp runs ten cycles behind the hyperframe position: six to word 0 at
  // the link output, three from the received word to its hyperframe event and
  // one for the register in front of the delay; a loop of D cycles then reads D
  localparam logic [19:0] STAMP_LAG = 20'd10;

  logic [4:0]  cycle;
  logic        frame_end;
  logic        primed;
  logic        load_pending;
  logic [29:0] load_hold;
  logic [7:0]  load_x;
  logic [7:0]  load_hfn;
  logic [11:0] load_bfn;
  logic [1:0]  load_cyc;
  logic [6:0]  load_h;
  logic        x_wrap;
  logic        hfn_wrap;

  assign frame_end = cycle == 5'd31;

  assign load_x   = load_hold[7:0];
  assign load_hfn = load_hold[15:8];
  assign load_bfn = load_hold[27:16];
  assign load_cyc = load_hold[29:28];

  // hyperframe count BFN x 150 + HFN, modulo 128
  assign load_h = 7'(load_bfn[6:0] * 7'd22) + load_hfn[6:0];

  assign x_wrap   = x == 8'd255;
  assign hfn_wrap = hfn == 8'd149;

  // load request, the later write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_hold    <= '0;
    end else if (load) begin
      load_pending <= 1'b1;
      load_hold    <= load_value;
    end else if (frame_end) begin
      load_pending <= 1'b0;
    end
  end

  // cycle counter; the first strobe follows the third edge after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle     <= 5'd30;
      bf_strobe <= 1'b0;
    end else begin
      cycle     <= cycle + 5'd1;
      bf_strobe <= frame_end;
    end
  end

  // number of the frame being started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      x      <= '0;
      hfn    <= '0;
      bfn    <= '0;
      cyc    <= '0;
    end else if (frame_end) begin
      primed <= 1'b1;
      if (load_pending) begin
        x   <= load_x;
        hfn <= load_hfn;
        bfn <= load_bfn;
        cyc <= load_cyc;
      end else if (primed) begin
        x <= x + 8'd1;
        if (x_wrap) begin
          hfn <= hfn_wrap ? 8'd0 : hfn + 8'd1;
          if (hfn_wrap) begin
            bfn <= bfn + 12'd1;
            cyc <= cyc == 2'd2 ? 2'd0 : cyc + 2'd1;
          end
        end
      end
    end
  end

  // cycle stamp, hyperframe count modulo 128 above the position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 20'd0 - STAMP_LAG - 20'd2;
    end else if (frame_end && load_pending) begin
      stamp <= {load_h, load_x, 5'd0} - STAMP_LAG;
    end else begin
      stamp <= stamp + 20'd1;
    end
  end

endmodule
