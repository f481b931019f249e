module event_counter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [2:0]  increment,
  output logic [31:0] count,
  output logic        carry_busy
);

  // the count is kept in bytes with a registered carry between them, so no
  // add runs longer than a byte; the value is whole again once carry_busy
  // has fallen, at most three cycles after a low byte wraps
  logic [8:0] low_sum;
  logic [2:0] carry;

  assign low_sum = {1'b0, count[7:0]} + 9'(increment);
  assign carry_busy = |carry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
      carry <= 3'd0;
    end else begin
      count[7:0] <= low_sum[7:0];
      carry[0] <= low_sum[8];
      for (int b = 1; b < 4; b++) begin
        count[8 * b +: 8] <= count[8 * b +: 8] + 8'(carry[b - 1]);
      end
      carry[1] <= carry[0] & (count[15:8] == 8'hFF);
      carry[2] <= carry[1] & (count[23:16] == 8'hFF);
    end
  end

endmodule
