// =============================================================================
// odell_dsq_tb.sv    Self-checking top-level testbench of odell_dsq
// =============================================================================

`timescale 1ns / 1ps

`include "dsq_ecc.sv"
`include "dsq_ref_model.sv"
`include "dsq_core_die.sv"
`include "dsq_phy.sv"

module odell_dsq_tb;
  import dsq_ecc::*;
  import dsq_ref_pkg::*;
  import dsq_core_die_pkg::*;
  import dsq_phy_pkg::*;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic        ck         = 0;
  logic        rosc       = 0;
  logic        sclk       = 0;
  logic        ck_rst_n   = 0;
  logic        dclk_rst_n = 0;
  logic        aclk_rst_n = 0;
  logic        rosc_rst_n = 0;
  logic        test_mode  = 0;
  logic        scan_en    = 0;
  logic [31:0] scan_in    = '0;
  logic [31:0] scan_out;

  // The die count is not known before the probe, so three chip selects are
  // driven and the port keeps its own width.
  logic [13:0]  ca             [2];
  logic [2:0]   cs             [2];
  logic [255:0] wr_data        [2];
  logic [31:0]  wr_mask        [2];
  logic [17:0]  wr_parity      [2];
  logic         wr_valid       [2];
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
  logic [511:0] arr_rdata      [2];
  logic [1:0]   arr_rvalid     [2];
  logic         srf_active     [2];
  logic         srf_toggle     [2];

  odell_dsq dut (
    .ck                  (ck),
    .rosc                (rosc),
    .sclk                (sclk),
    .ck_rst_n            (ck_rst_n),
    .dclk_rst_n          (dclk_rst_n),
    .aclk_rst_n          (aclk_rst_n),
    .rosc_rst_n          (rosc_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .ch0_ca              (ca[0]),
    .ch0_cs              (cs[0]),
    .ch0_wr_data         (wr_data[0]),
    .ch0_wr_mask         (wr_mask[0]),
    .ch0_wr_parity       (wr_parity[0]),
    .ch0_wr_valid        (wr_valid[0]),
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
    .ch0_arr_rdata       (arr_rdata[0]),
    .ch0_arr_rvalid      (arr_rvalid[0]),
    .ch0_arr_srf_active  (srf_active[0]),
    .ch0_arr_srf_toggle  (srf_toggle[0]),
    .ch0_aclk_out        (aclk_out[0]),
    .ch1_ca              (ca[1]),
    .ch1_cs              (cs[1]),
    .ch1_wr_data         (wr_data[1]),
    .ch1_wr_mask         (wr_mask[1]),
    .ch1_wr_parity       (wr_parity[1]),
    .ch1_wr_valid        (wr_valid[1]),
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
    .ch1_arr_rdata       (arr_rdata[1]),
    .ch1_arr_rvalid      (arr_rvalid[1]),
    .ch1_arr_srf_active  (srf_active[1]),
    .ch1_arr_srf_toggle  (srf_toggle[1]),
    .ch1_aclk_out        (aclk_out[1])
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  localparam real ROSC_NS = 38.46;
  localparam int  LEAST_RL [3] = '{33, 29, 25};
  localparam int  NACC     [3] = '{5, 4, 3};
  localparam real SET_CK_NS [3] = '{0.938, 1.25, 2.5};

  string test_name;
  int    seed;
  real   period_ns;
  real   next_period_ns;
  real   rosc_ns;
  int    edge_n;
  int    errors;
  int    dies;
  bit    models_ready;
  bit    host_check;
  event  sampled;
  bit [63:0] rng;

  dsq_ref_model ref_model [2];
  dsq_core_die  core      [2];
  dsq_phy       phy       [2];

  bit [13:0] sched_ca [longint];
  bit [2:0]  sched_cs [longint];

  // Divider view
  bit  aclk_prev;
  bit  dclk_prev;
  bit  divider_known;
  bit  divider_checks;
  int  last_aclk_rise;
  bit  parked;
  int  restart_at;
  bit  allow_after_step [16];
  int  next_return_edge [2];

  // Lone reset asserted while parked: the divider must leave park by this edge
  int  wake_deadline = -1;
  int  wake_edge;

  // The divider must not park up to this edge, while the CK domain may still see a reset
  int    park_block_to = -1;
  string park_block_reason;

  // First ACLK rise after the divider's phase was last lost
  int  divider_restart_edge = -1;

  // CK edges at which every DCLK or ACLK port must be idle
  int    idle_dclk_from = 1000000000;
  int    idle_dclk_to   = -1;
  int    idle_aclk_from = 1000000000;
  int    idle_aclk_to   = -1;
  int    idle_base;
  string idle_when;
  int    idle_misses [2];

  // Pins driven by a scan sequence, not by the CK loop
  bit  scan_stimulus;

  // CK stop requests
  bit  stop_request;
  bit  stop_high;
  real stop_until;
  int  ck_stops;

  // Arrival of read halves at the DUT
  typedef struct {
    int         t;
    int         s;
    bit [255:0] data;
    bit         exact;
  } arrival_t;
  arrival_t arrival [2][longint];

  // Figures
  int    rows_checked [2];
  int    read_cmd_ck_max;
  int    kept_words_sent [2];
  int    read_data_dclk_max;
  int    latency_samples;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic int urand(int range);
    rng = mix64(rng + 64'h9e3779b97f4a7c15);
    return range <= 1 ? 0 : int'(rng[62:32] % range);
  endfunction

  function automatic void fail(string text);
    if (errors < 400) $display("BENCH ERROR @%0t edge %0d: %s", $realtime, edge_n, text);
    errors++;
  endfunction

  function automatic bit [13:0] word_of(int op, int operand);
    return {4'(op), 10'(operand)};
  endfunction

  function automatic void put(int ch, int n, int die, int op, int operand);
    longint key = longint'(n) * 2 + ch;
    if (n <= edge_n) fail($sformatf("stimulus: command for past edge %0d", n));
    if (sched_cs.exists(key)) fail($sformatf("stimulus: two commands for ch%0d at edge %0d", ch, n));
    sched_ca[key] = word_of(op, operand);
    sched_cs[key] = 3'(1 << die);
  endfunction

  function automatic void put_cs(int ch, int n, bit [2:0] chip_select, int op, int operand);
    longint key = longint'(n) * 2 + ch;
    sched_ca[key] = word_of(op, operand);
    sched_cs[key] = chip_select;
  endfunction

  function automatic bit slot_free(int ch, int n);
    return !sched_cs.exists(longint'(n) * 2 + ch);
  endfunction

  task automatic wait_edge(int n);
    while (edge_n < n) @(sampled);
  endtask

  task automatic wait_edges(int count);
    wait_edge(edge_n + count);
  endtask

  function automatic bit channel_quiet(int ch);
    return ref_model[ch].cmd_slot.size() == 0 && ref_model[ch].wslot.size() == 0 && ref_model[ch].deferred.size() == 0 &&
           ref_model[ch].rword.size() == 0 && ref_model[ch].pin.size() == 0 &&
           core[ch].pending.size() == 0;
  endfunction

  task automatic wait_quiet();
    int guard = 0;
    while (!(channel_quiet(0) && channel_quiet(1) && sched_cs.size() == 0) && guard < 400) begin
      @(sampled);
      guard++;
    end
    if (guard >= 400) fail("expected traffic did not drain");
    wait_edges(4);
  endtask

  // Command shorthands
  function automatic void act(int ch, int n, int die, int bank, int row_addr);
    put(ch, n, die, OP_ACT1, (bank << 6) | ((row_addr >> 10) & 'h3f));
    put(ch, n + 1, die, OP_ACT2, row_addr & 'h3ff);
  endfunction

  function automatic void mrw(int ch, int n, int ma, int value);
    put(ch, n, 0, OP_MRW1, ((value & 'h80) ? 'h80 : 0) | (ma & 'h7f));
    put(ch, n + 1, 0, OP_MRW2, value & 'h7f);
  endfunction

  function automatic void column(int ch, int n, int die, int op, int bank, int col);
    put(ch, n, die, op, (bank << 6) | (col & 'h3f));
  endfunction

  function automatic void mrr(int ch, int n, int ma);
    put(ch, n, 0, OP_MRR, ma & 'h7f);
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic generator
  // ---------------------------------------------------------------------------

  int gen_mode        [2];
  int gen_wr_pct      [2];
  int gen_bl32_pct    [2];
  int gen_ap_pct      [2];
  int gen_gap_pct     [2];
  int gen_illegal_pct [2];
  int gen_mrr_pct     [2];
  int gen_ref_pct     [2];
  int gen_fault_pct   [2];
  int gen_rotate      [2];
  int gen_open_target [2];
  int gen_dies        [2];
  int gen_banks       [2];
  bit gen_multi_cs    [2];
  bit gen_mrw_request [2];
  int gen_mrw_ma      [2];
  int gen_mrw_value   [2];

  int gen_next_burst  [2];
  bit gen_act2_valid  [2];
  int gen_act2_die    [2];
  int gen_act2_row    [2];
  int gen_act1_edge   [2];
  int gen_bursts_on   [2][48];
  int gen_gaps        [2];

  function automatic void gen_defaults(int ch);
    gen_mode[ch] = 0;
    gen_wr_pct[ch] = 50;
    gen_bl32_pct[ch] = 0;
    gen_ap_pct[ch] = 0;
    gen_gap_pct[ch] = 0;
    gen_illegal_pct[ch] = 0;
    gen_mrr_pct[ch] = 0;
    gen_ref_pct[ch] = 0;
    gen_fault_pct[ch] = 0;
    gen_rotate[ch] = 40;
    gen_open_target[ch] = 12;
    gen_dies[ch] = 1;
    gen_banks[ch] = 16;
    gen_multi_cs[ch] = 0;
    gen_mrw_request[ch] = 0;
    gen_next_burst[ch] = 0;
    gen_act2_valid[ch] = 0;
    gen_gaps[ch] = 0;
    for (int i = 0; i < 48; i++) gen_bursts_on[ch][i] = 0;
  endfunction

  function automatic int gen_bank_count(int ch);
    return ref_model[ch].bankmode() == 1 ? 8 : gen_banks[ch];
  endfunction

  // A legal column command for edge n, or -1
  function automatic int pick_column(int ch, int n, bit is_read);
    int candidates [$];
    int die_count = gen_dies[ch] < dies ? gen_dies[ch] : dies;
    for (int d = 0; d < die_count; d++)
      for (int b = 0; b < gen_bank_count(ch); b++)
        if (ref_model[ch].column_legal(n, d, b) && (!is_read || ref_model[ch].after_writes(n, d, b)))
          candidates.push_back(d * 16 + b);
    if (candidates.size() == 0) return -1;
    return candidates[urand(candidates.size())];
  endfunction

  function automatic bit [2:0] gen_cs(int ch, int die);
    bit [2:0] value = 3'(1 << die);
    if (gen_multi_cs[ch] && urand(4) == 0) value |= 3'((urand(8) << (die + 1)) & 7);
    return value;
  endfunction

  // Column command, possibly behind a CAS
  function automatic bit gen_column(int ch, int n, bit with_cas, output bit [13:0] word, output bit [2:0] chip_select);
    bit is_read = urand(100) >= gen_wr_pct[ch];
    bit long_burst = urand(100) < gen_bl32_pct[ch];
    int target = pick_column(ch, n + (with_cas ? 1 : 0), is_read);
    int die, bank, col, op;
    if (target < 0) return 0;
    die = target / 16;
    bank = target % 16;
    col = urand(64);
    op = is_read ? (long_burst ? OP_RD32 : OP_RD16) : (long_burst ? OP_WR32 : OP_WR16);
    if (!is_read && gen_fault_pct[ch] > 0)
      for (int i = 0; i < 2; i++)
        ref_model[ch].fault_plan.push_back(urand(100) < gen_fault_pct[ch] ? (urand(2) ? F_SINGLE_DATA : F_SINGLE_CHK) : F_NONE);
    if (with_cas) begin
      word = word_of(OP_CAS, 1);
      chip_select = gen_cs(ch, die);
      put_cs(ch, n + 1, 3'(1 << die), op, (bank << 6) | col);
      gen_next_burst[ch] = n + 1 + (long_burst ? 4 : 2);
    end else begin
      word = word_of(op, (bank << 6) | col);
      chip_select = gen_cs(ch, die);
      gen_next_burst[ch] = n + (long_burst ? 4 : 2);
    end
    gen_bursts_on[ch][target]++;
    return 1;
  endfunction

  function automatic bit gen_row(int ch, int n, output bit [13:0] word, output bit [2:0] chip_select);
    int die_count = gen_dies[ch] < dies ? gen_dies[ch] : dies;
    int open_count = 0;
    int idle [$];
    int worn [$];
    if (gen_act2_valid[ch]) begin
      word = word_of(OP_ACT2, gen_act2_row[ch] & 'h3ff);
      chip_select = 3'(1 << gen_act2_die[ch]);
      gen_act2_valid[ch] = 0;
      return 1;
    end
    for (int d = 0; d < die_count; d++)
      for (int b = 0; b < gen_bank_count(ch); b++) begin
        if (ref_model[ch].active[d * 16 + b]) open_count++;
        if (ref_model[ch].bank_idle(n + 1, d, b) && ref_model[ch].after_writes(n + 1, d, b)) idle.push_back(d * 16 + b);
        if (ref_model[ch].active[d * 16 + b] && !ref_model[ch].bank_busy(n, d, b) &&
            gen_bursts_on[ch][d * 16 + b] >= gen_rotate[ch] && ref_model[ch].after_writes(n, d, b))
          worn.push_back(d * 16 + b);
      end
    if (open_count < gen_open_target[ch] * die_count && idle.size() > 0) begin
      int target = idle[urand(idle.size())];
      gen_act2_valid[ch] = 1;
      gen_act2_die[ch] = target / 16;
      gen_act2_row[ch] = urand(65536);
      gen_act1_edge[ch] = n;
      word = word_of(OP_ACT1, ((target % 16) << 6) | (gen_act2_row[ch] >> 10));
      chip_select = 3'(1 << (target / 16));
      return 1;
    end
    if (worn.size() > 0) begin
      int target = worn[urand(worn.size())];
      gen_bursts_on[ch][target] = 0;
      word = word_of(OP_PRE, (target % 16) << 6);
      chip_select = 3'(1 << (target / 16));
      return 1;
    end
    if (gen_ref_pct[ch] > 0 && idle.size() > 0 && urand(100) < gen_ref_pct[ch]) begin
      int target = idle[urand(idle.size())];
      word = word_of(OP_REF, (target % 16) << 6);
      chip_select = 3'(1 << (target / 16));
      return 1;
    end
    return 0;
  endfunction

  // Harmless commands that the model must drop
  function automatic bit gen_illegal(int ch, int n, output bit [13:0] word, output bit [2:0] chip_select);
    int kind = urand(6);
    chip_select = 3'b001;
    if (gen_act2_valid[ch] || ref_model[ch].cas_valid) return 0;
    case (kind)
      0: word = word_of(OP_RSV, urand(1024));
      1: word = word_of(OP_MRW2, urand(128));
      2: word = word_of(OP_ACT2, urand(1024));
      3: word = word_of(OP_PD, 0);
      4: word = word_of(OP_SR, 0);
      default: begin
        int target = -1;
        for (int b = 0; b < gen_bank_count(ch); b++) if (ref_model[ch].bank_idle(n, 0, b)) target = b;
        if (target < 0 || n < ref_model[ch].last_burst_c0 + ref_model[ch].last_burst_len) return 0;
        word = word_of(OP_RD16, (target << 6) | urand(64));
      end
    endcase
    return 1;
  endfunction

  function automatic void generate_command(int ch, int n, output bit [13:0] word, output bit [2:0] chip_select);
    bit burst_slot;
    word = 0;
    chip_select = 0;
    if (gen_mode[ch] == 0 || ref_model[ch].mode != 0) return;

    // Overdue ACT-2 goes first
    if (gen_act2_valid[ch] && n >= gen_act1_edge[ch] + 6) begin
      void'(gen_row(ch, n, word, chip_select));
      return;
    end

    burst_slot = n >= gen_next_burst[ch];
    if (burst_slot && gen_gap_pct[ch] > 0 && urand(100) < gen_gap_pct[ch]) begin
      gen_next_burst[ch] = n + 1 + urand(3);
      burst_slot = 0;
    end

    if (burst_slot) begin
      if (gen_mrw_request[ch]) begin
        int target = pick_column(ch, n, 1);
        if (target >= 0 && slot_free(ch, n + 1) && slot_free(ch, n + 2)) begin
          word = word_of(OP_RD32, ((target % 16) << 6) | (urand(32) << 1));
          chip_select = 3'(1 << (target / 16));
          mrw(ch, n + 1, gen_mrw_ma[ch], gen_mrw_value[ch]);
          gen_next_burst[ch] = n + 4;
          gen_mrw_request[ch] = 0;
          return;
        end
      end
      if (gen_mrr_pct[ch] > 0 && urand(100) < gen_mrr_pct[ch]) begin
        int ma_list [6] = '{1, 2, 4, 'h10, 'h11, 'h12};
        word = word_of(OP_MRR, ma_list[urand(6)]);
        chip_select = 3'b001;
        gen_next_burst[ch] = n + 2;
        return;
      end
      if (gen_column(ch, n, 0, word, chip_select)) return;
      gen_gaps[ch]++;
    end

    // Free CA cycle
    if (gen_illegal_pct[ch] > 0 && urand(100) < gen_illegal_pct[ch])
      if (gen_illegal(ch, n, word, chip_select)) return;
    if (!gen_act2_valid[ch] && gen_ap_pct[ch] > 0 && n + 1 >= gen_next_burst[ch] &&
        slot_free(ch, n + 1) && urand(100) < gen_ap_pct[ch])
      if (gen_column(ch, n, 1, word, chip_select)) return;
    if (!burst_slot || gen_act2_valid[ch]) void'(gen_row(ch, n, word, chip_select));
  endfunction

  function automatic void gen_stop(int ch);
    gen_mode[ch] = 0;
  endfunction

  // Stop both generators once their row commands are complete
  task automatic gen_stop_all();
    gen_mode[0] = 0;
    gen_mode[1] = 0;
    for (int ch = 0; ch < 2; ch++)
      if (gen_act2_valid[ch]) begin
        put_cs(ch, edge_n + 2, 3'(1 << gen_act2_die[ch]), OP_ACT2, gen_act2_row[ch] & 'h3ff);
        gen_act2_valid[ch] = 0;
      end
    wait_edges(3);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    rosc = 0;
    #(3.1);
    forever begin
      #(rosc_ns / 2.0);
      rosc = ~rosc;
    end
  end

  int rosc_edges;
  real rosc_edge_time [2];
  always @(posedge rosc) rosc_edges++;

  task automatic do_stop();
    if (!parked) fail("CK stopped while the divider still runs");
    if (dclk_out[0] || aclk_out[0]) fail("CK stopped with a forwarded clock high");
    ck_stops++;
    if (stop_until > $realtime) #(stop_until - $realtime);
    stop_request = 0;
    period_ns = next_period_ns;
  endtask

  // Drive, rise, sample, fall
  task automatic ck_loop();
    forever begin
      drive(edge_n + 1);
      #(period_ns / 4.0);
      ck = 1;
      edge_n++;
      #(period_ns / 4.0);
      observe(edge_n);
      ->sampled;
      #(period_ns / 4.0);
      if (stop_request && stop_high) do_stop();
      ck = 0;
      #(period_ns / 4.0);
      if (stop_request && !stop_high) do_stop();
    end
  endtask

  // Host stops CK at the next point of the given level, until an absolute time
  task automatic stop_ck(bit high, real until_ns, real new_period);
    stop_high = high;
    stop_until = until_ns;
    next_period_ns = new_period;
    stop_request = 1;
    while (stop_request) @(sampled or negedge ck or posedge ck);
  endtask

  // ---------------------------------------------------------------------------
  // Drive one CK edge
  // ---------------------------------------------------------------------------

  function automatic void drive(int n);
    bit [13:0] word [2];
    bit [2:0]  chip_select [2];
    bit        any_command;
    bit [2:0]  die_mask = dies == 0 ? 3'b111 : 3'((1 << dies) - 1);

    allow_after_step[(n - 1) & 15] = models_ready && ref_model[0].allow_stop && ref_model[1].allow_stop;
    if (scan_stimulus) return;

    for (int ch = 0; ch < 2; ch++) begin
      longint key = longint'(n) * 2 + ch;
      word[ch] = 0;
      chip_select[ch] = 0;
      if (sched_cs.exists(key)) begin
        word[ch] = sched_ca[key];
        chip_select[ch] = sched_cs[key];
        sched_ca.delete(key);
        sched_cs.delete(key);
      end else if (models_ready)
        generate_command(ch, n, word[ch], chip_select[ch]);
    end

    any_command = ((chip_select[0] | chip_select[1]) & die_mask) != 0;
    if (divider_known && any_command) begin
      if (parked && restart_at < 0) begin
        restart_at = n + 1;
        if (models_ready) begin
          ref_model[0].aclk_base = n + 1;
          ref_model[1].aclk_base = n + 1;
        end
      end else if (!parked && n == last_aclk_rise + 4 && allow_after_step[(n - 1) & 15])
        fail($sformatf("stimulus: command at edge %0d, where the divider may park", n));
    end

    for (int ch = 0; ch < 2; ch++) begin
      if (models_ready) ref_model[ch].step(n, chip_select[ch], word[ch]);
      ca[ch] = word[ch];
      cs[ch] = chip_select[ch];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Observe one CK edge
  // ---------------------------------------------------------------------------

  function automatic void check_divider(int n, output bit aclk_edge, output bit dclk_edge);
    bit rise_a = aclk_out[0] && !aclk_prev;
    bit rise_d = dclk_out[0] && !dclk_prev;
    aclk_prev = aclk_out[0];
    dclk_prev = dclk_out[0];
    aclk_edge = rise_a;
    dclk_edge = rise_d;
    if (!divider_checks) return;
    if (aclk_out[0] !== aclk_out[1] || dclk_out[0] !== dclk_out[1])
      fail("the two channels' forwarded clocks differ");
    if ($isunknown({aclk_out[0], dclk_out[0]})) fail("forwarded clock unknown");

    if (!divider_known) begin
      if (rise_a) begin
        if (!rise_d) fail("ACLK rose without DCLK");
        divider_known = 1;
        divider_restart_edge = n;
        last_aclk_rise = n;
        if (models_ready) begin
          ref_model[0].aclk_base = n;
          ref_model[1].aclk_base = n;
        end
      end
      return;
    end

    if (restart_at == n) begin
      if (!rise_a) fail($sformatf("divider did not restart at edge %0d, one CK after the first command", n));
      restart_at = -1;
      parked = 0;
    end else if (rise_a) begin
      if (parked && wake_deadline >= 0) begin
        parked = 0;
        wake_deadline = -1;
        wake_edge = n;
        if (models_ready) begin
          ref_model[0].aclk_base = n;
          ref_model[1].aclk_base = n;
        end
      end else if (parked) fail("divider left park without a command");
      else if (n != last_aclk_rise + 4) fail($sformatf("ACLK rose %0d CK after the last rise", n - last_aclk_rise));
    end else if (!parked && n == last_aclk_rise + 4) begin
      if (!allow_after_step[(n - 1) & 15]) fail("divider parked while a channel does not allow CK to stop");
      if ((!ck_rst_n || !dclk_rst_n || !aclk_rst_n) && (ck_rst_n || dclk_rst_n || aclk_rst_n))
        fail("divider parked while one domain reset is asserted");
      if (n <= park_block_to)
        fail($sformatf("divider parked at edge %0d while %s", n, park_block_reason));
      parked = 1;
    end
    if (parked && wake_deadline >= 0 && n >= wake_deadline) begin
      fail($sformatf("divider still parked %0d CK after a lone domain reset was asserted", n - wake_deadline + 8));
      wake_deadline = -1;
    end
    if (rise_a) last_aclk_rise = n;
    if (rise_d != (rise_a || (n == last_aclk_rise + 2)))
      fail($sformatf("DCLK %0s at edge %0d against ACLK at %0d", rise_d ? "rose" : "did not rise", n, last_aclk_rise));
  endfunction

  function automatic void check_command_slots(int ch, int a);
    dsq_ref_model m = ref_model[ch];
    for (int p = 0; p < 4; p++) begin
      int x = a + p;
      bit valid = arr_cmd_valid[ch][p];
      int op = arr_cmd_op[ch][3 * p +: 3];
      bit ap = arr_cmd_ap[ch][p];
      int die = arr_cmd_die[ch][2 * p +: 2];
      int bank = arr_cmd_bank[ch][4 * p +: 4];
      int addr = arr_cmd_addr[ch][16 * p +: 16];
      int col = arr_cmd_col[ch][6 * p +: 6];
      if ($isunknown({arr_cmd_valid[ch][p], arr_cmd_op[ch][3 * p +: 3], arr_cmd_ap[ch][p], arr_cmd_die[ch][2 * p +: 2],
                      arr_cmd_bank[ch][4 * p +: 4], arr_cmd_addr[ch][16 * p +: 16], arr_cmd_col[ch][6 * p +: 6]}))
        fail($sformatf("ch%0d command slot %0d of ACLK edge %0d unknown", ch, p, a));
      if (m.cmd_slot.exists(x)) begin
        slot_t s = m.cmd_slot[x];
        bit is_read = s.op == A_RD16 || s.op == A_RD32;
        m.cmd_slot.delete(x);
        if (!valid) begin
          if (!s.maybe)
            fail($sformatf("ch%0d slot %0d of ACLK edge %0d empty, expected op %0d die %0d bank %0d addr %04h col %0d (C0 %0d)",
                           ch, p, a, s.op, s.die, s.bank, s.addr, s.col, s.c0));
        end else if (op != s.op || ap != s.ap || die != s.die || bank != s.bank)
          fail($sformatf("ch%0d slot %0d of ACLK edge %0d holds op %0d ap %0d die %0d bank %0d, expected %0d %0d %0d %0d (C0 %0d)",
                         ch, p, a, op, ap, die, bank, s.op, s.ap, s.die, s.bank, s.c0));
        else if (is_read && addr != s.addr)
          fail($sformatf("ch%0d read of C0 %0d to die %0d bank %0d carries row %04h in slot %0d of ACLK edge %0d, open row %04h",
                         ch, s.c0, die, bank, addr, p, a, s.addr));
        else if (addr != s.addr || col != s.col)
          fail($sformatf("ch%0d slot %0d of ACLK edge %0d (op %0d, C0 %0d) holds addr %04h col %0d, expected %04h %0d",
                         ch, p, a, op, s.c0, addr, col, s.addr, s.col));
        else if (is_read) begin
          rows_checked[ch]++;
          if (x - s.c0 > read_cmd_ck_max) read_cmd_ck_max = x - s.c0;
          if (x - s.c0 > 8) fail("read reached the array more than 8 CK after its C0");
        end
      end else if (valid || op != 0 || ap || die != 0 || bank != 0 || addr != 0 || col != 0)
        fail($sformatf("ch%0d slot %0d of ACLK edge %0d holds valid %0d op %0d die %0d bank %0d addr %04h col %0d, expected idle",
                       ch, p, a, valid, op, die, bank, addr, col));
    end
    foreach (m.cmd_slot[x])
      if (x < a) begin
        if (!m.cmd_slot[x].maybe)
          fail($sformatf("ch%0d command of C0 %0d never reached its slot (edge %0d)", ch, m.cmd_slot[x].c0, x));
        m.cmd_slot.delete(x);
      end
  endfunction

  // One write slot against the word the host wrote
  function automatic void compare_write_slot(int ch, int a, int s, wword_t w);
    dsq_ref_model m = ref_model[ch];
    int die = arr_wcmd_die[ch][2 * s +: 2];
    int bank = arr_wcmd_bank[ch][4 * s +: 4];
    int col = arr_wcmd_col[ch][6 * s +: 6];
    int row = arr_wcmd_row[ch][16 * s +: 16];
    bit ap = arr_wcmd_ap[ch][s];
    bit [255:0] data = arr_wdata[ch][256 * s +: 256];
    bit [31:0] mask = arr_wmask[ch][32 * s +: 32];
    bit [255:0] data_care = '1;
    for (int b = 0; b < 32; b++) if (w.slot_mask[16 * (b / 16) +: 16] == 16'hffff) data_care[8 * b +: 8] = 0;
    if (die != w.die || bank != w.bank || col != w.col || ap != w.ap || mask != w.slot_mask ||
        ((data ^ w.slot_data) & data_care) != '0)
      fail($sformatf("ch%0d write slot %0d of ACLK edge %0d: die %0d bank %0d row %04h col %0d ap %0d mask %08h data %064h, expected %0d %0d %04h %0d %0d %08h %064h (WR C0 %0d word %0d)",
                     ch, s, a, die, bank, row, col, ap, mask, data, w.die, w.bank, w.row, w.col, w.ap, w.slot_mask, w.slot_data,
                     w.c0, w.word));
    else if (row != w.row)
      fail($sformatf("ch%0d write word %0d of WR C0 %0d to die %0d bank %0d carries row %04h in write slot %0d of ACLK edge %0d, open row %04h",
                     ch, w.word, w.c0, die, bank, row, s, a, w.row));
    else begin
      rows_checked[ch]++;
      if (w.maybe || m.maybe_write_words.exists(w.c0)) m.maybe_write_seen[w.c0] |= 1 << w.word;
      if (!m.words_seen.exists(w.c0)) m.words_seen[w.c0] = 0;
      m.words_seen[w.c0] |= 1 << w.word;
    end
  endfunction

  function automatic void check_write_slots(int ch, int a);
    dsq_ref_model m = ref_model[ch];
    for (int s = 0; s < 2; s++) begin
      longint key = 2 * a + s;
      bit valid = arr_wcmd_valid[ch][s];
      if ($isunknown({arr_wcmd_valid[ch][s], arr_wcmd_ap[ch][s], arr_wcmd_die[ch][2 * s +: 2], arr_wcmd_bank[ch][4 * s +: 4],
                      arr_wcmd_col[ch][6 * s +: 6], arr_wcmd_row[ch][16 * s +: 16], arr_wmask[ch][32 * s +: 32]}))
        fail($sformatf("ch%0d write slot %0d of ACLK edge %0d unknown", ch, s, a));
      if (!valid && (arr_wcmd_ap[ch][s] || arr_wcmd_die[ch][2 * s +: 2] != 0 || arr_wcmd_bank[ch][4 * s +: 4] != 0 ||
                     arr_wcmd_col[ch][6 * s +: 6] != 0 || arr_wcmd_row[ch][16 * s +: 16] != 0 ||
                     arr_wmask[ch][32 * s +: 32] != 0 || arr_wdata[ch][256 * s +: 256] != 0))
        fail($sformatf("ch%0d empty write slot %0d of ACLK edge %0d drives ap %0b die %0d bank %0d col %0d row %04h mask %08h or data",
                       ch, s, a, arr_wcmd_ap[ch][s], arr_wcmd_die[ch][2 * s +: 2], arr_wcmd_bank[ch][4 * s +: 4],
                       arr_wcmd_col[ch][6 * s +: 6], arr_wcmd_row[ch][16 * s +: 16], arr_wmask[ch][32 * s +: 32]));

      // Kept words leave in order once the ACLK domain is out of reset
      if (m.deferred.size() > 0 && a >= m.deferred_first_edge) begin
        if (m.wslot.exists(key)) begin
          fail($sformatf("ch%0d write slot %0d of ACLK edge %0d: word of WR C0 %0d overtakes kept words",
                         ch, s, a, m.wslot[key].c0));
          m.wslot.delete(key);
        end
        if (valid) begin
          compare_write_slot(ch, a, s, m.deferred.pop_front());
          kept_words_sent[ch]++;
          if (m.deferred.size() == 0) m.deferred_last_exit = a;
        end
      end else if (m.wslot.exists(key)) begin
        wword_t w = m.wslot[key];
        m.wslot.delete(key);
        if (!valid) begin
          if (!w.maybe) fail($sformatf("ch%0d write slot %0d of ACLK edge %0d empty, expected word %0d of WR C0 %0d",
                                       ch, s, a, w.word, w.c0));
        end else
          compare_write_slot(ch, a, s, w);
      end else if (valid)
        fail($sformatf("ch%0d write slot %0d of ACLK edge %0d valid, none expected (die %0d bank %0d row %04h col %0d)",
                       ch, s, a, arr_wcmd_die[ch][2 * s +: 2], arr_wcmd_bank[ch][4 * s +: 4], arr_wcmd_row[ch][16 * s +: 16],
                       arr_wcmd_col[ch][6 * s +: 6]));
    end
    if (m.deferred.size() > 0 && a >= m.deferred_deadline) begin
      fail($sformatf("ch%0d %0d kept write words still waiting at ACLK edge %0d (first WR C0 %0d)",
                     ch, m.deferred.size(), a, m.deferred[0].c0));
      m.deferred.delete();
      m.deferred_last_exit = a;
    end
    foreach (m.wslot[k])
      if (k < 2 * a) begin
        if (!m.wslot[k].maybe) fail($sformatf("ch%0d write word of WR C0 %0d never left (slot key %0d)", ch, m.wslot[k].c0, k));
        m.wslot.delete(k);
      end
    foreach (m.words_seen[k]) if (k < a - 400) m.words_seen.delete(k);
  endfunction

  function automatic void check_read_port(int ch, int d);
    dsq_ref_model m = ref_model[ch];
    bit [255:0] all_care = '1;
    if ($isunknown({rd_valid[ch], rd_phase[ch]})) fail($sformatf("ch%0d read valid or phase unknown", ch));
    if (m.rword.exists(d)) begin
      rword_t r = m.rword[d];
      m.rword.delete(d);
      if (r.mrr) begin
        bit [7:0] value = r.value;
        bit [7:0] care = 8'hff;
        bit [255:0] expect_data = '0;
        bit [255:0] data_care = '1;
        if (r.ma == 'h12) m.status_expect(r.c0, d, value, care);
        expect_data[7:0] = value;
        data_care[7:0] = care;
        if (rd_valid[ch] && ((rd_data[ch][7:0] ^ value) & care) != 0)
          $display("BENCH NOTE ch%0d MRR of MA %02h with C0 %0d: expected %02h under care mask %02h", ch, r.ma, r.c0, value, care);
        phy[ch].check_read(d, rd_valid[ch], rd_phase[ch], rd_data[ch], rd_parity[ch], 1, r.maybe, r.phase, expect_data, data_care);
      end else begin
        longint key = longint'(r.c0) * 2 + r.word;
        if (arrival[ch].exists(key) && arrival[ch][key].t + 6 + 2 * arrival[ch][key].s <= d) begin
          arrival_t a = arrival[ch][key];
          // A read nearer than WL + BL/n + 1 to a write of its word may see either content
          if (host_check && r.known && !r.maybe && a.data != r.data && a.data != r.old_data)
            fail($sformatf("ch%0d read of C0 %0d word %0d (die %0d bank %0d row %04h col %0d): array returned %064h, host wrote %064h",
                           ch, r.c0, r.word, r.die, r.bank, r.row, r.col, a.data, r.data));
          phy[ch].check_read(d, rd_valid[ch], rd_phase[ch], rd_data[ch], rd_parity[ch], 1, r.maybe, r.phase, a.data, all_care);
          if (rd_valid[ch] && a.exact && r.rl_used == LEAST_RL[r.set_used]) begin
            int latency = (d - a.t) / 2;
            latency_samples++;
            if (latency > read_data_dclk_max) read_data_dclk_max = latency;
            if (latency > 6) fail($sformatf("ch%0d read data took %0d DCLK from the array to the port", ch, latency));
          end
        end else begin
          if (!r.maybe) m.flag(S_RD_LATE, d);
          phy[ch].check_read(d, rd_valid[ch], rd_phase[ch], rd_data[ch], rd_parity[ch], 0, 0, 0, '0, all_care);
        end
        arrival[ch].delete(key);
      end
    end else
      phy[ch].check_read(d, rd_valid[ch], rd_phase[ch], rd_data[ch], rd_parity[ch], 0, 0, 0, '0, all_care);
    foreach (m.rword[k])
      if (k < d) begin
        if (!m.rword[k].maybe) fail($sformatf("ch%0d read word of C0 %0d never checked (edge %0d)", ch, m.rword[k].c0, k));
        m.rword.delete(k);
      end
  endfunction

  // Every DCLK and ACLK port output idle inside its window. The first
  // miss of each channel fails with the port values, later ones are counted.
  function automatic void check_idle_ports(int n);
    for (int ch = 0; ch < 2; ch++) begin
      bit read_busy = n >= idle_dclk_from && n <= idle_dclk_to &&
                      {rd_valid[ch], rd_phase[ch], rd_data[ch], rd_parity[ch]} !== '0;
      bit array_busy = n >= idle_aclk_from && n <= idle_aclk_to &&
                       {arr_cmd_valid[ch], arr_cmd_op[ch], arr_cmd_ap[ch], arr_cmd_die[ch], arr_cmd_bank[ch],
                        arr_cmd_addr[ch], arr_cmd_col[ch], arr_wcmd_valid[ch], arr_wcmd_ap[ch], arr_wcmd_die[ch],
                        arr_wcmd_bank[ch], arr_wcmd_row[ch], arr_wcmd_col[ch], arr_wdata[ch], arr_wmask[ch]} !== '0;
      if (read_busy || array_busy) begin
        if (idle_misses[ch] == 0)
          fail($sformatf("ch%0d %0s port not idle %0d CK after %s: rd_valid %b rd_phase %b rd_data[63:0] %h arr_cmd_valid %b arr_cmd_op %h arr_wcmd_valid %b arr_wmask %h",
                         ch, read_busy ? "read" : "array", n - idle_base, idle_when, rd_valid[ch], rd_phase[ch],
                         rd_data[ch][63:0], arr_cmd_valid[ch], arr_cmd_op[ch], arr_wcmd_valid[ch], arr_wmask[ch]));
        idle_misses[ch]++;
      end
    end
  endfunction

  function automatic void open_idle_windows(string when, int base, int dclk_from, int aclk_from);
    idle_when = when;
    idle_base = base;
    idle_dclk_from = dclk_from;
    idle_aclk_from = aclk_from;
    idle_dclk_to = 1000000000;
    idle_aclk_to = 1000000000;
    idle_misses[0] = 0;
    idle_misses[1] = 0;
  endfunction

  task automatic close_idle_windows(int dclk_to, int aclk_to);
    idle_dclk_to = dclk_to;
    idle_aclk_to = aclk_to;
    wait_edge(dclk_to > aclk_to ? dclk_to : aclk_to);
    for (int ch = 0; ch < 2; ch++)
      if (idle_misses[ch] > 0)
        $display("BENCH INFO ch%0d ports busy at %0d of the edges judged after %s (edges %0d to %0d)", ch,
                 idle_misses[ch], idle_when, idle_dclk_from < idle_aclk_from ? idle_dclk_from : idle_aclk_from,
                 dclk_to > aclk_to ? dclk_to : aclk_to);
  endtask

  int trace_from;
  int trace_to;

  function automatic void observe(int n);
    bit aclk_edge;
    bit dclk_edge;
    check_divider(n, aclk_edge, dclk_edge);
    check_idle_ports(n);
    if (n >= trace_from && n <= trace_to)
      $display("BENCH TRACE edge %0d t %0.3f aclk %0b dclk %0b parked %0b cs %0d/%0d ca %04h/%04h cmdv %04b/%04b wv %02b/%02b rv %0b/%0b rst %0b%0b%0b%0b",
               n, $realtime, aclk_out[0], dclk_out[0], parked, cs[0], cs[1], ca[0], ca[1], arr_cmd_valid[0], arr_cmd_valid[1],
               arr_wcmd_valid[0], arr_wcmd_valid[1], rd_valid[0], rd_valid[1], ck_rst_n, dclk_rst_n, aclk_rst_n, rosc_rst_n);
    if (!models_ready) return;

    for (int ch = 0; ch < 2; ch++) begin
      if (aclk_edge) begin
        bit [1:0] valid;
        bit [511:0] data;
        half_t sent [2];
        if (arr_rvalid[ch] != 0 && next_return_edge[ch] >= 0 && next_return_edge[ch] != n)
          fail($sformatf("bench: read halves driven for ACLK edge %0d met edge %0d", next_return_edge[ch], n));
        if ((arr_cmd_valid[ch] != 0 || arr_wcmd_valid[ch] != 0) && srf_active[ch] === 1'b1)
          fail($sformatf("ch%0d array command at ACLK edge %0d while srf_active is 1", ch, n));
        check_command_slots(ch, n);
        check_write_slots(ch, n);
        core[ch].load(n, arr_cmd_valid[ch], arr_cmd_op[ch], arr_cmd_ap[ch], arr_cmd_die[ch], arr_cmd_bank[ch],
                      arr_cmd_addr[ch], arr_cmd_col[ch], arr_wcmd_valid[ch], arr_wcmd_ap[ch], arr_wcmd_die[ch],
                      arr_wcmd_bank[ch], arr_wcmd_row[ch], arr_wcmd_col[ch], arr_wdata[ch], arr_wmask[ch]);
        core[ch].returns(n + 4, valid, data, sent);
        arr_rvalid[ch] = valid;
        arr_rdata[ch] = data;
        next_return_edge[ch] = n + 4;
        for (int s = 0; s < 2; s++)
          if (valid[s] && !sent[s].stale) begin
            arrival_t a;
            a.t = n + 4;
            a.s = s;
            a.data = sent[s].data;
            a.exact = sent[s].due == n + 4;
            arrival[ch][longint'(sent[s].c0) * 2 + sent[s].half] = a;
          end
      end

      if (dclk_edge) begin
        pin_word_t word;
        check_read_port(ch, n);
        if (phy[ch].next_word(ref_model[ch], n + 2, word)) begin
          wr_valid[ch] = 1;
          wr_data[ch] = word.data;
          wr_mask[ch] = word.mask;
          wr_parity[ch] = word.parity;
        end else begin
          wr_valid[ch] = 0;
          wr_data[ch] = '0;
          wr_mask[ch] = '0;
          wr_parity[ch] = '0;
        end
        foreach (ref_model[ch].pin[k])
          if (k <= n) begin
            fail($sformatf("ch%0d write word for edge %0d was never presented (no DCLK edge there)", ch, k));
            ref_model[ch].pin.delete(k);
          end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Self-refresh port
  // ---------------------------------------------------------------------------

  int  srf_rise_edge    [2];
  real srf_rise_time    [2];
  real srf_fall_time    [2];
  int  srf_refreshes    [2];
  int  srf_expected_interval [2];
  bit  srf_checking     [2];

  always @(posedge srf_active[0] or negedge srf_active[0]) srf_level_change(0);
  always @(posedge srf_active[1] or negedge srf_active[1]) srf_level_change(1);
  always @(srf_toggle[0]) srf_toggle_change(0);
  always @(srf_toggle[1]) srf_toggle_change(1);

  // Last CK reset fall, which clears the active level as SRX does
  int srf_clear_edge [2] = '{-1000000, -1000000};

  // The level may rise only after an SRE not yet followed by SRX or a CK
  // reset, or in the few edges before such an exit is decoded
  function automatic bit srf_rise_allowed(int ch);
    dsq_ref_model m;
    int last_entry;
    int last_clear;
    // A netlist can move the level at time 0, before the models exist.
    if (ref_model[ch] == null) return 1;
    m = ref_model[ch];
    last_entry = m.sr_entries.size() > 0 ? m.sr_entries[m.sr_entries.size() - 1] : -1000000;
    last_clear = m.sr_exits.size() > 0 ? m.sr_exits[m.sr_exits.size() - 1] : -1000000;
    if (srf_clear_edge[ch] > last_clear) last_clear = srf_clear_edge[ch];
    if (last_entry < -100000) return 0;
    return last_entry > last_clear || edge_n <= last_clear + 4;
  endfunction

  function automatic void srf_level_change(int ch);
    if (srf_active[ch] === 1'b1) begin
      srf_rise_edge[ch] = rosc_edges;
      srf_rise_time[ch] = $realtime;
      if (models_ready && !srf_rise_allowed(ch))
        fail($sformatf("ch%0d srf_active rose with no self-refresh entry since the last exit", ch));
    end else if (srf_active[ch] === 1'b0)
      srf_fall_time[ch] = $realtime;
  endfunction

  // The ROSC reset clears the outputs at the third ROSC edge after
  // rosc_rst_n falls (the reset synchronizer and two retiming registers), so
  // a fall to 0 up to that edge is the reset taking effect. The RTL starts
  // at X and hides this; a netlist that starts at 1 shows it at power-up.
  int rosc_reset_edge;
  always @(negedge rosc_rst_n) rosc_reset_edge = rosc_edges;

  function automatic void srf_toggle_change(int ch);
    if ($realtime == 0 || $isunknown(srf_toggle[ch])) return;
    if (srf_toggle[ch] === 1'b0 && rosc_edges - rosc_reset_edge <= 3) return;
    if (srf_active[ch] !== 1'b1) begin
      if (srf_checking[ch]) fail($sformatf("ch%0d refresh toggle changed with srf_active at 0", ch));
      return;
    end
    srf_refreshes[ch]++;
    if (srf_checking[ch] && srf_expected_interval[ch] > 0 &&
        (rosc_edges - srf_rise_edge[ch]) % srf_expected_interval[ch] != 0)
      fail($sformatf("ch%0d refresh %0d ROSC edges after srf_active rose, interval %0d", ch,
                     rosc_edges - srf_rise_edge[ch], srf_expected_interval[ch]));
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  int first_edge;

  // Full reset with the CK domain released last, so that its first command edge is exact
  task automatic power_up();
    ck_rst_n = 0;
    dclk_rst_n = 0;
    aclk_rst_n = 0;
    rosc_rst_n = 0;
    divider_known = 0;
    divider_checks = 0;
    parked = 0;
    restart_at = -1;
    wait_edges(12);
    #(period_ns / 8.0);
    dclk_rst_n = 1;
    aclk_rst_n = 1;
    rosc_rst_n = 1;
    open_idle_windows("the power-up release", edge_n, edge_n + 1, edge_n + 1);
    wait_edges(2);
    divider_checks = 1;
    wait_edges(38);
    #(period_ns / 8.0);
    ck_rst_n = 1;
    first_edge = edge_n + 5;

    // Ports idle up to the first command's slot word
    idle_dclk_to = first_edge + 6;
    idle_aclk_to = first_edge + 3;
  endtask

  // Die count from the chip selects that reach the array
  task automatic probe_dies();
    int seen;
    wait_edge(first_edge - 1);
    put_cs(0, first_edge, 3'b100, OP_PRE, 0);
    put_cs(0, first_edge + 1, 3'b010, OP_PRE, 0);
    seen = 1;
    for (int i = 0; i < 16; i++) begin
      @(sampled);
      if (aclk_out[0] && !$isunknown(arr_cmd_valid[0]))
        for (int p = 0; p < 4; p++)
          if (arr_cmd_valid[0][p] && arr_cmd_op[0][3 * p +: 3] == A_PRE && arr_cmd_die[0][2 * p +: 2] + 1 > seen)
            seen = arr_cmd_die[0][2 * p +: 2] + 1;
    end
    dies = seen;
    $display("BENCH INFO die count %0d", dies);
  endtask

  task automatic build_models();
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch] = new(ch, dies);
      core[ch] = new(ch, dies);
      phy[ch] = new(ch);
      ref_model[ch].aclk_base = last_aclk_rise;
      ref_model[ch].quiet_until = first_edge + 32;
      arrival[ch].delete();
      gen_defaults(ch);
      arr_rvalid[ch] = 0;
      arr_rdata[ch] = '0;
    end
    models_ready = 1;
  endtask

  task automatic start_run();
    power_up();
    probe_dies();
    wait_edges(20);
    build_models();
  endtask

  // ---------------------------------------------------------------------------
  // Set points
  // ---------------------------------------------------------------------------

  int current_set;

  // Frequency-set switch of both channels with CK stopped in between
  task automatic switch_set(int new_set, int stagger, bit stop_high_level);
    int n;
    wait_quiet();
    n = edge_n + 4;
    mrw(0, n, 'h10, new_set << 2);
    mrw(1, n + stagger, 'h10, new_set << 2);
    wait_edge(n + stagger + 2);
    wait_quiet();
    wait_edges(40);
    stop_ck(stop_high_level, $realtime + 20.0 + urand(40), SET_CK_NS[new_set]);
    current_set = new_set;
    core[0].nacc = NACC[new_set];
    core[1].nacc = NACC[new_set];
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  // Outputs that test mode holds at 0
  function automatic void check_test_mode_outputs(string when);
    for (int ch = 0; ch < 2; ch++)
      if (arr_cmd_valid[ch] !== 4'b0 || arr_wcmd_valid[ch] !== 2'b0 || srf_active[ch] !== 1'b0 ||
          srf_toggle[ch] !== 1'b0 || rd_valid[ch] !== 1'b0 || dclk_out[ch] !== 1'b0 || aclk_out[ch] !== 1'b0)
        fail($sformatf("ch%0d test mode %s: cmd valid %b write valid %b srf %b%b rd_valid %b clocks %b%b",
                       ch, when, arr_cmd_valid[ch], arr_wcmd_valid[ch], srf_active[ch], srf_toggle[ch], rd_valid[ch],
                       dclk_out[ch], aclk_out[ch]));
  endfunction

  task automatic pulse_sclk(string when);
    repeat (20) begin
      #(5.0);
      sclk = 1;
      #(0.01);
      check_test_mode_outputs(when);
      #(5.0);
      sclk = 0;
    end
  endtask

  // Test mode entered with channel 0 in self-refresh and channel 1 streaming
  task automatic test_mode_phase();
    int guard = 0;
    precharge_all(edge_n + 2);
    put(0, edge_n + 2, 0, OP_SR, 1);
    gen_mode[1] = 1;
    gen_wr_pct[1] = 50;
    gen_dies[1] = dies;
    gen_next_burst[1] = edge_n + 4;
    while (!(srf_active[0] === 1'b1 && srf_toggle[0] === 1'b1) && guard < 20) begin
      @(posedge rosc);
      guard++;
    end
    guard = 0;
    while (!(rd_valid[1] && arr_wcmd_valid[1] != 0 && arr_cmd_valid[1] != 0) && guard < 400) begin
      @(sampled);
      guard++;
    end
    $display("BENCH INFO test mode entered at edge %0d with srf %b%b cmd valid %b write valid %b rd_valid %b",
             edge_n, srf_active[0], srf_toggle[0], arr_cmd_valid[1], arr_wcmd_valid[1], rd_valid[1]);
    models_ready = 0;
    divider_checks = 0;
    srf_checking[0] = 0;
    srf_checking[1] = 0;
    // Scan shift from the entry, while the registers still hold live traffic, then capture
    test_mode = 1;
    scan_en = 1;
    #(0.01);
    check_test_mode_outputs("entry in scan shift");
    pulse_sclk("after an SCLK edge in scan shift");
    scan_en = 0;
    pulse_sclk("after an SCLK edge");
  endtask

  // Every column slot that the model expects is row-checked at the port,
  // unless a reset may have cancelled it
  function automatic void check_row_count(int ch, int checked, string where);
    dsq_ref_model m = ref_model[ch];
    $display("BENCH INFO ch%0d %s: %0d column slots row-checked of %0d expected, %0d at risk from a reset",
             ch, where, checked, m.column_slots_expected, m.column_slots_at_risk);
    if (checked > m.column_slots_expected || checked < m.column_slots_expected - m.column_slots_at_risk)
      fail($sformatf("ch%0d %s: %0d column slots row-checked, %0d expected", ch, where, checked, m.column_slots_expected));
  endfunction

  task automatic finish_run();
    gen_stop_all();
    wait_quiet();
    for (int ch = 0; ch < 2; ch++) begin
      if (test_name != "cases") check_row_count(ch, rows_checked[ch], {"run ", test_name});
      errors += core[ch].faults + phy[ch].faults + ref_model[ch].model_errors;
      errors += ref_model[ch].check_whole_writes();
      $display("BENCH INFO ch%0d reads %0d writes %0d illegal %0d refused %0d words read %0d written %0d gaps %0d cut WR32 %0d",
               ch, ref_model[ch].taken_reads, ref_model[ch].taken_writes, ref_model[ch].illegal_count,
               ref_model[ch].refused_count, phy[ch].words_read, phy[ch].words_written, gen_gaps[ch], ref_model[ch].reset_cuts);
    end
    if (test_name == "selfrefresh") test_mode_phase();
    if (read_cmd_ck_max > 0) $display("FIGURE read_cmd_ck %0d", read_cmd_ck_max);
    if (latency_samples > 0) $display("FIGURE read_data_dclk %0d", read_data_dclk_max);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH INFO %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------------

  // Next edge after n at the given CK phase of the ACLK period
  function automatic int edge_at_phase(int n, int phase);
    int x = n + 1;
    while (((x - last_aclk_rise) & 3) != phase) x++;
    return x;
  endfunction

  function automatic bit is_dclk_edge(int x);
    return ((x - last_aclk_rise) & 1) == 0;
  endfunction

  // Nth DCLK or ACLK edge after edge r (divider running)
  function automatic int domain_edge_after(int r, int step, int count);
    int x = r + 1;
    int found = 0;
    while (1) begin
      if (((x - last_aclk_rise) % step + step) % step == 0) begin
        found++;
        if (found == count) return x;
      end
      x++;
    end
  endfunction

  task automatic precharge_all(int n);
    for (int d = 0; d < dies; d++)
      for (int ch = 0; ch < 2; ch++) put(ch, n + d, d, OP_PRE, 'h20);
    wait_edge(n + dies + 20);
  endtask

  task automatic clear_status(int n);
    mrw(0, n, 'h12, 0);
    mrw(1, n, 'h12, 0);
  endtask

  // MRR of STATUS on both channels, checked by the model
  task automatic read_status(int n);
    mrr(0, n, 'h12);
    mrr(1, n, 'h12);
  endtask

  task automatic stream(int edges, int wr_pct, int gap_pct, int bl32_pct, int ap_pct);
    for (int ch = 0; ch < 2; ch++) begin
      gen_mode[ch] = 1;
      gen_wr_pct[ch] = wr_pct;
      gen_gap_pct[ch] = gap_pct;
      gen_bl32_pct[ch] = bl32_pct;
      gen_ap_pct[ch] = ap_pct;
      gen_dies[ch] = dies;
      if (gen_next_burst[ch] < edge_n + 2) gen_next_burst[ch] = edge_n + 2;
    end
    wait_edges(edges);
  endtask

  // ---------------------------------------------------------------------------
  // workload: gap-free traffic at 8,533 Mbps, MRW, set switch away and back
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int     window_start;
    int     window_end;
    longint bits_start [2];
    real    bits_per_ck [2];
    real    from_ns;
    real    to_ns;

    for (int ch = 0; ch < 2; ch++) begin
      gen_rotate[ch] = 60;
      gen_next_burst[ch] = ref_model[ch].quiet_until + 8;
    end
    stream(400, 50, 0, 0, 5);

    window_start = edge_n + 1;
    from_ns = $realtime - period_ns / 4.0 + period_ns;
    for (int ch = 0; ch < 2; ch++) bits_start[ch] = ref_model[ch].bits_taken;
    wait_edges(1200);
    for (int ch = 0; ch < 2; ch++) begin
      gen_mrw_ma[ch] = 4;
      gen_mrw_value[ch] = 18;
      gen_mrw_request[ch] = 1;
    end
    wait_edges(1200);
    window_end = edge_n + 1;
    to_ns = $realtime - period_ns / 4.0 + period_ns;
    for (int ch = 0; ch < 2; ch++) begin
      bits_per_ck[ch] = real'(ref_model[ch].bits_taken - bits_start[ch]) / real'(window_end - window_start);
      $display("BENCH INFO ch%0d %0.3f bits per CK over edges %0d to %0d", ch, bits_per_ck[ch], window_start, window_end);
      if (gen_mrw_request[ch]) fail($sformatf("ch%0d MRW mid-stream was not placed", ch));
    end
    $display("FIGURE bits_per_ck %0.3f", bits_per_ck[0] < bits_per_ck[1] ? bits_per_ck[0] : bits_per_ck[1]);
    $display("FIGURE power_from_ns %0.3f", from_ns);
    $display("FIGURE power_to_ns %0.3f", to_ns);

    // Set 1 and back, CK stopped high then low
    gen_stop_all();
    switch_set(1, 7, 1);
    stream(600, 50, 0, 0, 5);
    gen_stop_all();
    switch_set(0, 3, 0);
    stream(600, 50, 0, 0, 5);
  endtask

  // ---------------------------------------------------------------------------
  // bank16: gap-free traffic in 16-bank mode at 3,200 Mbps
  // ---------------------------------------------------------------------------

  task automatic test_bank16();
    int     window_start;
    longint bits_start [2];
    real    bits_per_ck [2];
    switch_set(2, 1, 0);
    if (ref_model[0].bankmode() != 2) fail("set 2 is not in 16-bank mode");
    for (int ch = 0; ch < 2; ch++) begin
      gen_open_target[ch] = 14;
      gen_rotate[ch] = 50;
      gen_next_burst[ch] = edge_n + 40;
    end
    stream(300, 50, 0, 0, 5);
    window_start = edge_n + 1;
    for (int ch = 0; ch < 2; ch++) bits_start[ch] = ref_model[ch].bits_taken;
    wait_edges(1600);
    for (int ch = 0; ch < 2; ch++) begin
      bits_per_ck[ch] = real'(ref_model[ch].bits_taken - bits_start[ch]) / real'(edge_n + 1 - window_start);
      $display("BENCH INFO ch%0d %0.3f bits per CK in 16-bank mode", ch, bits_per_ck[ch]);
    end
    $display("FIGURE bits_per_ck_16bank %0.3f", bits_per_ck[0] < bits_per_ck[1] ? bits_per_ck[0] : bits_per_ck[1]);
  endtask

  // ---------------------------------------------------------------------------
  // divider: 20 CK stops with staggered switch and power-down commands
  // ---------------------------------------------------------------------------

  task automatic test_divider();
    for (int ch = 0; ch < 2; ch++) gen_banks[ch] = 15;
    for (int i = 0; i < 20; i++) begin
      int  first = urand(2);
      int  second = 1 - first;
      bit  power_down = (i % 3) == 2;
      int  new_set = power_down ? current_set : (current_set + 1) % 3;
      int  n;
      int  restart_channel;

      stream(60 + urand(40), 50, 20, 20, 5);

      // First channel allows the stop while the other keeps streaming
      gen_stop(first);
      if (gen_act2_valid[first]) begin
        put_cs(first, edge_n + 2, 3'(1 << gen_act2_die[first]), OP_ACT2, gen_act2_row[first] & 'h3ff);
        gen_act2_valid[first] = 0;
      end
      while (!channel_quiet(first)) @(sampled);
      n = edge_n + 2;
      if (power_down) put(first, n, 0, OP_PD, 1);
      else mrw(first, n, 'h10, new_set << 2);
      wait_edges(40 + urand(60));
      if (parked) fail("divider parked with one channel streaming");

      gen_stop(second);
      if (gen_act2_valid[second]) begin
        put_cs(second, edge_n + 2, 3'(1 << gen_act2_die[second]), OP_ACT2, gen_act2_row[second] & 'h3ff);
        gen_act2_valid[second] = 0;
      end
      while (!channel_quiet(second)) @(sampled);
      n = edge_n + 2;
      if (power_down) put(second, n, 0, OP_PD, 1);
      else mrw(second, n, 'h10, new_set << 2);
      wait_edge(n + 2);
      wait_quiet();
      wait_edges(40);

      stop_ck(urand(2), $realtime + 3.0 + urand(60), SET_CK_NS[new_set]);
      current_set = new_set;
      core[0].nacc = NACC[new_set];
      core[1].nacc = NACC[new_set];

      // Restart from a random channel after a random wait
      wait_edges(urand(6));
      restart_channel = urand(2);
      n = edge_n + 1;
      if (power_down) begin
        put(restart_channel, n, 0, OP_PD, 0);
        put(1 - restart_channel, n + 1 + urand(5), 0, OP_PD, 0);
      end else
        put(restart_channel, n, 0, OP_PRE, 15 << 6);
      wait_edges(12);
    end
    if (ck_stops != 20) fail($sformatf("%0d CK stops instead of 20", ck_stops));
  endtask

  // ---------------------------------------------------------------------------
  // resets: each domain alone, in traffic and at its edges
  // ---------------------------------------------------------------------------

  // Place the reset input change between CK edges, or just before an ACLK edge
  task automatic reset_edge_time(bit before_aclk);
    @(sampled);
    if (before_aclk) begin
      while (((edge_n + 1 - last_aclk_rise) & 3) != 0) @(sampled);
      #(period_ns * 0.75 - 0.05);
    end else
      #(period_ns * (0.1 + 0.05 * urand(8)));
  endtask

  task automatic set_reset(int which, bit level);
    case (which)
      0: ck_rst_n = level;
      1: dclk_rst_n = level;
      2: aclk_rst_n = level;
      default: rosc_rst_n = level;
    endcase
  endtask

  // First edge of the domain that takes a transfer after the input rose between r and r+1
  function automatic int fifth_edge(int which, int r);
    if (which == 0) return r + 5;
    return domain_edge_after(r, which == 1 ? 2 : 4, 5);
  endfunction

  // Refusal probes, an ACT-2 with no ACT-1 that sets ILLEGAL only when taken
  localparam int PROBE_NONE         = 0;
  localparam int PROBE_FALL_TAKEN   = 1;
  localparam int PROBE_FALL_REFUSED = 2;
  localparam int PROBE_RISE_REFUSED = 3;
  localparam int PROBE_RISE_TAKEN   = 4;

  // Wait for the words kept through an ACLK reset, then for the open window
  task automatic wait_kept_drained();
    int guard = 0;
    while ((ref_model[0].deferred.size() > 0 || ref_model[1].deferred.size() > 0) && guard < 400) begin
      @(sampled);
      guard++;
    end
    wait_edges(12);
  endtask

  task automatic reset_episode(int which, bit traffic, int stray_after_fall, int stray_after_rise, int probe);
    int fall_edge;
    int second_edge;
    int rise_edge;
    int taken;
    int last_refused;
    int period = which == 0 ? 1 : which == 1 ? 2 : 4;

    if (traffic) begin
      for (int ch = 0; ch < 2; ch++) begin
        gen_ap_pct[ch] = 0;
        if (which == 2) core[ch].extra_delay_next = 0;
      end
      stream(150, 50, 10, 20, 0);
      if (which == 2) for (int ch = 0; ch < 2; ch++) core[ch].extra_delay_all = 6;
      stream(30, 50, 10, 20, 0);
    end else begin
      wait_quiet();
      if (which != 0) begin
        clear_status(edge_n + 2);
        wait_edges(30);
      end
    end

    // Assert
    reset_edge_time(which == 2 && traffic);
    gen_mode[0] = 0;
    gen_mode[1] = 0;
    set_reset(which, 0);
    fall_edge = edge_n;
    second_edge = domain_edge_after(fall_edge, period, 2);
    for (int ch = 0; ch < 2; ch++) begin
      core[ch].extra_delay_all = 0;
      gen_act2_valid[ch] = 0;
      if (which == 2) ref_model[ch].aclk_reset_fall(fall_edge, domain_edge_after(fall_edge, 4, 3), traffic);
      else if (which == 1 && traffic)
        ref_model[ch].dclk_reset_fall(fall_edge, second_edge, domain_edge_after(domain_edge_after(fall_edge, 2, 3), 4, 1));
      else if (traffic || which == 0) ref_model[ch].make_all_maybe(fall_edge);
      if (which == 0) begin
        ref_model[ch].ignore_cmds = 1;
        srf_clear_edge[ch] = fall_edge;
      end else begin
        ref_model[ch].refuse_from = second_edge + 2;
        ref_model[ch].refuse_to = 1000000000;
      end
    end
    if (which == 1 && traffic)
      for (int ch = 0; ch < 2; ch++)
        $display("BENCH INFO ch%0d DCLK reset after edge %0d: %0d write words in flight must not leave", ch, fall_edge,
                 ref_model[ch].dclk_dropped_words);
    if (probe == PROBE_FALL_TAKEN) put(0, second_edge + 1, 0, OP_ACT2, 1);
    if (probe == PROBE_FALL_REFUSED) put(0, second_edge + 2, 0, OP_ACT2, 1);
    if (stray_after_fall > 0)
      for (int ch = 0; ch < 2; ch++)
        phy[ch].stray[domain_edge_after(fall_edge, 2, stray_after_fall)] = '{pattern256(64'h57a7), 32'h0, encode_word(pattern256(64'h57a7))};
    if (stray_after_fall == 2)
      for (int ch = 0; ch < 2; ch++) ref_model[ch].flag(S_WR_NOTOKEN, domain_edge_after(fall_edge, 2, 2));
    if (which != 0) begin
      put(0, fall_edge + 20, 0, OP_PRE, 'h20);
      put(1, fall_edge + 21, 0, OP_PRE, 'h20);
    end
    wait_edge(fall_edge + 30);

    // Release
    reset_edge_time(0);
    set_reset(which, 1);
    rise_edge = edge_n;
    taken = fifth_edge(which, rise_edge);
    if (stray_after_rise > 0)
      for (int ch = 0; ch < 2; ch++) begin
        int d = domain_edge_after(rise_edge, 2, stray_after_rise);
        phy[ch].stray[d] = '{pattern256(64'h57a8), 32'h0, encode_word(pattern256(64'h57a8))};
        if (stray_after_rise >= 5) ref_model[ch].flag(S_WR_NOTOKEN, d);
      end
    if (which == 2) begin
      core[0].stale_halves = 3;
      core[1].stale_halves = 3;
    end

    if (which == 0) begin
      put(0, taken - 1, dies > 1 ? 1 : 0, OP_PRE, 'h20);
      wait_edge(taken - 1);
      for (int ch = 0; ch < 2; ch++) begin
        ref_model[ch].ignore_cmds = 0;
        ref_model[ch].reset_ck_domain(taken);
        ref_model[ch].quiet_until = taken + 32;
      end
      current_set = 0;
      for (int ch = 0; ch < 2; ch++) put(ch, taken, 0, OP_PRE, 'h20);
      if (dies > 1) for (int ch = 0; ch < 2; ch++) put(ch, taken + 1, 1, OP_PRE, 'h20);
      if (dies > 2) for (int ch = 0; ch < 2; ch++) put(ch, taken + 2, 2, OP_PRE, 'h20);
      for (int ch = 0; ch < 2; ch++) begin
        mrr(ch, taken + 31, 'h11);
        mrr(ch, taken + 32 + ch, 'h11);
      end
    end else begin
      // The CK view of the reset clears one edge after the fourth domain edge
      last_refused = taken - period + 1;
      for (int ch = 0; ch < 2; ch++) begin
        ref_model[ch].refuse_to = last_refused;
        ref_model[ch].quiet_until = last_refused + 33;
        if (which == 2) ref_model[ch].aclk_reset_rise(taken);
      end
      if (probe == PROBE_RISE_REFUSED) put(0, last_refused, 0, OP_ACT2, 1);
      if (probe == PROBE_RISE_TAKEN) put(0, last_refused + 1, 0, OP_ACT2, 1);
      put(1, last_refused - 1, 0, OP_PRE, 'h20);
      mrw(1, last_refused + 1, 'h11, 'h2a);
      if (which == 1 && traffic)
        for (int d = 0; d < dies; d++) put(0, last_refused + 1 + d, d, OP_PRE, 'h20);
      for (int ch = 0; ch < 2; ch++) mrr(ch, last_refused + 32, 'h11);
      mrr(0, last_refused + 34, 'h11);
      mrr(1, last_refused + 33, 'h11);
      wait_edge(last_refused + 34);
      wait_kept_drained();
      for (int d = 0; d < dies; d++)
        for (int ch = 0; ch < 2; ch++) put(ch, edge_n + 2 + d, d, OP_PRE, 'h20);
    end

    // Status after the reset settles
    wait_edge(taken + 60);
    wait_quiet();
    for (int ch = 0; ch < 2; ch++) errors += ref_model[ch].check_whole_writes();
    if (traffic) begin
      clear_status(edge_n + 2);
      wait_edges(40);
    end
    read_status(edge_n + 2);
    wait_edges(60);
    if (traffic) stream(300, 50, 10, 20, 0);
    gen_stop_all();
    wait_quiet();
  endtask

  // ACLK reset with a train of writes in flight. The WR32 in the middle has
  // its first word in slot 1 of the last ACLK edge before the reset and its
  // second word due in slot 0 of the first edge in reset, so it is kept
  // whole only if the second word waits in the write buffer.
  task automatic kept_write_episode();
    int wl_kept = 24;
    int a1;
    int split;
    int fall_edge;
    int rise_edge;
    int taken;
    int last_refused;
    int n;
    int k;

    wait_quiet();
    n = edge_n + 2;
    mrw(0, n, 2, wl_kept);
    mrw(1, n, 2, wl_kept);
    clear_status(n + 2);
    wait_edges(30);
    precharge_all(edge_n + 2);
    open_banks(0, 0, 0, 16, 'h700);
    open_banks(1, 0, 0, 16, 'h780);

    // Writes every 2 CK up to the fall, one WR32 among them
    a1 = edge_at_phase(edge_n + wl_kept + 24, 0);
    split = a1 - wl_kept - 3;
    k = 0;
    for (n = split - 20; n <= a1 - 2; n += 2) begin
      int bank = 4 * (k % 4) + (k / 4) % 4;
      if (n == split) begin
        for (int ch = 0; ch < 2; ch++) column(ch, n, 0, OP_WR32, bank, 2 * k);
        n += 2;
      end else
        for (int ch = 0; ch < 2; ch++) column(ch, n, 0, OP_WR16, bank, k);
      k++;
    end
    for (int ch = 0; ch < 2; ch++) kept_words_sent[ch] = 0;

    // Assert just before ACLK edge A1
    wait_edge(a1 - 1);
    #(period_ns * 0.75 - 0.05);
    aclk_rst_n = 0;
    fall_edge = edge_n;
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch].aclk_reset_fall(fall_edge, a1 + 8, 0);
      ref_model[ch].refuse_from = a1 + 6;
      ref_model[ch].refuse_to = 1000000000;
      if (ref_model[ch].deferred.size() == 0 || ref_model[ch].deferred[0].c0 != split || ref_model[ch].deferred[0].word != 1)
        fail($sformatf("stimulus: ch%0d WR32 of C0 %0d is not split by the ACLK reset", ch, split));
    end
    wait_edge(fall_edge + 30);

    // Release, then row and write commands refused while kept words wait
    reset_edge_time(0);
    aclk_rst_n = 1;
    rise_edge = edge_n;
    taken = fifth_edge(2, rise_edge);
    last_refused = taken - 3;
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch].refuse_to = last_refused;
      ref_model[ch].quiet_until = last_refused + 33;
      ref_model[ch].aclk_reset_rise(taken);
    end
    n = last_refused + 1;
    put(0, n, 0, OP_PRE, 'h20);
    column(0, n + 1, 0, OP_WR32, 2, 10);
    act(0, n + 2, 0, 3, 'h55);
    put(0, n + 4, 0, OP_REF, 'h20);
    column(0, n + 5, 0, OP_WR16, 1, 9);
    put(0, n + 6, 0, OP_REF, 6 << 6);
    mrw(1, n, 'h11, 'h2a);
    put(1, n + 3, 0, OP_PRE, 5 << 6);
    for (int ch = 0; ch < 2; ch++) mrr(ch, last_refused + 32, 'h11);
    mrr(0, last_refused + 34, 'h11);
    mrr(1, last_refused + 33, 'h11);
    wait_edge(last_refused + 34);
    wait_kept_drained();
    for (int ch = 0; ch < 2; ch++)
      if (kept_words_sent[ch] < 8)
        fail($sformatf("ch%0d only %0d write words were kept through the ACLK reset", ch, kept_words_sent[ch]));

    // Banks closed only now, then the status and the old write latency
    n = edge_n + 2;
    for (int d = 0; d < dies; d++)
      for (int ch = 0; ch < 2; ch++) put(ch, n + d, d, OP_PRE, 'h20);
    wait_edge(n + 30);
    wait_quiet();
    read_status(edge_n + 2);
    wait_edges(40);
    n = edge_n + 2;
    mrw(0, n, 2, 12);
    mrw(1, n, 2, 12);
    wait_edges(6);
  endtask

  // DCLK or ACLK reset alone while the divider is parked, both channels in
  // power-down. The divider must leave park and run through the reset. The
  // specification gives no count for leaving park at a reset, so the bench
  // allows 8 CK, enough for a synchronizer to CK and the divider register.
  // With quiet set, no command comes during the reset, so both channels
  // still allow the stop after it. The divider may then park again, but
  // only once the CK domain sees the release, and the PDX long after must
  // be taken.
  task automatic parked_reset_episode(int which, bit quiet);
    int n;
    int guard = 0;
    int fall_edge;
    int probe;
    int rise_edge;
    int taken;
    int last_refused;
    int period = which == 1 ? 2 : 4;

    wait_quiet();
    clear_status(edge_n + 2);
    wait_edges(30);
    n = edge_n + 2;
    put(0, n, 0, OP_PD, 1);
    put(1, n, 0, OP_PD, 1);
    while (!parked && guard < 200) begin
      @(sampled);
      guard++;
    end
    if (!parked) fail("stimulus: divider did not park with both channels in power-down");
    wait_edges(3 + urand(4));

    // Assert while parked
    reset_edge_time(0);
    set_reset(which, 0);
    fall_edge = edge_n;
    wake_deadline = fall_edge + 8;
    wake_edge = -1;
    park_block_to = 1000000000;
    park_block_reason = $sformatf("the %0s reset asserted after edge %0d is not yet released", which == 1 ? "DCLK" : "ACLK",
                                  fall_edge);
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch].refuse_from = fall_edge + 16;
      ref_model[ch].refuse_to = 1000000000;
    end
    wait_edge(fall_edge + 9);
    if (wake_edge >= 0) begin
      $display("BENCH INFO %0s reset asserted after edge %0d with the divider parked, ACLK rose at edge %0d",
               which == 1 ? "DCLK" : "ACLK", fall_edge, wake_edge);
      for (int ch = 0; ch < 2; ch++) ref_model[ch].refuse_from = domain_edge_after(fall_edge, period, 2) + 2;
    end

    // PDX refused in the reset, NOP taken, so that neither channel allows the stop
    if (!quiet) begin
      probe = edge_at_phase(fall_edge + 17, 2);
      put(0, probe, 0, OP_PD, 0);
      put(1, probe, 0, OP_NOP, 0);
    end
    wait_edge(fall_edge + 30);

    // Release, then power-down exit and PREab from the first edge taken
    reset_edge_time(0);
    set_reset(which, 1);
    rise_edge = edge_n;
    taken = fifth_edge(which, rise_edge);
    last_refused = taken - period + 1;
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch].refuse_to = last_refused;
      ref_model[ch].quiet_until = last_refused + 33;
    end
    park_block_to = last_refused;
    park_block_reason = $sformatf("the CK domain still sees the %0s reset released after edge %0d (commands refused up to C0 %0d)",
                                  which == 1 ? "DCLK" : "ACLK", rise_edge, last_refused);
    n = last_refused + 1;
    if (quiet) begin
      int parked_at;
      while (!parked && edge_n < last_refused + 100) @(sampled);
      parked_at = edge_n;
      if (!parked)
        fail($sformatf("divider did not park again within 100 CK of C0 %0d with both channels in power-down", last_refused));
      else
        $display("BENCH INFO %0s reset released after edge %0d, commands taken from C0 %0d, divider parked again at edge %0d",
                 which == 1 ? "DCLK" : "ACLK", rise_edge, last_refused + 1, parked_at);
      wait_edges(120);
      n = edge_n + 2;
    end
    park_block_to = -1;
    for (int ch = 0; ch < 2; ch++) begin
      put(ch, n, 0, OP_PD, 0);
      for (int d = 0; d < dies; d++) put(ch, n + 1 + d, d, OP_PRE, 'h20);
    end
    wait_edge(last_refused + 36);
    wait_quiet();
    read_status(edge_n + 2);
    wait_edges(40);
    wait_quiet();
  endtask

  // CK, DCLK and ACLK resets asserted together for 40 CK with CK running,
  // and ROSC too when power_up_case is set. The directed case asserts them
  // just after an ACLK edge at which a read word, a row command and a
  // write slot are all on the ports. The power-up case asserts them in
  // gap-free traffic, whose state stands in for an unknown power-up state.
  // The DCLK and ACLK ports must be idle from the fourth edge of their
  // clock after the fall until the first edges after the release, and
  // nothing from before the reset may leave after it.
  task automatic full_reset_episode(bit power_up_case);
    int guard = 0;
    int fall_edge;
    int n;

    if (!power_up_case) begin
      int rl;
      int wl;
      int d;
      int write_c0 = -1;
      wait_quiet();
      precharge_all(edge_n + 2);
      n = edge_n + 2;
      for (int ch = 0; ch < 2; ch++) begin
        act(ch, n, 0, 2, 'h0a2 + ch);
        act(ch, n + 2, 0, 6, 'h0a6 + ch);
      end
      wait_edge(n + 3 + ref_model[0].trcd());

      // Read word at ACLK edge d, ACT in slot 0 and a write slot of the same word
      rl = ref_model[0].rl();
      wl = ref_model[0].wl();
      d = edge_at_phase(edge_n + rl + 4, 0);
      for (int c = d - rl + 2; c < d - 8 && write_c0 < 0; c++) begin
        int w1 = ref_model[0].dclk_after(c + wl + 2) + 2;
        if ((ref_model[0].is_aclk(w1) ? w1 + 4 : w1 + 2) == d) write_c0 = c;
      end
      if (write_c0 < 0) fail("stimulus: no WR16 reaches the write slots at the read word's edge");
      for (int ch = 0; ch < 2; ch++) begin
        column(ch, d - rl, 0, OP_RD16, 2, 5);
        if (write_c0 >= 0) column(ch, write_c0, 0, OP_WR16, 6, 7);
        act(ch, d - 8, 0, 10, 'h0aa + ch);
      end
      wait_edge(d);
      for (int ch = 0; ch < 2; ch++)
        if (!rd_valid[ch] || arr_cmd_valid[ch] == 0 || arr_wcmd_valid[ch] == 0)
          fail($sformatf("stimulus: ch%0d ports at ACLK edge %0d: rd_valid %b arr_cmd_valid %b arr_wcmd_valid %b",
                         ch, d, rd_valid[ch], arr_cmd_valid[ch], arr_wcmd_valid[ch]));
    end else begin
      for (int ch = 0; ch < 2; ch++) gen_ap_pct[ch] = 0;
      stream(150, 50, 10, 20, 0);
      while (!(rd_valid[0] && arr_cmd_valid[0] != 0 && arr_wcmd_valid[0] != 0 && aclk_out[0]) && guard < 400) begin
        @(sampled);
        guard++;
      end
      if (guard >= 400) fail("stimulus: channel 0 never had a read word, a row command and a write slot on its ports together");
    end

    // Assert
    gen_mode[0] = 0;
    gen_mode[1] = 0;
    ck_rst_n = 0;
    dclk_rst_n = 0;
    aclk_rst_n = 0;
    if (power_up_case) rosc_rst_n = 0;
    fall_edge = edge_n;
    open_idle_windows($sformatf("the %0s fell after edge %0d", power_up_case ? "four resets" : "CK, DCLK and ACLK resets",
                                fall_edge),
                      fall_edge, domain_edge_after(fall_edge, 2, 4), domain_edge_after(fall_edge, 4, 4));
    divider_checks = 0;
    divider_known = 0;
    parked = 0;
    restart_at = -1;
    for (int ch = 0; ch < 2; ch++) begin
      gen_act2_valid[ch] = 0;
      ref_model[ch].full_reset_fall(fall_edge, idle_dclk_from, idle_aclk_from);
      ref_model[ch].ignore_cmds = 1;
      ref_model[ch].refuse_from = fall_edge;
      ref_model[ch].refuse_to = 1000000000;
      srf_clear_edge[ch] = fall_edge;
    end
    wait_edge(fall_edge + 40);
    full_reset_release();
  endtask

  // Release of all four resets, then the divider, the first commands,
  // PREab, STATUS after the read quiet time and traffic
  task automatic full_reset_release();
    int guard = 0;
    int rise_edge;
    int taken;
    int last_refused;
    int n;

    // Release, then wait for the divider
    ck_rst_n = 1;
    dclk_rst_n = 1;
    aclk_rst_n = 1;
    rosc_rst_n = 1;
    rise_edge = edge_n;
    divider_checks = 1;
    next_return_edge[0] = -1;
    next_return_edge[1] = -1;
    guard = 0;
    while (!divider_known && guard < 12) begin
      @(sampled);
      guard++;
    end
    if (!divider_known) fail($sformatf("DCLK and ACLK did not restart within 12 CK of the release after edge %0d", rise_edge));
    else if (divider_restart_edge != rise_edge + 3)
      fail($sformatf("DCLK and ACLK restarted at edge %0d, %0d CK after the release, not on the first edge after the divider's synchronizer",
                     divider_restart_edge, divider_restart_edge - rise_edge));

    // CK domain from its fifth edge, commands once it sees the ACLK release
    taken = rise_edge + 5;
    last_refused = domain_edge_after(rise_edge, 4, 5) - 3;
    if (domain_edge_after(rise_edge, 2, 5) - 1 > last_refused) last_refused = domain_edge_after(rise_edge, 2, 5) - 1;
    if (taken - 1 > last_refused) last_refused = taken - 1;
    wait_edge(taken - 1);
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch].ignore_cmds = 0;
      ref_model[ch].reset_ck_domain(taken);
      ref_model[ch].refuse_from = taken;
      ref_model[ch].refuse_to = last_refused;
      ref_model[ch].quiet_until = last_refused + 33;
      core[ch].nacc = NACC[0];
    end
    current_set = 0;
    close_idle_windows(rise_edge + 8, rise_edge + 8);

    // PREab to every core die, STATUS after the quiet time, then traffic
    n = last_refused + 1;
    for (int d = 0; d < dies; d++)
      for (int ch = 0; ch < 2; ch++) put(ch, n + d, d, OP_PRE, 'h20);
    read_status(last_refused + 33);
    wait_edge(last_refused + 40);
    wait_quiet();
    stream(200, 50, 10, 20, 0);
    gen_stop_all();
    wait_quiet();
  endtask

  // Test mode entered in traffic with all four resets asserted, scan shift
  // and capture of random pins for the given number of SCLK periods, then
  // test mode left with the resets still asserted. The DCLK and ACLK
  // domains take their resets only once the divider runs, so the divider
  // must run for 24 CK from the fall of test_mode and then stop low, and
  // every DCLK and ACLK port must be idle from the fourth edge of its clock
  // until the first edges after the release.
  task automatic test_mode_reset_episode(int shift_periods);
    int guard = 0;
    int entry_edge;
    int exit_edge;
    int first_dclk = -1;
    int first_aclk = -1;
    int last_dclk = -1;
    int last_aclk = -1;
    int last_high;
    int stop_edge;
    bit dclk_before = 0;
    bit aclk_before = 0;
    bit srf_checking_before [2] = '{srf_checking[0], srf_checking[1]};

    // Reads and writes on both channels
    for (int ch = 0; ch < 2; ch++) gen_ap_pct[ch] = 0;
    stream(150, 50, 10, 20, 0);
    while (!(rd_valid[0] && arr_cmd_valid[0] != 0 && arr_wcmd_valid[0] != 0 && rd_valid[1] && aclk_out[0]) && guard < 400) begin
      @(sampled);
      guard++;
    end
    if (guard >= 400) fail("stimulus: the ports never had read words, a row command and a write slot together");

    // Everything in flight is lost in test mode and the reset
    gen_mode[0] = 0;
    gen_mode[1] = 0;
    entry_edge = edge_n;
    models_ready = 0;
    divider_checks = 0;
    divider_known = 0;
    parked = 0;
    restart_at = -1;
    idle_dclk_from = 1000000000;
    idle_aclk_from = 1000000000;
    for (int ch = 0; ch < 2; ch++) begin
      gen_act2_valid[ch] = 0;
      ref_model[ch].full_reset_fall(entry_edge, entry_edge + 1, entry_edge + 1);
      ref_model[ch].ignore_cmds = 1;
      ref_model[ch].refuse_from = entry_edge;
      ref_model[ch].refuse_to = 1000000000;
      srf_clear_edge[ch] = entry_edge;
      srf_checking[ch] = 0;
      core[ch].pending.delete();
      arrival[ch].delete();
    end

    // Scan captures random pins into registers that no reset holds, so the
    // queue assertions stay off until the domain resets have acted, 32 CK
    // after test mode falls.
    $assertoff;
    scan_stimulus = 1;

    // test_mode changes only while CK is low, since the clock multiplexers
    // would otherwise give the CK tree an extra edge
    #(period_ns * 0.4);
    test_mode = 1;
    #(period_ns * 0.1);
    ck_rst_n = 0;
    dclk_rst_n = 0;
    aclk_rst_n = 0;
    rosc_rst_n = 0;

    // Shift and capture
    repeat (shift_periods) begin
      bit [31:0] word = {16'(urand(65536)), 16'(urand(65536))};
      scan_en = urand(2);
      scan_in = {16'(urand(65536)), 16'(urand(65536))};
      for (int ch = 0; ch < 2; ch++) begin
        ca[ch] = 14'(urand(16384));
        cs[ch] = 3'(urand(8));
        wr_valid[ch] = urand(2);
        wr_data[ch] = {8{word}};
        wr_mask[ch] = word ^ 32'(urand(65536));
        wr_parity[ch] = 18'(urand(262144));
        arr_rvalid[ch] = 2'(urand(4));
        arr_rdata[ch] = {16{word ^ 32'(ch)}};
      end
      #(5.0);
      sclk = 1;
      #(0.01);
      check_test_mode_outputs("with the resets asserted");
      #(4.99);
      sclk = 0;
    end

    // Leave test mode with CK low and the resets held
    scan_en = 0;
    scan_in = '0;
    for (int ch = 0; ch < 2; ch++) begin
      ca[ch] = '0;
      cs[ch] = '0;
      wr_valid[ch] = 0;
      wr_data[ch] = '0;
      wr_mask[ch] = '0;
      wr_parity[ch] = '0;
      arr_rvalid[ch] = '0;
      arr_rdata[ch] = '0;
    end
    @(sampled);
    #(period_ns * (0.3 + 0.05 * urand(8)));
    test_mode = 0;
    scan_stimulus = 0;
    exit_edge = edge_n;
    last_high = exit_edge;
    idle_when = $sformatf("test_mode fell after edge %0d", exit_edge);
    idle_base = exit_edge;
    idle_dclk_to = 1000000000;
    idle_aclk_to = 1000000000;
    idle_misses[0] = 0;
    idle_misses[1] = 0;

    // Divider edges after the fall, and the idle windows from the fourth
    // edge of each clock, or where that edge would be at the latest
    while (edge_n < exit_edge + 100) begin
      bit dclk_rise;
      bit aclk_rise;
      @(sampled);
      dclk_rise = dclk_out[0] && !dclk_before;
      aclk_rise = aclk_out[0] && !aclk_before;
      dclk_before = dclk_out[0];
      aclk_before = aclk_out[0];
      if (dclk_out[0] || aclk_out[0]) last_high = edge_n;
      if (dclk_rise) begin
        if (first_dclk < 0) begin
          first_dclk = edge_n;
          idle_dclk_from = edge_n + 6;
        end else if (edge_n != last_dclk + 2)
          fail($sformatf("DCLK rose %0d CK after its last rise, after test_mode fell after edge %0d", edge_n - last_dclk, exit_edge));
        last_dclk = edge_n;
      end
      if (aclk_rise) begin
        if (first_aclk < 0) begin
          first_aclk = edge_n;
          idle_aclk_from = edge_n + 12;
        end else if (edge_n != last_aclk + 4)
          fail($sformatf("ACLK rose %0d CK after its last rise, after test_mode fell after edge %0d", edge_n - last_aclk, exit_edge));
        last_aclk = edge_n;
      end
      if (first_dclk < 0 && edge_n == exit_edge + 2) idle_dclk_from = exit_edge + 8;
      if (first_aclk < 0 && edge_n == exit_edge + 4) idle_aclk_from = exit_edge + 16;
      if (edge_n == exit_edge + 32) $asserton;
    end

    // Running for 24 CK, then stopped low up to the release
    stop_edge = last_high + 1;
    if (first_aclk < 0 || first_aclk > exit_edge + 4)
      fail($sformatf("DCLK and ACLK did not run after test_mode fell after edge %0d with the resets held", exit_edge));
    else if (stop_edge < exit_edge + 24 || stop_edge > exit_edge + 27)
      fail($sformatf("DCLK and ACLK stopped low from edge %0d, %0d CK after test_mode fell, not 24 to 27",
                     stop_edge, stop_edge - exit_edge));
    $display("BENCH INFO test mode left after edge %0d with the resets held (%0d SCLK periods): DCLK rose first at %0d, ACLK at %0d, stopped low from %0d",
             exit_edge, shift_periods, first_dclk, first_aclk, stop_edge);

    // Release as after any full reset, with the models judging again
    models_ready = 1;
    full_reset_release();
    srf_checking[0] = srf_checking_before[0];
    srf_checking[1] = srf_checking_before[1];
  endtask

  task automatic rosc_reset_episode();
    int n;
    wait_quiet();
    precharge_all(edge_n + 2);
    wait_quiet();
    n = edge_n + 2;
    mrw(0, n, 'h11, 3);
    mrw(1, n, 'h11, 3);
    put(0, n + 4, 0, OP_SR, 1);
    put(1, n + 4, 0, OP_SR, 1);
    #(ROSC_NS * 12);
    if (srf_active[0] !== 1'b1 || srf_active[1] !== 1'b1) fail("self-refresh not active before the ROSC reset");
    srf_checking[0] = 0;
    srf_checking[1] = 0;
    #(ROSC_NS * 0.37);
    rosc_rst_n = 0;
    #(ROSC_NS * 3.2);
    if (srf_active[0] !== 1'b0 || srf_toggle[0] !== 1'b0 || srf_active[1] !== 1'b0 || srf_toggle[1] !== 1'b0)
      fail("self-refresh outputs not cleared three ROSC edges into the ROSC reset");
    #(ROSC_NS * 4);
    rosc_rst_n = 1;
    #(ROSC_NS * 8);
    if (srf_active[0] !== 1'b1 || srf_active[1] !== 1'b1)
      fail("srf_active did not return after the ROSC reset while the channel stayed in self-refresh");
    @(sampled);
    n = edge_n + 2;
    put(0, n, 0, OP_SR, 0);
    put(1, n, 0, OP_SR, 0);
    wait_edge(n + 2);
    if (srf_active[0] !== 1'b0 || srf_active[1] !== 1'b0)
      fail($sformatf("srf_active still 1 after edge %0d, two CK after the C0 of SRX", n + 2));
    srf_checking[0] = 1;
    srf_checking[1] = 1;
  endtask

  task automatic test_resets();
    for (int ch = 0; ch < 2; ch++) gen_next_burst[ch] = ref_model[ch].quiet_until + 8;

    // STATUS holds no flag from before the power-up release
    read_status(ref_model[0].quiet_until > edge_n + 2 ? ref_model[0].quiet_until : edge_n + 2);
    wait_edges(50);

    // Edge probes without traffic
    reset_episode(0, 0, 0, 0, PROBE_NONE);
    reset_episode(1, 0, 3, 4, PROBE_FALL_TAKEN);
    reset_episode(1, 0, 2, 0, PROBE_FALL_REFUSED);
    reset_episode(1, 0, 0, 5, PROBE_RISE_REFUSED);
    reset_episode(1, 0, 0, 0, PROBE_RISE_TAKEN);
    reset_episode(2, 0, 0, 0, PROBE_FALL_TAKEN);
    reset_episode(2, 0, 0, 0, PROBE_FALL_REFUSED);
    reset_episode(2, 0, 0, 0, PROBE_RISE_REFUSED);
    reset_episode(2, 0, 0, 0, PROBE_RISE_TAKEN);
    kept_write_episode();
    parked_reset_episode(1, 0);
    parked_reset_episode(2, 0);
    parked_reset_episode(2, 1);
    parked_reset_episode(1, 1);

    // Each reset alone in mid-traffic
    reset_episode(0, 1, 0, 0, PROBE_NONE);
    reset_episode(1, 1, 0, 0, PROBE_NONE);
    reset_episode(2, 1, 0, 0, PROBE_NONE);

    // CK, DCLK and ACLK resets together, then all four as at power-up
    full_reset_episode(0);
    full_reset_episode(1);

    // ROSC reset in traffic, then in self-refresh
    stream(100, 50, 10, 20, 0);
    reset_edge_time(0);
    rosc_rst_n = 0;
    stream(100, 50, 10, 20, 0);
    rosc_rst_n = 1;
    stream(100, 50, 10, 20, 0);
    gen_stop_all();
    rosc_reset_episode();
    stream(200, 50, 10, 20, 0);

    // Test mode left with the four resets held, after short and long scans
    gen_stop_all();
    wait_quiet();
    test_mode_reset_episode(30);
    test_mode_reset_episode(300);
    for (int i = 0; i < 4; i++) test_mode_reset_episode(30 + urand(271));
  endtask

  // ---------------------------------------------------------------------------
  // selfrefresh: SRE, CK stop, refresh count, SRX across a ROSC period
  // ---------------------------------------------------------------------------

  real rosc_times [$];
  always @(posedge rosc) rosc_times.push_back($realtime);

  task automatic self_refresh_episode(int offset_step, bit stop_clock);
    int  n;
    int  due_edge;
    real srx_time;
    real srx_edge_time;
    int  toggles_before [2];
    int  interval = 4;

    wait_quiet();
    precharge_all(edge_n + 2);
    n = edge_n + 2;
    put(0, n, 0, OP_SR, 1);
    put(1, n + 1, 0, OP_SR, 1);
    for (int ch = 0; ch < 2; ch++) begin
      srf_expected_interval[ch] = interval;
      toggles_before[ch] = srf_refreshes[ch];
    end
    wait_edge(n + 2);
    repeat (5) @(posedge rosc);
    #(1.0);
    for (int ch = 0; ch < 2; ch++)
      if (srf_active[ch] !== 1'b1) fail($sformatf("ch%0d srf_active not set five ROSC periods after SRE", ch));

    // SRX placed against the second refresh of channel 0
    due_edge = srf_rise_edge[0] + 2 * interval;
    while (rosc_edges < due_edge - 1) @(posedge rosc);
    srx_time = $realtime + rosc_ns + rosc_ns * (real'(offset_step) / 16.0 - 0.5);
    @(sampled);
    n = edge_n + 1;
    if (stop_clock) begin
      bit high = offset_step % 2;
      put_cs(0, n, 3'b001, OP_SR, 0);
      put_cs(1, n, 3'b001, OP_SR, 0);
      stop_ck(high, srx_time - period_ns * (high ? 0.5 : 0.25), period_ns);
    end else begin
      while ($realtime + period_ns < srx_time) @(sampled);
      n = edge_n + 1;
      put_cs(0, n, 3'b001, OP_SR, 0);
      put_cs(1, n, 3'b001, OP_SR, 0);
    end
    wait_edge(n);
    srx_edge_time = $realtime - period_ns / 4.0;
    wait_edge(n + 2);

    for (int ch = 0; ch < 2; ch++) begin
      int expected = 0;
      int seen = srf_refreshes[ch] - toggles_before[ch];
      if (srf_active[ch] !== 1'b0) fail($sformatf("ch%0d srf_active still 1 after edge %0d, two CK after the C0 of SRX", ch, n + 2));
      else if (srf_fall_time[ch] < srx_edge_time)
        fail($sformatf("ch%0d srf_active fell before the SRX edge", ch));
      for (int k = 1; srf_rise_edge[ch] + k * interval <= rosc_times.size(); k++)
        if (rosc_times[srf_rise_edge[ch] + k * interval - 1] < srf_fall_time[ch]) expected++;
      if (seen != expected)
        fail($sformatf("ch%0d %0d refreshes in self-refresh, %0d due before the exit (SRX offset %0d/16)",
                       ch, seen, expected, offset_step));
    end
    #(rosc_ns * 3);
    wait_edges(4);
  endtask

  // SRE again in the ROSC period of the SRX. The level must pass the entry
  // synchronizer anew, two ROSC edges at least, and not reuse the old entry.
  task automatic self_refresh_reentry();
    int n;
    int rosc_at_entry;
    wait_quiet();
    precharge_all(edge_n + 2);
    n = edge_n + 2;
    put(0, n, 0, OP_SR, 1);
    put(1, n, 0, OP_SR, 1);
    repeat (7) @(posedge rosc);
    #(1.0);
    @(sampled);
    n = edge_n + 1;
    for (int ch = 0; ch < 2; ch++) begin
      if (srf_active[ch] !== 1'b1) fail($sformatf("ch%0d srf_active not set seven ROSC periods after SRE", ch));
      put(ch, n, 0, OP_SR, 0);
      put(ch, n + 6, 0, OP_SR, 1);
    end
    wait_edge(n + 10);
    rosc_at_entry = rosc_edges;
    @(posedge rosc);
    #(1.0);
    for (int ch = 0; ch < 2; ch++)
      if (srf_active[ch] !== 1'b0) fail($sformatf("ch%0d srf_active set one ROSC edge after SRE", ch));
    repeat (5) @(posedge rosc);
    #(1.0);
    for (int ch = 0; ch < 2; ch++)
      if (srf_active[ch] !== 1'b1) fail($sformatf("ch%0d srf_active not set six ROSC periods after a quick SRE", ch));
      else if (srf_rise_edge[ch] - rosc_at_entry < 2)
        fail($sformatf("ch%0d srf_active rose %0d ROSC edges after SRE", ch, srf_rise_edge[ch] - rosc_at_entry));
    @(sampled);
    n = edge_n + 1;
    put(0, n, 0, OP_SR, 0);
    put(1, n, 0, OP_SR, 0);
    wait_edges(10);
  endtask

  task automatic test_selfrefresh();
    int n = ref_model[0].quiet_until + 4;
    mrw(0, n, 'h11, 3);
    mrw(1, n, 'h11, 3);
    wait_edge(n + 4);
    srf_checking[0] = 1;
    srf_checking[1] = 1;
    for (int i = 0; i < 16; i++) self_refresh_episode(i, i != 5);
    self_refresh_reentry();
    stream(200, 50, 10, 20, 5);
  endtask

  // ---------------------------------------------------------------------------
  // latency: write-to-read turnaround and least read latency per set point
  // ---------------------------------------------------------------------------

  // Least read edge that sees a WR16 taken at e
  function automatic int least_read_after_write(int ch, int e);
    dsq_ref_model m = ref_model[ch];
    int w1 = m.dclk_after(e + m.wl() + 2) + 2;
    int a = m.is_aclk(w1) ? w1 + 4 : w1 + 2;
    int r = e + 2;
    while (m.aclk_of(r + 7) < a) r++;
    return r;
  endfunction

  task automatic open_banks(int ch, int die, int first_bank, int count, int row_base);
    int n = edge_n + 2;
    for (int b = 0; b < count; b++) act(ch, n + 2 * b, die, first_bank + b, row_base + b);
    wait_edge(n + 2 * count + ref_model[ch].trcd() + 2);
  endtask

  task automatic latency_at_set(int set);
    int ch = set % 2;
    int e;
    int r;
    if (set != current_set) switch_set(set, 2, set % 2);
    wait_quiet();
    precharge_all(edge_n + 2);
    open_banks(0, 0, 0, 8, 'h100 * (set + 1));
    open_banks(1, 0, 0, 8, 'h200 * (set + 1));

    // Least write-to-read gap at each phase, same bank and column
    for (int phase = 0; phase < 4; phase++)
      for (int c = 0; c < 2; c++) begin
        e = edge_at_phase(edge_n + 4, phase);
        column(c, e, 0, OP_WR16, 1, 8 + phase);
        r = least_read_after_write(c, e);
        column(c, r, 0, OP_RD16, 1, 8 + phase);
        $display("BENCH INFO set %0d phase %0d ch%0d write-to-read %0d CK", set, phase, c, r - e);
        wait_edge(r + 4);
        wait_quiet();
      end

    // Read 4 CK after the write data, four row commands filling the slot word between
    for (int c = 0; c < 2; c++) begin
      int wl = ref_model[c].wl();
      e = edge_n + 4;
      while (((e + wl + 2 + 4 + 3 - last_aclk_rise) & 3) != 0) e++;
      r = e + wl + 2 + 4;
      column(c, e, 0, OP_WR16, 1, 20);
      put(c, r - 4, 0, OP_PRE, 2 << 6);
      put(c, r - 3, 0, OP_PRE, 3 << 6);
      put(c, r - 2, 0, OP_PRE, 4 << 6);
      put(c, r - 1, 0, OP_REF, 9 << 6);
      column(c, r, 0, OP_RD16, 1, 20);
      wait_edge(r + 2);
      wait_quiet();
    end

    // Least read latency, BL16 and BL32 at every phase, two reads per slot word
    for (int phase = 0; phase < 4; phase++)
      for (int c = 0; c < 2; c++) begin
        e = edge_at_phase(edge_n + 4, phase);
        column(c, e, 0, OP_RD16, 0, 3);
        column(c, e + 2, 0, OP_RD32, 5, 6);
        column(c, e + 6, 0, OP_RD16, 0, 5);
        column(c, e + 8, 0, OP_RD16, 6, 7);
        wait_edge(e + 10);
      end
    wait_quiet();
  endtask

  task automatic test_latency();
    for (int ch = 0; ch < 2; ch++) gen_next_burst[ch] = ref_model[ch].quiet_until + 8;
    wait_edge(ref_model[0].quiet_until + 2);
    latency_at_set(0);
    latency_at_set(1);
    latency_at_set(2);
    latency_at_set(0);
  endtask

  // ---------------------------------------------------------------------------
  // bursts: BL16 and BL32 mixes at every ACLK phase and both CK parities
  // ---------------------------------------------------------------------------

  task automatic test_bursts();
    int e;
    wait_edge(ref_model[0].quiet_until + 2);
    for (int set = 0; set < 3; set += 2) begin
      if (set != current_set) switch_set(set, 1, 1);
      wait_quiet();
      precharge_all(edge_n + 2);
      open_banks(0, 0, 0, 16, 'h300 + set);
      open_banks(1, 0, 0, 16, 'h400 + set);
      for (int phase = 0; phase < 4; phase++)
        for (int c = 0; c < 2; c++) begin
          // RD16, RD32, RD16 and a write pair
          e = edge_at_phase(edge_n + 4, phase);
          column(c, e, 0, OP_RD16, 0, phase);
          column(c, e + 2, 0, OP_RD32, 4, 2 * phase);
          column(c, e + 6, 0, OP_RD16, 8, phase + 1);
          column(c, e + 8, 0, OP_WR32, 12, 2 * phase + 10);
          column(c, e + 12, 0, OP_WR16, 1, phase + 20);
          column(c, e + 14, 0, OP_RD32, 5, 2 * phase + 30);
          // Interleaved BL32 reads and writes
          for (int k = 0; k < 6; k++)
            column(c, e + 18 + 4 * k, 0, (k % 2) ? OP_WR32 : OP_RD32, 2 + 4 * (k % 3), 2 * k + 40);
          wait_edge(e + 45);
        end
      wait_quiet();
      stream(700, 50, 25, 50, 10);
      gen_stop_all();
    end
  endtask

  // ---------------------------------------------------------------------------
  // protocol: ECC, registers, refresh, illegal commands, 8-bank mode, dies
  // ---------------------------------------------------------------------------

  // Clear STATUS, run the case, then read STATUS back through the model
  task automatic status_case_end();
    wait_edges(30);
    wait_quiet();
    read_status(edge_n + 2);
    wait_edges(4);
    wait_quiet();
    clear_status(edge_n + 2);
    wait_edges(30);
  endtask

  task automatic test_protocol();
    int n;
    int e;
    wait_edge(ref_model[0].quiet_until + 2);
    clear_status(edge_n + 2);
    wait_edges(30);
    open_banks(0, 0, 0, 16, 'h500);
    open_banks(1, 0, 0, 16, 'h600);

    // Link ECC on writes, then read back
    begin
      int faults [7] = '{F_SINGLE_DATA, F_SINGLE_CHK, F_DOUBLE, F_DOUBLE, F_MISSING, F_LATE, F_NONE};
      for (int i = 0; i < 7; i++) begin
        for (int ch = 0; ch < 2; ch++) begin
          ref_model[ch].uncorrectable_lane = i == 3 ? 1 : 0;
          ref_model[ch].fault_plan.push_back(faults[i]);
        end
        n = edge_n + 4;
        column(0, n, 0, OP_WR16, 3, i);
        column(1, n, 0, OP_WR16, 3, i);
        wait_edges(40);
        column(0, edge_n + 2, 0, OP_RD16, 3, i);
        column(1, edge_n + 2, 0, OP_RD16, 3, i);
        status_case_end();
      end
    end

    // Write word without a token
    $display("BENCH INFO edge %0d: %s", edge_n, "write word without a token");
    for (int ch = 0; ch < 2; ch++) begin
      int d = domain_edge_after(edge_n + 6, 2, 1);
      phy[ch].stray[d] = '{pattern256(64'h1234), 32'h0, encode_word(pattern256(64'h1234))};
      ref_model[ch].flag(S_WR_NOTOKEN, d);
    end
    status_case_end();

    // Byte masks
    $display("BENCH INFO edge %0d: %s", edge_n, "byte masks");
    for (int ch = 0; ch < 2; ch++) ref_model[ch].mask_percent = 100;
    n = edge_n + 4;
    column(0, n, 0, OP_WR32, 6, 10);
    column(1, n, 0, OP_WR32, 6, 10);
    wait_edges(40);
    for (int ch = 0; ch < 2; ch++) ref_model[ch].mask_percent = 0;
    column(0, edge_n + 2, 0, OP_RD32, 6, 10);
    column(1, edge_n + 2, 0, OP_RD32, 6, 10);
    wait_quiet();

    // Every register of every set
    $display("BENCH INFO edge %0d: %s", edge_n, "every register of every set");
    for (int set = 0; set < 3; set++) begin
      n = edge_n + 2;
      mrw(0, n, 'h10, set);
      mrw(1, n, 'h10, set);
      wait_edges(4);
      for (int ma = 1; ma <= 10; ma++) begin
        int value = (ma == 3) ? 1 : (ma == 1 ? 40 : ma == 2 ? 13 : 60 + ma);
        if (set == 0 && ma <= 3) value = ma == 1 ? 36 : ma == 2 ? 12 : 3;
        n = edge_n + 3;
        mrr(0, n, ma);
        mrw(1, n, ma, value);
        mrr(1, n + 4, ma);
        mrw(0, n + 6, ma, value);
        mrr(0, n + 10, ma);
        wait_edge(n + 12);
        wait_quiet();
      end
      if (set == 0) begin
        n = edge_n + 2;
        mrw(0, n, 3, 0);
        mrw(1, n, 3, 0);
        wait_edges(4);
      end
      n = edge_n + 2;
      mrr(0, n, 'h10);
      mrr(1, n + 2, 'h11);
      mrr(0, n + 4, 'h00);
      mrr(1, n + 6, 'h0B);
      mrr(0, n + 8, 'h13);
      mrr(1, n + 10, 'h7F);
      mrw(0, n + 12, 'h20, 'h55);
      mrr(0, n + 16, 'h20);
      mrw(1, n + 12, 'h11, 'h8A);
      mrr(1, n + 16, 'h11);
      wait_edge(n + 18);
      wait_quiet();
    end
    n = edge_n + 2;
    mrw(0, n, 'h10, 0);
    mrw(1, n, 'h10, 0);
    wait_edges(4);

    // Busy window of every bank, with TRP raised to cover a whole die
    $display("BENCH INFO edge %0d: %s", edge_n, "busy and ready of every bank");
    precharge_all(edge_n + 2);
    wait_edges(ref_model[0].trp());
    n = edge_n + 2;
    mrw(0, n, 5, 100);
    mrw(1, n, 5, 100);
    wait_edges(4);
    for (int d = 0; d < dies; d++) begin
      n = edge_n + 2;
      for (int ch = 0; ch < 2; ch++) begin
        put(ch, n, d, OP_PRE, 'h20);
        for (int b = 0; b < 16; b++) act(ch, n + 2 + 2 * b, d, b, 'h40 * d + b);
      end
      wait_edge(n + 104);
    end
    n = edge_n + 2;
    mrw(0, n, 5, 18);
    mrw(1, n, 5, 18);
    wait_edges(4);

    // A column command one edge after its ACT
    for (int d = 0; d < dies; d++) begin
      n = edge_n + 2;
      for (int ch = 0; ch < 2; ch++)
        for (int b = 0; b < 16; b++) begin
          act(ch, n + 3 * b, d, b, 'h80 + 'h40 * d + b);
          column(ch, n + 3 * b + 2, d, (b % 2) ? OP_WR16 : OP_RD16, b, b);
        end
      wait_edge(n + 50);
    end
    precharge_all(edge_n + 2);
    status_case_end();

    // RL and WL changed in the operating set, below their floors too
    $display("BENCH INFO edge %0d: %s", edge_n, "rl and wl changed");
    n = edge_n + 2;
    mrw(0, n, 1, 40);
    mrw(1, n, 2, 1);
    wait_edges(4);
    column(0, edge_n + 2, 0, OP_RD16, 2, 3);
    column(1, edge_n + 2, 0, OP_WR16, 2, 3);
    wait_edges(6);
    column(1, edge_n + 2, 0, OP_RD16, 2, 3);
    wait_quiet();
    n = edge_n + 2;
    mrw(0, n, 1, 33);
    mrw(1, n, 2, 12);
    wait_edges(4);
    clear_status(edge_n + 2);
    wait_edges(30);

    // Illegal cases, one STATUS read each
    $display("BENCH INFO edge %0d: %s", edge_n, "illegal cases");
    for (int k = 0; k < 26; k++) begin
      int c = k % 2;
      n = edge_n + 2;
      case (k)
        0: begin put(c, n, 0, OP_ACT1, 0); put(c, n + 9, 0, OP_ACT2, 5); end
        1: begin precharge_all(n); put(c, edge_n + 2, 0, OP_ACT1, 0); put(c, edge_n + 10, 0, OP_ACT2, 7); end
        2: begin put(c, n, 0, OP_ACT1, 1 << 6); put(c, n + 2, 0, OP_ACT1, 2 << 6); put(c, n + 3, 0, OP_ACT2, 9); end
        3: put(c, n, 0, OP_ACT2, 3);
        4: if (dies > 1) begin put(c, n, 0, OP_ACT1, 3 << 6); put(c, n + 1, 1, OP_ACT2, 3); end
        5: act(c, n, 0, 0, 'h77);
        6: begin act(c, n, 0, 4, 'h10); column(c, n + 1 + ref_model[c].trcd() - 1, 0, OP_RD16, 4, 1); end
        7: column(c, n, 0, OP_WR16, 5, 1);
        8: begin put(c, n, 0, OP_PRE, 6 << 6); put(c, n + 2, 0, OP_PRE, 6 << 6); end
        9: begin put(c, n, 0, OP_PRE, 7 << 6); put(c, n + 2, 0, OP_PRE, 'h20); end
        10: put(c, n, 0, OP_REF, 1 << 6);
        11: put(c, n, 0, OP_REF, 'h20);
        12: begin column(c, n, 0, OP_RD16, 1, 2); column(c, n + 2, 0, OP_RD16, 2, 2); end
        13: begin column(c, n, 0, OP_RD16, 1, 2); column(c, n + 1, 0, OP_RD16, 8, 2); end
        14: begin column(c, n, 0, OP_RD32, 1, 2); column(c, n + 3, 0, OP_WR16, 8, 2); end
        15: begin put(c, n, 0, OP_CAS, 1); put(c, n + 1, 0, OP_PRE, 11 << 6); end
        16: if (dies > 1) begin put(c, n, 0, OP_CAS, 1); column(c, n + 1, 1, OP_RD16, 1, 2); end
        17: begin put(c, n, 0, OP_MRW1, 'h11); put(c, n + 2, 0, OP_MRW2, 3); end
        18: mrw(c, n, 'h10, 'h03);
        19: begin put(c, n, 0, OP_PD, 1); put(c, n + 3, 0, OP_MRR, 1); put(c, n + 5, 0, OP_PD, 1); put(c, n + 7, 0, OP_PD, 0); end
        20: begin put(c, n, 0, OP_SR, 0); put(c, n + 2, 0, OP_RSV, 0); end
        21: put(c, n, 0, OP_SR, 1);
        22: begin mrr(c, n, 1); mrr(c, n + 1, 2); mrr(c, n + 3, 4); end
        23: begin column(c, n, 0, OP_RD32, 0, 6); mrr(c, n + 2, 1); mrr(c, n + 4, 2); column(c, n + 5, 0, OP_RD16, 0, 9); end
        24: begin put(c, n, 0, OP_PD, 1); put(c, n + 2, 0, OP_SR, 0); put(c, n + 4, 0, OP_PD, 0); end
        25: begin
          precharge_all(n);
          n = edge_n + 2;
          put(c, n, 0, OP_SR, 1);
          put(c, n + 2, 0, OP_PD, 0);
          put(c, n + 4, 0, OP_SR, 0);
        end
      endcase
      status_case_end();
    end

    // Legal boundaries: ACT-2 8 CK after ACT-1, column at exactly TRCD, CAS with auto-precharge
    $display("BENCH INFO edge %0d: %s", edge_n, "legal boundaries");
    precharge_all(edge_n + 2);
    n = edge_n + 2;
    put(0, n, 0, OP_ACT1, 4 << 6);
    put(0, n + 8, 0, OP_ACT2, 'h44);
    column(0, n + 8 + ref_model[0].trcd(), 0, OP_RD16, 4, 9);
    put(1, n, 0, OP_ACT1, 4 << 6);
    put(1, n + 1, 0, OP_ACT2, 'h45);
    put(1, n + 1 + ref_model[1].trcd() - 1, 0, OP_CAS, 1);
    column(1, n + 1 + ref_model[1].trcd(), 0, OP_WR16, 4, 9);
    wait_edges(80);
    status_case_end();

    // Per-bank and all-bank refresh, and the bank busy window
    $display("BENCH INFO edge %0d: %s", edge_n, "per-bank and all-bank refresh");
    precharge_all(edge_n + 2);
    n = edge_n + 2;
    put(0, n, 0, OP_REF, 2 << 6);
    act(0, n + ref_model[0].trfcpb() - 2, 0, 2, 'h99);
    act(0, n + ref_model[0].trfcpb() + 2, 0, 2, 'h9a);
    put(1, n, 0, OP_REF, 'h20);
    put(1, n + 4, 0, OP_REF, 5 << 6);
    put(1, n + ref_model[1].trfcab(), 0, OP_REF, 5 << 6);
    wait_edge(n + ref_model[1].trfcab() + 4);
    status_case_end();

    // 8-bank mode
    $display("BENCH INFO edge %0d: %s", edge_n, "8-bank mode");
    precharge_all(edge_n + 2);
    n = edge_n + 2;
    mrw(0, n, 3, 1);
    mrw(1, n, 3, 3);
    wait_edges(4);
    for (int ch = 0; ch < 2; ch++) begin
      act(ch, edge_n + 2, 0, 11, 'hb0b);
      wait_edges(ref_model[ch].trcd() + 4);
      column(ch, edge_n + 2, 0, OP_WR16, 11, 4);
      column(ch, edge_n + 4, 0, OP_WR16, 3, 5);
      wait_edges(30);
      column(ch, edge_n + 2, 0, OP_RD16, 3, 4);
      column(ch, edge_n + 4, 0, OP_RD16, 11, 5);
      wait_quiet();
    end
    precharge_all(edge_n + 2);
    n = edge_n + 2;
    mrw(0, n, 3, 0);
    mrw(1, n, 3, 0);
    wait_edges(4);
    status_case_end();

    // Two core dies: same bank, different rows
    $display("BENCH INFO edge %0d: %s", edge_n, "two core dies");
    if (dies > 1) begin
      precharge_all(edge_n + 2);
      for (int ch = 0; ch < 2; ch++) begin
        act(ch, edge_n + 2, 0, 3, 'h1111);
        act(ch, edge_n + 4, 1, 3, 'h2222);
      end
      wait_edges(ref_model[0].trcd() + 8);
      for (int ch = 0; ch < 2; ch++) begin
        column(ch, edge_n + 2, 0, OP_WR16, 3, 7);
        column(ch, edge_n + 4, 1, OP_WR16, 3, 7);
        put_cs(ch, edge_n + 6, 3'b110, OP_WR16, (3 << 6) | 8);
      end
      wait_edges(40);
      for (int ch = 0; ch < 2; ch++) begin
        column(ch, edge_n + 2, 0, OP_RD16, 3, 7);
        column(ch, edge_n + 4, 1, OP_RD16, 3, 7);
        put_cs(ch, edge_n + 6, 3'b011, OP_RD16, (3 << 6) | 8);
        put_cs(ch, edge_n + 8, 3'b110, OP_RD16, (3 << 6) | 8);
      end
      wait_quiet();
    end

    // Read half later than the latency allows
    $display("BENCH INFO edge %0d: %s", edge_n, "read half later");
    for (int ch = 0; ch < 2; ch++) begin
      act(ch, edge_n + 2, 0, 9, 'h321);
    end
    wait_edges(ref_model[0].trcd() + 4);
    for (int ch = 0; ch < 2; ch++) begin
      core[ch].extra_delay_next = 1;
      column(ch, edge_n + 2, 0, OP_RD16, 9, 1);
      column(ch, edge_n + 6, 0, OP_RD16, 9, 2);
    end
    wait_edges(8);
    status_case_end();
    stream(300, 50, 20, 30, 10);
  endtask

  // ---------------------------------------------------------------------------
  // cases: command traces from tests/cases
  // ---------------------------------------------------------------------------

  function automatic int command_code(string name, output int op, output int fixed);
    fixed = -1;
    case (name)
      "NOP":   op = OP_NOP;
      "ACT1":  op = OP_ACT1;
      "ACT2":  op = OP_ACT2;
      "PRE":   op = OP_PRE;
      "PREAB": begin op = OP_PRE; fixed = 'h20; end
      "REFPB": op = OP_REF;
      "REFAB": begin op = OP_REF; fixed = 'h20; end
      "CAS":   op = OP_CAS;
      "RD16":  op = OP_RD16;
      "RD32":  op = OP_RD32;
      "WR16":  op = OP_WR16;
      "WR32":  op = OP_WR32;
      "MRW1":  op = OP_MRW1;
      "MRW2":  op = OP_MRW2;
      "MRR":   op = OP_MRR;
      "SRE":   begin op = OP_SR; fixed = 1; end
      "SRX":   begin op = OP_SR; fixed = 0; end
      "PDE":   begin op = OP_PD; fixed = 1; end
      "PDX":   begin op = OP_PD; fixed = 0; end
      "RSV":   op = OP_RSV;
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic int arguments_of(string name);
    case (name)
      "ACT1", "RD16", "RD32", "WR16", "WR32", "MRW1": return 2;
      "ACT2", "PRE", "REFPB", "CAS", "MRW2", "MRR": return 1;
      "CKRST", "ROSCRST", "CKSTOP", "ILLEGAL": return 1;
      default: return 0;
    endcase
  endfunction

  // Bench actions of a trace, beside its commands
  typedef struct {
    int    cycle;
    int    channel;
    string name;
    int    argument;
  } directive_t;

  function automatic bit is_directive(string name);
    return name == "CKRST" || name == "ROSCRST" || name == "CKSTOP" || name == "NOWORD" || name == "ILLEGAL";
  endfunction

  // CK reset pulse of the given length, then the CK domain from its fifth edge
  task automatic trace_ck_reset(int length);
    int fall_edge;
    int taken;
    ck_rst_n = 0;
    fall_edge = edge_n;
    for (int ch = 0; ch < 2; ch++) begin
      ref_model[ch].make_all_maybe(fall_edge);
      ref_model[ch].ignore_cmds = 1;
      srf_clear_edge[ch] = fall_edge;
    end
    wait_edges(length);
    ck_rst_n = 1;
    taken = edge_n + 5;
    wait_edge(taken - 1);
    for (int ch = 0; ch < 2; ch++) begin
      if (srf_active[ch] !== 1'b0) fail($sformatf("ch%0d srf_active still %b after the CK reset", ch, srf_active[ch]));
      ref_model[ch].ignore_cmds = 0;
      ref_model[ch].reset_ck_domain(taken);
      ref_model[ch].quiet_until = taken + 32;
    end
  endtask

  // ROSC reset pulse of the given number of ROSC periods. In self-refresh
  // the level must return by the eighth ROSC edge after the release: the
  // domain takes its first transfer at the fifth edge, then the entry
  // synchronizer and the level register follow.
  task automatic trace_rosc_reset(int periods);
    rosc_rst_n = 0;
    repeat (periods) @(posedge rosc);
    #(rosc_ns * 0.3);
    rosc_rst_n = 1;
    repeat (8) @(posedge rosc);
    #(1.0);
    for (int ch = 0; ch < 2; ch++)
      if (ref_model[ch].mode == 2 && srf_active[ch] !== 1'b1)
        fail($sformatf("ch%0d srf_active not back eight ROSC edges after the ROSC reset in self-refresh", ch));
  endtask

  task automatic run_directive(directive_t d);
    case (d.name)
      "CKRST": begin
        for (int ch = 0; ch < 2; ch++)
          if (ref_model[ch].mode == 2 && srf_active[ch] !== 1'b1)
            fail($sformatf("stimulus: ch%0d in self-refresh without srf_active at the CK reset", ch));
        trace_ck_reset(d.argument);
      end
      "ROSCRST": begin
        for (int ch = 0; ch < 2; ch++)
          if (ref_model[ch].mode == 2 && srf_active[ch] !== 1'b1)
            fail($sformatf("stimulus: ch%0d in self-refresh without srf_active at the ROSC reset", ch));
        trace_rosc_reset(d.argument);
      end
      "CKSTOP": stop_ck(0, $realtime + d.argument * period_ns, period_ns);
      "NOWORD": ref_model[d.channel].fault_plan.push_back(F_MISSING);
    endcase
  endtask

  function automatic bit is_number(string text, int radix);
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (!((c >= "0" && c <= "9") || (radix == 16 && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F"))))) return 0;
    end
    return 1;
  endfunction

  function automatic void split_words(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else
        word = {word, string'(c)};
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  function automatic int operand_of(int op, int fixed, int a0, int a1);
    if (fixed >= 0) return fixed;
    case (op)
      OP_ACT1: return ((a0 & 'hf) << 6) | ((a1 >> 10) & 'h3f);
      OP_ACT2: return a0 & 'h3ff;
      OP_PRE, OP_REF: return (a0 & 'hf) << 6;
      OP_CAS: return a0 & 1;
      OP_RD16, OP_RD32, OP_WR16, OP_WR32: return ((a0 & 'hf) << 6) | (a1 & 'h3f);
      OP_MRW1: return (a1 & 'h80) | (a0 & 'h7f);
      OP_MRW2: return a0 & 'h7f;
      OP_MRR: return a0 & 'h7f;
      default: return a0 & 'h3ff;
    endcase
  endfunction

  task automatic run_trace(string path);
    int         file;
    string      line;
    directive_t directives [$];
    int    line_number = 0;
    int    last_cycle = 0;
    int    columns [2] = '{0, 0};
    int    dropped [2] = '{0, 0};
    int    rows_before [2] = '{rows_checked[0], rows_checked[1]};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open trace %s", path));
      return;
    end
    while (!$feof(file)) begin
      int    cycle;
      int    ch;
      int    die;
      int    a0;
      int    a1;
      int    count;
      int    op;
      int    fixed;
      string fields [$];
      int    hash;
      if ($fgets(line, file) == 0) break;
      line_number++;
      hash = -1;
      for (int i = 0; i < line.len(); i++) if (line[i] == "#") begin hash = i; break; end
      if (hash == 0) continue;
      if (hash > 0) line = line.substr(0, hash - 1);
      split_words(line, fields);
      if (fields.size() == 0) continue;
      count = fields.size();
      a0 = 0;
      a1 = 0;
      if (count < 4 || !is_number(fields[0], 10) || !is_number(fields[1], 10) || !is_number(fields[2], 10) ||
          !(is_directive(fields[3]) || command_code(fields[3], op, fixed)) || (count > 4 && !is_number(fields[4], 16)) ||
          (count > 5 && !is_number(fields[5], 16)) || count > 6 || count - 4 != arguments_of(fields[3])) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        continue;
      end
      cycle = fields[0].atoi();
      ch = fields[1].atoi();
      die = fields[2].atoi();
      if (count > 4) a0 = fields[4].atohex();
      if (count > 5) a1 = fields[5].atohex();
      if (ch > 1 || die > 2) begin
        fail($sformatf("%s line %0d names channel %0d die %0d", path, line_number, ch, die));
        continue;
      end
      if (fields[3] == "ILLEGAL") dropped[ch] += a0;
      else if (is_directive(fields[3])) directives.push_back('{cycle, ch, fields[3], a0});
      else begin
        put(ch, first_edge + cycle, die, op, operand_of(op, fixed, a0, a1));
        if (op >= OP_RD16 && op <= OP_WR32 && die < dies) columns[ch]++;
      end
      if (cycle > last_cycle) last_cycle = cycle;
    end
    $fclose(file);

    // Follow set switches so that the core dies keep their access time.
    // NOWORD acts before the edge of its write, the others after their edge.
    while (edge_n < first_edge + last_cycle + 8) begin
      @(sampled);
      for (int i = 0; i < directives.size(); i++)
        if (edge_n == first_edge + directives[i].cycle - (directives[i].name == "NOWORD" ? 1 : 0)) run_directive(directives[i]);
      for (int ch = 0; ch < 2; ch++) core[ch].nacc = NACC[ref_model[ch].fsp_op];
      if (ref_model[0].fsp_op == ref_model[1].fsp_op) next_period_ns = SET_CK_NS[ref_model[0].fsp_op];
      period_ns = next_period_ns;
    end
    wait_edges(120);
    wait_quiet();

    // Column commands taken and row-checked
    for (int ch = 0; ch < 2; ch++) begin
      int taken = ref_model[ch].taken_reads + ref_model[ch].taken_writes;
      if (taken != columns[ch] - dropped[ch])
        fail($sformatf("%s: ch%0d took %0d of %0d column commands, %0d marked illegal", path, ch, taken, columns[ch],
                       dropped[ch]));
      check_row_count(ch, rows_checked[ch] - rows_before[ch], path);
    end
  endtask

  task automatic test_cases();
    int    index;
    string line;
    int    traces = 0;
    index = $fopen("tests/cases/index.txt", "r");
    if (index == 0) begin
      fail("cannot open tests/cases/index.txt");
      return;
    end
    while (!$feof(index)) begin
      string name;
      if ($fgets(line, index) == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s", name) != 1) continue;
      models_ready = 0;
      period_ns = SET_CK_NS[0];
      next_period_ns = period_ns;
      power_up();
      wait_edge(first_edge - 3);
      build_models();
      for (int ch = 0; ch < 2; ch++) ref_model[ch].ignore_cmds = 1;
      wait_edge(first_edge - 1);
      for (int ch = 0; ch < 2; ch++) ref_model[ch].ignore_cmds = 0;
      $display("BENCH INFO trace %s", name);
      run_trace({"tests/cases/", name});
      for (int ch = 0; ch < 2; ch++) begin
        errors += core[ch].faults + phy[ch].faults + ref_model[ch].model_errors + ref_model[ch].check_whole_writes();
        core[ch].faults = 0;
        phy[ch].faults = 0;
        ref_model[ch].model_errors = 0;
      end
      traces++;
    end
    $fclose(index);
    if (traces == 0) fail("tests/cases/index.txt lists no trace");
  endtask

  // ---------------------------------------------------------------------------
  // random: constrained-random traffic on both channels
  // ---------------------------------------------------------------------------

  task automatic test_random();
    for (int ch = 0; ch < 2; ch++) begin
      gen_mode[ch] = 2;
      gen_wr_pct[ch] = 45;
      gen_bl32_pct[ch] = 30;
      gen_ap_pct[ch] = 10;
      gen_gap_pct[ch] = 30;
      gen_illegal_pct[ch] = 3;
      gen_mrr_pct[ch] = 3;
      gen_ref_pct[ch] = 4;
      gen_fault_pct[ch] = 5;
      gen_rotate[ch] = 12;
      gen_open_target[ch] = 6;
      gen_dies[ch] = dies;
      gen_multi_cs[ch] = 1;
      gen_next_burst[ch] = ref_model[ch].quiet_until + 4 + urand(4);
      ref_model[ch].mask_percent = 20;
    end
    wait_edges(12000);
  endtask

  task automatic run_test();
    start_run();
    if (test_name == "cases") models_ready = 0;
    case (test_name)
      "workload":    test_workload();
      "bank16":      test_bank16();
      "divider":     test_divider();
      "resets":      test_resets();
      "selfrefresh": test_selfrefresh();
      "bursts":      test_bursts();
      "latency":     test_latency();
      "protocol":    test_protocol();
      "cases":       test_cases();
      "random":      test_random();
      default:       fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    rosc_ns = ROSC_NS;
    next_period_ns = period_ns;
    rng = 64'h0d5e11 + seed;
    edge_n = 0;
    errors = 0;
    dies = 0;
    models_ready = 0;
    host_check = 1;
    current_set = 0;
    for (int ch = 0; ch < 2; ch++) begin
      ca[ch] = 0;
      cs[ch] = 0;
      wr_valid[ch] = 0;
      wr_data[ch] = '0;
      wr_mask[ch] = '0;
      wr_parity[ch] = '0;
      arr_rvalid[ch] = 0;
      arr_rdata[ch] = '0;
    end
    fork
      ck_loop();
    join_none
    run_test();
    finish_run();
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("BENCH ERROR watchdog: run %s reached 400 us at edge %0d", test_name, edge_n);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
