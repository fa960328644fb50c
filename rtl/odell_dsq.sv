// ============================================================================
// odell_dsq.sv
// Dual-channel LPDDR5X command and data-path sequencer
// ============================================================================

module odell_dsq #(
  parameter int DIES_PER_CHANNEL = 3
) (
  input  logic                          ck,
  input  logic                          rosc,
  input  logic                          sclk,
  input  logic                          ck_rst_n,
  input  logic                          dclk_rst_n,
  input  logic                          aclk_rst_n,
  input  logic                          rosc_rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                   scan_out,
  input  logic [13:0]                   ch0_ca,
  input  logic [DIES_PER_CHANNEL-1:0]   ch0_cs,
  input  logic [255:0]                  ch0_wr_data,
  input  logic [31:0]                   ch0_wr_mask,
  input  logic [17:0]                   ch0_wr_parity,
  input  logic                          ch0_wr_valid,
  output logic [255:0]                  ch0_rd_data,
  output logic [17:0]                   ch0_rd_parity,
  output logic                          ch0_rd_valid,
  output logic                          ch0_rd_phase,
  output logic                          ch0_dclk_out,
  output logic [3:0]                    ch0_arr_cmd_valid,
  output logic [11:0]                   ch0_arr_cmd_op,
  output logic [3:0]                    ch0_arr_cmd_ap,
  output logic [7:0]                    ch0_arr_cmd_die,
  output logic [15:0]                   ch0_arr_cmd_bank,
  output logic [63:0]                   ch0_arr_cmd_addr,
  output logic [23:0]                   ch0_arr_cmd_col,
  output logic [1:0]                    ch0_arr_wcmd_valid,
  output logic [1:0]                    ch0_arr_wcmd_ap,
  output logic [3:0]                    ch0_arr_wcmd_die,
  output logic [7:0]                    ch0_arr_wcmd_bank,
  output logic [11:0]                   ch0_arr_wcmd_col,
  output logic [31:0]                   ch0_arr_wcmd_row,
  output logic [511:0]                  ch0_arr_wdata,
  output logic [63:0]                   ch0_arr_wmask,
  input  logic [511:0]                  ch0_arr_rdata,
  input  logic [1:0]                    ch0_arr_rvalid,
  output logic                          ch0_arr_srf_active,
  output logic                          ch0_arr_srf_toggle,
  output logic                          ch0_aclk_out,
  input  logic [13:0]                   ch1_ca,
  input  logic [DIES_PER_CHANNEL-1:0]   ch1_cs,
  input  logic [255:0]                  ch1_wr_data,
  input  logic [31:0]                   ch1_wr_mask,
  input  logic [17:0]                   ch1_wr_parity,
  input  logic                          ch1_wr_valid,
  output logic [255:0]                  ch1_rd_data,
  output logic [17:0]                   ch1_rd_parity,
  output logic                          ch1_rd_valid,
  output logic                          ch1_rd_phase,
  output logic                          ch1_dclk_out,
  output logic [3:0]                    ch1_arr_cmd_valid,
  output logic [11:0]                   ch1_arr_cmd_op,
  output logic [3:0]                    ch1_arr_cmd_ap,
  output logic [7:0]                    ch1_arr_cmd_die,
  output logic [15:0]                   ch1_arr_cmd_bank,
  output logic [63:0]                   ch1_arr_cmd_addr,
  output logic [23:0]                   ch1_arr_cmd_col,
  output logic [1:0]                    ch1_arr_wcmd_valid,
  output logic [1:0]                    ch1_arr_wcmd_ap,
  output logic [3:0]                    ch1_arr_wcmd_die,
  output logic [7:0]                    ch1_arr_wcmd_bank,
  output logic [11:0]                   ch1_arr_wcmd_col,
  output logic [31:0]                   ch1_arr_wcmd_row,
  output logic [511:0]                  ch1_arr_wdata,
  output logic [63:0]                   ch1_arr_wmask,
  input  logic [511:0]                  ch1_arr_rdata,
  input  logic [1:0]                    ch1_arr_rvalid,
  output logic                          ch1_arr_srf_active,
  output logic                          ch1_arr_srf_toggle,
  output logic                          ch1_aclk_out
);

  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       ck_clk;
  logic       dclk_clk;
  logic       aclk_clk;
  logic       rosc_clk;
  logic [1:0] edge_phase;
  logic [1:0] park_ready;
  logic [1:0] command_seen;
  logic [1:0] dclk_out;
  logic [1:0] aclk_out;
  logic       divider_rst_n;
  logic       divider_stop;
  logic       divider_wake;
  logic       dclk_hold_idle;
  logic       aclk_hold_idle;
  logic       ck_rst;
  logic       ck_sees_dclk_rst;
  logic       ck_sees_aclk_rst;
  logic       dclk_rst;
  logic       dclk_sees_ck_rst;
  logic       dclk_sees_aclk_rst;
  logic       dclk_sees_aclk_hold;
  logic       aclk_rst;
  logic       aclk_sees_ck_rst;
  logic       aclk_sees_dclk_rst;
  logic       rosc_rst;

  dsq_clkgen u_clkgen (
    .ck            (ck),
    .rosc          (rosc),
    .sclk          (sclk),
    .test_mode     (test_mode),
    .divider_rst_n (divider_rst_n),
    .divider_stop  (divider_stop),
    .divider_wake  (divider_wake),
    .ck_rst        (ck_rst),
    .park_ready    (park_ready),
    .command_seen  (command_seen),
    .ck_clk        (ck_clk),
    .dclk_clk      (dclk_clk),
    .aclk_clk      (aclk_clk),
    .rosc_clk      (rosc_clk),
    .edge_phase    (edge_phase),
    .dclk_out      (dclk_out),
    .aclk_out      (aclk_out)
  );

  dsq_rstgen u_rstgen (
    .ck_clk              (ck_clk),
    .dclk_clk            (dclk_clk),
    .aclk_clk            (aclk_clk),
    .rosc_clk            (rosc_clk),
    .ck_rst_n            (ck_rst_n),
    .dclk_rst_n          (dclk_rst_n),
    .aclk_rst_n          (aclk_rst_n),
    .rosc_rst_n          (rosc_rst_n),
    .test_mode           (test_mode),
    .divider_rst_n       (divider_rst_n),
    .divider_stop        (divider_stop),
    .divider_wake        (divider_wake),
    .dclk_hold_idle      (dclk_hold_idle),
    .aclk_hold_idle      (aclk_hold_idle),
    .ck_rst              (ck_rst),
    .ck_sees_dclk_rst    (ck_sees_dclk_rst),
    .ck_sees_aclk_rst    (ck_sees_aclk_rst),
    .dclk_rst            (dclk_rst),
    .dclk_sees_ck_rst    (dclk_sees_ck_rst),
    .dclk_sees_aclk_rst  (dclk_sees_aclk_rst),
    .dclk_sees_aclk_hold (dclk_sees_aclk_hold),
    .aclk_rst            (aclk_rst),
    .aclk_sees_ck_rst    (aclk_sees_ck_rst),
    .aclk_sees_dclk_rst  (aclk_sees_dclk_rst),
    .rosc_rst            (rosc_rst)
  );

  // ==========================================================================
  // Channel 0
  // ==========================================================================

  assign ch0_dclk_out = dclk_out[0];
  assign ch0_aclk_out = aclk_out[0];

  dsq_channel #(
    .DIES (DIES_PER_CHANNEL)
  ) u_ch0 (
    .ck_clk              (ck_clk),
    .dclk_clk            (dclk_clk),
    .aclk_clk            (aclk_clk),
    .rosc_clk            (rosc_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .ck_rst              (ck_rst),
    .ck_sees_dclk_rst    (ck_sees_dclk_rst),
    .ck_sees_aclk_rst    (ck_sees_aclk_rst),
    .dclk_rst            (dclk_rst),
    .dclk_sees_ck_rst    (dclk_sees_ck_rst),
    .dclk_sees_aclk_rst  (dclk_sees_aclk_rst),
    .dclk_sees_aclk_hold (dclk_sees_aclk_hold),
    .aclk_rst            (aclk_rst),
    .aclk_sees_ck_rst    (aclk_sees_ck_rst),
    .aclk_sees_dclk_rst  (aclk_sees_dclk_rst),
    .rosc_rst            (rosc_rst),
    .dclk_hold_idle      (dclk_hold_idle),
    .aclk_hold_idle      (aclk_hold_idle),
    .edge_phase          (edge_phase),
    .park_ready          (park_ready[0]),
    .command_seen        (command_seen[0]),
    .ca                  (ch0_ca),
    .cs                  (ch0_cs),
    .wr_data             (ch0_wr_data),
    .wr_mask             (ch0_wr_mask),
    .wr_parity           (ch0_wr_parity),
    .wr_valid            (ch0_wr_valid),
    .rd_data             (ch0_rd_data),
    .rd_parity           (ch0_rd_parity),
    .rd_valid            (ch0_rd_valid),
    .rd_phase            (ch0_rd_phase),
    .arr_cmd_valid       (ch0_arr_cmd_valid),
    .arr_cmd_op          (ch0_arr_cmd_op),
    .arr_cmd_ap          (ch0_arr_cmd_ap),
    .arr_cmd_die         (ch0_arr_cmd_die),
    .arr_cmd_bank        (ch0_arr_cmd_bank),
    .arr_cmd_addr        (ch0_arr_cmd_addr),
    .arr_cmd_col         (ch0_arr_cmd_col),
    .arr_wcmd_valid      (ch0_arr_wcmd_valid),
    .arr_wcmd_ap         (ch0_arr_wcmd_ap),
    .arr_wcmd_die        (ch0_arr_wcmd_die),
    .arr_wcmd_bank       (ch0_arr_wcmd_bank),
    .arr_wcmd_col        (ch0_arr_wcmd_col),
    .arr_wcmd_row        (ch0_arr_wcmd_row),
    .arr_wdata           (ch0_arr_wdata),
    .arr_wmask           (ch0_arr_wmask),
    .arr_rdata           (ch0_arr_rdata),
    .arr_rvalid          (ch0_arr_rvalid),
    .arr_srf_active      (ch0_arr_srf_active),
    .arr_srf_toggle      (ch0_arr_srf_toggle)
  );

  // ==========================================================================
  // Channel 1
  // ==========================================================================

  assign ch1_dclk_out = dclk_out[1];
  assign ch1_aclk_out = aclk_out[1];

  dsq_channel #(
    .DIES (DIES_PER_CHANNEL)
  ) u_ch1 (
    .ck_clk              (ck_clk),
    .dclk_clk            (dclk_clk),
    .aclk_clk            (aclk_clk),
    .rosc_clk            (rosc_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .ck_rst              (ck_rst),
    .ck_sees_dclk_rst    (ck_sees_dclk_rst),
    .ck_sees_aclk_rst    (ck_sees_aclk_rst),
    .dclk_rst            (dclk_rst),
    .dclk_sees_ck_rst    (dclk_sees_ck_rst),
    .dclk_sees_aclk_rst  (dclk_sees_aclk_rst),
    .dclk_sees_aclk_hold (dclk_sees_aclk_hold),
    .aclk_rst            (aclk_rst),
    .aclk_sees_ck_rst    (aclk_sees_ck_rst),
    .aclk_sees_dclk_rst  (aclk_sees_dclk_rst),
    .rosc_rst            (rosc_rst),
    .dclk_hold_idle      (dclk_hold_idle),
    .aclk_hold_idle      (aclk_hold_idle),
    .edge_phase          (edge_phase),
    .park_ready          (park_ready[1]),
    .command_seen        (command_seen[1]),
    .ca                  (ch1_ca),
    .cs                  (ch1_cs),
    .wr_data             (ch1_wr_data),
    .wr_mask             (ch1_wr_mask),
    .wr_parity           (ch1_wr_parity),
    .wr_valid            (ch1_wr_valid),
    .rd_data             (ch1_rd_data),
    .rd_parity           (ch1_rd_parity),
    .rd_valid            (ch1_rd_valid),
    .rd_phase            (ch1_rd_phase),
    .arr_cmd_valid       (ch1_arr_cmd_valid),
    .arr_cmd_op          (ch1_arr_cmd_op),
    .arr_cmd_ap          (ch1_arr_cmd_ap),
    .arr_cmd_die         (ch1_arr_cmd_die),
    .arr_cmd_bank        (ch1_arr_cmd_bank),
    .arr_cmd_addr        (ch1_arr_cmd_addr),
    .arr_cmd_col         (ch1_arr_cmd_col),
    .arr_wcmd_valid      (ch1_arr_wcmd_valid),
    .arr_wcmd_ap         (ch1_arr_wcmd_ap),
    .arr_wcmd_die        (ch1_arr_wcmd_die),
    .arr_wcmd_bank       (ch1_arr_wcmd_bank),
    .arr_wcmd_col        (ch1_arr_wcmd_col),
    .arr_wcmd_row        (ch1_arr_wcmd_row),
    .arr_wdata           (ch1_arr_wdata),
    .arr_wmask           (ch1_arr_wmask),
    .arr_rdata           (ch1_arr_rdata),
    .arr_rvalid          (ch1_arr_rvalid),
    .arr_srf_active      (ch1_arr_srf_active),
    .arr_srf_toggle      (ch1_arr_srf_toggle)
  );

endmodule
