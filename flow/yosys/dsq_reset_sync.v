// ==============================================================================
// dsq_reset_sync.v    reset synchronizer from asynchronous-reset ASAP7 flops
// ==============================================================================

module dsq_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  wire tie_high;
  wire stage1_n;

  TIEHIx1_ASAP7_75t_L u_tie (
    .H (tie_high)
  );

  // Stage 1 is preset (QN high) and stage 2 cleared (QN low) while the
  // input is low, so the output is low in reset and rises two edges after.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (tie_high),
    .RESETN (rst_in_n),
    .SETN   (tie_high),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (tie_high),
    .SETN   (rst_in_n),
    .QN     (rst_out_n)
  );

endmodule
