module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
