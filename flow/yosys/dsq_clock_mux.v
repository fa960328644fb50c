// ==============================================================================
// dsq_clock_mux.v    test clock multiplexer from ASAP7 cells
// ==============================================================================

module dsq_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // The generated clocks of the divider are defined on this cell's output.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
