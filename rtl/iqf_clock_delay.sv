module iqf_clock_delay #(
  // fifteen cells give 3.6 ns at the fast corner and 8.4 ns at the slow one
  parameter int STAGES = 15
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] tap;

  assign tap[0] = clk_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A (tap[i]),
      .X (tap[i+1])
    );
  end

  assign clk_out = tap[STAGES];

endmodule
