module iqf_carrier_config #(
  parameter int NUM_CARRIERS = iqf_pkg::NUM_CARRIERS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // access from the register port
  input  logic [1:0]                           sel_link,
  input  logic                                 sel_dir,
  input  logic [3:0]                           sel_carrier,
  input  logic [1:0]                           sel_field,
  input  logic                                 write,
  input  logic [31:0]                          write_data,
  output logic [iqf_pkg::ENTRY_BITS-1:0]       read_entry,
  input  logic                                 commit,
  input  logic                                 commit_abort,
  output logic                                 commit_done,
  output logic                                 commit_ok,

  // partitions
  input  logic [3:0]                           tx_switched,
  input  logic [3:0]                           rx_switched,
  output logic [3:0]                           tx_pending,
  output logic [3:0]                           rx_pending,
  output logic [3:0]                           cfg_commit,
  output logic [3:0][NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] cfg_tx_table,
  output logic [3:0][NUM_CARRIERS*iqf_pkg::ENTRY_BITS-1:0] cfg_rx_table
);

  localparam int EB = iqf_pkg::ENTRY_BITS;

  localparam logic [4:0] LAST_STEP = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    START,
    STEP,
    FINISH,
    DONE
  } check_state_t;

  logic [EB-1:0] entry [4][2][NUM_CARRIERS];
  logic          unused_data;

  assign unused_data = &{1'b0, write_data[30:21]};

  // table registers, one clock gate a field; the gates also open in reset,
  // so that the reset reaches the registers through a clock edge as well and
  // a simulation that starts in reset sees zeros
  for (genvar l = 0; l < 4; l++) begin : g_link
    for (genvar d = 0; d < 2; d++) begin : g_dir
      for (genvar c = 0; c < NUM_CARRIERS; c++) begin : g_carrier
        logic       hit;
        logic [2:0] field_clk;

        assign hit = write && sel_link == 2'(l) && sel_dir == 1'(d) && sel_carrier == 4'(c);

        for (genvar f = 0; f < 3; f++) begin : g_field
          iqf_clock_gate u_gate (
            .clk     (clk),
            .en      ((hit && sel_field == 2'(f)) || !rst_n),
            .test_en (scan_en),
            .gclk    (field_clk[f])
          );
        end

        logic [16:0] pos_field;
        logic [19:0] num_field;
        logic [16:0] den_field;

        always_ff @(posedge field_clk[0] or negedge rst_n) begin
          if (!rst_n) begin
            pos_field <= '0;
          end else begin
            pos_field <= {write_data[10:0], write_data[20:16], write_data[31]};
          end
        end

        always_ff @(posedge field_clk[1] or negedge rst_n) begin
          if (!rst_n) begin
            num_field <= '0;
          end else begin
            num_field <= write_data[19:0];
          end
        end

        always_ff @(posedge field_clk[2] or negedge rst_n) begin
          if (!rst_n) begin
            den_field <= '0;
          end else begin
            den_field <= write_data[16:0];
          end
        end

        assign entry[l][d][c] = {den_field, num_field, pos_field};

        if (d == 0) begin : g_tx
          assign cfg_tx_table[l][c*EB +: EB] = entry[l][d][c];
        end else begin : g_rx
          assign cfg_rx_table[l][c*EB +: EB] = entry[l][d][c];
        end
      end
    end
  end

  // rule check state
  check_state_t  state;
  logic          check_dir;
  logic [3:0]    check_carrier;
  logic [4:0]    step;
  logic [16:0]   odd_part;
  logic [4:0]    twos;
  logic [20:0]   excess;
  logic          carry;
  logic [3:0]    slots;
  logic [8:0]    length;
  logic [11:0]   prev_end;
  logic [6:0]    reads;
  logic          bad;

  // entry select, the check takes it over while it runs
  logic          mux_dir;
  logic [3:0]    mux_carrier;
  logic [EB-1:0] mux_entry;

  assign mux_dir     = state == IDLE ? sel_dir : check_dir;
  assign mux_carrier = state == IDLE ? sel_carrier : check_carrier;

  always_comb begin
    mux_entry = '0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (mux_carrier == 4'(c)) begin
        mux_entry = entry[sel_link][mux_dir][c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= '0;
    end else begin
      read_entry <= mux_entry;
    end
  end

  // fields of the entry under check
  logic          enable;
  logic [4:0]    width;
  logic [10:0]   pos;
  logic [19:0]   num;
  logic [16:0]   den;
  logic          below;
  logic          odd_legal;
  logic          divides;
  logic [11:0]   end_bit;
  logic [6:0]    reads_next;
  logic          last_carrier;

  assign enable = read_entry[0];
  assign width  = read_entry[5:1];
  assign pos    = read_entry[16:6];
  assign num    = read_entry[36:17];
  assign den    = read_entry[53:37];

  // excess holds k x den - num - 1 after k additions of den, so the carrier
  // needs another slot while it is below -1; each addition takes two cycles,
  // low half then high half, to keep the carry chain short
  assign below = excess[20] && !(&excess);

  // den divides 115200 = 2^9 x 225 when at most nine factors of two are
  // shifted out and the odd part left is one of the divisors of 225
  always_comb begin
    case (odd_part[7:0])
      8'd1, 8'd3, 8'd5, 8'd9, 8'd15, 8'd25, 8'd45, 8'd75, 8'd225: odd_legal = odd_part[16:8] == '0;
      default:                                                    odd_legal = 1'b0;
    endcase
  end

  assign divides = odd_legal && twos <= 5'd9;

  assign end_bit      = 12'(pos) + 12'(length);
  assign reads_next   = reads + 7'(slots[3:1]) + 7'(slots[0]);
  assign last_carrier = check_carrier == 4'(NUM_CARRIERS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      check_dir     <= 1'b0;
      check_carrier <= '0;
      step          <= '0;
      odd_part      <= '0;
      twos          <= '0;
      excess        <= '0;
      carry         <= 1'b0;
      slots         <= '0;
      length        <= '0;
      prev_end      <= '0;
      reads         <= '0;
      bad           <= 1'b0;
    end else if (commit_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (commit) begin
            state         <= SELECT;
            check_dir     <= 1'b0;
            check_carrier <= '0;
            prev_end      <= '0;
            reads         <= '0;
            bad           <= 1'b0;
          end
        end

        SELECT: begin
          state <= START;
        end

        START: begin
          step     <= '0;
          odd_part <= den;
          twos     <= '0;
          excess   <= ~{1'b0, num};
          slots    <= '0;
          length   <= '0;
          if (!enable) begin
            state <= FINISH;
          end else begin
            state <= STEP;
            if (width < 5'd8 || width > 5'd16 || den == '0) begin
              bad <= 1'b1;
            end
          end
        end

        STEP: begin
          if (!odd_part[0] && odd_part != '0) begin
            odd_part <= odd_part >> 1;
            twos     <= twos + 5'd1;
          end
          if (step < LAST_STEP && !step[0]) begin
            {carry, excess[10:0]} <= 12'(excess[10:0]) + 12'(den[10:0]);
            if (below) begin
              slots  <= slots + 4'd1;
              length <= length + 9'({width, 1'b0});
            end
          end
          if (step < LAST_STEP && step[0]) begin
            excess[20:11] <= excess[20:11] + 10'(den[16:11]) + 10'(carry);
          end
          step <= step + 5'd1;
          if (step == LAST_STEP) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (enable) begin
            if (!divides || below || 12'(pos) < prev_end || end_bit > 12'd1920 ||
                reads_next > 7'd32) begin
              bad <= 1'b1;
            end
            prev_end <= end_bit;
            reads    <= reads_next;
          end
          if (!last_carrier) begin
            check_carrier <= check_carrier + 4'd1;
            state         <= SELECT;
          end else if (!check_dir) begin
            check_dir     <= 1'b1;
            check_carrier <= '0;
            prev_end      <= '0;
            reads         <= '0;
            state         <= SELECT;
          end else begin
            state <= DONE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign commit_done = state == DONE;
  assign commit_ok   = !bad;

  // commit pulse and pending bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_commit <= '0;
      tx_pending <= '0;
      rx_pending <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        cfg_commit[l] <= 1'b0;
        if (commit_done && !bad && sel_link == 2'(l)) begin
          cfg_commit[l] <= 1'b1;
          tx_pending[l] <= 1'b1;
          rx_pending[l] <= 1'b1;
        end else begin
          if (tx_switched[l]) begin
            tx_pending[l] <= 1'b0;
          end
          if (rx_switched[l]) begin
            rx_pending[l] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
