module iqf_reg_port #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  // register domain
  input  logic                           clk_reg,
  input  logic                           reg_rst_n,
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_err,

  // core domain
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // carrier tables
  output logic [1:0]                     sel_link,
  output logic                           sel_dir,
  output logic [3:0]                     sel_carrier,
  output logic [1:0]                     sel_field,
  output logic                           table_write,
  output logic [31:0]                    write_data,
  input  logic [iqf_pkg::ENTRY_BITS-1:0] read_entry,
  output logic                           commit,
  output logic                           commit_abort,
  input  logic                           commit_done,
  input  logic                           commit_ok,
  input  logic [3:0]                     tx_pending,
  input  logic [3:0]                     rx_pending,

  // timer
  output logic                           timer_load,
  input  logic [29:0]                    timer_now,

  // link status
  input  logic [3:0][19:0]               rtd_delay,
  input  logic [3:0]                     rtd_valid,
  input  logic [3:0]                     rx_sync,
  input  logic [3:0]                     tx_underrun,
  input  logic [3:0]                     rx_drop,
  input  logic [3:0]                     rx_sync_loss,
  input  logic [3:0][31:0]               mgmt_rx_word,
  output logic [3:0][31:0]               mgmt_tx_word
);

  localparam logic [31:0] ID_VALUE = 32'h4951_4601;

  // register side

  logic        req_flag;
  logic        core_running;
  logic        ack_seen;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_flag;
  logic [31:0] answer_data;
  logic        answer_err;
  logic        start_reg;

  logic        core_up;
  logic [31:0] rdata_q;

  // Core reset as seen from the register side, through two stages. It reads as running during a
  // register reset, so that the first request after that reset is served.
  iqf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  // The same reset taken at once: its assertion clears both stages, and its release passes them.
  iqf_sync u_core_up_sync (
    .clk   (clk_reg),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  iqf_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (ack_flag),
    .q     (ack_seen)
  );

  assign start_reg = reg_req && !req_flag && !reg_ack && !ack_seen;

  // hold registers, stable while the request is in flight
  always_ff @(posedge clk_reg) begin
    if (start_reg) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // A request goes to the core only while core_up shows it out of reset; while core_running still
  // shows it running, a request waits the cycles until the two agree. A core reset that asserts before
  // the acknowledge rises turns the answer into reg_err through core_up. In any one cycle only one
  // register reads core_up (req_flag as a request starts, reg_err as the acknowledge rises), and the
  // data taken with the acknowledge is the core's answer, which no reset changes; the port shows it
  // only without reg_err.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_flag <= 1'b0;
      reg_ack  <= 1'b0;
      reg_err  <= 1'b0;
      rdata_q  <= '0;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (req_flag) begin
      if (!core_running) begin
        req_flag <= 1'b0;
        reg_ack  <= 1'b1;
        reg_err  <= 1'b1;
      end else if (ack_seen) begin
        req_flag <= 1'b0;
        reg_ack  <= 1'b1;
        reg_err  <= answer_err || !core_up;
        rdata_q  <= answer_data;
      end
    end else if (start_reg) begin
      if (!core_running) begin
        reg_ack <= 1'b1;
        reg_err <= 1'b1;
      end else begin
        req_flag <= core_up;
      end
    end
  end

  assign reg_rdata = reg_err ? '0 : rdata_q;

  // core side

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACT,
    CHECK,
    READ,
    ANSWER
  } core_state_t;

  core_state_t state;
  logic        req_seen;
  logic        reg_running;
  logic        start_core;
  logic        capture_clk;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;

  iqf_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_flag),
    .q     (req_seen)
  );

  iqf_sync u_reg_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_rst_n),
    .q     (reg_running)
  );

  assign start_core = state == IDLE && req_seen && !ack_flag;

  // request taken into the core once the synchronized request is seen
  iqf_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (start_core),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_we    <= hold_we;
    core_addr  <= hold_addr;
    core_wdata <= hold_wdata;
  end

  // address decode
  logic       page_global;
  logic       page_link;
  logic [6:0] offset;
  logic       is_table;
  logic       is_status;
  logic       table_legal;
  logic       global_legal;
  logic       status_legal;
  logic       read_only;
  logic       pending;
  logic       timer_bad;
  logic       refuse;

  assign page_global = core_addr[11:8] == 4'd0;
  assign page_link   = core_addr[11:8] >= 4'd1 && core_addr[11:8] <= 4'd4;
  assign offset      = core_addr[6:0];
  assign is_table    = page_link && !core_addr[7];
  assign is_status   = page_link && core_addr[7];

  assign sel_link    = 2'(core_addr[9:8] - 2'd1);
  assign sel_dir     = core_addr[6];
  assign sel_carrier = core_addr[5:2];
  assign sel_field   = core_addr[1:0];
  assign write_data  = core_wdata;

  assign table_legal  = sel_field != 2'd3 && sel_carrier < 4'(NUM_CARRIERS);
  assign global_legal = core_addr[7:0] <= 8'd2;
  assign status_legal = offset <= 7'd6;

  assign read_only = (page_global && core_addr[7:0] != 8'd1) ||
                     (is_status && (offset == 7'd1 || offset == 7'd6));

  assign pending = tx_pending[sel_link] || rx_pending[sel_link];

  assign timer_bad = core_wdata[15:8] > 8'd149 || core_wdata[29:28] == 2'd3;

  always_comb begin
    refuse = 1'b1;
    if (page_global) begin
      refuse = !global_legal || (core_we && (read_only || timer_bad));
    end else if (is_table) begin
      refuse = !table_legal || (core_we && pending);
    end else if (is_status) begin
      refuse = !status_legal || (core_we && (read_only || (offset == 7'd0 && pending)));
    end
  end

  // answer, status registers and the per-link read mux
  logic              refuse_q;
  logic              commit_q;
  logic [3:0][2:0]   clear_count;
  logic [3:0]        mgmt_write;
  logic [31:0]       global_word;
  logic [31:0]       status_word;
  logic [31:0]       field_word;
  logic [3:0][2:0][15:0] count;
  logic [3:0][2:0]   count_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ack_flag     <= 1'b0;
      refuse_q     <= 1'b0;
      commit_q     <= 1'b0;
      table_write  <= 1'b0;
      commit       <= 1'b0;
      timer_load   <= 1'b0;
      clear_count  <= '0;
      mgmt_write   <= '0;
      global_word  <= '0;
      status_word  <= '0;
    end else begin
      table_write <= 1'b0;
      commit      <= 1'b0;
      timer_load  <= 1'b0;
      clear_count <= '0;
      mgmt_write  <= '0;

      case (state)
        IDLE: begin
          if (start_core) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state    <= ACT;
          refuse_q <= refuse;
          commit_q <= core_we && !refuse && is_status && offset == 7'd0 && core_wdata[0];
          if (core_we && !refuse) begin
            table_write <= is_table;
            commit      <= is_status && offset == 7'd0 && core_wdata[0];
            timer_load  <= page_global;
            for (int l = 0; l < 4; l++) begin
              if (is_status && sel_link == 2'(l)) begin
                clear_count[l][0] <= offset == 7'd2;
                clear_count[l][1] <= offset == 7'd3;
                clear_count[l][2] <= offset == 7'd4;
                mgmt_write[l]     <= offset == 7'd5;
              end
            end
          end
        end

        ACT: begin
          state <= commit_q ? CHECK : READ;
          case (core_addr[1:0])
            2'd0:    global_word <= ID_VALUE;
            2'd1:    global_word <= {2'd0, timer_now};
            default: global_word <= 32'(NUM_CARRIERS);
          endcase
          case (offset[2:0])
            3'd0:    status_word <= {27'd0, rx_sync[sel_link], 1'b0, rx_pending[sel_link],
                                     tx_pending[sel_link], pending};
            3'd1:    status_word <= {rtd_valid[sel_link], 11'd0, rtd_delay[sel_link]};
            3'd2:    status_word <= {16'd0, count[sel_link][0]};
            3'd3:    status_word <= {16'd0, count[sel_link][1]};
            3'd4:    status_word <= {16'd0, count[sel_link][2]};
            3'd5:    status_word <= mgmt_tx_word[sel_link];
            default: status_word <= mgmt_rx_word[sel_link];
          endcase
        end

        CHECK: begin
          if (commit_done) begin
            state    <= ANSWER;
            ack_flag <= 1'b1;
          end
        end

        READ: begin
          state    <= ANSWER;
          ack_flag <= 1'b1;
        end

        ANSWER: begin
          if (!req_seen) begin
            state    <= IDLE;
            ack_flag <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // the register side went into reset: drop the handshake
      if (!reg_running) begin
        state    <= IDLE;
        ack_flag <= 1'b0;
      end
    end
  end

  // The answer has no reset: a core reset leaves it as it is while the register side may be taking
  // it, and the register side turns an answer that it takes after the core reset asserted into
  // reg_err. Its load is the acknowledge's, in the same states.
  always_ff @(posedge clk) begin
    if (state == CHECK && commit_done) begin
      answer_err  <= !commit_ok;
      answer_data <= '0;
    end else if (state == READ) begin
      answer_err <= refuse_q;
      if (refuse_q || core_we) begin
        answer_data <= '0;
      end else if (page_global) begin
        answer_data <= global_word;
      end else if (is_table) begin
        answer_data <= field_word;
      end else begin
        answer_data <= status_word;
      end
    end
  end

  assign commit_abort = !reg_running;

  always_comb begin
    case (sel_field)
      2'd0:    field_word = {read_entry[0], 10'd0, read_entry[5:1], 5'd0, read_entry[16:6]};
      2'd1:    field_word = {12'd0, read_entry[36:17]};
      default: field_word = {15'd0, read_entry[53:37]};
    endcase
  end

  // event counters, a write clears and wins over an event
  for (genvar l = 0; l < 4; l++) begin : g_link
    logic        mgmt_clk;
    logic [31:0] mgmt_word;

    assign count_event[l] = {rx_sync_loss[l], rx_drop[l], tx_underrun[l]};

    for (genvar k = 0; k < 3; k++) begin : g_count
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[l][k] <= '0;
        end else if (clear_count[l][k]) begin
          count[l][k] <= '0;
        end else if (count_event[l][k] && count[l][k] != 16'hffff) begin
          count[l][k] <= count[l][k] + 16'd1;
        end
      end
    end

    iqf_clock_gate u_mgmt_gate (
      .clk     (clk),
      .en      (mgmt_write[l] || !rst_n),
      .test_en (scan_en),
      .gclk    (mgmt_clk)
    );

    always_ff @(posedge mgmt_clk or negedge rst_n) begin
      if (!rst_n) begin
        mgmt_word <= '0;
      end else begin
        mgmt_word <= core_wdata;
      end
    end

    assign mgmt_tx_word[l] = mgmt_word;
  end

endmodule
