// ==============================================================================
// clock_gate_models.v    ASAP7 clock gates for gate-level simulation
// ==============================================================================

// Liberty describes these cells by a state table, which Yosys does not turn
// into a model, so they are written here once for every drive strength.
`define DSQ_CLOCK_GATE(name)                  \
  module name (CLK, ENA, SE, GCLK);           \
    input  CLK;                               \
    input  ENA;                               \
    input  SE;                                \
    output GCLK;                              \
    reg    enable;                            \
    always @(CLK or ENA or SE)                \
      if (!CLK) enable <= ENA | SE;           \
    assign GCLK = CLK & enable;               \
  endmodule

`DSQ_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`DSQ_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`DSQ_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`undef DSQ_CLOCK_GATE
