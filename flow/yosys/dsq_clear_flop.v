// ==============================================================================
// dsq_clear_flop.v    flop with asynchronous clear from ASAP7 cells
// ==============================================================================

module dsq_clear_flop (
  input  wire clk,
  input  wire clear_n,
  input  wire d,
  output wire q
);

  wire tie_high;
  wire q_n;

  TIEHIx1_ASAP7_75t_L u_tie (
    .H (tie_high)
  );

  DFFASRHQNx1_ASAP7_75t_L u_flop (
    .CLK    (clk),
    .D      (d),
    .RESETN (clear_n),
    .SETN   (tie_high),
    .QN     (q_n)
  );

  INVx1_ASAP7_75t_L u_out (
    .A (q_n),
    .Y (q)
  );

endmodule
