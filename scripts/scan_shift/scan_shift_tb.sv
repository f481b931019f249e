`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  parameter int CYCLES = 64;

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              reg_rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  int                samples;

  // the instance is written per netlist, with every other input tied low
  `include "scan_shift_dut.svh"

  // 100 MHz shift clock, register-port clock at 200 MHz
  always #5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // shift
  // sample n is taken after n rising edges, and scan_in changes right after
  // each sample, half a period away from the capturing edge
  initial begin
    $readmemb("patterns.mem", pattern);
    samples = $fopen("samples.txt", "w");
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    $fdisplay(samples, "%b", scan_out);
    $fclose(samples);
    $finish;
  end

endmodule
