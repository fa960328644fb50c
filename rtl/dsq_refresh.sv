// ============================================================================
// dsq_refresh.sv
// Self-refresh hand-off and ROSC refresh timer
// ============================================================================

module dsq_refresh (
  input  logic       ck_clk,
  input  logic       ck_rst,
  input  logic       rosc_clk,
  input  logic       rosc_rst,
  input  logic       test_mode,

  input  logic       self_refresh,
  input  logic [7:0] srfint,

  output logic       arr_srf_active,
  output logic       arr_srf_toggle
);

  // ==========================================================================
  // CK side
  // ==========================================================================

  // Level from SRE to SRX, cleared by the CK reset
  logic entry_level;

  always_ff @(posedge ck_clk) begin
    if (ck_rst) begin
      entry_level <= 1'b0;
    end else begin
      entry_level <= self_refresh;
    end
  end

  // ==========================================================================
  // ROSC side
  // ==========================================================================

  logic entry_seen;
  logic active;
  logic clear_n;

  dsq_sync u_entry_sync (
    .clk (rosc_clk),
    .rst (rosc_rst),
    .d   (entry_level),
    .q   (entry_seen)
  );

  // SRX clears the active level at once, ahead of the synchronizer. The
  // clear releases only at SRE, while the synchronizer still holds 0.
  assign clear_n = entry_level & ~rosc_rst;

  dsq_clear_flop u_active (
    .clk     (rosc_clk),
    .clear_n (clear_n),
    .d       (entry_seen),
    .q       (active)
  );

  // SRFINT is written only outside self-refresh and is used as a static value
  logic [7:0] interval_count;
  logic       toggle;

  always_ff @(posedge rosc_clk) begin
    if (rosc_rst | ~active) begin
      interval_count <= '0;
    end else if (interval_count == srfint) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 8'd1;
    end
  end

  // The toggle is never cleared by SRX
  always_ff @(posedge rosc_clk) begin
    if (rosc_rst) begin
      toggle <= 1'b0;
    end else if (active & (interval_count == srfint)) begin
      toggle <= ~toggle;
    end
  end

  assign arr_srf_active = active & ~test_mode;
  assign arr_srf_toggle = toggle & ~test_mode;

endmodule
