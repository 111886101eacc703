module iqf_rx_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] link_rx_data,
  input  logic [7:0]  link_rx_k,

  output logic [63:0] word_data,
  output logic        frame_start,
  output logic [4:0]  frame_word,
  output logic [17:0] frame_tag,

  output logic [31:0] mgmt_rx_word,
  output logic        stat_rx_sync,
  output logic        stat_rx_sync_loss,
  output logic        stat_rx_hf,
  output logic [7:0]  stat_rx_hfn,
  output logic [11:0] stat_rx_bfn
);

  logic [63:0] data_q;
  logic [7:0]  k_q;
  logic        verify_q;
  logic        sync_q;
  logic [4:0]  word_q;
  logic [7:0]  x_expected_q;
  logic [7:0]  good_count_q;
  logic [1:0]  bad_count_q;
  logic        hf_q;
  logic        hf_out_q;
  logic        loss_q;

  // input register
  always_ff @(posedge clk) begin
    data_q <= link_rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_q <= '0;
    end else begin
      k_q <= link_rx_k;
    end
  end

  assign word_data = data_q;

  // word 0 checks
  logic [7:0] rx_x;
  logic       hunt_hit;
  logic       sync_byte_ok;
  logic       check;
  logic       good;

  assign rx_x = data_q[15:8];
  assign hunt_hit = k_q == 8'h01 && data_q[7:0] == 8'hBC && rx_x == 8'd0;
  assign sync_byte_ok = (rx_x == 8'd0) ? (k_q == 8'h01 && data_q[7:0] == 8'hBC)
                                       : (k_q == 8'h00 && data_q[7:0] == 8'h50);
  assign check = (verify_q || sync_q) && word_q == 5'd0;
  assign good = sync_byte_ok && rx_x == x_expected_q;

  // hunt, verify, sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_q <= 1'b0;
      sync_q <= 1'b0;
      word_q <= '0;
      x_expected_q <= '0;
      good_count_q <= '0;
      bad_count_q <= '0;
      loss_q <= 1'b0;
    end else begin
      loss_q <= 1'b0;

      if (!verify_q && !sync_q) begin
        if (hunt_hit) begin
          verify_q <= 1'b1;
          word_q <= 5'd1;
          x_expected_q <= 8'd1;
          good_count_q <= 8'd1;
        end
      end else begin
        word_q <= word_q + 5'd1;

        if (check) begin
          x_expected_q <= x_expected_q + 8'd1;

          if (verify_q) begin
            if (!good) begin
              verify_q <= 1'b0;
            end else if (good_count_q == 8'd255) begin
              verify_q <= 1'b0;
              sync_q <= 1'b1;
              bad_count_q <= '0;
            end else begin
              good_count_q <= good_count_q + 8'd1;
            end
          end else if (good) begin
            bad_count_q <= '0;
          end else if (bad_count_q == 2'd3) begin
            sync_q <= 1'b0;
            loss_q <= 1'b1;
          end else begin
            bad_count_q <= bad_count_q + 2'd1;
          end
        end
      end
    end
  end

  assign stat_rx_sync = sync_q;
  assign stat_rx_sync_loss = loss_q;

  // frames to store, one stage behind the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_word <= '0;
    end else begin
      frame_start <= check && sync_q && good;
      frame_word <= word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_q == 5'd0) begin
      frame_tag <= {data_q[37:36], data_q[23:16], data_q[15:8]};
    end
  end

  // hyperframe event, three cycles after word 0 is at the port
  logic hf_found;
  logic number_clk;
  logic mgmt_clk;

  assign hf_found = check && sync_q && good && rx_x == 8'd0;

  iqf_clock_gate u_number_gate (
    .clk     (clk),
    .en      (hf_found),
    .test_en (scan_en),
    .gclk    (number_clk)
  );

  // Word 1 is in the input register while hf_q is set. The gate also opens in reset, so that a
  // simulation that starts in reset applies it by a clock edge, since the word is read as a register.
  iqf_clock_gate u_mgmt_gate (
    .clk     (clk),
    .en      (hf_q || !rst_n),
    .test_en (scan_en),
    .gclk    (mgmt_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hf_q <= 1'b0;
      hf_out_q <= 1'b0;
    end else begin
      hf_q <= hf_found;
      hf_out_q <= hf_q;
    end
  end

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rx_hfn <= '0;
      stat_rx_bfn <= '0;
    end else begin
      stat_rx_hfn <= data_q[23:16];
      stat_rx_bfn <= data_q[35:24];
    end
  end

  always_ff @(posedge mgmt_clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_rx_word <= '0;
    end else begin
      mgmt_rx_word <= data_q[31:0];
    end
  end

  assign stat_rx_hf = hf_out_q;

endmodule
