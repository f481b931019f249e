module feedthrough_case (clk, req_valid, tex_ready, req_ready, tex_valid);
  input clk;
  input req_valid;
  input tex_ready;
  output req_ready;
  output tex_valid;

  wire held_n;
  wire held;

  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(clk), .D(req_valid), .QN(held_n));
  INVx1_ASAP7_75t_R held_inv (.A(held_n), .Y(held));
  BUFx2_ASAP7_75t_R valid_buf (.A(held), .Y(tex_valid));

  // the ready is passed through a gate instead of a register
  NAND2xp5_ASAP7_75t_R ready_gate (.A(tex_ready), .B(held_n), .Y(req_ready));
endmodule
