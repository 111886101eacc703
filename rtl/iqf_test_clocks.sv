module iqf_test_clocks (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] link_clk,
  output logic       top_clk,
  output logic       top_reg_clk
);

  logic       shift;
  logic [4:0] tap;

  assign shift = test_mode & scan_en;

  // shift stagger, one step between neighbouring groups
  assign tap[0] = clk_test;

  for (genvar i = 0; i < 4; i++) begin : g_step
    iqf_clock_delay u_step (
      .clk_in  (tap[i]),
      .clk_out (tap[i+1])
    );
  end

  // group order link 0, link 1, top, link 2, link 3
  iqf_clock_mux u_link0_mux (
    .clk0 (clk_core),
    .clk1 (tap[0]),
    .sel  (shift),
    .clk  (link_clk[0])
  );

  iqf_clock_mux u_link1_mux (
    .clk0 (clk_core),
    .clk1 (tap[1]),
    .sel  (shift),
    .clk  (link_clk[1])
  );

  iqf_clock_mux u_top_mux (
    .clk0 (clk_core),
    .clk1 (tap[2]),
    .sel  (shift),
    .clk  (top_clk)
  );

  iqf_clock_mux u_top_reg_mux (
    .clk0 (clk_reg),
    .clk1 (tap[2]),
    .sel  (shift),
    .clk  (top_reg_clk)
  );

  iqf_clock_mux u_link2_mux (
    .clk0 (clk_core),
    .clk1 (tap[3]),
    .sel  (shift),
    .clk  (link_clk[2])
  );

  iqf_clock_mux u_link3_mux (
    .clk0 (clk_core),
    .clk1 (tap[4]),
    .sel  (shift),
    .clk  (link_clk[3])
  );

endmodule
