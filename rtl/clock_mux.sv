// Root clock multiplexer

module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // Invert the mode to select the functional clock
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  // Pick the clock with an and-or cell
  AO22x2_ASAP7_75t_L u_mux_ao22 (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
