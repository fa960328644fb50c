// ============================================================================
// dsq_rstgen.sv
// Domain reset synchronizers and cross-domain reset views
// ============================================================================

module dsq_rstgen (
  input  logic ck_clk,
  input  logic dclk_clk,
  input  logic aclk_clk,
  input  logic rosc_clk,
  input  logic ck_rst_n,
  input  logic dclk_rst_n,
  input  logic aclk_rst_n,
  input  logic rosc_rst_n,
  input  logic test_mode,

  output logic divider_rst_n,
  output logic divider_stop,
  output logic divider_wake,
  output logic dclk_hold_idle,
  output logic aclk_hold_idle,

  output logic ck_rst,
  output logic ck_sees_dclk_rst,
  output logic ck_sees_aclk_rst,
  output logic dclk_rst,
  output logic dclk_sees_ck_rst,
  output logic dclk_sees_aclk_rst,
  output logic dclk_sees_aclk_hold,
  output logic aclk_rst,
  output logic aclk_sees_ck_rst,
  output logic aclk_sees_dclk_rst,
  output logic rosc_rst
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ck_sync_n;
  logic dclk_sync_n;
  logic aclk_sync_n;
  logic rosc_sync_n;
  logic divider_sync_n;

  dsq_reset_sync u_ck_sync (
    .clk       (ck_clk),
    .rst_in_n  (ck_rst_n),
    .rst_out_n (ck_sync_n)
  );

  dsq_reset_sync u_dclk_sync (
    .clk       (dclk_clk),
    .rst_in_n  (dclk_rst_n),
    .rst_out_n (dclk_sync_n)
  );

  dsq_reset_sync u_aclk_sync (
    .clk       (aclk_clk),
    .rst_in_n  (aclk_rst_n),
    .rst_out_n (aclk_sync_n)
  );

  dsq_reset_sync u_rosc_sync (
    .clk       (rosc_clk),
    .rst_in_n  (rosc_rst_n),
    .rst_out_n (rosc_sync_n)
  );

  // All three CK-derived resets asserted
  dsq_reset_sync u_divider_sync (
    .clk       (ck_clk),
    .rst_in_n  (ck_rst_n | dclk_rst_n | aclk_rst_n),
    .rst_out_n (divider_sync_n)
  );

  // ==========================================================================
  // Divider stop
  // ==========================================================================

  // The DCLK and ACLK domains take their resets only on their own edges, so
  // the divider runs on for 24 CK after all three inputs are asserted (four
  // ACLK edges and the wake-up from park) and then holds at phase 3. The
  // asynchronous reset follows four CK later, once the hold has settled, so
  // that it never cuts a clock pulse. Each stage of the line inverts, and test
  // mode clears the line to its running pattern, because sclk would otherwise
  // fill it with the stop pattern while test mode holds the domain resets off.
  // Odd stages are stored inverted, so that the clear gives that pattern.
  localparam int HOLD_EDGES = 24;
  localparam int STOP_EDGES = 28;

  logic [STOP_EDGES-1:0] stop_line;
  logic [STOP_EDGES-1:0] stop_next;
  logic [STOP_EDGES-1:0] stop_pattern;
  logic                  stop_settled;

  assign stop_next = {~stop_line[STOP_EDGES-2:0], ~divider_sync_n};

  for (genvar i = 0; i < STOP_EDGES; i++) begin : g_stop_line
    localparam bit INVERT = (i % 2) == 1;
    logic stored;

    dsq_clear_flop u_stage (
      .clk     (ck_clk),
      .clear_n (~test_mode),
      .d       (stop_next[i] ^ INVERT),
      .q       (stored)
    );

    assign stop_line[i]    = stored ^ INVERT;
    assign stop_pattern[i] = (i % 2) == 0;
  end

  assign divider_stop = (stop_line[HOLD_EDGES-1:0] == stop_pattern[HOLD_EDGES-1:0]) &
                        ~divider_sync_n & ~test_mode;

  dsq_clear_flop u_stop_settled (
    .clk     (ck_clk),
    .clear_n (~test_mode),
    .d       ((stop_line == stop_pattern) & ~divider_sync_n),
    .q       (stop_settled)
  );

  assign divider_rst_n = divider_sync_n | ~stop_settled | test_mode;

  // ==========================================================================
  // Retiming registers
  // ==========================================================================

  logic ck_retime1;
  logic ck_retime2;
  logic dclk_retime1;
  logic dclk_retime2;
  logic aclk_retime1;
  logic aclk_retime2;
  logic rosc_retime1;
  logic rosc_retime2;

  always_ff @(posedge ck_clk) begin
    ck_retime1 <= ck_sync_n;
    ck_retime2 <= ck_retime1;
  end

  always_ff @(posedge dclk_clk) begin
    dclk_retime1 <= dclk_sync_n;
    dclk_retime2 <= dclk_retime1;
  end

  always_ff @(posedge aclk_clk) begin
    aclk_retime1 <= aclk_sync_n;
    aclk_retime2 <= aclk_retime1;
  end

  always_ff @(posedge rosc_clk) begin
    rosc_retime1 <= rosc_sync_n;
    rosc_retime2 <= rosc_retime1;
  end

  assign ck_rst   = ~ck_retime2 & ~test_mode;
  assign dclk_rst = ~dclk_retime2 & ~test_mode;
  assign aclk_rst = ~aclk_retime2 & ~test_mode;
  assign rosc_rst = ~rosc_retime2 & ~test_mode;

  // ==========================================================================
  // Views of the other domains
  // ==========================================================================

  always_ff @(posedge ck_clk) begin
    ck_sees_dclk_rst <= dclk_rst;
    ck_sees_aclk_rst <= aclk_rst;
  end

  // The CK reset passes a latch for each divided clock, closed while CK is
  // high, so that its edge takes the value from before the CK edge.
  logic dclk_ck_rst_latched;
  logic aclk_ck_rst_latched;

  dsq_ck_latch u_ck_latch_dclk (
    .clk (ck_clk),
    .d   (ck_rst),
    .q   (dclk_ck_rst_latched)
  );

  dsq_ck_latch u_ck_latch_aclk (
    .clk (ck_clk),
    .d   (ck_rst),
    .q   (aclk_ck_rst_latched)
  );

  // The hold view leads the ACLK reset by one ACLK, so that the write path
  // keeps words out of slots that the ACLK domain would drop.
  always_ff @(posedge dclk_clk) begin
    dclk_sees_ck_rst    <= dclk_ck_rst_latched;
    dclk_sees_aclk_rst  <= aclk_rst;
    dclk_sees_aclk_hold <= ~aclk_retime1 & ~test_mode;
  end

  always_ff @(posedge aclk_clk) begin
    aclk_sees_ck_rst   <= aclk_ck_rst_latched;
    aclk_sees_dclk_rst <= dclk_rst;
  end

  // ==========================================================================
  // Port hold after a divider stop
  // ==========================================================================

  // From power-up the stop line holds whatever it started with, so the
  // divider can stop before the DCLK and ACLK domains have taken their reset.
  // Every stop therefore clears these flags from the CK edge after it, and a
  // domain's ports stay idle until its synchronizer and both retiming
  // registers read released, which follows two edges of its internal reset.
  // The stop view is cleared with the synchronizer's release, so that the
  // flags are free half a CK ahead of the first DCLK and ACLK edges, behind
  // the CK latches that every CK signal into those domains passes.
  logic stop_held;
  logic hold_clear_n;
  logic dclk_ports_live;
  logic aclk_ports_live;

  dsq_clear_flop u_stop_held (
    .clk     (ck_clk),
    .clear_n (~divider_sync_n & ~test_mode),
    .d       (divider_stop),
    .q       (stop_held)
  );

  assign hold_clear_n = divider_rst_n & ~stop_held;

  logic dclk_hold_clear_n;
  logic aclk_hold_clear_n;

  dsq_ck_latch u_ck_latch_dclk_hold (
    .clk (ck_clk),
    .d   (hold_clear_n),
    .q   (dclk_hold_clear_n)
  );

  dsq_ck_latch u_ck_latch_aclk_hold (
    .clk (ck_clk),
    .d   (hold_clear_n),
    .q   (aclk_hold_clear_n)
  );

  dsq_clear_flop u_dclk_live (
    .clk     (dclk_clk),
    .clear_n (dclk_hold_clear_n),
    .d       (dclk_ports_live | (dclk_sync_n & dclk_retime1 & dclk_retime2)),
    .q       (dclk_ports_live)
  );

  dsq_clear_flop u_aclk_live (
    .clk     (aclk_clk),
    .clear_n (aclk_hold_clear_n),
    .d       (aclk_ports_live | (aclk_sync_n & aclk_retime1 & aclk_retime2)),
    .q       (aclk_ports_live)
  );

  assign dclk_hold_idle = ~dclk_ports_live & ~test_mode;
  assign aclk_hold_idle = ~aclk_ports_live & ~test_mode;

  // ==========================================================================
  // Divider wake-up
  // ==========================================================================

  // A parked divider gives no DCLK or ACLK edges, so the asynchronously
  // asserted synchronizer outputs of those domains are brought to CK here.
  logic dclk_sync_seen_n;
  logic aclk_sync_seen_n;

  dsq_sync u_dclk_wake (
    .clk (ck_clk),
    .rst (1'b0),
    .d   (dclk_sync_n),
    .q   (dclk_sync_seen_n)
  );

  dsq_sync u_aclk_wake (
    .clk (ck_clk),
    .rst (1'b0),
    .d   (aclk_sync_n),
    .q   (aclk_sync_seen_n)
  );

  // The divider stays awake until the CK domain sees both resets released
  assign divider_wake = ck_rst | ((~dclk_sync_seen_n | ~aclk_sync_seen_n |
                                   ck_sees_dclk_rst | ck_sees_aclk_rst) & ~test_mode);

endmodule
