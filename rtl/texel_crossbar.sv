module texel_crossbar (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          core_reset,
  input  logic          xbar_stall,
  input  logic          read_valid,
  input  logic [1023:0] read_data,
  input  logic [79:0]   read_select,
  input  logic [63:0]   read_weight,
  input  logic [3:0]    read_lanes,
  input  logic          read_last,
  input  logic [15:0]   read_texels,
  input  logic          read_end,
  output logic          select_valid,
  output logic [511:0]  select_data,
  output logic [63:0]   select_weight,
  output logic [3:0]    select_lanes,
  output logic          select_last,
  output logic          crossbar_busy
);

  logic          gather_load;
  logic          merge;
  logic          finish;
  logic          gather_valid;
  logic [1023:0] gather_data;
  logic [79:0]   gather_select;
  logic [63:0]   gather_weight;
  logic [3:0]    gather_lanes;
  logic          gather_last;
  logic [15:0]   gather_texels;
  logic          gather_end;
  logic          sideband_clk;
  logic          weight_clk;
  logic [31:0]   gather_texel [32];

  assign gather_load = ~xbar_stall & read_valid;
  assign merge       = ~xbar_stall & gather_valid;
  assign finish      = merge & gather_end;

  // stage valid bits
  // a beat can arrive as several reads, each with its own texels, and is
  // complete in the select stage once its end read has been merged
  always_ff @(posedge clk) begin
    if (core_reset) begin
      gather_valid <= 1'b0;
      select_valid <= 1'b0;
    end else if (~xbar_stall) begin
      gather_valid <= read_valid;
      select_valid <= gather_valid & gather_end;
    end
  end

  assign crossbar_busy = gather_valid | select_valid;

  // gather stage
  // the bank data is only registered here, because its run from the west banks
  // takes most of the cycle
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         bank_clk;
    logic [127:0] bank_data;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (gather_load),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data <= read_data[128*bank +: 128];
    end

    assign gather_data[128*bank +: 128] = bank_data;
  end

  clock_gate u_sideband_gate (
    .clk       (clk),
    .enable    (gather_load),
    .scan_en   (scan_en),
    .gated_clk (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    gather_select <= read_select;
    gather_weight <= read_weight;
    gather_lanes  <= read_lanes;
    gather_last   <= read_last;
    gather_texels <= read_texels;
    gather_end    <= read_end;
  end

  for (genvar texel = 0; texel < 32; texel++) begin : g_bank_texel
    assign gather_texel[texel] = gather_data[32*texel +: 32];
  end

  // select stage
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar texel = 0; texel < 4; texel++) begin : g_texel
      logic        texel_clk;
      logic [4:0]  source;
      logic [31:0] source_onehot;
      logic [31:0] picked;
      logic [31:0] texel_data;

      // an empty lane selects nothing and so loads zero
      assign source        = gather_select[5*(4*lane+texel) +: 5];
      assign source_onehot = gather_lanes[lane] ? (32'd1 << source) : 32'd0;

      always_comb begin
        picked = '0;
        for (int k = 0; k < 32; k++) begin
          picked = picked | (gather_texel[k] & {32{source_onehot[k]}});
        end
      end

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (merge & (gather_texels[4*lane+texel] | ~gather_lanes[lane])),
        .scan_en   (scan_en),
        .gated_clk (texel_clk)
      );

      always_ff @(posedge texel_clk) begin
        texel_data <= picked;
      end

      assign select_data[32*(4*lane+texel) +: 32] = texel_data;
    end
  end

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      select_weight[16*lane +: 16] <= gather_weight[16*lane +: 16] & {16{gather_lanes[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      select_lanes <= gather_lanes;
      select_last  <= gather_last;
    end
  end

endmodule
