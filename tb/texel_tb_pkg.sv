package texel_tb_pkg;

  // the design's default, which the bench does not override
  localparam int PIN_ENTRIES = 48;
  localparam int ID_WIDTH = $clog2(PIN_ENTRIES);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_SAMPLES = 16'h000C;
  localparam logic [15:0] ADDRESS_LOOKUPS = 16'h0010;
  localparam logic [15:0] ADDRESS_MISSES = 16'h0014;
  localparam logic [15:0] ADDRESS_STALLS = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h5458_4301;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0008;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0] weight;
    logic [3:0] lanes;
    logic last;
  } beat_t;

  typedef struct {
    int base_block;
    int pitch_blocks;
    int width;
    int height;
    bit wrap;
  } texture_t;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  // request fields

  function automatic logic [127:0] make_request(int base_block, int pitch_blocks, int width, int height,
                                                bit wrap, int center_u, int center_v, int step_u,
                                                int step_v, int count);
    /*verilator no_inline_task*/
    logic [127:0] request;
    request = '0;
    request[24:0] = base_block[24:0];
    request[32:25] = pitch_blocks[7:0];
    request[44:33] = 12'(width - 1);
    request[56:45] = 12'(height - 1);
    request[57] = wrap;
    request[78:58] = center_u[20:0];
    request[99:79] = center_v[20:0];
    request[111:100] = step_u[11:0];
    request[123:112] = step_v[11:0];
    request[127:124] = 4'(count - 1);
    return request;
  endfunction

  function automatic logic [127:0] texture_request(texture_t texture, int center_u, int center_v,
                                                   int step_u, int step_v, int count);
    /*verilator no_inline_task*/
    return make_request(texture.base_block, texture.pitch_blocks, texture.width, texture.height,
                        texture.wrap, center_u, center_v, step_u, step_v, count);
  endfunction

  function automatic int probe_count(logic [127:0] request);
    return int'(request[127:124]) + 1;
  endfunction

  function automatic int beat_count(logic [127:0] request);
    return int'(request[127:126]) + 1;
  endfunction

  function automatic int walk_position(int center, int step, logic [3:0] count_m1, int index);
    return 2 * center + (2 * index - int'(count_m1)) * step;
  endfunction

  function automatic int position_u(logic [127:0] request, int index);
    return walk_position(int'($signed(request[78:58])), int'($signed(request[111:100])), request[127:124], index);
  endfunction

  function automatic int position_v(logic [127:0] request, int index);
    return walk_position(int'($signed(request[99:79])), int'($signed(request[123:112])), request[127:124], index);
  endfunction

  function automatic int map_coordinate(int value, int size_m1, bit wrap);
    if (wrap)
      return value & size_m1;
    if (value < 0)
      return 0;
    if (value > size_m1)
      return size_m1;
    return value;
  endfunction

  // texture layout, with the larger functions kept out of line because Verilator would otherwise copy their
  // unrolled loops into every caller

  function automatic logic [28:0] line_address(logic [127:0] request, int x, int y);
    /*verilator no_inline_task*/
    logic [24:0] block;
    logic [3:0] tile;
    block = 25'(int'(request[24:0]) + (y >> 4) * int'(request[32:25]) + (x >> 4));
    tile = {y[3], x[3], y[2], x[2]};
    return {block, tile};
  endfunction

  function automatic logic [3:0] texel_index(int x, int y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  function automatic logic [6:0] set_index(logic [28:0] line);
    return {line[6:4] ^ line[9:7] ^ line[12:10], line[3:0]};
  endfunction

  function automatic int data_bank(int x, int y);
    int quad_x;
    int quad_y;
    quad_x = x >> 1;
    quad_y = y >> 1;
    return ((quad_x + 2 * (quad_y >> 1)) & 3) + 4 * (quad_y & 1);
  endfunction

  // texel 0 to 3 of a probe's 2 x 2 footprint, after clamp or wrap
  function automatic void probe_texel(logic [127:0] request, int index, int texel, output int x, output int y);
    x = map_coordinate((position_u(request, index) >>> 9) + texel % 2, int'(request[44:33]), request[57]);
    y = map_coordinate((position_v(request, index) >>> 9) + texel / 2, int'(request[56:45]), request[57]);
  endfunction

  // distinct lines of one group, in order of first use
  function automatic int group_lines(logic [127:0] request, int group, output logic [28:0] lines[16]);
    /*verilator no_inline_task*/
    int line_total;
    line_total = 0;
    for (int index = 4 * group; index < 4 * group + 4 && index < probe_count(request); index++) begin
      for (int texel = 0; texel < 4; texel++) begin
        int x;
        int y;
        logic [28:0] line;
        bit known;
        probe_texel(request, index, texel, x, y);
        line = line_address(request, x, y);
        known = 1'b0;
        for (int seen = 0; seen < line_total; seen++)
          if (lines[seen] == line)
            known = 1'b1;
        if (!known) begin
          lines[line_total] = line;
          line_total++;
        end
      end
    end
    return line_total;
  endfunction

  // backing memory of the L2 model

  function automatic logic [31:0] texel_value(logic [28:0] line, logic [3:0] index);
    return {line[27:0], index ^ line[3:0]} ^ {line[28], 31'b0};
  endfunction

  function automatic logic [511:0] line_data(logic [28:0] line);
    /*verilator no_inline_task*/
    logic [511:0] data;
    for (int index = 0; index < 16; index++)
      data[32*index +: 32] = texel_value(line, 4'(index));
    return data;
  endfunction

  // expected beats

  function automatic beat_t expected_beat(logic [127:0] request, int beat_number);
    /*verilator no_inline_task*/
    beat_t beat;
    beat = '0;
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      int u;
      int v;
      index = 4 * beat_number + lane;
      if (index >= probe_count(request))
        continue;
      u = position_u(request, index);
      v = position_v(request, index);
      beat.lanes[lane] = 1'b1;
      beat.weight[16*lane +: 8] = u[8:1];
      beat.weight[16*lane+8 +: 8] = v[8:1];
      for (int texel = 0; texel < 4; texel++) begin
        int x;
        int y;
        probe_texel(request, index, texel, x, y);
        beat.data[128*lane+32*texel +: 32] = texel_value(line_address(request, x, y), texel_index(x, y));
      end
    end
    beat.last = beat_number == beat_count(request) - 1;
    return beat;
  endfunction

  // one-cycle condition, at most four lines in distinct tag banks and one word per data bank

  function automatic bit group_in_one_cycle(logic [127:0] request, int group);
    /*verilator no_inline_task*/
    logic [28:0] lines[16];
    int line_total;
    logic [28:0] bank_line[8];
    int bank_quad[8];
    bit bank_used[8];
    line_total = group_lines(request, group, lines);
    if (line_total > 4)
      return 1'b0;
    for (int first = 0; first < line_total; first++)
      for (int second = first + 1; second < line_total; second++)
        if (lines[first][1:0] == lines[second][1:0])
          return 1'b0;

    // data banks
    for (int bank = 0; bank < 8; bank++)
      bank_used[bank] = 1'b0;
    for (int index = 4 * group; index < 4 * group + 4 && index < probe_count(request); index++) begin
      for (int texel = 0; texel < 4; texel++) begin
        int x;
        int y;
        int bank;
        logic [28:0] line;
        probe_texel(request, index, texel, x, y);
        line = line_address(request, x, y);
        bank = data_bank(x, y);
        if (bank_used[bank] && (bank_line[bank] != line || bank_quad[bank] != int'(texel_index(x, y) >> 2)))
          return 1'b0;
        bank_used[bank] = 1'b1;
        bank_line[bank] = line;
        bank_quad[bank] = int'(texel_index(x, y) >> 2);
      end
    end
    return 1'b1;
  endfunction

  function automatic bit sample_in_one_cycle(logic [127:0] request);
    /*verilator no_inline_task*/
    for (int group = 0; group < beat_count(request); group++)
      if (!group_in_one_cycle(request, group))
        return 1'b0;
    return 1'b1;
  endfunction

  // quads of a group within a window of 4 x 2 or 2 x 4 aligned quads
  function automatic bit group_in_quad_window(logic [127:0] request, int group);
    /*verilator no_inline_task*/
    int low_x;
    int high_x;
    int low_y;
    int high_y;
    low_x = 1 << 30;
    high_x = -(1 << 30);
    low_y = 1 << 30;
    high_y = -(1 << 30);
    for (int index = 4 * group; index < 4 * group + 4 && index < probe_count(request); index++) begin
      for (int texel = 0; texel < 4; texel++) begin
        int x;
        int y;
        probe_texel(request, index, texel, x, y);
        if (x >> 1 < low_x)
          low_x = x >> 1;
        if (x >> 1 > high_x)
          high_x = x >> 1;
        if (y >> 1 < low_y)
          low_y = y >> 1;
        if (y >> 1 > high_y)
          high_y = y >> 1;
      end
    end
    return (high_x - low_x < 4 && high_y - low_y < 2) || (high_x - low_x < 2 && high_y - low_y < 4);
  endfunction

  function automatic bit sample_in_quad_window(logic [127:0] request);
    /*verilator no_inline_task*/
    for (int group = 0; group < beat_count(request); group++)
      if (!group_in_quad_window(request, group))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int distinct_lines(logic [127:0] request, int group);
    logic [28:0] lines[16];
    return group_lines(request, group, lines);
  endfunction

endpackage
