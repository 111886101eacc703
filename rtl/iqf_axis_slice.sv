module iqf_axis_slice #(
  parameter int WIDTH = 69
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  // handshake
  assign take      = s_valid & s_ready;
  assign main_load = (take & (~m_valid | m_ready)) | (skid_valid & m_ready);
  assign skid_load = take & m_valid & ~m_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid    <= 1'b0;
      skid_valid <= 1'b0;
      s_ready    <= 1'b0;
    end else begin
      if (main_load) begin
        m_valid <= 1'b1;
      end else if (m_ready) begin
        m_valid <= 1'b0;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (m_ready) begin
        skid_valid <= 1'b0;
      end

      s_ready <= ~(skid_load | (skid_valid & ~m_ready));
    end
  end

  // data registers on gated clocks
  iqf_clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  iqf_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    m_data <= skid_valid ? skid_data : s_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_data;
  end

endmodule
