// Test clock mux, ASAP7 cells

module lbist_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // Invert the select for the functional pair
  INVx1_ASAP7_75t_R select_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  // The kit has no mux cell. An AO22 keeps each clock to one non-inverting cell, and both clocks
  // take the first pin of their AND pair so that their delays match.
  AO22x2_ASAP7_75t_R mux_cell (
    .A1(clk_test),
    .A2(test_mode),
    .B1(clk_functional),
    .B2(functional_mode),
    .Y(clk_out)
  );

endmodule
