module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;

  // assertion is synchronized as well as release, so that no output of the
  // domain changes between clock edges
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_n;
    sync_stage2 <= sync_stage1;
  end

  assign reset = ~sync_stage2;

endmodule
