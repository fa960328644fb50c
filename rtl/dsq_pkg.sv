// ============================================================================
// dsq_pkg.sv
// Shared command codes and link-ECC functions
// ============================================================================

package dsq_pkg;

  // ==========================================================================
  // Decoded commands
  // ==========================================================================

  localparam logic [3:0] CMD_NONE  = 4'd0;
  localparam logic [3:0] CMD_ACT   = 4'd1;
  localparam logic [3:0] CMD_PRE   = 4'd2;
  localparam logic [3:0] CMD_PREAB = 4'd3;
  localparam logic [3:0] CMD_REFPB = 4'd4;
  localparam logic [3:0] CMD_REFAB = 4'd5;
  localparam logic [3:0] CMD_RD16  = 4'd6;
  localparam logic [3:0] CMD_RD32  = 4'd7;
  localparam logic [3:0] CMD_WR16  = 4'd8;
  localparam logic [3:0] CMD_WR32  = 4'd9;
  localparam logic [3:0] CMD_MRW   = 4'd10;
  localparam logic [3:0] CMD_MRR   = 4'd11;
  localparam logic [3:0] CMD_SRE   = 4'd12;
  localparam logic [3:0] CMD_SRX   = 4'd13;
  localparam logic [3:0] CMD_PDE   = 4'd14;
  localparam logic [3:0] CMD_PDX   = 4'd15;

  // ==========================================================================
  // Array slot opcodes
  // ==========================================================================

  localparam logic [2:0] SLOT_ACT   = 3'd0;
  localparam logic [2:0] SLOT_PRE   = 3'd1;
  localparam logic [2:0] SLOT_PREAB = 3'd2;
  localparam logic [2:0] SLOT_REFPB = 3'd3;
  localparam logic [2:0] SLOT_REFAB = 3'd4;
  localparam logic [2:0] SLOT_RD16  = 3'd5;
  localparam logic [2:0] SLOT_RD32  = 3'd6;

  // ==========================================================================
  // Link ECC, (137,128) SEC-DED per byte lane
  // ==========================================================================

  // Data bits fill the codeword positions from 3 up, powers of two skipped
  function automatic logic [7:0] ecc_next_position(input logic [7:0] position);
    logic [7:0] next;
    next = position + 8'd1;
    if ((next & (next - 8'd1)) == 8'd0) begin
      next = next + 8'd1;
    end
    return next;
  endfunction

  function automatic logic [7:0] ecc_hamming(input logic [127:0] data);
    logic [7:0] check;
    logic [7:0] position;
    check    = '0;
    position = 8'd2;
    for (int j = 0; j < 128; j++) begin
      position = ecc_next_position(position);
      for (int i = 0; i < 8; i++) begin
        if (position[i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    return check;
  endfunction

  // Inverts the data bit at the syndrome's position
  function automatic logic [127:0] ecc_correct(input logic [127:0] data,
                                               input logic [7:0]   syndrome);
    logic [127:0] corrected;
    logic [7:0]   position;
    position = 8'd2;
    for (int j = 0; j < 128; j++) begin
      position     = ecc_next_position(position);
      corrected[j] = data[j] ^ (syndrome == position);
    end
    return corrected;
  endfunction

  function automatic logic [8:0] ecc_encode(input logic [127:0] data);
    logic [7:0] check;
    check = ecc_hamming(data);
    return {(^data) ^ (^check), check};
  endfunction

endpackage
