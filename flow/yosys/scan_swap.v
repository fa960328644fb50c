// ==============================================================================
// scan_swap.v    plain flops to their ASAP7 scan twins
// ==============================================================================

// The scan enable and scan input are left open here and joined in the
// floorplan and placement stages.
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .QN(QN));
endmodule
