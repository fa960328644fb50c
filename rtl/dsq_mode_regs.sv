// ============================================================================
// dsq_mode_regs.sv
// Mode registers, frequency sets and status flags
// ============================================================================

module dsq_mode_regs (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       mrw_take,
  input  logic [6:0] mr_address,
  input  logic [7:0] mr_data,
  output logic [7:0] mr_read_value,
  output logic       mrw_rejected,
  output logic       fsp_switch,

  input  logic [6:0] status_events,

  output logic [7:0] rl,
  output logic [7:0] wl,
  output logic [1:0] bank_mode,
  output logic [7:0] trcd,
  output logic [7:0] trp,
  output logic [7:0] trfcpb,
  output logic [7:0] trfcab,
  output logic [7:0] trdap,
  output logic [7:0] twrap,
  output logic [7:0] tccdl,
  output logic [7:0] srfint
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int FIELDS = 10;

  localparam logic [6:0] MA_FSP    = 7'h10;
  localparam logic [6:0] MA_SRFINT = 7'h11;
  localparam logic [6:0] MA_STATUS = 7'h12;

  // Reset values by set, field 0 (MA 0x01) in the lowest byte
  localparam logic [8*FIELDS-1:0] RESET_SET0 =
    {8'd4, 8'd48, 8'd24, 8'd240, 8'd120, 8'd18, 8'd18, 8'd0, 8'd12, 8'd33};
  localparam logic [8*FIELDS-1:0] RESET_SET1 =
    {8'd4, 8'd36, 8'd18, 8'd180, 8'd90,  8'd14, 8'd14, 8'd0, 8'd10, 8'd29};
  localparam logic [8*FIELDS-1:0] RESET_SET2 =
    {8'd4, 8'd20, 8'd10, 8'd90,  8'd45,  8'd8,  8'd8,  8'd2, 8'd6,  8'd25};

  logic [1:0] fsp_write;
  logic [1:0] fsp_operate;
  logic [7:0] srfint_q;
  logic [6:0] status;
  logic       field_address;

  assign field_address = (mr_address >= 7'h01) & (mr_address <= 7'h0A);

  // ==========================================================================
  // Per-set registers
  // ==========================================================================

  logic [7:0] set_value [3][FIELDS];

  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      localparam logic [8*FIELDS-1:0] RESET_SET = (s == 0) ? RESET_SET0 :
                                                  (s == 1) ? RESET_SET1 : RESET_SET2;

      logic       write;
      logic       gated_clk;
      logic [7:0] value;

      assign write = mrw_take & (fsp_write == 2'(s)) & (mr_address == 7'(f + 1));

      dsq_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          value <= RESET_SET[8*f +: 8];
        end else begin
          value <= mr_data;
        end
      end

      assign set_value[s][f] = value;
    end
  end

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  logic fsp_write_enable;
  logic srfint_write_enable;
  logic status_clear;

  assign fsp_write_enable    = mrw_take & (mr_address == MA_FSP);
  assign srfint_write_enable = mrw_take & (mr_address == MA_SRFINT);
  assign status_clear        = mrw_take & (mr_address == MA_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      fsp_write   <= 2'd0;
      fsp_operate <= 2'd0;
    end else if (fsp_write_enable) begin
      fsp_write   <= mr_data[1:0];
      fsp_operate <= mr_data[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      srfint_q <= 8'd63;
    end else if (srfint_write_enable) begin
      srfint_q <= mr_data;
    end
  end

  // An event in the clearing edge is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~{7{status_clear}}) | status_events;
    end
  end

  assign srfint       = srfint_q;
  assign mrw_rejected = (mr_address == MA_FSP) & ((mr_data[1:0] == 2'd3) | (mr_data[3:2] == 2'd3));
  assign fsp_switch   = (mr_address == MA_FSP) & (mr_data[3:2] != fsp_operate);

  // ==========================================================================
  // MRR read
  // ==========================================================================

  logic [7:0] field_value;

  always_comb begin
    field_value = '0;
    for (int f = 0; f < FIELDS; f++) begin
      if (mr_address == 7'(f + 1)) begin
        field_value = set_value[fsp_write][f];
      end
    end
  end

  always_comb begin
    mr_read_value = '0;
    if (field_address) begin
      mr_read_value = field_value;
    end else if (mr_address == MA_FSP) begin
      mr_read_value = {4'd0, fsp_operate, fsp_write};
    end else if (mr_address == MA_SRFINT) begin
      mr_read_value = srfint_q;
    end else if (mr_address == MA_STATUS) begin
      mr_read_value = {1'b0, status};
    end
  end

  // ==========================================================================
  // Operating set
  // ==========================================================================

  // A registered copy of the operating set keeps the FSP.OP multiplexer out
  // of the one-CK bank update. It is loaded in the same edge as the MRW, so
  // the next command already sees the new values. The MRW legality reaches
  // only the clock gate, and the data side decodes the address alone.

  // RL and WL use their low six bits
  function automatic logic [7:0] clamp(input int field, input logic [7:0] value);
    logic [7:0] low;
    low = value & 8'h3F;
    if (field == 0) begin
      return (low < 8'd8) ? 8'd8 : low;
    end else if (field == 1) begin
      return (low < 8'd2) ? 8'd2 : low;
    end
    return value;
  endfunction

  logic       operate_write;
  logic       operate_clk;
  logic       fsp_address;
  logic [1:0] operate_next;
  logic [7:0] operate_value [FIELDS];

  assign fsp_address   = mr_address == MA_FSP;
  assign operate_next  = fsp_address ? mr_data[3:2] : fsp_operate;
  assign operate_write = fsp_write_enable | (mrw_take & field_address & (fsp_write == fsp_operate));

  dsq_clock_gate u_operate_gate (
    .clk         (clk),
    .enable      (operate_write | rst),
    .test_enable (scan_en),
    .gated_clk   (operate_clk)
  );

  for (genvar f = 0; f < FIELDS; f++) begin : g_operate
    localparam int WIDTH = (f == 2) ? 2 : 8;

    logic [WIDTH-1:0] value;
    logic [7:0]       load;

    always_comb begin
      load = set_value[operate_next][f];
      if (mr_address == 7'(f + 1)) begin
        load = mr_data;
      end
      load = clamp(f, load);
    end

    always_ff @(posedge operate_clk) begin
      if (rst) begin
        value <= RESET_SET0[8*f +: WIDTH];
      end else if (fsp_address || (mr_address == 7'(f + 1))) begin
        value <= load[WIDTH-1:0];
      end
    end

    assign operate_value[f] = 8'(value);
  end

  assign rl        = operate_value[0];
  assign wl        = operate_value[1];
  assign bank_mode = operate_value[2][1:0];
  assign trcd      = operate_value[3];
  assign trp       = operate_value[4];
  assign trfcpb    = operate_value[5];
  assign trfcab    = operate_value[6];
  assign trdap     = operate_value[7];
  assign twrap     = operate_value[8];
  assign tccdl     = operate_value[9];

endmodule
