module iqf_shift_gate #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] y
);

  // y = a & ~scan_en, one kit cell a bit so that the gate stays at the pin
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_nor2b_1 u_cell (
      .A   (scan_en),
      .B_N (a[i]),
      .Y   (y[i])
    );
  end

endmodule
