// =============================================================================
// powerup_tb.sv    Divider stop from one random power-up state
// =============================================================================

`timescale 1ns / 1ps

module powerup_tb;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        ck         = 0;
  logic        rosc       = 0;
  logic        ck_rst_n   = 1;
  logic        dclk_rst_n = 1;
  logic        aclk_rst_n = 1;
  logic        rosc_rst_n = 1;
  logic [31:0] scan_out;

  logic [13:0]  ca             [2];
  logic [2:0]   cs             [2];
  logic [255:0] rd_data        [2];
  logic [17:0]  rd_parity      [2];
  logic         rd_valid       [2];
  logic         rd_phase       [2];
  logic         dclk_out       [2];
  logic         aclk_out       [2];
  logic [3:0]   arr_cmd_valid  [2];
  logic [11:0]  arr_cmd_op     [2];
  logic [3:0]   arr_cmd_ap     [2];
  logic [7:0]   arr_cmd_die    [2];
  logic [15:0]  arr_cmd_bank   [2];
  logic [63:0]  arr_cmd_addr   [2];
  logic [23:0]  arr_cmd_col    [2];
  logic [1:0]   arr_wcmd_valid [2];
  logic [1:0]   arr_wcmd_ap    [2];
  logic [3:0]   arr_wcmd_die   [2];
  logic [7:0]   arr_wcmd_bank  [2];
  logic [11:0]  arr_wcmd_col   [2];
  logic [31:0]  arr_wcmd_row   [2];
  logic [511:0] arr_wdata      [2];
  logic [63:0]  arr_wmask      [2];
  logic         srf_active     [2];
  logic         srf_toggle     [2];

  odell_dsq dut (
    .ck                  (ck),
    .rosc                (rosc),
    .sclk                (1'b0),
    .ck_rst_n            (ck_rst_n),
    .dclk_rst_n          (dclk_rst_n),
    .aclk_rst_n          (aclk_rst_n),
    .rosc_rst_n          (rosc_rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (32'h0),
    .scan_out            (scan_out),
    .ch0_ca              (ca[0]),
    .ch0_cs              (cs[0]),
    .ch0_wr_data         (256'h0),
    .ch0_wr_mask         (32'h0),
    .ch0_wr_parity       (18'h0),
    .ch0_wr_valid        (1'b0),
    .ch0_rd_data         (rd_data[0]),
    .ch0_rd_parity       (rd_parity[0]),
    .ch0_rd_valid        (rd_valid[0]),
    .ch0_rd_phase        (rd_phase[0]),
    .ch0_dclk_out        (dclk_out[0]),
    .ch0_arr_cmd_valid   (arr_cmd_valid[0]),
    .ch0_arr_cmd_op      (arr_cmd_op[0]),
    .ch0_arr_cmd_ap      (arr_cmd_ap[0]),
    .ch0_arr_cmd_die     (arr_cmd_die[0]),
    .ch0_arr_cmd_bank    (arr_cmd_bank[0]),
    .ch0_arr_cmd_addr    (arr_cmd_addr[0]),
    .ch0_arr_cmd_col     (arr_cmd_col[0]),
    .ch0_arr_wcmd_valid  (arr_wcmd_valid[0]),
    .ch0_arr_wcmd_ap     (arr_wcmd_ap[0]),
    .ch0_arr_wcmd_die    (arr_wcmd_die[0]),
    .ch0_arr_wcmd_bank   (arr_wcmd_bank[0]),
    .ch0_arr_wcmd_col    (arr_wcmd_col[0]),
    .ch0_arr_wcmd_row    (arr_wcmd_row[0]),
    .ch0_arr_wdata       (arr_wdata[0]),
    .ch0_arr_wmask       (arr_wmask[0]),
    .ch0_arr_rdata       (512'h0),
    .ch0_arr_rvalid      (2'b0),
    .ch0_arr_srf_active  (srf_active[0]),
    .ch0_arr_srf_toggle  (srf_toggle[0]),
    .ch0_aclk_out        (aclk_out[0]),
    .ch1_ca              (ca[1]),
    .ch1_cs              (cs[1]),
    .ch1_wr_data         (256'h0),
    .ch1_wr_mask         (32'h0),
    .ch1_wr_parity       (18'h0),
    .ch1_wr_valid        (1'b0),
    .ch1_rd_data         (rd_data[1]),
    .ch1_rd_parity       (rd_parity[1]),
    .ch1_rd_valid        (rd_valid[1]),
    .ch1_rd_phase        (rd_phase[1]),
    .ch1_dclk_out        (dclk_out[1]),
    .ch1_arr_cmd_valid   (arr_cmd_valid[1]),
    .ch1_arr_cmd_op      (arr_cmd_op[1]),
    .ch1_arr_cmd_ap      (arr_cmd_ap[1]),
    .ch1_arr_cmd_die     (arr_cmd_die[1]),
    .ch1_arr_cmd_bank    (arr_cmd_bank[1]),
    .ch1_arr_cmd_addr    (arr_cmd_addr[1]),
    .ch1_arr_cmd_col     (arr_cmd_col[1]),
    .ch1_arr_wcmd_valid  (arr_wcmd_valid[1]),
    .ch1_arr_wcmd_ap     (arr_wcmd_ap[1]),
    .ch1_arr_wcmd_die    (arr_wcmd_die[1]),
    .ch1_arr_wcmd_bank   (arr_wcmd_bank[1]),
    .ch1_arr_wcmd_col    (arr_wcmd_col[1]),
    .ch1_arr_wcmd_row    (arr_wcmd_row[1]),
    .ch1_arr_wdata       (arr_wdata[1]),
    .ch1_arr_wmask       (arr_wmask[1]),
    .ch1_arr_rdata       (512'h0),
    .ch1_arr_rvalid      (2'b0),
    .ch1_arr_srf_active  (srf_active[1]),
    .ch1_arr_srf_toggle  (srf_toggle[1]),
    .ch1_aclk_out        (aclk_out[1])
  );

  // ---------------------------------------------------------------------------
  // Sequence settings
  // ---------------------------------------------------------------------------

  localparam real CK_NS       = 0.938;
  localparam int  HOLD_CK     = 24;
  localparam int  LAST_EDGE   = 400;
  localparam int  RL          = 33;

  int start;
  int hold_edges;
  int release_edge;
  int preab_edge;
  int mrr_edge;

  // ---------------------------------------------------------------------------
  // Edge record
  // ---------------------------------------------------------------------------

  // CK edges count from 1, the first after the four resets fall
  int edge_n = 0;
  bit clock_high [LAST_EDGE + 1];
  bit dclk_rose  [LAST_EDGE + 1];
  bit aclk_rose  [LAST_EDGE + 1];
  bit read_busy  [2][LAST_EDGE + 1];
  bit array_busy [2][LAST_EDGE + 1];
  bit dclk_prev;
  bit aclk_prev;
  int errors = 0;

  function automatic void fail(string text);
    if (errors < 8) $display("POWERUP ERROR start %0d: %s", start, text);
    errors++;
  endfunction

  // The forwarded clock gates hold their power-up enable until their clock
  // first falls, so the two channels are compared from the second ACLK period.
  function automatic void sample(int n);
    if (n > 4 && (dclk_out[0] !== dclk_out[1] || aclk_out[0] !== aclk_out[1]))
      fail($sformatf("the two channels' forwarded clocks differ at edge %0d", n));
    clock_high[n] = dclk_out[0] === 1'b1 || aclk_out[0] === 1'b1;
    dclk_rose[n] = dclk_out[0] === 1'b1 && !dclk_prev;
    aclk_rose[n] = aclk_out[0] === 1'b1 && !aclk_prev;
    dclk_prev = dclk_out[0] === 1'b1;
    aclk_prev = aclk_out[0] === 1'b1;
    for (int ch = 0; ch < 2; ch++) begin
      read_busy[ch][n] = {rd_valid[ch], rd_phase[ch], rd_data[ch], rd_parity[ch]} !== '0;
      array_busy[ch][n] = {arr_cmd_valid[ch], arr_cmd_op[ch], arr_cmd_ap[ch], arr_cmd_die[ch], arr_cmd_bank[ch],
                           arr_cmd_addr[ch], arr_cmd_col[ch], arr_wcmd_valid[ch], arr_wcmd_ap[ch], arr_wcmd_die[ch],
                           arr_wcmd_bank[ch], arr_wcmd_row[ch], arr_wcmd_col[ch], arr_wdata[ch], arr_wmask[ch]} !== '0;
    end
  endfunction

  // Commands for the next edge: PREab to die 0, then MRR of STATUS
  function automatic void drive(int n);
    for (int ch = 0; ch < 2; ch++) begin
      ca[ch] = 14'h0;
      cs[ch] = 3'b000;
      if (n == preab_edge) begin
        ca[ch] = {4'h3, 10'h020};
        cs[ch] = 3'b001;
      end
      if (n == mrr_edge) begin
        ca[ch] = {4'hC, 10'h012};
        cs[ch] = 3'b001;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    #(3.1);
    forever #(19.23) rosc = ~rosc;
  end

  // ---------------------------------------------------------------------------
  // Judgement
  // ---------------------------------------------------------------------------

  // Nth rise at or after edge from, or LAST_EDGE + 1
  function automatic int nth_rise(bit rose [LAST_EDGE + 1], int from, int count);
    int found = 0;
    for (int x = from; x <= LAST_EDGE; x++)
      if (rose[x]) begin
        found++;
        if (found == count) return x;
      end
    return LAST_EDGE + 1;
  endfunction

  // Rises from edge from up to the edge before to
  function automatic int rises_between(bit rose [LAST_EDGE + 1], int from, int to);
    int found = 0;
    for (int x = from; x < to && x <= LAST_EDGE; x++) if (rose[x]) found++;
    return found;
  endfunction

  function automatic int first_busy(bit busy [LAST_EDGE + 1], int from, int to);
    for (int x = from; x <= to; x++) if (busy[x]) return x;
    return -1;
  endfunction

  task automatic judge();
    int stop_edge = 1;
    int dclk_from;
    int aclk_from;
    int restart;
    int slot_edge = -1;
    int word_edge = -1;

    // Stop: the first edge from which both clocks stay low up to the release
    for (int x = 1; x <= release_edge; x++) if (clock_high[x]) stop_edge = x + 1;
    if (stop_edge > release_edge) fail("DCLK and ACLK never stopped through the reset");
    else if (stop_edge > HOLD_CK + 3)
      fail($sformatf("DCLK and ACLK stopped at edge %0d, more than %0d CK after the resets fell", stop_edge, HOLD_CK));

    // Ports idle from the fourth edge of their own clock, or from the first
    // CK edge after the stop, to the first command after the release
    dclk_from = nth_rise(dclk_rose, 1, 4);
    aclk_from = nth_rise(aclk_rose, 1, 4);
    if (stop_edge + 1 < dclk_from) dclk_from = stop_edge + 1;
    if (stop_edge + 1 < aclk_from) aclk_from = stop_edge + 1;
    for (int ch = 0; ch < 2; ch++) begin
      int read_miss = first_busy(read_busy[ch], dclk_from, mrr_edge);
      int array_miss = first_busy(array_busy[ch], aclk_from, preab_edge);
      if (read_miss >= 0)
        fail($sformatf("ch%0d read port not idle at edge %0d (stop at edge %0d, release after edge %0d, %0d DCLK rises before the stop)",
                       ch, read_miss, stop_edge, release_edge, rises_between(dclk_rose, 1, stop_edge)));
      if (array_miss >= 0)
        fail($sformatf("ch%0d array port not idle at edge %0d (stop at edge %0d, release after edge %0d, %0d ACLK rises before the stop)",
                       ch, array_miss, stop_edge, release_edge, rises_between(aclk_rose, 1, stop_edge)));
    end

    // Restart after the release
    restart = nth_rise(aclk_rose, release_edge + 1, 1);
    if (restart > release_edge + 12) fail($sformatf("ACLK did not restart within 12 CK of the release after edge %0d", release_edge));

    // Ports live again: the PREab slot and the MRR word
    for (int x = preab_edge + 1; x <= preab_edge + 16 && slot_edge < 0; x++) if (array_busy[0][x]) slot_edge = x;
    for (int x = mrr_edge + RL - 2; x <= mrr_edge + RL + 8 && word_edge < 0; x++) if (read_busy[0][x]) word_edge = x;
    if (slot_edge < 0) fail($sformatf("no array command within 16 CK of the PREab at edge %0d", preab_edge));
    if (word_edge < 0) fail($sformatf("no read word near RL after the MRR at edge %0d", mrr_edge));

    $display("POWERUP START %0d stop %0d dclk_rises %0d aclk_rises %0d %0s", start, stop_edge,
             rises_between(dclk_rose, 1, stop_edge), rises_between(aclk_rose, 1, stop_edge), errors == 0 ? "pass" : "fail");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("start=%d", start)) start = 0;
    if (!$value$plusargs("hold=%d", hold_edges)) hold_edges = 150;
    release_edge = hold_edges;
    preab_edge = release_edge + 40;
    mrr_edge = release_edge + 90;
    for (int ch = 0; ch < 2; ch++) begin
      ca[ch] = 14'h0;
      cs[ch] = 3'b000;
    end

    // Queue occupancy assertions read registers that hold their power-up
    // values until the domain resets act, so they wait for the release.
    $assertoff;

    // All four resets fall before CK starts
    #(1.0);
    ck_rst_n = 0;
    dclk_rst_n = 0;
    aclk_rst_n = 0;
    rosc_rst_n = 0;
    #(1.0);

    // Drive, rise, sample, fall
    while (edge_n < LAST_EDGE) begin
      #(CK_NS / 4.0);
      ck = 1;
      edge_n++;
      #(CK_NS / 4.0);
      sample(edge_n);
      drive(edge_n + 1);
      if (edge_n == release_edge) begin
        ck_rst_n = 1;
        dclk_rst_n = 1;
        aclk_rst_n = 1;
        rosc_rst_n = 1;
      end
      if (edge_n == release_edge + 40) $asserton;
      #(CK_NS / 4.0);
      ck = 0;
      #(CK_NS / 4.0);
    end

    judge();
    $finish;
  end

  // Watchdog
  initial begin
    #(2000.0);
    $display("POWERUP ERROR start %0d: watchdog at edge %0d", start, edge_n);
    $finish;
  end

endmodule
