module probe_walk (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  core_quiesce,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [127:0]          req_data,

  output logic                  walk_valid,
  output logic [3:0]            walk_active,
  output logic [3:0][28:0]      walk_line,
  output logic [3:0][63:0]      walk_record,
  input  logic                  walk_take,

  input  logic                  lookup_busy,
  input  logic                  queue_busy,
  input  logic                  read_busy,
  output logic                  status_busy,
  output logic                  event_sample,
  output logic                  event_stall
);

  // request buffer
  logic         request_accept;
  logic         request_take;
  logic         request_valid;
  logic [1:0]   request_count;
  logic [1:0]   request_count_next;
  logic         request_head;
  logic         request_tail;
  logic [127:0] request_first;
  logic [127:0] request_second;
  logic         first_clk;
  logic         second_clk;
  logic [127:0] request;

  // sample setup
  logic        setup_valid;
  logic        setup_take;
  logic [20:0] setup_center_u;
  logic [20:0] setup_center_v;
  logic [15:0] setup_span_u;
  logic [15:0] setup_span_v;
  logic [11:0] setup_step_u;
  logic [11:0] setup_step_v;
  logic [13:0] setup_triple_u;
  logic [13:0] setup_triple_v;
  logic [3:0]  setup_count;
  logic [57:0] setup_texture;
  logic        setup_clk;

  // group generator
  logic        group_valid;
  logic [22:1] group_u [4];
  logic [22:1] group_v [4];
  logic [11:0] group_step_u;
  logic [11:0] group_step_v;
  logic [3:0]  group_remaining;
  logic [57:0] group_texture;
  logic        group_last;
  logic [3:1]  group_lanes;
  logic        group_load;
  logic        group_step;
  logic        group_reload;
  logic        group_clk;

  // coordinates
  logic        coord_valid;
  logic [3:1]  coord_lanes;
  logic        coord_last;
  logic [11:0] coord_xa [4];
  logic [11:0] coord_xb [4];
  logic [11:0] coord_ya [4];
  logic [11:0] coord_yb [4];
  logic [7:0]  coord_fx [4];
  logic [7:0]  coord_fy [4];
  logic [32:0] coord_texture;
  logic        coord_clk;

  // tiles
  logic        tile_valid;
  logic [3:1]  tile_lanes;
  logic        tile_last;
  logic [11:0] tile_x [8];
  logic [11:0] tile_y [8];
  logic [7:0]  tile_fx [4];
  logic [7:0]  tile_fy [4];
  logic [27:0] tile_x_equal;
  logic [27:0] tile_y_equal;
  logic [11:0] tile_product_low [8];
  logic [11:0] tile_product_high [8];
  logic [15:0] tile_product [8];
  logic [24:0] tile_base;
  logic [15:0] tile_pending;
  logic        tile_clk;

  // pass select
  logic        front_move;
  logic        pass_load;
  logic        pass_final;
  logic [15:0] pass_texels;
  logic [15:0] pending_next;
  logic [15:0] bank_first [4];
  logic [15:0] bank_served [4];
  logic [3:0]  bank_active;
  logic [15:0] bank_product [4];
  logic [7:0]  bank_column [4];
  logic [3:0]  bank_morton [4];
  logic [3:0]  bank_quads [4];
  logic [2:0]  bank_uses [4];

  // pass register
  logic        out_valid;
  logic [3:0]  out_active;
  logic [15:0] out_product [4];
  logic [7:0]  out_column [4];
  logic [3:0]  out_morton [4];
  logic [24:0] out_base;
  logic        out_final;
  logic        out_last;
  logic [2:0]  out_uses [4];
  logic [3:0]  out_quads [4];
  logic [32:1] out_probe [4];
  logic [3:1]  out_lanes;
  logic        out_clk;

  // request buffer
  // two entries let a request in every cycle while req_ready stays a register
  assign request_accept = req_valid & req_ready;
  assign request_valid = request_count != 2'd0;
  assign request_take = request_valid & (~setup_valid | setup_take);
  assign request_count_next = request_count + 2'(request_accept) - 2'(request_take);
  assign request_tail = request_head ^ request_count[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_count <= 2'd0;
      request_head <= 1'b0;
      req_ready <= 1'b0;
      event_sample <= 1'b0;
    end else begin
      request_count <= request_count_next;
      request_head <= request_head ^ request_take;
      req_ready <= ~core_quiesce & (request_count_next != 2'd2);
      event_sample <= request_accept;
    end
  end

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (request_accept & ~request_tail),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (request_accept & request_tail),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    request_first <= req_data;
  end

  always_ff @(posedge second_clk) begin
    request_second <= req_data;
  end

  assign request = request_head ? request_second : request_first;

  // sample setup
  logic signed [15:0] step_u;
  logic signed [15:0] step_v;
  logic signed [15:0] count;

  assign step_u = 16'($signed(request[111:100]));
  assign step_v = 16'($signed(request[123:112]));
  assign count = {12'd0, request[127:124]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_valid <= 1'b0;
    end else if (request_take) begin
      setup_valid <= 1'b1;
    end else if (setup_take) begin
      setup_valid <= 1'b0;
    end
  end

  clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (request_take),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_center_u <= request[78:58];
    setup_center_v <= request[99:79];
    setup_span_u <= count * step_u;
    setup_span_v <= count * step_v;
    setup_step_u <= request[111:100];
    setup_step_v <= request[123:112];
    setup_triple_u <= 14'(step_u + (step_u <<< 1));
    setup_triple_v <= 14'(step_v + (step_v <<< 1));
    setup_count <= request[127:124];
    setup_texture <= request[57:0];
  end

  // group generator
  assign group_lanes[1] = group_remaining >= 4'd1;
  assign group_lanes[2] = group_remaining >= 4'd2;
  assign group_lanes[3] = group_remaining >= 4'd3;
  assign group_last = group_remaining < 4'd4;
  assign group_step = group_valid & front_move;
  assign group_load = setup_valid & (~group_valid | (group_step & group_last));
  assign setup_take = group_load;

  // the generator clock runs only on a load or a step, so the choice between
  // the two can be made without waiting for the pass select
  assign group_reload = setup_valid & (~group_valid | group_last);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_valid <= 1'b0;
    end else if (group_load) begin
      group_valid <= 1'b1;
    end else if (group_step & group_last) begin
      group_valid <= 1'b0;
    end
  end

  clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_load | group_step),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  // lane offsets of 0, 2, 4 and 6 steps
  logic signed [22:0] offset_u [4];
  logic signed [22:0] offset_v [4];
  logic signed [22:0] start_u [4];
  logic signed [22:0] start_v [4];

  always_comb begin
    offset_u[0] = 23'sd0;
    offset_v[0] = 23'sd0;
    offset_u[1] = 23'($signed(setup_step_u)) <<< 1;
    offset_v[1] = 23'($signed(setup_step_v)) <<< 1;
    offset_u[2] = 23'($signed(setup_step_u)) <<< 2;
    offset_v[2] = 23'($signed(setup_step_v)) <<< 2;
    offset_u[3] = 23'($signed(setup_triple_u)) <<< 1;
    offset_v[3] = 23'($signed(setup_triple_v)) <<< 1;
    for (int lane = 0; lane < 4; lane++) begin
      start_u[lane] = 23'($signed({setup_center_u, 1'b0})) - 23'($signed(setup_span_u)) + offset_u[lane];
      start_v[lane] = 23'($signed({setup_center_v, 1'b0})) - 23'($signed(setup_span_v)) + offset_v[lane];
    end
  end

  // bit 0 of a coordinate is never read, and the lane offsets and the stride
  // are even, so it carries nothing into the bits above and is not stored
  always_ff @(posedge group_clk) begin
    if (group_reload) begin
      for (int lane = 0; lane < 4; lane++) begin
        group_u[lane] <= start_u[lane][22:1];
        group_v[lane] <= start_v[lane][22:1];
      end
      group_step_u <= setup_step_u;
      group_step_v <= setup_step_v;
      group_remaining <= setup_count;
      group_texture <= setup_texture;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        group_u[lane] <= group_u[lane] + (22'($signed(group_step_u)) <<< 2);
        group_v[lane] <= group_v[lane] + (22'($signed(group_step_v)) <<< 2);
      end
      group_remaining <= group_remaining - 4'd4;
    end
  end

  // clamp or wrap
  function automatic logic [11:0] map_coord(input logic [13:0] coord, input logic [11:0] limit, input logic wrap);
    if (wrap) begin
      map_coord = coord[11:0] & limit;
    end else if (coord[13]) begin
      map_coord = 12'd0;
    end else if (coord[12:0] > {1'b0, limit}) begin
      map_coord = limit;
    end else begin
      map_coord = coord[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coord_valid <= 1'b0;
    end else if (front_move) begin
      coord_valid <= group_valid;
    end
  end

  clock_gate u_coord_gate (
    .clk       (clk),
    .enable    (group_step),
    .scan_en   (scan_en),
    .gated_clk (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [13:0] x0;
      logic [13:0] y0;
      x0 = group_u[lane][22:9];
      y0 = group_v[lane][22:9];
      coord_xa[lane] <= map_coord(x0, group_texture[44:33], group_texture[57]);
      coord_xb[lane] <= map_coord(x0 + 14'd1, group_texture[44:33], group_texture[57]);
      coord_ya[lane] <= map_coord(y0, group_texture[56:45], group_texture[57]);
      coord_yb[lane] <= map_coord(y0 + 14'd1, group_texture[56:45], group_texture[57]);
      coord_fx[lane] <= group_u[lane][8:1];
      coord_fy[lane] <= group_v[lane][8:1];
    end
    coord_lanes <= group_lanes;
    coord_last <= group_last;
    coord_texture <= group_texture[32:0];
  end

  // tile compare and block row products
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_valid <= 1'b0;
    end else if (front_move) begin
      tile_valid <= coord_valid;
    end
  end

  clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (front_move & coord_valid),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  logic [11:0] coord_x [8];
  logic [11:0] coord_y [8];

  // a tile compare is stored once for each pair of coordinates
  function automatic int pair_index(input int first, input int second);
    pair_index = first * 7 - first * (first - 1) / 2 + second - first - 1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      coord_x[2 * lane] = coord_xa[lane];
      coord_x[2 * lane + 1] = coord_xb[lane];
      coord_y[2 * lane] = coord_ya[lane];
      coord_y[2 * lane + 1] = coord_yb[lane];
    end
  end

  always_ff @(posedge tile_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        tile_x_equal[pair_index(i, j)] <= coord_x[i][11:2] == coord_x[j][11:2];
        tile_y_equal[pair_index(i, j)] <= coord_y[i][11:2] == coord_y[j][11:2];
      end
      tile_product_low[i] <= coord_y[i][7:4] * coord_texture[32:25];
      tile_product_high[i] <= coord_y[i][11:8] * coord_texture[32:25];
    end
    for (int i = 0; i < 8; i++) begin
      tile_x[i] <= coord_x[i];
      tile_y[i] <= coord_y[i];
    end
    for (int lane = 0; lane < 4; lane++) begin
      tile_fx[lane] <= coord_fx[lane];
      tile_fy[lane] <= coord_fy[lane];
    end
    tile_lanes <= coord_lanes;
    tile_last <= coord_last;
    tile_base <= coord_texture[24:0];
  end

  // the block row product is taken in two halves in the tile stage and
  // summed here, beside the pass select
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tile_product[i] = 16'(tile_product_low[i]) + {tile_product_high[i], 4'd0};
    end
  end

  // pass select: per tag bank the first pending texel names the line, and every
  // pending texel in that line goes along
  assign pass_load = ~out_valid | walk_take;
  assign pass_final = pending_next == 16'd0;
  assign front_move = ~tile_valid | (pass_load & pass_final);

  logic [7:0] same_x [8];
  logic [7:0] same_y [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == j) begin
          same_x[i][j] = 1'b1;
          same_y[i][j] = 1'b1;
        end else if (i < j) begin
          same_x[i][j] = tile_x_equal[pair_index(i, j)];
          same_y[i][j] = tile_y_equal[pair_index(i, j)];
        end else begin
          same_x[i][j] = tile_x_equal[pair_index(j, i)];
          same_y[i][j] = tile_y_equal[pair_index(j, i)];
        end
      end
    end
  end

  always_comb begin
    logic [15:0] same_line [16];
    logic [1:0]  texel_bank [16];

    for (int s = 0; s < 16; s++) begin
      texel_bank[s] = {tile_y[2 * (s / 4) + (s % 4) / 2][2], tile_x[2 * (s / 4) + s % 2][2]};
      for (int r = 0; r < 16; r++) begin
        same_line[s][r] = same_x[2 * (s / 4) + s % 2][2 * (r / 4) + r % 2] & same_y[2 * (s / 4) + (s % 4) / 2][2 * (r / 4) + (r % 4) / 2];
      end
    end

    pass_texels = 16'd0;
    for (int b = 0; b < 4; b++) begin
      logic [15:0] candidates;
      logic        found;

      for (int s = 0; s < 16; s++) begin
        candidates[s] = tile_pending[s] & (texel_bank[s] == 2'(b));
      end
      found = 1'b0;
      bank_first[b] = 16'd0;
      for (int s = 0; s < 16; s++) begin
        if (candidates[s] & ~found) begin
          bank_first[b][s] = 1'b1;
          found = 1'b1;
        end
      end
      bank_active[b] = found;
      bank_served[b] = 16'd0;
      for (int s = 0; s < 16; s++) begin
        if (bank_first[b][s]) begin
          bank_served[b] = bank_served[b] | (candidates & same_line[s]);
        end
      end
      pass_texels = pass_texels | bank_served[b];
    end
    pending_next = tile_pending & ~pass_texels;
  end

  // line of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_product[b] = 16'd0;
      bank_column[b] = 8'd0;
      bank_morton[b] = 4'd0;
      bank_quads[b] = 4'd0;
      bank_uses[b] = 3'd0;
      for (int s = 0; s < 16; s++) begin
        logic [11:1] x;
        logic [3:1]  y;
        x = tile_x[2 * (s / 4) + s % 2][11:1];
        y = tile_y[2 * (s / 4) + (s % 4) / 2][3:1];
        if (bank_first[b][s]) begin
          bank_product[b] = bank_product[b] | tile_product[2 * (s / 4) + (s % 4) / 2];
          bank_column[b] = bank_column[b] | x[11:4];
          bank_morton[b] = bank_morton[b] | {y[3], x[3], y[2], x[2]};
        end
        if (bank_served[b][s]) begin
          bank_quads[b][{y[1], x[1]}] = 1'b1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        bank_uses[b] = bank_uses[b] + 3'(|bank_served[b][4 * lane +: 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_pending <= 16'd0;
    end else if (front_move) begin
      tile_pending <= {{4{coord_lanes[3]}}, {4{coord_lanes[2]}}, {4{coord_lanes[1]}}, 4'b1111} & {16{coord_valid}};
    end else if (pass_load) begin
      tile_pending <= pending_next;
    end
  end

  // pass register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (pass_load) begin
      out_valid <= tile_valid;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pass_load & tile_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_active <= bank_active;
    out_base <= tile_base;
    for (int b = 0; b < 4; b++) begin
      out_product[b] <= bank_product[b];
      out_column[b] <= bank_column[b];
      out_morton[b] <= bank_morton[b];
    end
    out_final <= pass_final;
    out_last <= tile_last & pass_final;
    out_lanes <= tile_lanes;
    for (int lane = 0; lane < 4; lane++) begin
      out_uses[lane] <= bank_uses[lane];
      out_quads[lane] <= bank_quads[lane];
      out_probe[lane] <= {
        pass_texels[4 * lane +: 4],
        tile_y[2 * lane + 1][2:0],
        tile_y[2 * lane][2:0],
        tile_x[2 * lane + 1][2:0],
        tile_x[2 * lane][2:0],
        tile_fy[lane],
        tile_fx[lane]
      };
    end
  end

  // probe records, with the fields that are the same in every lane stored once
  // and lane 0 always valid
  logic [3:0] record_lanes;

  assign record_lanes = {out_lanes, 1'b1};

  // line address
  assign walk_valid = out_valid;
  assign walk_active = out_active;

  for (genvar b = 0; b < 4; b++) begin : g_line
    logic [24:0] block;

    assign block = out_base + 25'(out_product[b]) + 25'(out_column[b]);
    assign walk_line[b] = {block, out_morton[b]};
    assign walk_record[b] = {6'd0, out_last, out_final, out_uses[b], out_quads[b], 15'd0, out_active[b], out_probe[b], record_lanes[b]};
  end

  // status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_busy <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      status_busy <= request_valid | setup_valid | group_valid | coord_valid | tile_valid | out_valid | lookup_busy | queue_busy | read_busy;
      event_stall <= tile_valid & ~front_move;
    end
  end

endmodule
