// ==============================================================================
// dsq_sync.v    two-stage synchronizer with a plain first stage
// ==============================================================================

module dsq_sync (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output reg  q
);

  wire stage1_n;

  // The first stage is a plain flop, kept out of the scan chains. The second
  // stage is an ordinary register and becomes a scan flop.
  DFFHQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  always @(posedge clk) begin
    if (rst) begin
      q <= 1'b0;
    end else begin
      q <= ~stage1_n;
    end
  end

endmodule
