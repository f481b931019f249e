module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic selected_clk
);

  logic functional_select;

  // the kit has no multiplexer cell, so the select is built from an inverter and
  // an and-or cell placed by name, which keeps synthesis from restructuring the
  // clock path and gives the constraints fixed pins to find
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (functional_clk),
    .B2 (functional_select),
    .Y  (selected_clk)
  );

endmodule
