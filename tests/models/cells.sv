// behavioural models of the kit cells that the RTL instantiates, for the
// project's own Verilator runs of the testbench
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
