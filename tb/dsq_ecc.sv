// =============================================================================
// dsq_ecc.sv    Link-ECC (137,128) encode and decode for the bench
// =============================================================================

`ifndef DSQ_ECC_SV
`define DSQ_ECC_SV

package dsq_ecc;

  bit [127:0] check_mask [8];
  int         data_index [256];
  bit         tables_ready = 0;

  // Position tables
  function automatic void build_tables();
    int next_bit;
    if (tables_ready) return;
    for (int i = 0; i < 8; i++) check_mask[i] = '0;
    for (int p = 0; p < 256; p++) data_index[p] = -1;
    next_bit = 0;
    for (int p = 1; p <= 136; p++) begin
      if ((p & (p - 1)) != 0) begin
        data_index[p] = next_bit;
        for (int i = 0; i < 8; i++)
          if (p[i]) check_mask[i][next_bit] = 1'b1;
        next_bit++;
      end
    end
    tables_ready = 1;
  endfunction

  function automatic bit [8:0] encode_lane(bit [127:0] data);
    bit [8:0] check;
    build_tables();
    for (int i = 0; i < 8; i++) check[i] = ^(data & check_mask[i]);
    check[8] = (^data) ^ (^check[7:0]);
    return check;
  endfunction

  function automatic bit [17:0] encode_word(bit [255:0] word);
    return {encode_lane(word[255:128]), encode_lane(word[127:0])};
  endfunction

  // Receive side: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode_lane(input bit [127:0] data, input bit [8:0] check,
                                     output bit [127:0] corrected);
    bit [8:0] expected;
    bit [7:0] syndrome;
    bit       overall;
    expected  = encode_lane(data);
    syndrome  = check[7:0] ^ expected[7:0];
    overall   = (^data) ^ (^check);
    corrected = data;
    if (!overall && syndrome == 0) return 0;
    if (overall) begin
      if (data_index[syndrome] >= 0) corrected[data_index[syndrome]] = ~data[data_index[syndrome]];
      return 1;
    end
    return 2;
  endfunction

  // Codeword position of a data bit, for error injection
  function automatic int position_of(int data_bit);
    build_tables();
    for (int p = 1; p <= 136; p++)
      if (data_index[p] == data_bit) return p;
    return -1;
  endfunction

endpackage

`endif
