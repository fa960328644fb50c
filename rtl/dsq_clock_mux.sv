// ============================================================================
// dsq_clock_mux.sv
// Two-input clock multiplexer
// ============================================================================

module dsq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
