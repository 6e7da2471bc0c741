// ------------------------------------------------------------------
// clock_mux.sv    Functional or test clock select
// ------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // one kit cell, so the clock path is known to STA and CTS
  sg13g2_mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
