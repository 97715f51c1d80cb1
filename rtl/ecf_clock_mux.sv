// Static clock select between the PLL and the reference clock.
module ecf_clock_mux (
  input  logic pll_clk,
  input  logic ref_clk,
  input  logic select_ref,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (pll_clk),
    .A1 (ref_clk),
    .S  (select_ref),
    .X  (clk_out)
  );

endmodule
