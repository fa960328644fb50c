// ============================================================================
// dsq_sync.sv
// Two-flop level synchronizer
// ============================================================================

module dsq_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage1;

  // First stage has no reset and stays out of scan
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= 1'b0;
    end else begin
      q <= stage1;
    end
  end

endmodule
