// =============================================================================
// dsq_phy.sv    PHY model: write words out, read words checked
// =============================================================================

`ifndef DSQ_PHY_SV
`define DSQ_PHY_SV

package dsq_phy_pkg;
  import dsq_ecc::*;
  import dsq_ref_pkg::*;

  class dsq_phy;
    int        channel;
    pin_word_t stray [int];
    int        faults;
    int        words_read;
    int        words_written;

    function new(int channel_index);
      channel = channel_index;
    endfunction

    // Word for DCLK edge d, from the host's plan or a stray test word
    function bit next_word(dsq_ref_model model, int d, output pin_word_t word);
      if (model.pin.exists(d)) begin
        word = model.pin[d];
        model.pin.delete(d);
        words_written++;
        return 1;
      end
      if (stray.exists(d)) begin
        word = stray[d];
        stray.delete(d);
        return 1;
      end
      word = '{'0, '0, '0};
      return 0;
    endfunction

    function void report(int d, string text);
      if (faults < 40) $display("BENCH ERROR ch%0d read port at DCLK edge %0d: %s", channel, d, text);
      faults++;
    endfunction

    // Read port at DCLK edge d against the expected word
    function void check_read(int d, bit valid, bit phase, bit [255:0] data, bit [17:0] parity,
                             bit expect_word, bit optional, bit expect_phase,
                             bit [255:0] expect_data, bit [255:0] care);
      if (valid && parity != encode_word(data))
        report(d, $sformatf("check bits %05h do not match the word (expected %05h)", parity, encode_word(data)));
      if (!expect_word || (optional && !valid)) begin
        if (!expect_word && (valid || phase || data != '0 || parity != '0))
          report(d, $sformatf("idle port drives valid %0b phase %0b data %064h", valid, phase, data));
        return;
      end
      words_read++;
      if (!valid) begin
        report(d, "expected read word missing");
        return;
      end
      if (phase != expect_phase) report(d, $sformatf("rd_phase %0b, expected %0b", phase, expect_phase));
      if (((data ^ expect_data) & care) != '0)
        report(d, $sformatf("data %064h, expected %064h", data, expect_data));
    endfunction

  endclass

endpackage

`endif
