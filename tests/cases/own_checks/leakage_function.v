// A reduced netlist for the self-test of scripts/leakage.py: the case before
// with the buffer given another size, which is not a threshold exchange.
module leakage_case (clk, a, se, si, y);
  input clk;
  input a;
  input se;
  input si;
  output y;
  wire n1;
  BUFx4_ASAP7_75t_R _001_ (.A(a),
    .Y(n1));
  SDFHx1_ASAP7_75t_L \u_unit.stored[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .SE(se),
    .SI(si),
    .QN(y));
endmodule
