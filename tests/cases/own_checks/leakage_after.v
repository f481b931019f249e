// A reduced netlist for the self-test of scripts/leakage.py: the case before
// with both cells exchanged to RVT, 95% less leakage at SS.
module leakage_case (clk, a, se, si, y);
  input clk;
  input a;
  input se;
  input si;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R _001_ (.A(a),
    .Y(n1));
  SDFHx1_ASAP7_75t_R \u_unit.stored[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .SE(se),
    .SI(si),
    .QN(y));
endmodule
