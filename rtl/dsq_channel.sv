// ============================================================================
// dsq_channel.sv
// One channel of the sequencer
// ============================================================================

module dsq_channel #(
  parameter int DIES = 2
) (
  input  logic              ck_clk,
  input  logic              dclk_clk,
  input  logic              aclk_clk,
  input  logic              rosc_clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              ck_rst,
  input  logic              ck_sees_dclk_rst,
  input  logic              ck_sees_aclk_rst,
  input  logic              dclk_rst,
  input  logic              dclk_sees_ck_rst,
  input  logic              dclk_sees_aclk_rst,
  input  logic              dclk_sees_aclk_hold,
  input  logic              aclk_rst,
  input  logic              aclk_sees_ck_rst,
  input  logic              aclk_sees_dclk_rst,
  input  logic              rosc_rst,
  input  logic              dclk_hold_idle,
  input  logic              aclk_hold_idle,
  input  logic [1:0]        edge_phase,
  output logic              park_ready,
  output logic              command_seen,

  input  logic [13:0]       ca,
  input  logic [DIES-1:0]   cs,
  input  logic [255:0]      wr_data,
  input  logic [31:0]       wr_mask,
  input  logic [17:0]       wr_parity,
  input  logic              wr_valid,
  output logic [255:0]      rd_data,
  output logic [17:0]       rd_parity,
  output logic              rd_valid,
  output logic              rd_phase,

  output logic [3:0]        arr_cmd_valid,
  output logic [11:0]       arr_cmd_op,
  output logic [3:0]        arr_cmd_ap,
  output logic [7:0]        arr_cmd_die,
  output logic [15:0]       arr_cmd_bank,
  output logic [63:0]       arr_cmd_addr,
  output logic [23:0]       arr_cmd_col,
  output logic [1:0]        arr_wcmd_valid,
  output logic [1:0]        arr_wcmd_ap,
  output logic [3:0]        arr_wcmd_die,
  output logic [7:0]        arr_wcmd_bank,
  output logic [11:0]       arr_wcmd_col,
  output logic [31:0]       arr_wcmd_row,
  output logic [511:0]      arr_wdata,
  output logic [63:0]       arr_wmask,
  input  logic [511:0]      arr_rdata,
  input  logic [1:0]        arr_rvalid,
  output logic              arr_srf_active,
  output logic              arr_srf_toggle
);


  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic        c1_valid;
  logic [3:0]  c1_command;
  logic [1:0]  c1_die;
  logic [3:0]  c1_bank;
  logic [15:0] c1_row;
  logic [5:0]  c1_column;
  logic        c1_auto_precharge;
  logic [6:0]  c1_mr_address;
  logic [7:0]  c1_mr_data;
  logic        c1_odd;
  logic        decode_illegal;
  logic        refused;
  logic        write_kept;
  logic        next_low_power;

  dsq_cmd_decode #(
    .DIES (DIES)
  ) u_cmd_decode (
    .clk               (ck_clk),
    .rst               (ck_rst),
    .sees_dclk_rst     (ck_sees_dclk_rst),
    .sees_aclk_rst     (ck_sees_aclk_rst),
    .write_kept        (write_kept),
    .low_power         (next_low_power),
    .edge_odd          (edge_phase[0]),
    .ca                (ca),
    .cs                (cs),
    .command_seen      (command_seen),
    .c1_valid          (c1_valid),
    .c1_command        (c1_command),
    .c1_die            (c1_die),
    .c1_bank           (c1_bank),
    .c1_row            (c1_row),
    .c1_column         (c1_column),
    .c1_auto_precharge (c1_auto_precharge),
    .c1_mr_address     (c1_mr_address),
    .c1_mr_data        (c1_mr_data),
    .c1_odd            (c1_odd),
    .illegal_event     (decode_illegal),
    .refused_event     (refused)
  );

  // ==========================================================================
  // Mode registers
  // ==========================================================================

  logic       mrw_take;
  logic [7:0] mr_read_value;
  logic       mrw_rejected;
  logic       fsp_switch;
  logic [6:0] status_events;
  logic [7:0] rl;
  logic [7:0] wl;
  logic [1:0] bank_mode;
  logic [7:0] trcd;
  logic [7:0] trp;
  logic [7:0] trfcpb;
  logic [7:0] trfcab;
  logic [7:0] trdap;
  logic [7:0] twrap;
  logic [7:0] tccdl;
  logic [7:0] srfint;

  dsq_mode_regs u_mode_regs (
    .clk           (ck_clk),
    .rst           (ck_rst),
    .scan_en       (scan_en),
    .mrw_take      (mrw_take),
    .mr_address    (c1_mr_address),
    .mr_data       (c1_mr_data),
    .mr_read_value (mr_read_value),
    .mrw_rejected  (mrw_rejected),
    .fsp_switch    (fsp_switch),
    .status_events (status_events),
    .rl            (rl),
    .wl            (wl),
    .bank_mode     (bank_mode),
    .trcd          (trcd),
    .trp           (trp),
    .trfcpb        (trfcpb),
    .trfcab        (trfcab),
    .trdap         (trdap),
    .twrap         (twrap),
    .tccdl         (tccdl),
    .srfint        (srfint)
  );

  // ==========================================================================
  // Bank sequencer
  // ==========================================================================

  logic        c2_valid;
  logic [3:0]  c2_command;
  logic [1:0]  c2_die;
  logic [3:0]  c2_bank;
  logic [15:0] c2_address;
  logic [5:0]  c2_column;
  logic        c2_auto_precharge;
  logic        c2_odd;
  logic [7:0]  c2_mr_value;
  logic        bank_illegal;
  logic        self_refresh;
  logic        next_self_refresh;
  logic        stop_allowed;

  dsq_bank_seq #(
    .DIES (DIES)
  ) u_bank_seq (
    .clk               (ck_clk),
    .rst               (ck_rst),
    .scan_en           (scan_en),
    .command_seen      (command_seen),
    .c1_valid          (c1_valid),
    .c1_command        (c1_command),
    .c1_die            (c1_die),
    .c1_bank           (c1_bank),
    .c1_row            (c1_row),
    .c1_column         (c1_column),
    .c1_auto_precharge (c1_auto_precharge),
    .c1_odd            (c1_odd),
    .bank_mode         (bank_mode),
    .trcd              (trcd),
    .trp               (trp),
    .trfcpb            (trfcpb),
    .trfcab            (trfcab),
    .trdap             (trdap),
    .twrap             (twrap),
    .tccdl             (tccdl),
    .mrw_rejected      (mrw_rejected),
    .fsp_switch        (fsp_switch),
    .mr_read_value     (mr_read_value),
    .mrw_take          (mrw_take),
    .c2_valid          (c2_valid),
    .c2_command        (c2_command),
    .c2_die            (c2_die),
    .c2_bank           (c2_bank),
    .c2_address        (c2_address),
    .c2_column         (c2_column),
    .c2_auto_precharge (c2_auto_precharge),
    .c2_odd            (c2_odd),
    .c2_mr_value       (c2_mr_value),
    .illegal_event     (bank_illegal),
    .self_refresh      (self_refresh),
    .next_self_refresh (next_self_refresh),
    .next_low_power    (next_low_power),
    .stop_allowed      (stop_allowed)
  );

  // ==========================================================================
  // Column engine
  // ==========================================================================

  logic [3:0]  slot_valid;
  logic [11:0] slot_op;
  logic [3:0]  slot_ap;
  logic [7:0]  slot_die;
  logic [15:0] slot_bank;
  logic [63:0] slot_address;
  logic [23:0] slot_column;
  logic        token_valid;
  logic [1:0]  token_die;
  logic [3:0]  token_bank;
  logic [5:0]  token_column;
  logic [15:0] token_row;
  logic        token_auto_precharge;
  logic        token_long;
  logic        launch_valid;
  logic        launch_mrr;
  logic [7:0]  launch_value;
  logic        launch_phase;
  logic [1:0]  issue_halves;
  logic        write_busy;
  logic        read_busy;
  logic        array_busy;

  dsq_col_engine u_col_engine (
    .clk                  (ck_clk),
    .rst                  (ck_rst),
    .scan_en              (scan_en),
    .dclk_cancel          (ck_sees_dclk_rst),
    .aclk_cancel          (ck_sees_aclk_rst),
    .edge_phase           (edge_phase),
    .c2_valid             (c2_valid),
    .c2_command           (c2_command),
    .c2_die               (c2_die),
    .c2_bank              (c2_bank),
    .c2_address           (c2_address),
    .c2_column            (c2_column),
    .c2_auto_precharge    (c2_auto_precharge),
    .c2_odd               (c2_odd),
    .c2_mr_value          (c2_mr_value),
    .rl                   (rl),
    .wl                   (wl),
    .slot_valid           (slot_valid),
    .slot_op              (slot_op),
    .slot_ap              (slot_ap),
    .slot_die             (slot_die),
    .slot_bank            (slot_bank),
    .slot_address         (slot_address),
    .slot_column          (slot_column),
    .token_valid          (token_valid),
    .token_die            (token_die),
    .token_bank           (token_bank),
    .token_column         (token_column),
    .token_row            (token_row),
    .token_auto_precharge (token_auto_precharge),
    .token_long           (token_long),
    .launch_valid         (launch_valid),
    .launch_mrr           (launch_mrr),
    .launch_value         (launch_value),
    .launch_phase         (launch_phase),
    .issue_halves         (issue_halves),
    .command_seen         (command_seen),
    .c1_valid             (c1_valid),
    .stop_allowed         (stop_allowed),
    .dclk_busy            (write_busy | read_busy),
    .aclk_busy            (array_busy),
    .park_ready           (park_ready)
  );

  // ==========================================================================
  // Write path
  // ==========================================================================

  logic         slot0_valid;
  logic [255:0] slot0_data;
  logic [31:0]  slot0_mask;
  logic [28:0]  slot0_tag;
  logic         slot1_valid;
  logic [255:0] slot1_data;
  logic [31:0]  slot1_mask;
  logic [28:0]  slot1_tag;
  logic         ecc_corrected;
  logic         ecc_uncorrected;
  logic         no_token;
  logic         missing;

  dsq_wr_path u_wr_path (
    .clk                   (dclk_clk),
    .ck_clk                (ck_clk),
    .rst                   (dclk_rst),
    .sees_ck_rst           (dclk_sees_ck_rst),
    .aclk_hold             (dclk_sees_aclk_hold),
    .scan_en               (scan_en),
    .aclk_edge_next        (edge_phase[1]),
    .wr_data               (wr_data),
    .wr_mask               (wr_mask),
    .wr_parity             (wr_parity),
    .wr_valid              (wr_valid),
    .token_valid           (token_valid),
    .token_die             (token_die),
    .token_bank            (token_bank),
    .token_column          (token_column),
    .token_row             (token_row),
    .token_auto_precharge  (token_auto_precharge),
    .token_long            (token_long),
    .slot0_valid           (slot0_valid),
    .slot0_data            (slot0_data),
    .slot0_mask            (slot0_mask),
    .slot0_tag             (slot0_tag),
    .slot1_valid           (slot1_valid),
    .slot1_data            (slot1_data),
    .slot1_mask            (slot1_mask),
    .slot1_tag             (slot1_tag),
    .ecc_corrected_event   (ecc_corrected),
    .ecc_uncorrected_event (ecc_uncorrected),
    .no_token_event        (no_token),
    .missing_event         (missing),
    .kept                  (write_kept),
    .busy                  (write_busy)
  );

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [511:0] r0_data;
  logic [1:0]   r0_valid;
  logic         read_late;
  logic [255:0] rd_data_q;
  logic [17:0]  rd_parity_q;
  logic         rd_valid_q;
  logic         rd_phase_q;

  dsq_rd_path u_rd_path (
    .clk            (dclk_clk),
    .ck_clk         (ck_clk),
    .rst            (dclk_rst),
    .sees_ck_rst    (dclk_sees_ck_rst),
    .sees_aclk_rst  (dclk_sees_aclk_rst),
    .scan_en        (scan_en),
    .aclk_edge_next (edge_phase[1]),
    .r0_data        (r0_data),
    .r0_valid       (r0_valid),
    .issue_halves   (issue_halves),
    .launch_valid   (launch_valid),
    .launch_mrr     (launch_mrr),
    .launch_value   (launch_value),
    .launch_phase   (launch_phase),
    .rd_data        (rd_data_q),
    .rd_parity      (rd_parity_q),
    .rd_valid       (rd_valid_q),
    .rd_phase       (rd_phase_q),
    .late_event     (read_late),
    .busy           (read_busy)
  );

  assign rd_data   = rd_data_q & {256{~dclk_hold_idle}};
  assign rd_parity = rd_parity_q & {18{~dclk_hold_idle}};
  assign rd_valid  = rd_valid_q & ~dclk_hold_idle & ~test_mode;
  assign rd_phase  = rd_phase_q & ~dclk_hold_idle;

  // ==========================================================================
  // Array interface
  // ==========================================================================

  logic [3:0]   arr_cmd_valid_q;
  logic [11:0]  arr_cmd_op_q;
  logic [3:0]   arr_cmd_ap_q;
  logic [7:0]   arr_cmd_die_q;
  logic [15:0]  arr_cmd_bank_q;
  logic [63:0]  arr_cmd_addr_q;
  logic [23:0]  arr_cmd_col_q;
  logic [1:0]   arr_wcmd_valid_q;
  logic [1:0]   arr_wcmd_ap_q;
  logic [3:0]   arr_wcmd_die_q;
  logic [7:0]   arr_wcmd_bank_q;
  logic [11:0]  arr_wcmd_col_q;
  logic [31:0]  arr_wcmd_row_q;
  logic [511:0] arr_wdata_q;
  logic [63:0]  arr_wmask_q;

  dsq_array_if u_array_if (
    .clk            (aclk_clk),
    .ck_clk         (ck_clk),
    .rst            (aclk_rst),
    .sees_ck_rst    (aclk_sees_ck_rst),
    .sees_dclk_rst  (aclk_sees_dclk_rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .slot_valid     (slot_valid),
    .slot_op        (slot_op),
    .slot_ap        (slot_ap),
    .slot_die       (slot_die),
    .slot_bank      (slot_bank),
    .slot_address   (slot_address),
    .slot_column    (slot_column),
    .slot0_valid    (slot0_valid),
    .slot0_data     (slot0_data),
    .slot0_mask     (slot0_mask),
    .slot0_tag      (slot0_tag),
    .slot1_valid    (slot1_valid),
    .slot1_data     (slot1_data),
    .slot1_mask     (slot1_mask),
    .slot1_tag      (slot1_tag),
    .arr_cmd_valid  (arr_cmd_valid_q),
    .arr_cmd_op     (arr_cmd_op_q),
    .arr_cmd_ap     (arr_cmd_ap_q),
    .arr_cmd_die    (arr_cmd_die_q),
    .arr_cmd_bank   (arr_cmd_bank_q),
    .arr_cmd_addr   (arr_cmd_addr_q),
    .arr_cmd_col    (arr_cmd_col_q),
    .arr_wcmd_valid (arr_wcmd_valid_q),
    .arr_wcmd_ap    (arr_wcmd_ap_q),
    .arr_wcmd_die   (arr_wcmd_die_q),
    .arr_wcmd_bank  (arr_wcmd_bank_q),
    .arr_wcmd_col   (arr_wcmd_col_q),
    .arr_wcmd_row   (arr_wcmd_row_q),
    .arr_wdata      (arr_wdata_q),
    .arr_wmask      (arr_wmask_q),
    .arr_rdata      (arr_rdata),
    .arr_rvalid     (arr_rvalid),
    .r0_data        (r0_data),
    .r0_valid       (r0_valid),
    .busy           (array_busy)
  );

  // Ports idle after a divider stop
  assign arr_cmd_valid  = arr_cmd_valid_q & {4{~aclk_hold_idle}};
  assign arr_cmd_op     = arr_cmd_op_q & {12{~aclk_hold_idle}};
  assign arr_cmd_ap     = arr_cmd_ap_q & {4{~aclk_hold_idle}};
  assign arr_cmd_die    = arr_cmd_die_q & {8{~aclk_hold_idle}};
  assign arr_cmd_bank   = arr_cmd_bank_q & {16{~aclk_hold_idle}};
  assign arr_cmd_addr   = arr_cmd_addr_q & {64{~aclk_hold_idle}};
  assign arr_cmd_col    = arr_cmd_col_q & {24{~aclk_hold_idle}};
  assign arr_wcmd_valid = arr_wcmd_valid_q & {2{~aclk_hold_idle}};
  assign arr_wcmd_ap    = arr_wcmd_ap_q & {2{~aclk_hold_idle}};
  assign arr_wcmd_die   = arr_wcmd_die_q & {4{~aclk_hold_idle}};
  assign arr_wcmd_bank  = arr_wcmd_bank_q & {8{~aclk_hold_idle}};
  assign arr_wcmd_col   = arr_wcmd_col_q & {12{~aclk_hold_idle}};
  assign arr_wcmd_row   = arr_wcmd_row_q & {32{~aclk_hold_idle}};
  assign arr_wdata      = arr_wdata_q & {512{~aclk_hold_idle}};
  assign arr_wmask      = arr_wmask_q & {64{~aclk_hold_idle}};

  // ==========================================================================
  // Status events
  // ==========================================================================

  assign status_events = {read_late, missing, no_token, ecc_uncorrected, ecc_corrected,
                          refused, decode_illegal | bank_illegal};

  // ==========================================================================
  // Self-refresh
  // ==========================================================================

  dsq_refresh u_refresh (
    .ck_clk         (ck_clk),
    .ck_rst         (ck_rst),
    .rosc_clk       (rosc_clk),
    .rosc_rst       (rosc_rst),
    .test_mode      (test_mode),
    .self_refresh   (self_refresh),
    .next_srf       (next_self_refresh),
    .srfint         (srfint),
    .arr_srf_active (arr_srf_active),
    .arr_srf_toggle (arr_srf_toggle)
  );

endmodule
