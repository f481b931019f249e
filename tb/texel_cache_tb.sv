module texel_cache_tb;
  import texel_tb_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic register_clk;
  bit reg_clk_stopped = 1'b0;
  real period_ns = 1.0;
  real reg_period_ns = 5.0;
  string test_name = "workload";
  int seed = 1;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [127:0] req_data = '0;
  logic tex_valid;
  logic tex_ready = 1'b0;
  logic [511:0] tex_data;
  logic [63:0] tex_weight;
  logic [3:0] tex_lanes;
  logic tex_last;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [28:0] l2_req_line;
  logic [ID_WIDTH-1:0] l2_req_id;
  logic l2_fill_valid;
  logic l2_fill_ready;
  logic [ID_WIDTH-1:0] l2_fill_id;
  logic [511:0] l2_fill_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  texel_cache dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data),
    .tex_weight(tex_weight),
    .tex_lanes(tex_lanes),
    .tex_last(tex_last),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_id(l2_req_id),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_data(l2_fill_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // bench state
  bit armed = 1'b0;
  bit reg_armed = 1'b0;
  longint cycle = 0;
  logic [127:0] request_queue[$];
  int request_gap_percent = 0;
  int request_spacing = 0;
  int spacing_left = 0;
  bit request_hold = 1'b0;
  int requests_taken = 0;
  int requests_seen = 0;
  int tex_ready_percent = 100;
  bit tex_stall = 1'b0;
  int l2_ready_percent = 100;
  int latency_min = 20;
  int latency_max = 60;
  int fill_percent = 100;
  bit hold_fills = 1'b0;
  bit stream_fills = 1'b0;
  int l2_outstanding;
  int l2_requests;
  int l2_fills;
  int l2_most_outstanding;
  int most_outstanding = 0;
  int measure_first = 1 << 30;
  int measure_last = 1 << 30;
  int samples_accepted;
  int samples_dropped;
  int beats_pending;
  int beats_checked;
  longint last_transfer_cycle;
  longint measure_texels;
  longint measure_start_cycle;
  longint measure_end_cycle;
  int idle_cycles = 0;
  longint lookups_expected = 0;
  bit core_reset_seen = 1'b0;
  longint counting_since = 0;

  l2_model u_l2 (
    .ready_percent(l2_ready_percent),
    .outstanding(l2_outstanding),
    .requests_taken(l2_requests),
    .fills_accepted(l2_fills),
    .most_outstanding(l2_most_outstanding),
    .*
  );

  scoreboard u_scoreboard (.*);

  port_checker u_checker (
    .reg_clk(register_clk),
    .*
  );

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #1.3;
        forever #(reg_period_ns / 2.0) reg_clk = reg_clk_stopped ? 1'b1 : ~reg_clk;
      end
    join_none
  end

  // in test mode the register port runs on clk through the test clock multiplexer
  assign register_clk = test_mode ? clk : reg_clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // request source
  always @(posedge clk)
    if (armed && req_valid && req_ready) begin
      requests_taken++;
      for (int group = 0; group < beat_count(req_data); group++)
        lookups_expected += distinct_lines(req_data, group);
    end

  always @(negedge clk) begin
    if (req_valid && requests_taken != requests_seen) begin
      req_valid = 1'b0;
      spacing_left = request_spacing;
    end else if (!req_valid && spacing_left > 0) begin
      spacing_left--;
    end
    requests_seen = requests_taken;
    if (!req_valid && !request_hold && spacing_left == 0 && request_queue.size() > 0 &&
        $urandom_range(99) >= request_gap_percent) begin
      req_data = request_queue.pop_front();
      req_valid = 1'b1;
    end
  end

  // filter unit
  always @(negedge clk)
    tex_ready = !tex_stall && $urandom_range(99) < tex_ready_percent;

  always @(posedge clk)
    if (l2_outstanding > most_outstanding)
      most_outstanding = l2_outstanding;

  // progress watchdog
  always @(posedge clk) begin
    if ((tex_valid && tex_ready) || (req_valid && req_ready) || (l2_fill_valid && l2_fill_ready) ||
        (l2_req_valid && l2_req_ready) || tex_stall || hold_fills || !rst_n ||
        (beats_pending == 0 && request_queue.size() == 0 && !req_valid && l2_outstanding == 0))
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles == 5000) begin
      fail($sformatf("no transfer for %0d cycles with %0d beats pending, %0d samples queued, %0d L2 requests outstanding",
                     idle_cycles, beats_pending, request_queue.size(), l2_outstanding));
      end_run();
    end
  end

  // larger functions stay out of line to keep the Verilator build small
  function automatic int random_between(int low, int high);
    /*verilator no_inline_task*/
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int coordinate(int value);
    if (value > 1048575)
      return 1048575;
    if (value < -1048576)
      return -1048576;
    return value;
  endfunction

  // walks inside the texture, with steps in 1/256 texel
  function automatic logic [127:0] walk_request(texture_t texture, int shortest, int longest, int count,
                                                bit diagonal);
    /*verilator no_inline_task*/
    int major;
    int minor;
    int step_u;
    int step_v;
    int reach_u;
    int reach_v;
    if (diagonal) begin
      major = random_between(shortest, longest);
      minor = $urandom_range(1) ? major : -major;
    end else begin
      // 0.2493 is tan 14 degrees
      do begin
        major = random_between(shortest, longest);
        minor = random_between(-(major * 2493) / 10000, (major * 2493) / 10000);
      end while (major * major + minor * minor > longest * longest);
    end
    if ($urandom_range(1))
      major = -major;
    if ($urandom_range(1)) begin
      step_u = major;
      step_v = minor;
    end else begin
      step_u = minor;
      step_v = major;
    end
    reach_u = ((count - 1) * magnitude(step_u) + 1) / 2 + 1;
    reach_v = ((count - 1) * magnitude(step_v) + 1) / 2 + 1;
    return texture_request(texture, random_between(reach_u, (texture.width - 1) * 256 - 1 - reach_u),
                           random_between(reach_v, (texture.height - 1) * 256 - 1 - reach_v),
                           step_u, step_v, count);
  endfunction

  function automatic logic [127:0] near_axis_request(texture_t texture, int shortest, int longest, int count = 16);
    /*verilator no_inline_task*/
    logic [127:0] request;
    do
      request = walk_request(texture, shortest, longest, count, 1'b0);
    while (!sample_in_one_cycle(request) || !sample_in_quad_window(request));
    return request;
  endfunction

  // traffic over several textures, half of it near the last sample
  texture_t last_texture = '{32'h20000, 16, 256, 256, 1'b0};
  int last_center_u = 100 * 256;
  int last_center_v = 100 * 256;

  function automatic texture_t traffic_texture(int index);
    case (index)
      0: return '{32'h20000, 16, 256, 256, 1'b0};
      1: return '{32'h21000, 4, 64, 64, 1'b1};
      2: return '{32'h22000, 63, 1000, 300, 1'b0};
      3: return '{32'h30000, 32, 512, 512, 1'b1};
      4: return '{32'h1FFFFD8, 8, 128, 128, 1'b0};
      default: return '{32'h40000, 2, 32, 4096, 1'b0};
    endcase
  endfunction

  function automatic logic [127:0] random_request();
    int kind;
    int step_u;
    int step_v;
    int count;
    if ($urandom_range(99) < 50) begin
      last_center_u = coordinate(last_center_u + random_between(-8 * 256, 8 * 256));
      last_center_v = coordinate(last_center_v + random_between(-8 * 256, 8 * 256));
    end else begin
      last_texture = traffic_texture(random_between(0, 5));
      last_center_u = coordinate(random_between(-16 * 256, (last_texture.width + 16) * 256));
      last_center_v = coordinate(random_between(-16 * 256, (last_texture.height + 16) * 256));
    end
    count = $urandom_range(1) ? 16 : random_between(1, 16);
    kind = $urandom_range(99);
    if (kind < 55) begin
      step_u = random_between(-256, 256);
      step_v = random_between(-64, 64);
      if ($urandom_range(1)) begin
        int swap;
        swap = step_u;
        step_u = step_v;
        step_v = swap;
      end
    end else if (kind < 80) begin
      step_u = random_between(-640, 640);
      step_v = random_between(-640, 640);
    end else if (kind < 92) begin
      step_u = 0;
      step_v = 0;
    end else begin
      step_u = $urandom_range(1) ? -2048 : 2047;
      step_v = random_between(-2048, 2047);
    end
    return texture_request(last_texture, last_center_u, last_center_v, step_u, step_v, count);
  endfunction

  // samples with many lines each, in a texture of their own
  function automatic logic [127:0] miss_request(int base_block);
    /*verilator no_inline_task*/
    texture_t texture;
    texture = '{base_block, 16, 256, 256, 1'b0};
    return texture_request(texture, random_between(20 * 256, 236 * 256), random_between(4 * 256, 250 * 256),
                           $urandom_range(1) ? 512 : -512, random_between(-64, 64), 16);
  endfunction

  task automatic push_samples(int total);
    repeat (total)
      request_queue.push_back(random_request());
  endtask

  task automatic push_misses(int total, int base_block);
    repeat (total)
      request_queue.push_back(miss_request(base_block));
  endtask

  // register port, driven by one process
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } register_access_t;

  register_access_t register_requests[$];
  logic [31:0] register_results[$];
  int register_issued = 0;
  int register_served = 0;

  task automatic wait_register_ack(logic level);
    for (int waited = 0; waited < 4000; waited++) begin
      @(posedge register_clk);
      if (reg_ack === level)
        break;
    end
  endtask

  initial begin
    forever begin
      register_access_t access;
      wait (register_requests.size() != 0);
      access = register_requests.pop_front();
      @(negedge register_clk);
      reg_write = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;
      reg_req = 1'b1;
      wait_register_ack(1'b1);
      register_results.push_back(reg_rdata);
      if (reg_ack !== 1'b1)
        fail($sformatf("no reg_ack for the access to %h", access.address));
      @(negedge register_clk);
      reg_req = 1'b0;
      wait_register_ack(1'b0);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack stayed high after the access to %h", access.address));
      register_served++;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int ticket;
    ticket = register_issued;
    register_issued++;
    register_requests.push_back('{write, address, data});
    wait (register_served > ticket);
    read_data = register_results.pop_front();
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // a register read that runs beside the caller
  logic [31:0] background_data;
  longint background_ack_cycle;
  int background_most_outstanding;
  bit background_done = 1'b0;

  task automatic background_read(logic [15:0] address);
    background_done = 1'b0;
    fork
      begin
        register_read(address, background_data);
        background_ack_cycle = cycle;
        background_most_outstanding = most_outstanding;
        background_done = 1'b1;
      end
    join_none
  endtask

  // waits
  task automatic wait_cycles(int total);
    repeat (total) @(posedge clk);
  endtask

  task automatic wait_request_ready(int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < limit);
    if (req_ready !== 1'b1)
      fail($sformatf("req_ready still low %0d cycles after the wait began", limit));
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (request_queue.size() != 0 || req_valid || beats_pending != 0 ||
                              l2_outstanding != 0 || l2_fill_valid)) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit)
      fail($sformatf("not drained after %0d cycles: %0d samples queued, %0d beats pending, %0d L2 requests outstanding",
                     limit, request_queue.size(), beats_pending, l2_outstanding));
    wait_cycles(8);
  endtask

  task automatic wait_outstanding(int least, int limit);
    int waited;
    waited = 0;
    while (l2_outstanding < least && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic expect_counters_zero(string what);
    expect_register(ADDRESS_SAMPLES, 32'h0, {"SAMPLES ", what});
    expect_register(ADDRESS_LOOKUPS, 32'h0, {"LOOKUPS ", what});
    expect_register(ADDRESS_MISSES, 32'h0, {"MISSES ", what});
    expect_register(ADDRESS_STALLS, 32'h0, {"STALLS ", what});
  endtask

  // the bench counts from power-up, so these match only in a run without a core reset
  task automatic expect_counters(string what);
    expect_register(ADDRESS_SAMPLES, 32'(samples_accepted), {"SAMPLES ", what});
    expect_register(ADDRESS_LOOKUPS, 32'(lookups_expected), {"LOOKUPS ", what});
    expect_register(ADDRESS_MISSES, 32'(l2_requests), {"MISSES ", what});
  endtask

  task automatic expect_idle(string what);
    expect_register(ADDRESS_STATUS, 32'h0, {what, ", status when idle"});
  endtask

  // measurement window
  function automatic longint measured_cycles();
    return measure_end_cycle - measure_start_cycle + 1;
  endfunction

  function automatic real measured_rate();
    return real'(measure_texels) / real'(measured_cycles());
  endfunction

  // resets, each falling and rising inside a clock cycle
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(6);
    armed = 1'b1;
    repeat (5) @(posedge register_clk);
    reg_armed = 1'b1;
    wait_cycles(4);
    #(0.3 * period_ns);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    counting_since = cycle;
    wait_request_ready(400);
  endtask

  task automatic core_reset_fall(bit with_register_port = 1'b0);
    core_reset_seen = 1'b1;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    if (with_register_port)
      reg_rst_n = 1'b0;
  endtask

  task automatic core_reset_rise(bit with_register_port = 1'b0);
    @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    if (with_register_port)
      reg_rst_n = 1'b1;
    counting_since = cycle;
  endtask

  task automatic reg_reset_fall();
    @(posedge register_clk);
    #(0.35 * (test_mode ? period_ns : reg_period_ns));
    reg_rst_n = 1'b0;
  endtask

  task automatic reg_reset_rise();
    @(posedge register_clk);
    #(0.45 * (test_mode ? period_ns : reg_period_ns));
    reg_rst_n = 1'b1;
  endtask

  task automatic register_port_reset(int edges);
    reg_reset_fall();
    repeat (edges)
      @(posedge register_clk);
    reg_reset_rise();
  endtask

  // a short core reset that leaves the cache empty for the next case
  task automatic fresh_core();
    wait_drained(20000);
    core_reset_fall();
    wait_cycles(3);
    core_reset_rise();
    wait_request_ready(400);
  endtask

  // traffic after a core reset, counted by SAMPLES from zero
  task automatic misses_after_reset(int total, int base_block, int samples_before, string what);
    push_misses(total, base_block);
    wait_drained(60000);
    expect_idle(what);
    expect_register(ADDRESS_SAMPLES, 32'(samples_accepted - samples_before), "samples since the core reset");
  endtask

  // the first edge at which each port may transfer after a core reset
  function automatic void check_first_ready(inout bit seen, input logic ready, input logic valid,
                                            input string what, input int waited);
    if (seen || ready !== 1'b1)
      return;
    seen = 1'b1;
    if (!valid)
      fail($sformatf("no %s waiting at the first edge after the core reset", what));
    $display("INFO first %s after the core reset taken %0d cycles after rst_n rose", what, waited);
  endfunction

  task automatic check_first_access();
    bit request_seen;
    bit fill_seen;
    int waited;
    request_seen = 1'b0;
    fill_seen = !l2_fill_valid;
    waited = 0;
    while (!(request_seen && fill_seen) && waited < 400) begin
      @(posedge clk);
      waited++;
      check_first_ready(request_seen, req_ready, req_valid, "sample", waited);
      check_first_ready(fill_seen, l2_fill_ready, l2_fill_valid, "fill", waited);
    end
    if (!(request_seen && fill_seen))
      fail("req_ready or l2_fill_ready did not rise after the core reset");
  endtask

  // sample families S(k) and U(j) of the protocol-model cases
  // every S(k) of one bank falls in set 0 of that tag bank, and U(j) puts 64 lines in 64 different sets,
  // tag banks 0 and 1 for j below 32 and 2 and 3 above
  function automatic logic [127:0] set_sample(int bank, int k);
    return make_request(32'h10000 + 32'h200 * k, 1, 16, 16, 1'b0, 32'h180 + 32'h400 * (bank % 2),
                        32'h180 + 32'h400 * (bank / 2), 0, 0, 4);
  endfunction

  function automatic logic [127:0] spread_sample(int base_block, int j);
    return make_request(base_block + j % 8, 1, 16, 16, 1'b0, 32'h180 + 32'h400 * (j / 8 % 4),
                        32'h180 + 32'h400 * (j / 32), 0, 0, 4);
  endfunction

  function automatic logic [28:0] sample_line(logic [127:0] request);
    return line_address(request, position_u(request, 0) >>> 9, position_v(request, 0) >>> 9);
  endfunction

  task automatic wait_requests(int total);
    for (int waited = 0; waited < 2000 && l2_requests < total; waited++)
      @(posedge clk);
    if (l2_requests < total)
      fail($sformatf("only %0d of %0d L2 requests taken", l2_requests, total));
  endtask

  task automatic expect_requests(int requests_before, int expected, string what);
    if (l2_requests - requests_before != expected)
      fail($sformatf("%s: %0d L2 requests, expected %0d", what, l2_requests - requests_before, expected));
  endtask

  task automatic set_traffic(int latency_low, int latency_high, int l2_ready, int fill, int tex_ready, int gap);
    latency_min = latency_low;
    latency_max = latency_high;
    l2_ready_percent = l2_ready;
    fill_percent = fill;
    tex_ready_percent = tex_ready;
    request_gap_percent = gap;
  endtask

  task automatic l2_defaults();
    set_traffic(20, 20, 100, 100, 100, 0);
  endtask

  // a sample whose fill L2 holds back until released
  task automatic push_withheld(logic [127:0] request);
    u_l2.withheld[sample_line(request)] = 1'b1;
    request_queue.push_back(request);
  endtask

  // back-to-back misses into one set, then conflict misses that evict every way
  task automatic case_set_forwarding(int bank, int order);
    request_spacing = order % 3;

    // S(0) to S(3), then S(4) to S(7) evicting them, then S(0) to S(3) again, each followed by a pass of hits
    for (int pass = 0; pass < 6; pass++) begin
      int first;
      int expected;
      int requests_before;
      bit reverse;
      first = pass / 2 == 1 ? 4 : 0;
      expected = pass % 2 == 0 ? 4 : 0;
      reverse = order == 3 && expected != 0;
      requests_before = l2_requests;
      for (int k = first; k < first + 4; k++)
        if (reverse)
          push_withheld(set_sample(bank, k));
        else
          request_queue.push_back(set_sample(bank, k));

      // fills in reverse order
      if (reverse) begin
        wait_requests(requests_before + 4);
        for (int k = first + 3; k >= first; k--)
          u_l2.first_lines.push_back(sample_line(set_sample(bank, k)));
        u_l2.withheld.delete();
      end
      wait_drained(4000);
      expect_requests(requests_before, expected, $sformatf("set of tag bank %0d, order %0d, pass %0d", bank, order,
                                                           pass));
    end
    request_spacing = 0;
  endtask

  // a group split into two passes that reach the tag decision back to back
  // lanes 0 and 2 read one tile of blocks 0x1F and 0x20, which fold to one set, and lanes 1 and 3 wrap into
  // the other tag bank of the column
  function automatic logic [127:0] split_sample(int texture, int column);
    return make_request(32'h3001F + 32'h200 * texture, 16, 256, 8, 1'b1, (1 + 4 * column) * 256 + 64 + 3071,
                        256 + 64 + 1536, 2047, 1024, 4);
  endfunction

  // lanes 2 and 3 of the split sample alone, which pin its second pass
  function automatic logic [127:0] second_pass_sample(int texture, int column);
    return make_request(32'h3001F + 32'h200 * texture, 16, 256, 8, 1'b1, (17 + 4 * column) * 256 + 64 + 1023,
                        256 + 64 + 512, 2046, 1024, 2);
  endfunction

  task automatic split_pass(int column, int first, int total, int expected, string what);
    int requests_before;
    requests_before = l2_requests;
    for (int texture = first; texture < first + total; texture++)
      request_queue.push_back(split_sample(texture, column));
    wait_drained(4000);
    expect_requests(requests_before, expected, what);
  endtask

  task automatic case_split_forwarding();
    l2_defaults();
    for (int column = 0; column < 2; column++) begin
      // both passes into one way pair, then conflict misses
      fresh_core();
      split_pass(column, 0, 2, 8, "two split groups into an empty set");
      split_pass(column, 0, 2, 0, "two split groups after they filled the set");
      split_pass(column, 2, 2, 8, "two split groups evicting two others");
      split_pass(column, 2, 2, 0, "two split groups after they evicted two others");

      // the first pass into one way pair and the second into the other, with the second ways of both pairs
      // pinned and the pair of the first pass set by the order of the pins
      for (int order = 0; order < 2; order++) begin
        int requests_before;
        fresh_core();
        split_pass(column, 0, 2, 8, "two split groups into an empty set");
        tex_stall = 1'b1;
        repeat (10) begin
          request_queue.push_back(second_pass_sample(order, column));
          request_queue.push_back(second_pass_sample(1 - order, column));
        end
        requests_before = l2_requests;
        request_queue.push_back(split_sample(2, column));
        wait_requests(requests_before + 4);
        tex_stall = 1'b0;
        wait_drained(4000);
        expect_requests(requests_before, 4, $sformatf("split group across both way pairs, order %0d", order));
        requests_before = l2_requests;
        request_queue.push_back(second_pass_sample(0, column));
        request_queue.push_back(second_pass_sample(1, column));
        request_queue.push_back(split_sample(2, column));
        wait_drained(4000);
        expect_requests(requests_before, 0, $sformatf("lines left after a split group across both way pairs, order %0d",
                                                      order));
      end
    end
  endtask

  // a line looked up two groups behind the miss that evicts it, while its tag is still in the row read
  // with one idle cycle between the samples, the lookup reads the row in the cycle in which the miss decides,
  // before its tag write, so the hit on the old tag is refused only because the entry of the miss holds the way
  task automatic case_evicted_hit(int bank, int old, int spacing, output bit evicted);
    int requests_before;
    int requests;
    string what;
    what = $sformatf("S(%0d) behind the miss of S(4) in tag bank %0d, %0d idle cycles", old, bank, spacing);
    for (int k = 0; k < 4; k++)
      request_queue.push_back(set_sample(bank, k));
    wait_drained(4000);
    requests_before = l2_requests;
    request_spacing = spacing;
    request_queue.push_back(set_sample(bank, 4));
    request_queue.push_back(set_sample(bank, old));
    wait_drained(4000);
    request_spacing = 0;
    requests = l2_requests - requests_before;
    if (requests != 1 && requests != 2)
      fail($sformatf("%s: %0d L2 requests, expected 1 or 2", what, requests));

    // both lines stay in the set
    requests_before = l2_requests;
    request_queue.push_back(set_sample(bank, 4));
    request_queue.push_back(set_sample(bank, old));
    wait_drained(4000);
    expect_requests(requests_before, 0, {what, ", lines left in the set"});
    evicted = requests == 2;
  endtask

  // a miss into a full set evicts exactly one of its four lines, which must then be requested again
  task automatic evicted_hit_cases();
    l2_defaults();
    for (int bank = 0; bank < 4; bank++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        int evicted;
        evicted = 0;
        for (int old = 0; old < 4; old++) begin
          bit requested;
          fresh_core();
          case_evicted_hit(bank, old, spacing, requested);
          evicted += int'(requested);
        end
        if (evicted != 1)
          fail($sformatf("miss of S(4) in tag bank %0d, %0d idle cycles: %0d of S(0) to S(3) requested again, expected 1",
                         bank, spacing, evicted));
      end
    end
  endtask

  task automatic expect_lines_left(int bank, string what);
    int requests_before;
    requests_before = l2_requests;
    for (int k = 1; k < 5; k++)
      request_queue.push_back(set_sample(bank, k));
    wait_drained(4000);
    expect_requests(requests_before, 0, {what, ", lines left in the set"});
  endtask

  // a miss that waits on four pinned ways while the row is written around it
  task automatic case_full_set_wait(int bank, int rotation);
    int requests_before;
    int fills_before;
    string what;
    what = $sformatf("full set in tag bank %0d, rotation %0d", bank, rotation);

    // warm the set, then touch it in a rotated order to vary the pseudo-LRU state
    for (int k = 5; k < 9; k++)
      request_queue.push_back(set_sample(bank, k));
    wait_drained(4000);
    for (int k = 0; k < 4; k++)
      request_queue.push_back(set_sample(bank, 5 + (k + rotation) % 4));
    wait_drained(4000);

    requests_before = l2_requests;
    for (int k = 0; k < 4; k++)
      u_l2.withheld[sample_line(set_sample(bank, k))] = 1'b1;
    for (int k = 0; k < 3; k++)
      request_queue.push_back(set_sample(bank, k));
    wait_requests(requests_before + 3);
    request_queue.push_back(set_sample(bank, 3));
    request_queue.push_back(set_sample(bank, 4));
    wait_requests(requests_before + 4);
    wait_cycles(30);
    expect_requests(requests_before, 4, {what, ", with every way pinned"});

    // S(0) first, the other fills 40 cycles later
    fills_before = l2_fills;
    u_l2.withheld.delete(sample_line(set_sample(bank, 0)));
    for (int waited = 0; waited < 400 && l2_fills == fills_before; waited++)
      @(posedge clk);
    wait_cycles(40);
    u_l2.withheld.delete();
    wait_drained(4000);
    expect_requests(requests_before, 5, what);
    expect_lines_left(bank, what);
  endtask

  // one line in consecutive groups
  task automatic case_same_line_twice(int bank, int spacing);
    int requests_before;
    requests_before = l2_requests;
    request_spacing = spacing;
    request_queue.push_back(set_sample(bank, 0));
    request_queue.push_back(set_sample(bank, 0));
    wait_drained(4000);
    request_spacing = 0;
    expect_requests(requests_before, 1, $sformatf("one line twice in tag bank %0d", bank));
  endtask

  // a pin held until the data of its last record is read
  task automatic case_pin_until_read(int bank);
    int requests_before;
    longint start;
    string what;
    what = $sformatf("pin held for a stalled read in tag bank %0d", bank);
    start = cycle;
    tex_stall = 1'b1;
    requests_before = l2_requests;
    request_queue.push_back(set_sample(bank, 0));
    request_queue.push_back(set_sample(bank, 0));
    wait_requests(requests_before + 1);
    latency_min = 2;
    latency_max = 2;
    for (int k = 1; k < 5; k++)
      request_queue.push_back(set_sample(bank, k));
    while (cycle - start < 80)
      @(posedge clk);
    tex_stall = 1'b0;
    wait_drained(4000);
    latency_min = 20;
    latency_max = 20;
    expect_requests(requests_before, 5, what);
    expect_lines_left(bank, what);
  endtask

  // every variant of a case in set 0 of each tag bank, each from an empty cache
  typedef enum {SET_FORWARDING, FULL_SET_WAIT, SAME_LINE_TWICE, PIN_UNTIL_READ} set_case_t;

  task automatic set_cases(set_case_t kind, int variants);
    l2_defaults();
    for (int bank = 0; bank < 4; bank++) begin
      for (int variant = 0; variant < variants; variant++) begin
        fresh_core();
        case (kind)
          SET_FORWARDING: case_set_forwarding(bank, variant);
          FULL_SET_WAIT: case_full_set_wait(bank, variant);
          SAME_LINE_TWICE: case_same_line_twice(bank, variant);
          PIN_UNTIL_READ: case_pin_until_read(bank);
        endcase
      end
    end
  endtask

  // U(first) to U(last - 1)
  task automatic push_spread(int first, int last);
    for (int j = first; j < last; j++)
      request_queue.push_back(spread_sample(32'h20000, j));
  endtask

  // U(0) to U(total - 1) into an empty cache, with their fills held back
  task automatic withheld_spread(int total, int settle);
    int requests_before;
    fresh_core();
    requests_before = l2_requests;
    for (int j = 0; j < total; j++)
      push_withheld(spread_sample(32'h20000, j));
    wait_requests(requests_before + total);
    wait_cycles(settle);
  endtask

  // the held fills of U(0) to U(total - 1) before any other, in order
  task automatic release_spread(int total);
    for (int j = 0; j < total; j++)
      u_l2.first_lines.push_back(sample_line(spread_sample(32'h20000, j)));
    u_l2.withheld.delete();
  endtask

  // a four-cycle core reset, with U(first) to U(last - 1) queued while it is asserted
  task automatic core_reset_with_spread(int first, int last, bit with_register_port = 1'b0);
    core_reset_fall(with_register_port);
    wait_cycles(3);
    push_spread(first, last);
    core_reset_rise(with_register_port);
  endtask

  // a core reset with fills outstanding, first eight of them, then every entry
  task automatic case_reset_with_fills_out();
    int requests_before;
    int order[$];
    l2_defaults();
    withheld_spread(8, 10);
    core_reset_with_spread(8, 16);
    check_first_access();
    wait_cycles(5);
    release_spread(8);
    wait_drained(20000);
    expect_idle("after a core reset with eight fills outstanding");

    // twelve lines of each tag bank first, so that every entry is taken
    for (int j = 0; j < 64; j++)
      if (j % 8 < 6)
        order.push_back(j);
    for (int j = 0; j < 64; j++)
      if (j % 8 >= 6)
        order.push_back(j);
    register_write(ADDRESS_CONFIG, 32'h0);
    foreach (order[index])
      push_withheld(spread_sample(32'h20100, order[index]));
    wait_outstanding(PIN_ENTRIES, 3000);
    wait_cycles(20);
    if (l2_outstanding != PIN_ENTRIES)
      fail($sformatf("%0d of %0d entries outstanding before the core reset", l2_outstanding, PIN_ENTRIES));
    core_reset_fall();
    wait_cycles(3);
    foreach (order[index])
      request_queue.push_back(spread_sample(32'h20100, order[index]));
    core_reset_rise();
    wait_request_ready(400);
    requests_before = l2_requests;
    wait_cycles(50);
    expect_requests(requests_before, 0, "every entry outstanding through a core reset");
    u_l2.withheld.delete();
    wait_drained(20000);
    expect_idle("after a core reset with every entry outstanding");
  endtask

  // a fill raised 0 to 3 cycles after rst_n falls
  task automatic case_fill_before_reset();
    l2_defaults();
    for (int delay = 0; delay < 4; delay++) begin
      int fills_before;
      withheld_spread(1, 30);
      fills_before = l2_fills;
      core_reset_fall();
      repeat (delay)
        @(posedge clk);
      u_l2.withheld.delete();
      wait_cycles(10 - delay);
      push_spread(0, 64);
      $display("INFO fill raised %0d cycles after rst_n fell, %s", delay,
               l2_fills != fills_before ? "taken before the core reset" : "held through the core reset");
      core_reset_rise();
      wait_request_ready(400);
      wait_drained(20000);
      expect_idle($sformatf("after a fill raised %0d cycles into a core reset", delay));
    end
  endtask

  // a request on l2_req through a core reset, answered last
  task automatic case_request_through_reset();
    logic [28:0] held_line;
    logic [ID_WIDTH-1:0] held_id;
    int requests_before;
    int waited;
    l2_defaults();
    fresh_core();
    l2_ready_percent = 0;
    request_queue.push_back(spread_sample(32'h20000, 0));
    for (waited = 0; waited < 400 && !l2_req_valid; waited++)
      @(posedge clk);
    wait_cycles(2);
    held_line = l2_req_line;
    held_id = l2_req_id;
    if (!l2_req_valid || held_line != sample_line(spread_sample(32'h20000, 0)))
      fail("the request of U(0) is not on the L2 port before the core reset");
    u_l2.withheld[held_line] = 1'b1;
    core_reset_with_spread(1, 64);
    wait_request_ready(400);
    wait_cycles(20);
    requests_before = l2_requests;
    l2_ready_percent = 100;
    wait_requests(requests_before + 1);
    if (!u_l2.pending[held_id] || u_l2.pending_line[held_id] != held_line)
      fail($sformatf("the first request after the core reset is not the held one (id %0d, line %h)", held_id,
                     held_line));

    // its fill after every other
    waited = 0;
    while (waited < 20000 && (request_queue.size() != 0 || req_valid || beats_pending != 0 || l2_outstanding != 1)) begin
      @(posedge clk);
      waited++;
    end
    if (!u_l2.pending[held_id])
      fail("the held request is not outstanding when the rest has drained");
    u_l2.withheld.delete();
    wait_drained(4000);
    expect_idle("after a request held through a core reset");
  endtask

  // an old fill waiting on the port when the sweep ends
  task automatic case_fill_at_sweep_end();
    l2_defaults();
    withheld_spread(1, 30);
    core_reset_fall();
    wait_cycles(6);
    u_l2.withheld.delete();
    push_spread(0, 64);
    wait_cycles(4);
    if (!l2_fill_valid)
      fail("the old fill is not waiting on the port during the core reset");
    core_reset_rise();
    check_first_access();
    wait_drained(20000);
    expect_idle("after an old fill at the end of the sweep");
  endtask

  // core reset in a stream
  // the reset falls at each phase of the four-cycle walk of 16-probe samples, so that one phase meets a
  // request taken at the edge where req_ready falls, and the samples all differ, so that a sample lost,
  // repeated or moved shows as a wrong beat
  task automatic reset_in_stream(input logic [127:0] samples[$], input int phase, input bit stalled,
                                 inout int edge_takes);
    int start;
    int samples_before;
    int dropped_before;
    string what;
    what = $sformatf("after a core reset in a stream of %0d-probe samples, phase %0d", probe_count(samples[0]), phase);
    if (stalled)
      what = {what, ", tex_ready stalled"};
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(20000);
    start = samples_accepted;
    dropped_before = samples_dropped;
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    while (samples_accepted < start + 6)
      @(posedge clk);

    // a full buffer behind a stalled filter unit
    if (stalled) begin
      int waited;
      int held;
      tex_stall = 1'b1;
      held = 0;
      for (waited = 0; waited < 3000 && held < 50; waited++) begin
        @(posedge clk);
        held = req_valid && !req_ready ? held + 1 : 0;
      end
      if (held < 50)
        fail("req_ready never stayed low behind a tex_ready stall");
    end else begin
      do
        @(posedge clk);
      while (!(req_valid && req_ready));
      repeat (phase)
        @(posedge clk);
    end

    // E1 to E3
    core_reset_fall();
    repeat (3) begin
      @(posedge clk);
      if (!req_valid)
        fail("the stream stopped before the core reset");
    end
    if (req_ready) begin
      edge_takes++;
      $display("INFO a request taken at the edge where req_ready fell, %s", what);
    end
    @(posedge clk);
    tex_stall = 1'b0;
    wait_cycles(4);
    core_reset_rise();
    samples_before = samples_accepted;
    check_first_access();
    wait_drained(40000);
    expect_idle(what);
    expect_register(ADDRESS_SAMPLES, 32'(samples_accepted - samples_before), {"SAMPLES ", what});
    if (samples_accepted - start != samples.size())
      fail($sformatf("%0d of the %0d samples of the stream accepted %s", samples_accepted - start, samples.size(),
                     what));
    $display("INFO %0d samples before the reset, %0d dropped by it, %0d after it, %s", samples_before - start,
             samples_dropped - dropped_before, samples_accepted - samples_before, what);
  endtask

  task automatic case_reset_in_stream();
    texture_t surface;
    logic [127:0] long_samples[$];
    logic [127:0] short_samples[$];
    int edge_takes;
    l2_defaults();
    fresh_core();
    surface = '{32'h14000, 4, 64, 32, 1'b0};
    repeat (40)
      long_samples.push_back(near_axis_request(surface, 128, 256));
    repeat (40)
      short_samples.push_back(near_axis_request(surface, 128, 256, 4));
    edge_takes = 0;
    for (int phase = 0; phase < 4; phase++)
      reset_in_stream(long_samples, phase, 1'b0, edge_takes);
    reset_in_stream(long_samples, 0, 1'b1, edge_takes);
    reset_in_stream(short_samples, 0, 1'b0, edge_takes);
    $display("INFO %0d of 6 core resets met a request taken at the edge where req_ready fell", edge_takes);
    if (edge_takes == 0)
      fail("no core reset met a request taken at the edge where req_ready falls");
  endtask

  // a register-port reset, then a core reset within one L2 latency
  task automatic case_port_reset_then_core_reset();
    logic [31:0] status;
    int most_at_ack;
    l2_defaults();
    withheld_spread(8, 10);
    register_port_reset(2);
    most_outstanding = 0;
    background_read(ADDRESS_STATUS);
    wait_cycles(10);
    core_reset_with_spread(8, 64);
    wait_request_ready(400);
    for (int waited = 0; waited < 50 || (!background_done && waited < 400); waited++)
      @(posedge clk);
    if (!background_done)
      fail("no reg_ack for the STATUS read 400 cycles after the core reset");
    release_spread(8);
    wait (background_done);
    status = background_data;
    most_at_ack = background_most_outstanding;
    $display("INFO STATUS %h after a register-port reset and a core reset, at most %0d requests outstanding", status,
             most_at_ack);
    if (int'(status[14:8]) < 8 || int'(status[14:8]) > most_at_ack || status[31:15] != 0 || status[7])
      fail($sformatf("STATUS reads %h with eight old requests and at most %0d in all outstanding", status,
                     most_at_ack));
    wait_drained(20000);
    expect_idle("after a register-port reset and a core reset");
  endtask

  // both resets together while samples hit
  task automatic case_both_resets();
    int start;
    l2_defaults();
    fresh_core();
    push_spread(0, 64);
    wait_drained(20000);
    start = samples_accepted;
    push_spread(0, 64);
    while (samples_accepted < start + 20)
      @(posedge clk);
    if (l2_outstanding != 0)
      fail("L2 holds a request of the block when both resets are asserted");
    core_reset_with_spread(0, 64, .with_register_port(1'b1));
    check_first_access();
    wait_drained(20000);
    expect_idle("after both resets together");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after both resets together");
  endtask

  // STATUS against the bench's own count while entries fill up one line at a time, to a full table
  task automatic status_staircase();
    int checkpoints[10] = '{1, 2, 3, 5, 8, 13, 21, 34, 47, 48};
    int bank_lines[4][$];
    logic [127:0] samples[$];
    logic [31:0] status;
    int requests_before;
    int sent;
    l2_defaults();
    register_write(ADDRESS_CONFIG, 32'h0);
    for (int j = 0; j < 64; j++)
      bank_lines[2 * ((j >> 5) & 1) + ((j >> 3) & 1)].push_back(j);
    for (int n = 0; n < PIN_ENTRIES + 1; n++)
      samples.push_back(spread_sample(32'h24000, bank_lines[n % 4][n / 4]));
    hold_fills = 1'b1;
    requests_before = l2_requests;
    sent = 0;
    foreach (checkpoints[index]) begin
      while (sent < checkpoints[index]) begin
        request_queue.push_back(samples[sent]);
        sent++;
      end
      wait_requests(requests_before + sent);
      wait_cycles(20);
      register_read(ADDRESS_STATUS, status);
      if (status !== {14'd0, 2'b10, 1'b0, 7'(sent), 1'b0, 7'(sent)} || l2_outstanding != sent)
        fail($sformatf("STATUS reads %h with %0d lines pinned and %0d requests outstanding", status, sent,
                       l2_outstanding));
    end

    // one line more has no entry to go to
    request_queue.push_back(samples[PIN_ENTRIES]);
    wait_cycles(100);
    expect_requests(requests_before, PIN_ENTRIES, "a miss with every entry outstanding");
    expect_register(ADDRESS_STATUS, {14'd0, 2'b10, 1'b0, 7'(PIN_ENTRIES), 1'b0, 7'(PIN_ENTRIES)},
                    "STATUS with every entry outstanding");
    hold_fills = 1'b0;
    wait_drained(20000);
    expect_requests(requests_before, PIN_ENTRIES + 1, "a full table");
  endtask

  task automatic wait_requests_settled(int limit);
    int quiet;
    int last;
    quiet = 0;
    last = l2_requests;
    for (int waited = 0; waited < limit && quiet < 60; waited++) begin
      @(posedge clk);
      quiet = (l2_requests == last && !l2_req_valid) ? quiet + 1 : 0;
      last = l2_requests;
    end
  endtask

  // with fills held, prefetches stop with exactly prefetch_reserve entries left free
  task automatic reserve_exact();
    int reserves[6] = '{1, 2, 4, 13, 22, 47};
    l2_defaults();
    foreach (reserves[index]) begin
      int requests_before;
      register_write(ADDRESS_CONFIG, 32'(reserves[index]));
      hold_fills = 1'b1;
      requests_before = l2_requests;
      for (int n = 0; n < PIN_ENTRIES; n++)
        request_queue.push_back(spread_sample(32'h26000 + 32'h200 * index, 8 * (n % 8) + n / 8));
      wait_requests_settled(2000);
      if (l2_requests - requests_before != PIN_ENTRIES - reserves[index])
        fail($sformatf("%0d lines requested with fills held and a reserve of %0d, expected %0d",
                       l2_requests - requests_before, reserves[index], PIN_ENTRIES - reserves[index]));
      hold_fills = 1'b0;
      wait_drained(20000);
    end

    // groups of four lines, one in each tag bank, allocate all four or wait, back to back or spaced
    for (int spacing = 0; spacing < 3; spacing++) begin
      foreach (reserves[index]) begin
        int requests_before;
        int expected;
        texture_t corners;
        corners = '{32'h28000 + 32'h1000 * spacing + 32'h200 * index, 16, 128, 64, 1'b0};
        expected = 4 * (1 + (reserves[index] > PIN_ENTRIES - 4 ? 0 : (PIN_ENTRIES - 4 - reserves[index]) / 4));
        register_write(ADDRESS_CONFIG, 32'(reserves[index]));
        hold_fills = 1'b1;
        request_spacing = spacing;
        requests_before = l2_requests;
        for (int n = 0; n < PIN_ENTRIES / 4; n++)
          request_queue.push_back(texture_request(corners, (3 + 8 * (n % 6)) * 256 + 64, (3 + 8 * (n / 6)) * 256 + 64,
                                                  0, 0, 1));
        wait_requests_settled(2000);
        if (l2_requests - requests_before != expected)
          fail($sformatf("%0d lines requested in groups of four %0d cycles apart with a reserve of %0d, expected %0d",
                         l2_requests - requests_before, spacing + 1, reserves[index], expected));
        hold_fills = 1'b0;
        request_spacing = 0;
        wait_drained(20000);
      end
    end
  endtask

  // register port in test mode
  // reg_clk is stopped high, so that a multiplexer that still let it through would lose every access
  task automatic test_clock_accesses();
    texture_t surface;
    logic [31:0] misses;
    int requests_before;
    wait_drained(20000);
    core_reset_fall(.with_register_port(1'b1));
    repeat (4)
      @(posedge reg_clk);
    reg_clk_stopped = 1'b1;
    test_mode = 1'b1;
    wait_cycles(10);
    core_reset_rise(.with_register_port(1'b1));
    wait_request_ready(400);
    expect_register(ADDRESS_ID, ID_VALUE, "ID in test mode");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG in test mode");
    register_write(ADDRESS_CONFIG, 32'h35);
    expect_register(ADDRESS_CONFIG, 32'h35, "CONFIG written in test mode");

    // traffic and the counters
    surface = '{32'h18000, 4, 64, 32, 1'b0};
    requests_before = l2_requests;
    repeat (6)
      request_queue.push_back(near_axis_request(surface, 128, 256));
    wait_drained(20000);
    expect_register(ADDRESS_SAMPLES, 32'd6, "SAMPLES in test mode");
    register_read(ADDRESS_MISSES, misses);
    if (misses != 32'(l2_requests - requests_before))
      fail($sformatf("MISSES reads %0d in test mode after %0d L2 requests", misses, l2_requests - requests_before));

    // a register-port reset alone keeps the core registers
    register_port_reset(4);
    expect_register(ADDRESS_CONFIG, 32'h35, "CONFIG through a register-port reset in test mode");
    expect_idle("in test mode");

    // back to functional mode
    core_reset_fall(.with_register_port(1'b1));
    wait_cycles(10);
    test_mode = 1'b0;
    reg_clk_stopped = 1'b0;
    repeat (4)
      @(posedge reg_clk);
    core_reset_rise(.with_register_port(1'b1));
    wait_request_ready(400);
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG back in functional mode");
  endtask

  // runs

  task automatic run_workload();
    texture_t surface;
    logic [127:0] samples[64];
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    int requests_before;
    real rate;
    surface = '{32'h10000, 4, 64, 32, 1'b0};
    foreach (samples[index])
      samples[index] = near_axis_request(surface, 128, 256);

    // warm-up
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(20000);
    register_read(ADDRESS_STALLS, stalls_before);

    // all hits, back to back
    requests_before = l2_requests;
    measure_first = samples_accepted + 8;
    measure_last = samples_accepted + 119;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    repeat (2)
      foreach (samples[index])
        request_queue.push_back(samples[index]);
    wait_drained(20000);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    register_read(ADDRESS_STALLS, stalls_after);
    rate = measured_rate();
    $display("FIGURE texels_per_cycle %0.3f", rate);
    $display("INFO %0d texels in %0d cycles, %0d walk stall cycles, %0d L2 requests after the warm-up",
             measure_texels, measured_cycles(), stalls_after - stalls_before,
             l2_requests - requests_before);
  endtask

  task automatic measure_latency(input logic [127:0] request, output int latency);
    longint accepted;
    request_queue.push_back(request);
    do
      @(posedge clk);
    while (!(req_valid && req_ready));
    accepted = cycle;
    do
      @(posedge clk);
    while (tex_valid !== 1'b1 && cycle - accepted < 400);
    latency = int'(cycle - 1 - accepted);
    wait_drained(2000);
  endtask

  task automatic run_latency();
    texture_t surface;
    logic [127:0] samples[5];
    string names[5];
    int latency;
    int worst;
    surface = '{32'h10000, 4, 64, 32, 1'b0};
    samples[0] = near_axis_request(surface, 128, 256);
    samples[1] = texture_request(surface, 20 * 256 + 77, 9 * 256 + 5, 0, 0, 1);
    samples[2] = texture_request(surface, 40 * 256 + 128, 20 * 256 + 128, 0, 0, 16);
    samples[3] = walk_request(surface, 200, 256, 4, 1'b0);
    samples[4] = texture_request(surface, 30 * 256, 16 * 256, 0, 256, 16);
    names = '{"16 probes near axis", "1 probe", "16 probes, step zero", "4 probes", "16 probes vertical"};
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(4000);
    worst = 0;
    foreach (samples[index]) begin
      wait_cycles(40);
      measure_latency(samples[index], latency);
      $display("INFO all-hit latency %0d cycles: %s", latency, names[index]);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("all-hit latency of %0d cycles, above 16", worst));
  endtask

  task automatic run_cases();
    logic [131:0] case_requests[1024];
    logic [583:0] case_beats[4096];
    int beat_index;
    int total;
    foreach (case_requests[index])
      case_requests[index] = '0;
    foreach (case_beats[index])
      case_beats[index] = '0;
    set_traffic(10, 120, 80, 70, 85, 10);
    $readmemh("tests/cases/requests.hex", case_requests);
    $readmemh("tests/cases/beats.hex", case_beats);
    beat_index = 0;
    total = 0;
    while (total < 1024 && case_requests[total][131:128] == 4'h1) begin
      logic [127:0] request;
      request = case_requests[total][127:0];
      for (int beat_number = 0; beat_number < beat_count(request); beat_number++) begin
        if (expected_beat(request, beat_number) !== case_beats[beat_index][580:0])
          fail($sformatf("case %0d beat %0d: the bench's beat differs from the reference model's", total,
                         beat_number));
        beat_index++;
      end
      request_queue.push_back(request);
      total++;
    end
    if (total < 100)
      fail($sformatf("only %0d cases read from tests/cases", total));
    $display("INFO %0d cases with %0d beats", total, beat_index);
    wait_drained(60000);
  endtask

  task automatic run_misses();
    set_traffic(20, 250, 70, 80, 90, 10);
    push_samples(300);
    wait_drained(100000);
    $display("INFO %0d L2 requests, at most %0d outstanding", l2_requests, most_outstanding);
  endtask

  task automatic run_backpressure();
    bit done;
    set_traffic(1, 400, 30, 40, 35, 40);
    done = 1'b0;
    fork
      while (!done) begin
        wait_cycles(random_between(100, 600));
        tex_stall = !done;
        wait_cycles(random_between(20, 300));
        tex_stall = 1'b0;
        wait_cycles(random_between(50, 300));
        hold_fills = !done;
        wait_cycles(random_between(20, 200));
        hold_fills = 1'b0;
      end
    join_none
    push_samples(200);
    wait_drained(150000);
    done = 1'b1;
    wait_drained(4000);
    $display("INFO %0d L2 requests, at most %0d outstanding", l2_requests, most_outstanding);
  endtask

  task automatic run_core_reset();
    logic [127:0] held;
    longint reset_rise_cycle;
    int samples_before;
    int fills_before;

    // a beat held on the east port, eight or more misses outstanding and a request held on the L2 port
    register_write(ADDRESS_CONFIG, 32'h15);
    held = texture_request('{32'h4F000, 4, 64, 64, 1'b0}, 20 * 256, 20 * 256, 256, 0, 16);
    request_queue.push_back(held);
    wait_drained(2000);
    tex_stall = 1'b1;
    request_queue.push_back(held);
    latency_min = 300;
    latency_max = 500;
    push_misses(24, 32'h50000);
    wait_outstanding(12, 3000);
    l2_ready_percent = 0;
    wait_cycles(4);
    for (int waited = 0; waited < 400 && !l2_req_valid; waited++)
      @(posedge clk);
    if (!l2_req_valid)
      fail("no request waiting on the L2 port before the core reset");
    if (l2_outstanding < 8)
      fail($sformatf("only %0d misses outstanding before the core reset", l2_outstanding));
    if (!tex_valid)
      fail("no beat waiting on the east port before the core reset");
    $display("INFO core reset with %0d misses outstanding, %0d samples queued", l2_outstanding,
             request_queue.size());
    core_reset_fall();
    hold_fills = 1'b1;
    wait_cycles(2);
    tex_stall = 1'b0;
    wait_cycles(8);
    l2_ready_percent = 100;

    // a register read during the reset waits for the sweep
    background_read(ADDRESS_CONFIG);
    wait_cycles(12);
    push_misses(6, 32'h50000);
    core_reset_rise();
    reset_rise_cycle = cycle;
    samples_before = samples_accepted;
    check_first_access();
    hold_fills = 1'b0;
    wait (background_done);
    if (background_data !== CONFIG_RESET)
      fail($sformatf("CONFIG reads %h after the core reset, expected %h", background_data, CONFIG_RESET));
    if (background_ack_cycle - reset_rise_cycle < 32)
      fail("register access acknowledged before the tag sweep can end");

    // old fills return among the new traffic
    latency_min = 20;
    latency_max = 300;
    l2_ready_percent = 80;
    misses_after_reset(30, 32'h50000, samples_before, "after the first core reset");

    // a fill taken in the cycle before the core reset
    latency_min = 200;
    latency_max = 300;
    l2_ready_percent = 100;
    push_misses(16, 32'h58000);
    wait_outstanding(12, 3000);
    push_misses(4, 32'h58000);
    stream_fills = 1'b1;
    fills_before = l2_fills;
    while (l2_fills == fills_before)
      @(posedge clk);
    fills_before = l2_fills;
    core_reset_fall();
    wait_cycles(4);
    hold_fills = 1'b1;
    stream_fills = 1'b0;
    $display("INFO %0d fills taken after rst_n fell, %0d misses outstanding", l2_fills - fills_before,
             l2_outstanding);
    if (l2_fills == fills_before)
      fail("no fill was taken between the fall of rst_n and the core reset");
    if (!l2_fill_valid)
      fail("no fill held on the port through the core reset");
    wait_cycles(10);
    core_reset_rise();
    samples_before = samples_accepted;
    check_first_access();
    hold_fills = 1'b0;
    latency_min = 20;
    latency_max = 200;
    misses_after_reset(20, 32'h58000, samples_before, "after the second core reset");
    $display("INFO %0d samples dropped by the core resets", samples_dropped);
    case_reset_with_fills_out();
    case_fill_before_reset();
    case_request_through_reset();
    case_fill_at_sweep_end();
    case_reset_in_stream();
  endtask

  task automatic run_register_reset();
    logic [31:0] data;
    int samples_before;

    // a write cut by the reset
    latency_min = 20;
    latency_max = 200;
    l2_ready_percent = 80;
    tex_ready_percent = 80;
    push_samples(150);
    register_write(ADDRESS_CONFIG, 32'h11);
    @(negedge register_clk);
    reg_write = 1'b1;
    reg_addr = ADDRESS_CONFIG;
    reg_wdata = 32'h22;
    reg_req = 1'b1;
    reg_reset_fall();
    repeat (6)
      @(posedge register_clk);
    @(negedge register_clk);
    reg_req = 1'b0;
    repeat (3)
      @(posedge register_clk);
    reg_reset_rise();
    register_read(ADDRESS_CONFIG, data);
    if (data !== 32'h11 && data !== 32'h22)
      fail($sformatf("CONFIG reads %h after a write cut by the register-port reset", data));
    register_write(ADDRESS_CONFIG, 32'h15);
    expect_register(ADDRESS_CONFIG, 32'h15, "write after the register-port reset");

    // a reset while an acknowledge is high
    @(negedge register_clk);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_req = 1'b1;
    do
      @(posedge register_clk);
    while (reg_ack !== 1'b1);
    reg_reset_fall();
    repeat (6)
      @(posedge register_clk);
    @(negedge register_clk);
    reg_req = 1'b0;
    reg_reset_rise();
    expect_register(ADDRESS_ID, ID_VALUE, "first access after the register-port reset");
    expect_register(ADDRESS_CONFIG, 32'h15, "CONFIG through a register-port reset");
    wait_drained(80000);
    expect_register(ADDRESS_SAMPLES, 32'(samples_accepted), "samples through register-port resets");

    // a register-port reset, then a core reset within one L2 latency
    latency_min = 250;
    latency_max = 350;
    l2_ready_percent = 100;
    tex_ready_percent = 100;
    push_misses(24, 32'h60000);
    wait_outstanding(10, 3000);
    register_port_reset(4);
    wait_cycles(40);
    if (l2_outstanding < 8)
      fail($sformatf("only %0d misses outstanding at the core reset", l2_outstanding));
    $display("INFO core reset after a register-port reset with %0d misses outstanding", l2_outstanding);
    core_reset_fall();
    hold_fills = 1'b1;
    wait_cycles(12);
    core_reset_rise();
    samples_before = samples_accepted;
    wait_request_ready(400);
    hold_fills = 1'b0;
    latency_min = 20;
    latency_max = 300;
    misses_after_reset(30, 32'h60000, samples_before, "after the register-port and core resets");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after the core reset");
    case_port_reset_then_core_reset();
    case_both_resets();
  endtask

  // misses under one prefetch reserve, for the most L2 requests outstanding at once
  task automatic reserve_pass(logic [31:0] reserve, int base_block);
    register_write(ADDRESS_CONFIG, reserve);
    wait_cycles(20);
    most_outstanding = 0;
    push_misses(12, base_block);
    wait_drained(40000);
  endtask

  task automatic run_registers();
    texture_t surface;
    logic [127:0] samples[24];
    logic [15:0] unused[9];
    logic [31:0] data;
    logic [31:0] lookups_before;
    logic [31:0] misses_cold;
    logic [31:0] misses_warm;
    int lookups;
    int requests_before;
    bit seen[logic [28:0]];

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG reset value");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS reset value");
    expect_counters_zero("reset value");

    // unused addresses and byte offsets
    unused = '{16'h001C, 16'h0020, 16'h0024, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (unused[index])
      expect_register(unused[index], 32'h0, "unused address");
    expect_register(16'h0001, ID_VALUE, "ID at byte offset 1");
    expect_register(16'h0003, ID_VALUE, "ID at byte offset 3");
    expect_register(16'h0006, CONFIG_RESET, "CONFIG at byte offset 2");
    expect_register(16'h000B, 32'h0, "STATUS at byte offset 3");

    // every word address one bit away from a register
    for (int word = 0; word < 7; word++) begin
      for (int bit_index = 2; bit_index < 16; bit_index++) begin
        logic [15:0] address;
        address = 16'(4 * word) ^ (16'h1 << bit_index);
        expect_register(address, address == ADDRESS_ID ? ID_VALUE : address == ADDRESS_CONFIG ? CONFIG_RESET : 32'h0,
                        "address one bit away from a register");
      end
    end

    // writes that have no effect
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_SAMPLES, 32'h5);
    register_write(ADDRESS_LOOKUPS, 32'h6);
    register_write(ADDRESS_MISSES, 32'h7);
    register_write(ADDRESS_STALLS, 32'h1234);
    foreach (unused[index])
      register_write(unused[index], 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    expect_counters_zero("after a write");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after writes elsewhere");
    foreach (unused[index])
      expect_register(unused[index], 32'h0, "unused address after a write");

    // CONFIG
    register_write(ADDRESS_CONFIG, 32'h2A);
    expect_register(ADDRESS_CONFIG, 32'h2A, "CONFIG");
    register_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CONFIG, 32'h7F, "CONFIG holds bits 6 to 0");
    register_write(16'h0005, 32'h13);
    expect_register(ADDRESS_CONFIG, 32'h13, "CONFIG written at byte offset 1");
    for (int bit_index = 2; bit_index < 16; bit_index++)
      register_write(ADDRESS_CONFIG ^ (16'h1 << bit_index), 32'h6C);
    expect_register(ADDRESS_CONFIG, 32'h13, "CONFIG after writes one address bit away");
    register_write(ADDRESS_CONFIG, CONFIG_RESET);

    // counters over a cold pass and an all-hit pass
    surface = '{32'h10000, 4, 64, 32, 1'b0};
    foreach (samples[index])
      samples[index] = near_axis_request(surface, 128, 256);
    lookups = 0;
    foreach (samples[index]) begin
      for (int group = 0; group < 4; group++) begin
        logic [28:0] lines[16];
        int line_total;
        line_total = group_lines(samples[index], group, lines);
        lookups += line_total;
        for (int line = 0; line < line_total; line++)
          seen[lines[line]] = 1'b1;
      end
    end
    latency_min = 20;
    latency_max = 120;
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(20000);
    if (l2_requests != seen.num())
      fail($sformatf("%0d L2 requests for the %0d lines of a cold pass", l2_requests, seen.num()));
    expect_register(ADDRESS_SAMPLES, 32'd24, "SAMPLES after a cold pass");
    register_read(ADDRESS_LOOKUPS, lookups_before);
    register_read(ADDRESS_MISSES, misses_cold);
    requests_before = l2_requests;
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(20000);
    if (l2_requests != requests_before)
      fail($sformatf("%0d L2 requests in an all-hit pass", l2_requests - requests_before));
    expect_register(ADDRESS_LOOKUPS, lookups_before + 32'(lookups), "LOOKUPS over an all-hit pass");
    expect_register(ADDRESS_SAMPLES, 32'd48, "SAMPLES after an all-hit pass");
    register_read(ADDRESS_MISSES, misses_warm);
    register_read(ADDRESS_STALLS, data);
    $display("INFO %0d lines, %0d lookups per pass, MISSES %0d after the cold pass and %0d after the all-hit pass, %0d stall cycles",
             seen.num(), lookups, misses_cold, misses_warm, data);

    // MISSES counts lines requested from L2
    if (misses_cold != 32'(seen.num()))
      fail($sformatf("MISSES reads %0d after a cold pass of %0d lines", misses_cold, seen.num()));
    if (misses_warm != misses_cold)
      fail($sformatf("MISSES rose by %0d in an all-hit pass", misses_warm - misses_cold));

    // prefetch reserve
    latency_min = 150;
    latency_max = 200;
    reserve_pass(32'h7F, 32'h68000);
    $display("INFO at most %0d misses outstanding with a reserve of 127 entries", most_outstanding);
    if (most_outstanding > 8)
      fail($sformatf("%0d misses outstanding with a reserve of 127 entries", most_outstanding));
    reserve_pass(32'(PIN_ENTRIES / 2), 32'h6A000);
    $display("INFO at most %0d misses outstanding with a reserve of %0d entries", most_outstanding, PIN_ENTRIES / 2);
    if (most_outstanding < PIN_ENTRIES * 5 / 16 || most_outstanding > PIN_ENTRIES * 5 / 8)
      fail($sformatf("%0d misses outstanding with a reserve of %0d of %0d entries", most_outstanding, PIN_ENTRIES / 2,
                     PIN_ENTRIES));
    reserve_pass(32'h0, 32'h6C000);
    $display("INFO at most %0d misses outstanding with no reserve", most_outstanding);
    if (most_outstanding < PIN_ENTRIES * 2 / 3)
      fail($sformatf("only %0d misses outstanding with no reserve", most_outstanding));

    // STATUS while fills are held back
    hold_fills = 1'b1;
    push_misses(12, 32'h6E000);
    for (int quiet = 0; quiet < 200; quiet++) begin
      @(posedge clk);
      if (l2_req_valid)
        quiet = 0;
    end
    register_read(ADDRESS_STATUS, data);
    $display("INFO with fills held: STATUS %h, %0d misses outstanding", data, l2_outstanding);
    if (data[14:8] != 7'(l2_outstanding) || data[6:0] < data[14:8] || !data[17] || data[16] ||
        data[31:18] != 0 || data[15] || data[7])
      fail($sformatf("STATUS reads %h with %0d misses outstanding and samples in flight", data, l2_outstanding));
    hold_fills = 1'b0;
    wait_drained(40000);
    status_staircase();
    reserve_exact();

    // a core reset returns every register to its reset value
    register_write(ADDRESS_CONFIG, 32'h21);
    core_reset_fall();
    wait_cycles(10);
    core_reset_rise();
    wait_request_ready(400);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a core reset");
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after a core reset");
    expect_counters_zero("after a core reset");
    test_clock_accesses();
  endtask

  // three textures 64 KB apart, vertical walks at one footprint
  task automatic apart_texture_walks();
    texture_t apart[3];
    logic [127:0] walks[8];
    logic [31:0] stalls_start, stalls_cold, stalls_warm;
    int most_per_set;
    int requests_before;
    real rate;
    foreach (apart[index])
      apart[index] = '{32'h80000 + 32'h40 * index, 16, 256, 256, 1'b0};
    do begin
      bit lines[logic [28:0]];
      int per_set[128];
      most_per_set = 0;
      foreach (walks[index])
        walks[index] = texture_request(apart[0], random_between(100, 140) * 256 + 40,
                                       random_between(100, 140) * 256 + 99, 0, 256, 16);
      foreach (walks[index])
        foreach (apart[surface])
          for (int probe = 0; probe < 16; probe++)
            for (int texel = 0; texel < 4; texel++)
              lines[line_address({walks[index][127:25], 25'(apart[surface].base_block)},
                                 (position_u(walks[index], probe) >>> 9) + texel % 2,
                                 (position_v(walks[index], probe) >>> 9) + texel / 2)] = 1'b1;
      foreach (per_set[set])
        per_set[set] = 0;
      foreach (lines[line]) begin
        per_set[set_index(line)]++;
        if (per_set[set_index(line)] > most_per_set)
          most_per_set = per_set[set_index(line)];
      end
    end while (most_per_set > 2);
    latency_min = 60;
    latency_max = 60;
    l2_ready_percent = 100;
    tex_ready_percent = 100;
    register_read(ADDRESS_STALLS, stalls_start);
    foreach (walks[index])
      foreach (apart[surface])
        request_queue.push_back({walks[index][127:25], 25'(apart[surface].base_block)});
    wait_drained(40000);
    register_read(ADDRESS_STALLS, stalls_cold);
    requests_before = l2_requests;
    measure_first = samples_accepted;
    measure_last = samples_accepted + 23;
    foreach (walks[index])
      foreach (apart[surface])
        request_queue.push_back({walks[index][127:25], 25'(apart[surface].base_block)});
    wait_drained(40000);
    register_read(ADDRESS_STALLS, stalls_warm);
    rate = measured_rate();
    $display("INFO three textures 64 KB apart, vertical 16:1 walks: %0d stall cycles with misses, %0d stall cycles all hit, %0.3f texels per cycle all hit, %0d L2 requests in the all-hit pass",
             stalls_cold - stalls_start, stalls_warm - stalls_cold, rate, l2_requests - requests_before);
    if (rate < 16.0)
      fail($sformatf("vertical walks of three textures 64 KB apart run at %0.3f texels per cycle all hit", rate));
  endtask

  task automatic run_conflicts();
    texture_t first;
    texture_t second;
    texture_t narrow;
    texture_t same_set[5];
    logic [127:0] walks[8];

    latency_min = 30;
    latency_max = 120;
    l2_ready_percent = 80;
    tex_ready_percent = 90;

    // two textures 8 KB apart at one footprint, back to back
    first = '{32'h60000, 4, 64, 32, 1'b0};
    second = '{32'h60008, 4, 64, 32, 1'b0};
    repeat (12) begin
      int center_u;
      int center_v;
      int step_u;
      center_u = random_between(10 * 256, 54 * 256);
      center_v = random_between(6 * 256, 26 * 256);
      step_u = random_between(100, 256);
      request_queue.push_back(texture_request(first, center_u, center_v, step_u, 20, 16));
      request_queue.push_back(texture_request(second, center_u, center_v, step_u, 20, 16));
      request_queue.push_back(texture_request(first, center_u, center_v, step_u, 20, 16));
    end
    wait_drained(40000);

    // five textures 512 KB apart share every set and evict one another
    foreach (same_set[index])
      same_set[index] = '{32'h70000 + 32'h200 * index, 4, 64, 64, 1'b0};
    repeat (10) begin
      int center_u;
      int center_v;
      center_u = random_between(8 * 256, 56 * 256);
      center_v = random_between(10 * 256, 54 * 256);
      foreach (same_set[index])
        request_queue.push_back(texture_request(same_set[index], center_u, center_v, 0, 256, 16));
      request_queue.push_back(texture_request(same_set[0], center_u, center_v, 0, 256, 16));
    end
    wait_drained(60000);

    // fills that meet a run of hits on their data banks
    latency_min = 15;
    latency_max = 15;
    l2_ready_percent = 100;
    tex_ready_percent = 100;
    foreach (walks[index])
      walks[index] = near_axis_request(first, 128, 256);
    foreach (walks[index])
      request_queue.push_back(walks[index]);
    wait_drained(4000);
    for (int round = 0; round < 8; round++) begin
      int requests_before;
      tex_stall = 1'b1;
      foreach (walks[index])
        request_queue.push_back(walks[index]);
      request_queue.push_back(texture_request('{32'h64000, 16, 256, 256, 1'b0}, (8 + 24 * round) * 256,
                                              8 * 256, 256, 0, 16));
      requests_before = l2_requests;
      while (l2_requests == requests_before)
        @(posedge clk);
      tex_stall = 1'b0;
      wait_drained(4000);
    end

    // fills against reads that take all eight data banks in every cycle, each group spanning four quads
    // across and two down at steps of two texels
    for (int round = 0; round < 4; round++) begin
      logic [127:0] wide;
      int requests_before;
      wide = texture_request('{32'h66000, 16, 256, 256, 1'b0}, (8 * (2 + round) + 15) * 256 + 64,
                             (3 + 4 * round) * 256 + 64, 512, 0, 16);
      request_queue.push_back(wide);
      wait_drained(4000);
      tex_stall = 1'b1;
      hold_fills = 1'b1;
      repeat (24)
        request_queue.push_back(wide);
      requests_before = l2_requests;
      for (int k = 0; k < 3; k++)
        request_queue.push_back(spread_sample(32'h67000 + 32'h40 * round, 8 * k + round));
      wait_requests(requests_before + 3);
      tex_stall = 1'b0;
      wait_cycles(20);
      hold_fills = 1'b0;
      wait_drained(4000);
    end
    tex_ready_percent = 90;
    l2_ready_percent = 80;
    latency_min = 30;
    latency_max = 120;

    // vertical walk with step 4 in a texture 128 texels wide
    narrow = '{32'h78000, 8, 128, 128, 1'b0};
    repeat (2)
      foreach (walks[index])
        request_queue.push_back(texture_request(narrow, (3 + 17 * index) * 256 + 77, 64 * 256,
                                                index % 3 - 1, 1024, 16));
    wait_drained(40000);

    apart_texture_walks();
    set_cases(SET_FORWARDING, 4);
    case_split_forwarding();
    evicted_hit_cases();
    set_cases(FULL_SET_WAIT, 4);
  endtask

  task automatic run_pinning();
    texture_t same_set[8];
    logic [31:0] status;
    int center_u;
    int center_v;
    foreach (same_set[index])
      same_set[index] = '{32'h90000 + 32'h200 * index, 4, 64, 64, 1'b0};
    latency_min = 40;
    latency_max = 80;
    center_u = 30 * 256 + 100;
    center_v = 30 * 256 + 60;

    // a walk stall long enough to take STALLS past bit 15
    begin
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      longint read_cycle;
      longint stall_cycles;
      request_queue.push_back(texture_request(same_set[0], center_u, center_v, 256, 0, 16));
      wait_drained(4000);
      register_read(ADDRESS_STALLS, stalls_before);
      read_cycle = cycle;
      tex_stall = 1'b1;
      repeat (60)
        request_queue.push_back(texture_request(same_set[0], center_u, center_v, 256, 0, 16));
      wait_cycles(34000);
      tex_stall = 1'b0;
      wait_drained(4000);
      register_read(ADDRESS_STALLS, stalls_after);
      stall_cycles = longint'(stalls_after - stalls_before);
      $display("INFO %0d walk stall cycles over a filter stall of 34000 cycles", stall_cycles);
      if (stall_cycles < 33000 || stall_cycles > cycle - read_cycle)
        fail($sformatf("STALLS rose by %0d over a filter stall of 34000 cycles, in %0d cycles between the reads",
                       stall_cycles, cycle - read_cycle));
    end

    // the first texture resident, then its read held back while seven others miss in its sets
    request_queue.push_back(texture_request(same_set[0], center_u, center_v, 256, 0, 16));
    wait_drained(4000);
    tex_stall = 1'b1;
    foreach (same_set[index])
      request_queue.push_back(texture_request(same_set[index], center_u, center_v, 256, 0, 16));
    request_queue.push_back(texture_request(same_set[0], center_u, center_v, 256, 0, 16));
    wait_cycles(1500);
    register_read(ADDRESS_STATUS, status);
    $display("INFO during the stall: %0d pinned entries, %0d outstanding, samples in flight %0d, %0d samples queued",
             status[6:0], status[14:8], status[17], request_queue.size());
    if (!status[17] || status[6:0] == 0)
      fail($sformatf("STATUS %h during a tex_ready stall shows no pinned entries or no sample in flight", status));
    tex_stall = 1'b0;
    wait_drained(20000);

    // one line pinned by hundreds of lanes while the other textures miss in its set
    tex_stall = 1'b1;
    repeat (40)
      request_queue.push_back(texture_request(same_set[1], 40 * 256 + 128, 40 * 256 + 128, 0, 0, 16));
    foreach (same_set[index])
      request_queue.push_back(texture_request(same_set[index], 40 * 256 + 128, 40 * 256 + 128, 0, 0, 16));
    wait_cycles(800);
    tex_stall = 1'b0;
    wait_drained(20000);

    // the same with random footprints and a stalling filter unit
    tex_ready_percent = 60;
    repeat (6) begin
      center_u = random_between(9 * 256, 54 * 256);
      center_v = random_between(2 * 256, 60 * 256);
      tex_stall = 1'b1;
      foreach (same_set[index])
        request_queue.push_back(texture_request(same_set[(index * 3) % 8], center_u, center_v, 256,
                                                random_between(-40, 40), 16));
      wait_cycles(random_between(200, 800));
      tex_stall = 1'b0;
      wait_cycles(random_between(0, 100));
    end
    wait_drained(40000);
    set_cases(SAME_LINE_TWICE, 2);
    set_cases(PIN_UNTIL_READ, 1);
  endtask

  task automatic rate_pass(texture_t surface, int shortest, int longest, bit diagonal, string what);
    logic [127:0] samples[32];
    int in_condition;
    real rate;
    in_condition = 0;
    foreach (samples[index]) begin
      samples[index] = walk_request(surface, shortest, longest, 16, diagonal);
      in_condition += sample_in_one_cycle(samples[index]);
    end
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(20000);
    measure_first = samples_accepted + 4;
    measure_last = samples_accepted + 59;
    repeat (2)
      foreach (samples[index])
        request_queue.push_back(samples[index]);
    wait_drained(20000);
    rate = measured_rate();
    $display("INFO %s: %0.3f texels per cycle all hit, %0d of 32 samples within the one-cycle condition", what,
             rate, in_condition);
    if (in_condition == 32 && rate < 16.0)
      fail($sformatf("%s run at %0.3f texels per cycle within the one-cycle condition", what, rate));
  endtask

  // back-to-back all-hit samples after a warm-up, with the requests of the steady stream counted over a window
  localparam int STREAM_WINDOW = 128;

  task automatic steady_stream(input logic [127:0] samples[$], output real texels_per_cycle,
                               output real samples_per_cycle, output int accepts);
    int offered;
    foreach (samples[index])
      request_queue.push_back(samples[index]);
    wait_drained(20000);

    // four passes, measured away from both ends
    measure_first = samples_accepted + 16;
    measure_last = samples_accepted + 4 * samples.size() - 17;
    repeat (4)
      foreach (samples[index])
        request_queue.push_back(samples[index]);
    while (samples_accepted < measure_first)
      @(posedge clk);
    accepts = 0;
    offered = 0;
    repeat (STREAM_WINDOW) begin
      @(posedge clk);
      offered += req_valid;
      accepts += req_valid && req_ready;
    end
    if (offered != STREAM_WINDOW)
      fail($sformatf("req_valid high in only %0d of %0d cycles of the stream", offered, STREAM_WINDOW));
    wait_drained(20000);
    texels_per_cycle = measured_rate();
    samples_per_cycle = real'(measure_last - measure_first + 1) / real'(measured_cycles());
  endtask

  task automatic run_rates();
    texture_t surface;
    texture_t short_surface;
    logic [127:0] samples[$];
    real texel_rate;
    real sample_rate;
    int accepts;
    surface = '{32'hA0000, 4, 64, 64, 1'b0};
    latency_min = 20;
    latency_max = 80;
    rate_pass(surface, 257, 512, 1'b0, "steps of one to two texels within 14 degrees of an axis");
    rate_pass(surface, 90, 181, 1'b1, "45 degree walks with steps up to one texel");
    rate_pass(surface, 128, 256, 1'b0, "steps up to one texel within 14 degrees of an axis");

    // short samples on a texture of their own, after a drain and with the default L2 latency
    wait_drained(20000);
    expect_idle("after the 16-probe rate passes");
    latency_min = 20;
    latency_max = 60;
    short_surface = '{32'h12000, 4, 64, 32, 1'b0};

    // four probes
    repeat (64)
      samples.push_back(near_axis_request(short_surface, 128, 256, 4));
    steady_stream(samples, texel_rate, sample_rate, accepts);
    $display("FIGURE short_texels_per_cycle %0.3f", texel_rate);
    $display("INFO four-probe samples: %0d requests accepted in %0d cycles", accepts, STREAM_WINDOW);
    if (texel_rate < 16.0)
      fail($sformatf("four-probe samples run at %0.3f texels per cycle within the one-cycle condition", texel_rate));

    // one probe
    samples.delete();
    repeat (64)
      samples.push_back(near_axis_request(short_surface, 128, 256, 1));
    steady_stream(samples, texel_rate, sample_rate, accepts);
    $display("FIGURE single_samples_per_cycle %0.3f", sample_rate);
    $display("INFO one-probe samples: %0d requests accepted in %0d cycles, %0.3f texels per cycle", accepts,
             STREAM_WINDOW, texel_rate);
    if (accepts != STREAM_WINDOW)
      fail($sformatf("one-probe samples accepted in %0d of %0d cycles with req_valid held high", accepts,
                     STREAM_WINDOW));
    if (sample_rate < 1.0)
      fail($sformatf("one-probe samples leave at %0.3f samples per cycle", sample_rate));
  endtask

  // the walk holds a group in every cycle from the first acceptance to the last lookup, so the cycles of a
  // pass less one per beat bound its stall cycles, and the drain of the last misses keeps them within 1,000
  // cycles of that bound
  task automatic expect_stalls(logic [31:0] stalls_before, longint busy, string what);
    logic [31:0] stalls_after;
    longint stalls;
    register_read(ADDRESS_STALLS, stalls_after);
    stalls = longint'(stalls_after) - longint'(stalls_before);
    $display("INFO STALLS %0d %s, up %0d against %0d busy cycles", stalls_after, what, stalls, busy);
    if (stalls > busy || stalls < busy - 1000)
      fail($sformatf("STALLS rose by %0d %s, with the walk busy for %0d cycles beyond its beats", stalls, what,
                     busy));
  endtask

  // every probe reads a new line, the four of a group in distinct tag banks
  // the misses run near the fill port's rate of one line every other cycle, so MISSES, LOOKUPS and STALLS
  // pass 65,536 in about 141,000 cycles
  task automatic run_miss_count();
    texture_t tall;
    int rows;
    int checkpoints[3] = '{320, 2048, 4100};
    int sent;
    longint start;
    tall = '{32'hC0000, 20, 320, 4096, 1'b0};
    rows = (tall.height - 32) / 4 + 1;
    set_traffic(1, 1, 100, 100, 100, 0);
    start = cycle;
    sent = 0;
    foreach (checkpoints[index]) begin
      logic [31:0] stalls_before;
      longint phase_start;
      longint busy;
      int beats_before;
      register_read(ADDRESS_STALLS, stalls_before);
      phase_start = cycle;
      beats_before = beats_checked;
      while (sent < checkpoints[index]) begin
        request_queue.push_back(texture_request(tall, (64 * (sent / rows) + 30) * 256 + 64,
                                                (4 * (sent % rows) + 15) * 256 + 64, 1024, 512, 16));
        sent++;
      end
      wait_drained(100000);
      busy = cycle - phase_start - (beats_checked - beats_before);
      expect_counters($sformatf("after %0d samples of new lines", sent));
      expect_stalls(stalls_before, busy, $sformatf("after %0d samples of new lines", sent));
    end
    $display("INFO %0d L2 requests in %0d cycles", l2_requests, cycle - start);
    if (l2_requests <= 65536)
      fail($sformatf("only %0d L2 requests, so MISSES never passed 65,536", l2_requests));
  endtask

  task automatic end_run();
    $display("INFO %0d samples, %0d beats checked, %0d L2 requests, %0d errors", samples_accepted, beats_checked,
             l2_requests, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // run selection
  initial begin
    real watchdog_us;
    watchdog_us = 300.0;
    #0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        end_run();
      end
    join_none
    power_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "cases": run_cases();
      "misses": run_misses();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "registers": run_registers();
      "conflicts": run_conflicts();
      "pinning": run_pinning();
      "rates": run_rates();
      "miss_count": run_miss_count();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drained(100000);
    expect_idle({"end of test ", test_name});

    // event counters
    begin
      logic [31:0] stalls;
      register_read(ADDRESS_STALLS, stalls);
      if (longint'(stalls) > cycle - counting_since)
        fail($sformatf("STALLS reads %0d, more than the %0d cycles since the core reset", stalls,
                       cycle - counting_since));
    end
    if (!core_reset_seen)
      expect_counters("at the end of the test");
    end_run();
  end

endmodule
