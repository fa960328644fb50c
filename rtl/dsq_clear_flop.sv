// ============================================================================
// dsq_clear_flop.sv
// Flop with asynchronous clear, kept out of scan
// ============================================================================

module dsq_clear_flop (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
