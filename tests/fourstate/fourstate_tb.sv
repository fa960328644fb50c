// =============================================================================
// fourstate_tb.sv    Unknown or busy outputs around resets, Icarus
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  logic        ck = 0;
  logic        rosc = 0;
  logic        ck_rst_n = 0;
  logic        dclk_rst_n = 0;
  logic        aclk_rst_n = 0;
  logic        rosc_rst_n = 0;
  logic [31:0] scan_out;
  logic [13:0] ca0 = 14'h0;
  logic [2:0]  cs0 = 3'h0;

  // Control outputs of each channel
  wire [3:0]  cmd_valid   [2];
  wire [11:0] cmd_op      [2];
  wire [3:0]  cmd_ap      [2];
  wire [7:0]  cmd_die     [2];
  wire [15:0] cmd_bank    [2];
  wire [63:0] cmd_addr    [2];
  wire [23:0] cmd_col     [2];
  wire [1:0]  wcmd_valid  [2];
  wire [1:0]  wcmd_ap     [2];
  wire [3:0]  wcmd_die    [2];
  wire [7:0]  wcmd_bank   [2];
  wire [11:0] wcmd_col    [2];
  wire [31:0] wcmd_row    [2];
  wire        rd_valid    [2];
  wire        rd_phase    [2];
  wire        srf_active  [2];
  wire        srf_toggle  [2];
  wire        dclk_out    [2];
  wire        aclk_out    [2];

  // Data buses, not judged
  wire [255:0] rd_data   [2];
  wire [17:0]  rd_parity [2];
  wire [511:0] wdata     [2];
  wire [63:0]  wmask     [2];

  odell_dsq dut (
    .ck(ck), .rosc(rosc), .sclk(1'b0),
    .ck_rst_n(ck_rst_n), .dclk_rst_n(dclk_rst_n), .aclk_rst_n(aclk_rst_n), .rosc_rst_n(rosc_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(32'h0), .scan_out(scan_out),
    .ch0_ca(ca0), .ch0_cs(cs0), .ch0_wr_data(256'h0), .ch0_wr_mask(32'h0), .ch0_wr_parity(18'h0), .ch0_wr_valid(1'b0),
    .ch0_rd_data(rd_data[0]), .ch0_rd_parity(rd_parity[0]), .ch0_rd_valid(rd_valid[0]), .ch0_rd_phase(rd_phase[0]),
    .ch0_dclk_out(dclk_out[0]), .ch0_arr_cmd_valid(cmd_valid[0]), .ch0_arr_cmd_op(cmd_op[0]), .ch0_arr_cmd_ap(cmd_ap[0]),
    .ch0_arr_cmd_die(cmd_die[0]), .ch0_arr_cmd_bank(cmd_bank[0]), .ch0_arr_cmd_addr(cmd_addr[0]), .ch0_arr_cmd_col(cmd_col[0]),
    .ch0_arr_wcmd_valid(wcmd_valid[0]), .ch0_arr_wcmd_ap(wcmd_ap[0]), .ch0_arr_wcmd_die(wcmd_die[0]),
    .ch0_arr_wcmd_bank(wcmd_bank[0]), .ch0_arr_wcmd_col(wcmd_col[0]), .ch0_arr_wcmd_row(wcmd_row[0]), .ch0_arr_wdata(wdata[0]), .ch0_arr_wmask(wmask[0]),
    .ch0_arr_rdata(512'h0), .ch0_arr_rvalid(2'b0), .ch0_arr_srf_active(srf_active[0]), .ch0_arr_srf_toggle(srf_toggle[0]),
    .ch0_aclk_out(aclk_out[0]),
    .ch1_ca(14'h0), .ch1_cs('0), .ch1_wr_data(256'h0), .ch1_wr_mask(32'h0), .ch1_wr_parity(18'h0), .ch1_wr_valid(1'b0),
    .ch1_rd_data(rd_data[1]), .ch1_rd_parity(rd_parity[1]), .ch1_rd_valid(rd_valid[1]), .ch1_rd_phase(rd_phase[1]),
    .ch1_dclk_out(dclk_out[1]), .ch1_arr_cmd_valid(cmd_valid[1]), .ch1_arr_cmd_op(cmd_op[1]), .ch1_arr_cmd_ap(cmd_ap[1]),
    .ch1_arr_cmd_die(cmd_die[1]), .ch1_arr_cmd_bank(cmd_bank[1]), .ch1_arr_cmd_addr(cmd_addr[1]), .ch1_arr_cmd_col(cmd_col[1]),
    .ch1_arr_wcmd_valid(wcmd_valid[1]), .ch1_arr_wcmd_ap(wcmd_ap[1]), .ch1_arr_wcmd_die(wcmd_die[1]),
    .ch1_arr_wcmd_bank(wcmd_bank[1]), .ch1_arr_wcmd_col(wcmd_col[1]), .ch1_arr_wcmd_row(wcmd_row[1]), .ch1_arr_wdata(wdata[1]), .ch1_arr_wmask(wmask[1]),
    .ch1_arr_rdata(512'h0), .ch1_arr_rvalid(2'b0), .ch1_arr_srf_active(srf_active[1]), .ch1_arr_srf_toggle(srf_toggle[1]),
    .ch1_aclk_out(aclk_out[1])
  );

  always #(0.469) ck = ~ck;
  always #(19.23) rosc = ~rosc;

  // ==========================================================================
  // Edges
  // ==========================================================================

  integer edge_count = 0;
  integer dclk_rises = 0;
  integer aclk_rises = 0;
  integer rosc_rises = 0;
  integer last_aclk_edge = -1;
  logic   dclk_seen = 1'b0;
  logic   aclk_seen = 1'b0;

  always @(posedge ck) edge_count = edge_count + 1;
  always @(posedge rosc) rosc_rises = rosc_rises + 1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Groups judged known, and DCLK and ACLK groups judged idle
  bit judge_ck   = 0;
  bit judge_dclk = 0;
  bit judge_aclk = 0;
  bit judge_rosc = 0;
  bit idle_dclk  = 0;
  bit idle_aclk  = 0;
  bit clocks_low = 0;

  integer unknown_count = 0;
  integer busy_count = 0;
  integer samples = 0;
  string  unknown_names = "";
  string  busy_names = "";
  bit     reported [0:127];
  integer signal_index;

  task automatic note(input bit bad, input string name, input integer channel, input bit idle_check);
    if (bad) begin
      if (!reported[signal_index]) begin
        reported[signal_index] = 1;
        if (idle_check) busy_names = {busy_names, " ", $sformatf("ch%0d_%s@%0d", channel, name, edge_count)};
        else unknown_names = {unknown_names, " ", $sformatf("ch%0d_%s@%0d", channel, name, edge_count)};
      end
      if (idle_check) busy_count = busy_count + 1;
      else unknown_count = unknown_count + 1;
    end
    signal_index = signal_index + 1;
  endtask

  task automatic check_outputs();
    signal_index = 0;
    note(judge_ck && $isunknown(scan_out), "scan_out", 0, 0);
    for (int ch = 0; ch < 2; ch++) begin
      note(judge_aclk && $isunknown(cmd_valid[ch]), "arr_cmd_valid", ch, 0);
      note(judge_aclk && $isunknown(cmd_op[ch]), "arr_cmd_op", ch, 0);
      note(judge_aclk && $isunknown(cmd_ap[ch]), "arr_cmd_ap", ch, 0);
      note(judge_aclk && $isunknown(cmd_die[ch]), "arr_cmd_die", ch, 0);
      note(judge_aclk && $isunknown(cmd_bank[ch]), "arr_cmd_bank", ch, 0);
      note(judge_aclk && $isunknown(cmd_addr[ch]), "arr_cmd_addr", ch, 0);
      note(judge_aclk && $isunknown(cmd_col[ch]), "arr_cmd_col", ch, 0);
      note(judge_aclk && $isunknown(wcmd_valid[ch]), "arr_wcmd_valid", ch, 0);
      note(judge_aclk && $isunknown(wcmd_ap[ch]), "arr_wcmd_ap", ch, 0);
      note(judge_aclk && $isunknown(wcmd_die[ch]), "arr_wcmd_die", ch, 0);
      note(judge_aclk && $isunknown(wcmd_bank[ch]), "arr_wcmd_bank", ch, 0);
      note(judge_aclk && $isunknown(wcmd_col[ch]), "arr_wcmd_col", ch, 0);
      note(judge_aclk && $isunknown(wcmd_row[ch]), "arr_wcmd_row", ch, 0);
      note(judge_dclk && $isunknown(rd_valid[ch]), "rd_valid", ch, 0);
      note(judge_dclk && $isunknown(rd_phase[ch]), "rd_phase", ch, 0);
      note(judge_rosc && $isunknown(srf_active[ch]), "arr_srf_active", ch, 0);
      note(judge_rosc && $isunknown(srf_toggle[ch]), "arr_srf_toggle", ch, 0);
      note(judge_ck && $isunknown(dclk_out[ch]), "dclk_out", ch, 0);
      note(judge_ck && $isunknown(aclk_out[ch]), "aclk_out", ch, 0);
      note(clocks_low && {dclk_out[ch], aclk_out[ch]} !== 2'b0, "forwarded_clocks", ch, 1);

      // Idle means known and 0, data and masks included
      note(idle_dclk && {rd_valid[ch], rd_phase[ch]} !== 2'b0, "read_control", ch, 1);
      note(idle_dclk && {rd_data[ch], rd_parity[ch]} !== '0, "read_data", ch, 1);
      note(idle_aclk && {cmd_valid[ch], cmd_op[ch], cmd_ap[ch], cmd_die[ch], cmd_bank[ch], cmd_addr[ch], cmd_col[ch]} !== '0,
           "command_slots", ch, 1);
      note(idle_aclk && {wcmd_valid[ch], wcmd_ap[ch], wcmd_die[ch], wcmd_bank[ch], wcmd_col[ch], wcmd_row[ch]} !== '0,
           "write_slots", ch, 1);
      note(idle_aclk && {wdata[ch], wmask[ch]} !== '0, "write_data", ch, 1);
    end
    samples = samples + 1;
  endtask

  // ==========================================================================
  // Sampling and commands
  // ==========================================================================

  // Channel 0 commands at these C0 edges, NOP otherwise
  integer mrr_edge = -1;
  integer preab_edge = -1;
  bit     judging = 0;

  // Each forwarded clock is a CK register, so at the CK fall it shows the
  // level from the last CK edge.
  always @(negedge ck) begin
    if (dclk_out[0] === 1'b1 && dclk_seen === 1'b0) dclk_rises = dclk_rises + 1;
    if (aclk_out[0] === 1'b1 && aclk_seen === 1'b0) begin
      aclk_rises = aclk_rises + 1;
      last_aclk_edge = edge_count;
    end
    dclk_seen = dclk_out[0];
    aclk_seen = aclk_out[0];
    if (judging) check_outputs();

    ca0 = 14'h0;
    cs0 = 3'b000;
    if (edge_count + 1 == mrr_edge) begin
      ca0 = {4'hC, 10'h012};
      cs0 = 3'b001;
    end
    if (edge_count + 1 == preab_edge) begin
      ca0 = {4'h3, 10'h020};
      cs0 = 3'b001;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer release_edge;
  integer release_dclk;
  integer release_aclk;
  integer release_rosc;
  integer word_edge;
  integer fall_edge;
  bit     stimulus_ok = 1;

  integer divider_reset_edge = -1;
  integer power_up_release;

  initial begin
    // Power-up reset with every clock running. The divider runs from an
    // unknown state until its stop line has filled, about 29 CK, and its
    // own reset then takes both forwarded clocks to a known 0. From the
    // next CK edge the port flags hold every DCLK and ACLK port at 0,
    // through the release, until the domain's reset has acted.
    judging = 1;

    // With +reset_edge the four resets start high and fall before the first
    // CK edge, so that every synchronizer sees its asserting edge
    if ($test$plusargs("reset_edge")) begin
      {ck_rst_n, dclk_rst_n, aclk_rst_n, rosc_rst_n} = 4'hf;
      #(0.2);
      {ck_rst_n, dclk_rst_n, aclk_rst_n, rosc_rst_n} = 4'h0;
    end

    while (divider_reset_edge < 0 && edge_count < 32) begin
      @(negedge ck);
      if ({dclk_out[0], aclk_out[0], dclk_out[1], aclk_out[1]} === 4'b0) divider_reset_edge = edge_count;
    end
    if (divider_reset_edge < 0)
      $display("FOURSTATE FAIL: DCLK and ACLK not stopped low by edge %0d of the power-up reset", edge_count);
    else begin
      @(posedge ck);
      clocks_low = 1;
      idle_dclk = 1;
      idle_aclk = 1;
    end
    #(40.0 - $realtime);
    clocks_low = 0;
    power_up_release = edge_count;

    // Without an asserting edge the synchronizers stay unknown in this
    // simulator, and so do the port flags after the release. The ports are
    // then judged idle up to the release only.
    if (!$test$plusargs("reset_edge")) begin
      idle_dclk = 0;
      idle_aclk = 0;
    end
    ck_rst_n = 1;
    dclk_rst_n = 1;
    aclk_rst_n = 1;
    rosc_rst_n = 1;
    release_edge = edge_count;
    release_dclk = dclk_rises;
    release_aclk = aclk_rises;
    release_rosc = rosc_rises;
    judging = 1;

    // A four-state simulator cannot settle a divider that runs from an
    // unknown power-up state, so the DCLK and ACLK registers stay unknown
    // until their own reset reaches them a few edges after the release,
    // and each clock's outputs are judged from its fourth edge.
    repeat (250) begin
      @(posedge ck);
      if (edge_count - release_edge >= 4) judge_ck = 1;
      if (dclk_rises - release_dclk >= 4) judge_dclk = 1;
      if (aclk_rises - release_aclk >= 4) judge_aclk = 1;
      if (rosc_rises - release_rosc >= 4) judge_rosc = 1;
    end
    if (!(judge_ck && judge_dclk && judge_aclk && judge_rosc))
      $display("FOURSTATE FAIL: a clock did not reach its fourth edge in 250 CK after the power-up release");

    // MRR word and PREab slot both on the ports at ACLK edge word_edge
    word_edge = last_aclk_edge + 48;
    mrr_edge = word_edge - 33;
    preab_edge = word_edge - 7;
    wait (edge_count == mrr_edge - 1);
    idle_dclk = 0;
    idle_aclk = 0;
    wait (edge_count == word_edge);
    @(negedge ck);
    if (rd_valid[0] !== 1'b1 || cmd_valid[0] !== 4'b0001) begin
      stimulus_ok = 0;
      $display("FOURSTATE FAIL: stimulus, at edge %0d rd_valid %b and arr_cmd_valid %b, expected 1 and 0001",
               word_edge, rd_valid[0], cmd_valid[0]);
    end

    // Full reset of the CK-derived domains with CK running. The DCLK and
    // ACLK ports must be idle from the fourth edge of their clock after
    // the fall, counted as if the divider ran on, and from the release on.
    ck_rst_n = 0;
    dclk_rst_n = 0;
    aclk_rst_n = 0;
    fall_edge = edge_count;
    wait (edge_count == fall_edge + 8);
    idle_dclk = 1;
    wait (edge_count == fall_edge + 16);
    idle_aclk = 1;
    wait (edge_count == fall_edge + 48);
    @(negedge ck);
    ck_rst_n = 1;
    dclk_rst_n = 1;
    aclk_rst_n = 1;
    repeat (200) @(posedge ck);

    if (unknown_count == 0 && busy_count == 0 && stimulus_ok && divider_reset_edge >= 0)
      $display("FOURSTATE PASS: DCLK and ACLK stopped low at edge %0d of the power-up reset and their ports idle from the next edge to %0sthe release at edge %0d, every control output known from each clock's fourth edge after the release, and the DCLK and ACLK ports idle through a full reset at edge %0d and after it, in %0d CK cycles",
               divider_reset_edge, $test$plusargs("reset_edge") ? "the first command after " : "",
               power_up_release, fall_edge, samples);
    else begin
      if (unknown_count > 0)
        $display("FOURSTATE FAIL: %0d unknown control output samples, first at%s", unknown_count, unknown_names);
      if (busy_count > 0)
        $display("FOURSTATE FAIL: %0d samples of a DCLK or ACLK port or a forwarded clock not idle in the power-up reset or after the full reset at edge %0d, first at%s",
                 busy_count, fall_edge, busy_names);
      if (!stimulus_ok) $display("FOURSTATE FAIL: stimulus did not place the read word and the slot");
    end
    $finish;
  end

endmodule
