diff -ruN a/rtl/pin_table.sv b/rtl/pin_table.sv
--- a/rtl/pin_table.sv
+++ b/rtl/pin_table.sv
@@ -61,7 +61,10 @@
   localparam int QUARTER = PIN_ENTRIES / 4;
   localparam int INDEX_WIDTH = $clog2(QUARTER);
   localparam int COUNT_WIDTH = 10;
-  localparam int MISS_DEPTH = 1 << ID_WIDTH;
+  localparam int TALLY_WIDTH = $clog2(QUARTER + 1);
+  // the miss queue holds every entry and three decisions of four misses more
+  localparam int MISS_WIDTH = $clog2(PIN_ENTRIES + 12);
+  localparam int MISS_DEPTH = 1 << MISS_WIDTH;
 
   // entry storage, state one-hot (pending, issued, resident) with a valid copy
   logic [PIN_ENTRIES-1:0] entry_valid;
@@ -94,9 +97,9 @@
   logic [2:0]             allocate_count;
   logic                   any_miss;
   logic                   miss_room;
-  logic [3:0]             quarter_free_count [4];
-  logic [3:0]             quarter_pinned [4];
-  logic [3:0]             quarter_outstanding [4];
+  logic [TALLY_WIDTH-1:0] quarter_free_count [4];
+  logic [TALLY_WIDTH-1:0] quarter_pinned [4];
+  logic [TALLY_WIDTH-1:0] quarter_outstanding [4];
   logic [8:0]             headroom;
   logic [2:0]             last_count;
   logic [4:0]             reserve_met;
@@ -105,8 +108,8 @@
 
   // miss queue and request path
   logic [ID_WIDTH-1:0]    miss_queue [MISS_DEPTH];
-  logic [ID_WIDTH:0]      miss_write;
-  logic [ID_WIDTH:0]      miss_read;
+  logic [MISS_WIDTH:0]    miss_write;
+  logic [MISS_WIDTH:0]    miss_read;
   logic                   miss_empty;
   logic [ID_WIDTH-1:0]    miss_head;
   logic                   head_pending;
@@ -230,9 +233,9 @@
     end
 
     always_ff @(posedge clk) begin
-      quarter_free_count[k] <= 4'($countones(quarter_free));
-      quarter_pinned[k] <= 4'($countones(quarter_valid));
-      quarter_outstanding[k] <= 4'($countones(quarter_outstanding_bits));
+      quarter_free_count[k] <= TALLY_WIDTH'($countones(quarter_free));
+      quarter_pinned[k] <= TALLY_WIDTH'($countones(quarter_valid));
+      quarter_outstanding[k] <= TALLY_WIDTH'($countones(quarter_outstanding_bits));
     end
 
     // first and second free entry, registered for the next decision
@@ -489,8 +492,8 @@
   assign fill_match_slot = {set_row(fill_line[12:2]), fill_line[1:0], entry_way[fill_match_id]};
 
   // miss queue in allocation order
-  logic [ID_WIDTH:0] miss_used;
-  logic [ID_WIDTH:0] miss_slot [4];
+  logic [MISS_WIDTH:0] miss_used;
+  logic [MISS_WIDTH:0] miss_slot [4];
   logic              miss_pop;
   logic              miss_clk;
 
@@ -502,10 +505,10 @@
     if (core_reset) begin
       miss_room <= 1'b1;
     end else begin
-      miss_room <= miss_used <= (ID_WIDTH + 1)'(MISS_DEPTH - 12);
+      miss_room <= miss_used <= (MISS_WIDTH + 1)'(MISS_DEPTH - 12);
     end
   end
-  assign miss_head = miss_queue[miss_read[ID_WIDTH-1:0]];
+  assign miss_head = miss_queue[miss_read[MISS_WIDTH-1:0]];
   assign head_pending = ~miss_empty & entry_pending[miss_head];
 
   // a head that a demand pick has already sent is dropped without a pick
@@ -520,15 +523,15 @@
 
   always_comb begin
     miss_slot[0] = miss_write;
-    miss_slot[1] = miss_write + (ID_WIDTH + 1)'(last_miss[0]);
-    miss_slot[2] = miss_write + (ID_WIDTH + 1)'($countones(last_miss[1:0]));
-    miss_slot[3] = miss_write + (ID_WIDTH + 1)'($countones(last_miss[2:0]));
+    miss_slot[1] = miss_write + (MISS_WIDTH + 1)'(last_miss[0]);
+    miss_slot[2] = miss_write + (MISS_WIDTH + 1)'($countones(last_miss[1:0]));
+    miss_slot[3] = miss_write + (MISS_WIDTH + 1)'($countones(last_miss[2:0]));
   end
 
   always_ff @(posedge miss_clk) begin
     for (int k = 0; k < 4; k++) begin
       if (last_miss[k]) begin
-        miss_queue[miss_slot[k][ID_WIDTH-1:0]] <= last_entry[k];
+        miss_queue[miss_slot[k][MISS_WIDTH-1:0]] <= last_entry[k];
       end
     end
   end
@@ -554,7 +557,7 @@
       miss_read <= '0;
       pick_valid <= 1'b0;
     end else begin
-      miss_write <= miss_write + (ID_WIDTH + 1)'($countones(last_miss));
+      miss_write <= miss_write + (MISS_WIDTH + 1)'($countones(last_miss));
       if (miss_pop) begin
         miss_read <= miss_read + 1'b1;
       end
diff -ruN a/rtl/probe_walk.sv b/rtl/probe_walk.sv
--- a/rtl/probe_walk.sv
+++ b/rtl/probe_walk.sv
@@ -13,6 +13,7 @@
   output logic [3:0][28:0]      walk_line,
   output logic [3:0][63:0]      walk_record,
   input  logic                  walk_take,
+  input  logic                  walk_wait,
 
   input  logic                  lookup_busy,
   input  logic                  queue_busy,
@@ -562,7 +563,7 @@
       event_stall <= 1'b0;
     end else begin
       status_busy <= request_valid | setup_valid | group_valid | coord_valid | tile_valid | out_valid | lookup_busy | queue_busy | read_busy;
-      event_stall <= tile_valid & ~front_move;
+      event_stall <= (tile_valid & ~front_move) | walk_wait;
     end
   end
 
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -133,18 +133,21 @@
   always_ff @(posedge clk) begin
     if (core_reset) begin
       command_valid <= 1'b0;
-      core_ack      <= 1'b0;
-    end else begin
-      if (core_start) begin
-        command_valid <= 1'b1;
-      end else if (core_perform | ~request_synced) begin
-        command_valid <= 1'b0;
-      end
-      if (core_perform) begin
-        core_ack <= 1'b1;
-      end else if (~request_synced) begin
-        core_ack <= 1'b0;
-      end
+    end else if (core_start) begin
+      command_valid <= 1'b1;
+    end else if (core_perform | ~request_synced) begin
+      command_valid <= 1'b0;
+    end
+  end
+
+  // the acknowledge and the read data are held until the request falls,
+  // because the reg_clk side samples them after its synchronizer, so a core
+  // reset leaves them as they are
+  always_ff @(posedge clk) begin
+    if (core_perform) begin
+      core_ack <= 1'b1;
+    end else if (~request_synced) begin
+      core_ack <= 1'b0;
     end
   end
 
@@ -171,14 +174,16 @@
   end
 
   always_ff @(posedge clk) begin
+    if (core_perform) begin
+      read_data <= access_write ? '0 : read_value;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (core_reset) begin
-      read_data        <= '0;
       prefetch_reserve <= RESERVE_DEFAULT;
-    end else if (core_perform) begin
-      read_data <= access_write ? '0 : read_value;
-      if (access_write && access_word == WORD_CONFIG) begin
-        prefetch_reserve <= access_wdata;
-      end
+    end else if (core_perform & access_write & (access_word == WORD_CONFIG)) begin
+      prefetch_reserve <= access_wdata;
     end
   end
 
diff -ruN a/rtl/tag_lookup.sv b/rtl/tag_lookup.sv
--- a/rtl/tag_lookup.sv
+++ b/rtl/tag_lookup.sv
@@ -8,6 +8,7 @@
   input  logic [3:0][28:0]      walk_line,
   input  logic [3:0][63:0]      walk_record,
   output logic                  walk_take,
+  output logic                  walk_wait,
 
   input  logic                  queue_room,
 
@@ -389,6 +390,22 @@
   assign sweep_busy = sweep_active;
   assign lookup_busy = ring_used != 3'd0;
 
+  // the walk waits while a pass that failed its decision is not yet
+  // committed, and while a pass in the ring cannot issue
+  logic retry_wait;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      retry_wait <= 1'b0;
+    end else if (decide_fail) begin
+      retry_wait <= 1'b1;
+    end else if (decide_valid) begin
+      retry_wait <= 1'b0;
+    end
+  end
+
+  assign walk_wait = retry_wait | ((issue != tail) & ~issue_valid);
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       status_sweep <= 1'b1;
diff -ruN a/rtl/texel_cache.sv b/rtl/texel_cache.sv
--- a/rtl/texel_cache.sv
+++ b/rtl/texel_cache.sv
@@ -58,6 +58,7 @@
   logic [3:0][28:0]       walk_line;
   logic [3:0][63:0]       walk_record;
   logic                   walk_take;
+  logic                   walk_wait;
 
   // lookup to pin table and queue
   logic                   stage7_valid;
@@ -194,6 +195,7 @@
     .walk_line    (walk_line),
     .walk_record  (walk_record),
     .walk_take    (walk_take),
+    .walk_wait    (walk_wait),
     .lookup_busy  (lookup_busy),
     .queue_busy   (queue_busy),
     .read_busy    (read_busy),
@@ -211,6 +213,7 @@
     .walk_line        (walk_line),
     .walk_record      (walk_record),
     .walk_take        (walk_take),
+    .walk_wait        (walk_wait),
     .queue_room       (queue_room),
     .stage7_valid     (stage7_valid),
     .stage7_active    (stage7_active),
diff -ruN a/tb/l2_model.sv b/tb/l2_model.sv
--- a/tb/l2_model.sv
+++ b/tb/l2_model.sv
@@ -23,9 +23,9 @@
   output int most_outstanding
 );
 
-  bit pending[PIN_ENTRIES];
-  logic [28:0] pending_line[PIN_ENTRIES];
-  longint due_cycle[PIN_ENTRIES];
+  bit pending[ID_SPACE];
+  logic [28:0] pending_line[ID_SPACE];
+  longint due_cycle[ID_SPACE];
   longint cycle;
   int fills_presented;
 
@@ -44,7 +44,7 @@
     most_outstanding = 0;
     cycle = 0;
     fills_presented = 0;
-    for (int id = 0; id < PIN_ENTRIES; id++) begin
+    for (int id = 0; id < ID_SPACE; id++) begin
       pending[id] = 1'b0;
       pending_line[id] = '0;
       due_cycle[id] = 0;
@@ -83,7 +83,7 @@
     fills_presented = fills_accepted;
     if (armed && !l2_fill_valid && !hold_fills && $urandom_range(99) < fill_percent) begin
       automatic int candidates[$];
-      for (int id = 0; id < PIN_ENTRIES; id++)
+      for (int id = 0; id < pin_entries; id++)
         if (pending[id] && (stream_fills || due_cycle[id] <= cycle) && !withheld.exists(pending_line[id]) &&
             (first_lines.size() == 0 || pending_line[id] == first_lines[0]))
           candidates.push_back(id);
diff -ruN a/tb/port_checker.sv b/tb/port_checker.sv
--- a/tb/port_checker.sv
+++ b/tb/port_checker.sv
@@ -21,6 +21,7 @@
   input  logic [ID_WIDTH-1:0] l2_req_id,
   input  logic l2_fill_valid,
   input  logic l2_fill_ready,
+  input  logic [ID_WIDTH-1:0] l2_fill_id,
   input  logic reg_req,
   input  logic reg_ack,
   input  logic reg_write,
@@ -70,6 +71,12 @@
       if (l2_req_valid && $isunknown({l2_req_line, l2_req_id}))
         fail("unknown line or id while l2_req_valid is high");
 
+      // ids inside the table, so the top id bit stays 0 where the design's id port is narrower
+      if (l2_req_valid && int'(l2_req_id) >= pin_entries)
+        fail($sformatf("l2 request id %0d outside the %0d pin entries", l2_req_id, pin_entries));
+      if (l2_fill_valid && int'(l2_fill_id) >= pin_entries)
+        fail($sformatf("l2 fill id %0d outside the %0d pin entries", l2_fill_id, pin_entries));
+
       // reset timing
       if (!rst_n) begin
         core_reset_edges++;
diff -ruN a/tb/texel_cache_tb.sv b/tb/texel_cache_tb.sv
--- a/tb/texel_cache_tb.sv
+++ b/tb/texel_cache_tb.sv
@@ -134,6 +134,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("pin_entries=%d", pin_entries));
     void'($urandom(seed));
     fork
       forever #(period_ns / 2.0) clk = ~clk;
@@ -951,10 +952,10 @@
     register_write(ADDRESS_CONFIG, 32'h0);
     foreach (order[index])
       push_withheld(spread_sample(32'h20100, order[index]));
-    wait_outstanding(PIN_ENTRIES, 3000);
+    wait_outstanding(pin_entries, 3000);
     wait_cycles(20);
-    if (l2_outstanding != PIN_ENTRIES)
-      fail($sformatf("%0d of %0d entries outstanding before the core reset", l2_outstanding, PIN_ENTRIES));
+    if (l2_outstanding != pin_entries)
+      fail($sformatf("%0d of %0d entries outstanding before the core reset", l2_outstanding, pin_entries));
     core_reset_fall();
     wait_cycles(3);
     foreach (order[index])
@@ -1198,6 +1199,95 @@
     expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after clears through a core reset");
   endtask
 
+  // a read whose core reset falls while its acknowledge passes the register clock synchronizer
+  // a reset value can only come from a read performed after the sweep, so it needs reg_ack 32 or more cycles after
+  // rst_n rises
+  task automatic read_across_reset(input logic [15:0] address, input logic [31:0] value,
+                                   input logic [31:0] reset_value, input real offset, inout int in_reset,
+                                   inout int wrong);
+    logic [31:0] data;
+    longint fall_cycle;
+    longint rise_cycle;
+    longint ack_cycle;
+    bit acknowledged;
+    string what;
+    what = $sformatf("read of %h with rst_n falling %0.1f ns after reg_req rose", address, offset);
+    @(negedge register_clk);
+    reg_write = 1'b0;
+    reg_addr = address;
+    reg_req = 1'b1;
+    fork
+      begin
+        #(offset);
+        core_reset_seen = 1'b1;
+        rst_n = 1'b0;
+        fall_cycle = cycle;
+        wait_cycles(10);
+        core_reset_rise();
+        rise_cycle = cycle;
+      end
+      begin
+        wait_register_ack(1'b1);
+        ack_cycle = cycle;
+        acknowledged = reg_ack === 1'b1;
+        data = reg_rdata;
+      end
+    join
+    @(negedge register_clk);
+    reg_req = 1'b0;
+    wait_register_ack(1'b0);
+    wait_request_ready(400);
+
+    if (!acknowledged) begin
+      fail({"no reg_ack for the ", what});
+      wrong++;
+    end else if (data !== value && !(data === reset_value && ack_cycle - rise_cycle >= 32)) begin
+      wrong++;
+      fail($sformatf("%s: reg_rdata %h with reg_ack %0d cycles after rst_n fell and %0d after it rose, expected %h%s",
+                     what, data, ack_cycle - fall_cycle, ack_cycle - rise_cycle, value,
+                     reset_value !== value ? $sformatf(" or, from 32 cycles after the rise, %h", reset_value) : ""));
+    end
+    if (ack_cycle > fall_cycle && ack_cycle - rise_cycle < 32)
+      in_reset++;
+
+    // the next reads see the reset values
+    expect_register(ADDRESS_ID, ID_VALUE, {"ID after the ", what});
+    expect_register(ADDRESS_CONFIG, CONFIG_RESET, {"CONFIG after the ", what});
+    expect_register(ADDRESS_SAMPLES, 32'h0, {"SAMPLES after the ", what});
+    expect_idle({"after the ", what});
+  endtask
+
+  task automatic case_read_across_reset();
+    real offsets[15] = '{16.0, 16.5, 17.0, 18.0, 18.5, 19.0, 20.0, 21.0, 21.5, 22.0, 23.0, 24.0, 24.5, 25.0, 26.0};
+    logic [127:0] sample;
+    int in_reset;
+    int wrong;
+    string wrong_offsets;
+    l2_defaults();
+    wait_drained(4000);
+    sample = near_axis_request('{32'h16000, 4, 64, 32, 1'b0}, 128, 256, 1);
+    in_reset = 0;
+    wrong = 0;
+    wrong_offsets = "";
+    foreach (offsets[index]) begin
+      int wrong_before;
+      wrong_before = wrong;
+      read_across_reset(ADDRESS_ID, ID_VALUE, ID_VALUE, offsets[index], in_reset, wrong);
+      register_write(ADDRESS_CONFIG, 32'h2A);
+      read_across_reset(ADDRESS_CONFIG, 32'h2A, CONFIG_RESET, offsets[index], in_reset, wrong);
+      repeat (3)
+        request_queue.push_back(sample);
+      wait_drained(4000);
+      read_across_reset(ADDRESS_SAMPLES, 32'd3, 32'h0, offsets[index], in_reset, wrong);
+      if (wrong != wrong_before)
+        wrong_offsets = $sformatf("%s %0.1f", wrong_offsets, offsets[index]);
+    end
+    $display("INFO %0d of %0d reads across a core reset acknowledged in the reset or the sweep, %0d wrong", in_reset,
+             3 * $size(offsets), wrong);
+    if (wrong != 0)
+      $display("INFO offsets in ns with a wrong read:%s", wrong_offsets);
+  endtask
+
   // a clear of SAMPLES cut by a register-port reset that falls from two register clock cycles before reg_req rises
   // to eight after, before the port is held in reset
   // the count is then cleared or unchanged, and cleared if reg_ack rose, and no clear follows the reset
@@ -1319,7 +1409,7 @@
     register_write(ADDRESS_CONFIG, 32'h0);
     for (int j = 0; j < 64; j++)
       bank_lines[2 * ((j >> 5) & 1) + ((j >> 3) & 1)].push_back(j);
-    for (int n = 0; n < PIN_ENTRIES + 1; n++)
+    for (int n = 0; n < pin_entries + 1; n++)
       samples.push_back(spread_sample(32'h24000, bank_lines[n % 4][n / 4]));
     hold_fills = 1'b1;
     requests_before = l2_requests;
@@ -1338,14 +1428,14 @@
     end
 
     // one line more has no entry to go to
-    request_queue.push_back(samples[PIN_ENTRIES]);
+    request_queue.push_back(samples[pin_entries]);
     wait_cycles(100);
-    expect_requests(requests_before, PIN_ENTRIES, "a miss with every entry outstanding");
-    expect_register(ADDRESS_STATUS, {14'd0, 2'b10, 1'b0, 7'(PIN_ENTRIES), 1'b0, 7'(PIN_ENTRIES)},
+    expect_requests(requests_before, pin_entries, "a miss with every entry outstanding");
+    expect_register(ADDRESS_STATUS, {14'd0, 2'b10, 1'b0, 7'(pin_entries), 1'b0, 7'(pin_entries)},
                     "STATUS with every entry outstanding");
     hold_fills = 1'b0;
     wait_drained(20000);
-    expect_requests(requests_before, PIN_ENTRIES + 1, "a full table");
+    expect_requests(requests_before, pin_entries + 1, "a full table");
   endtask
 
   task automatic wait_requests_settled(int limit);
@@ -1369,12 +1459,12 @@
       register_write(ADDRESS_CONFIG, 32'(reserves[index]));
       hold_fills = 1'b1;
       requests_before = l2_requests;
-      for (int n = 0; n < PIN_ENTRIES; n++)
+      for (int n = 0; n < pin_entries; n++)
         request_queue.push_back(spread_sample(32'h26000 + 32'h200 * index, 8 * (n % 8) + n / 8));
       wait_requests_settled(2000);
-      if (l2_requests - requests_before != PIN_ENTRIES - reserves[index])
+      if (l2_requests - requests_before != pin_entries - reserves[index])
         fail($sformatf("%0d lines requested with fills held and a reserve of %0d, expected %0d",
-                       l2_requests - requests_before, reserves[index], PIN_ENTRIES - reserves[index]));
+                       l2_requests - requests_before, reserves[index], pin_entries - reserves[index]));
       hold_fills = 1'b0;
       wait_drained(20000);
     end
@@ -1386,12 +1476,12 @@
         int expected;
         texture_t corners;
         corners = '{32'h28000 + 32'h1000 * spacing + 32'h200 * index, 16, 128, 64, 1'b0};
-        expected = 4 * (1 + (reserves[index] > PIN_ENTRIES - 4 ? 0 : (PIN_ENTRIES - 4 - reserves[index]) / 4));
+        expected = 4 * (1 + (reserves[index] > pin_entries - 4 ? 0 : (pin_entries - 4 - reserves[index]) / 4));
         register_write(ADDRESS_CONFIG, 32'(reserves[index]));
         hold_fills = 1'b1;
         request_spacing = spacing;
         requests_before = l2_requests;
-        for (int n = 0; n < PIN_ENTRIES / 4; n++)
+        for (int n = 0; n < pin_entries / 4; n++)
           request_queue.push_back(texture_request(corners, (3 + 8 * (n % 6)) * 256 + 64, (3 + 8 * (n / 6)) * 256 + 64,
                                                   0, 0, 1));
         wait_requests_settled(2000);
@@ -1689,6 +1779,7 @@
     case_fill_at_sweep_end();
     case_reset_in_stream();
     case_clear_through_reset();
+    case_read_across_reset();
   endtask
 
   task automatic run_register_reset();
@@ -2079,14 +2170,14 @@
     $display("INFO at most %0d misses outstanding with a reserve of 127 entries", most_outstanding);
     if (most_outstanding > 8)
       fail($sformatf("%0d misses outstanding with a reserve of 127 entries", most_outstanding));
-    reserve_pass(32'(PIN_ENTRIES / 2), 32'h6A000);
-    $display("INFO at most %0d misses outstanding with a reserve of %0d entries", most_outstanding, PIN_ENTRIES / 2);
-    if (most_outstanding < PIN_ENTRIES * 5 / 16 || most_outstanding > PIN_ENTRIES * 5 / 8)
-      fail($sformatf("%0d misses outstanding with a reserve of %0d of %0d entries", most_outstanding, PIN_ENTRIES / 2,
-                     PIN_ENTRIES));
+    reserve_pass(32'(pin_entries / 2), 32'h6A000);
+    $display("INFO at most %0d misses outstanding with a reserve of %0d entries", most_outstanding, pin_entries / 2);
+    if (most_outstanding < pin_entries * 5 / 16 || most_outstanding > pin_entries * 5 / 8)
+      fail($sformatf("%0d misses outstanding with a reserve of %0d of %0d entries", most_outstanding, pin_entries / 2,
+                     pin_entries));
     reserve_pass(32'h0, 32'h6C000);
     $display("INFO at most %0d misses outstanding with no reserve", most_outstanding);
-    if (most_outstanding < PIN_ENTRIES * 2 / 3)
+    if (most_outstanding < pin_entries * 2 / 3)
       fail($sformatf("only %0d misses outstanding with no reserve", most_outstanding));
 
     // STATUS while fills are held back
@@ -2363,6 +2454,76 @@
     wait_drained(40000);
     set_cases(SAME_LINE_TWICE, 2);
     set_cases(PIN_UNTIL_READ, 1);
+    stall_cases();
+  endtask
+
+  // one probe of a 16 x 16 texture, which reads one line of tag bank 0 with center_u at 1.5 or 9.5 texels
+  function automatic logic [127:0] one_line_sample(int base_block, int center_u = 32'h180);
+    return make_request(base_block, 1, 16, 16, 1'b0, center_u, 32'h180, 0, 0, 1);
+  endfunction
+
+  task automatic wait_request_cycle(input int total, output longint taken);
+    wait_requests(total);
+    taken = cycle;
+  endtask
+
+  // the walk waits from the last request before its wait to the first after it, less a few cycles of pipeline
+  // at each end, and STALLS adds at most one a cycle from the clear to the read
+  localparam int STALL_MARGIN = 16;
+
+  task automatic stall_wait(input logic [127:0] samples[$], input int before_wait, input string what);
+    logic [31:0] stalls;
+    longint clear_request_cycle;
+    longint wait_start;
+    longint wait_end;
+    longint seen;
+    longint most;
+    int requests_before;
+    wait_drained(4000);
+    register_write(ADDRESS_STALLS, $urandom());
+    clear_request_cycle = access_request_cycle;
+    expect_register(ADDRESS_STALLS, 32'h0, {"STALLS cleared before ", what});
+
+    // fills held 400 cycles after the wait begins
+    requests_before = l2_requests;
+    hold_fills = 1'b1;
+    foreach (samples[index])
+      request_queue.push_back(samples[index]);
+    wait_request_cycle(requests_before + before_wait, wait_start);
+    wait_cycles(400);
+    expect_requests(requests_before, before_wait, {what, ", fills held"});
+    hold_fills = 1'b0;
+    wait_request_cycle(requests_before + before_wait + 1, wait_end);
+    wait_drained(4000);
+
+    register_read(ADDRESS_STALLS, stalls);
+    seen = wait_end - wait_start;
+    most = access_ack_cycle - clear_request_cycle;
+    $display("INFO STALLS %0d %s, walk seen waiting %0d cycles, %0d cycles from the clear to the read", stalls, what,
+             seen, most);
+    if (longint'(stalls) < seen - STALL_MARGIN || longint'(stalls) > most)
+      fail($sformatf("STALLS reads %0d %s, expected %0d to %0d", stalls, what, seen - STALL_MARGIN, most));
+  endtask
+
+  // the walk waits for a way of a pinned set, then for a free entry
+  task automatic stall_cases();
+    logic [127:0] samples[$];
+    l2_defaults();
+
+    // six lines of one set, base_block 512 (k0 + k) + c, which differ only in their tags
+    fresh_core();
+    for (int k = 0; k < 6; k++)
+      samples.push_back(one_line_sample(32'h2C000 + 32'h200 * k + 32'h25));
+    stall_wait(samples, 4, "with four ways of a set pinned");
+
+    // four lines more than the entries of tag bank 0, each line in a set of its own
+    fresh_core();
+    register_write(ADDRESS_CONFIG, 32'h0);
+    samples.delete();
+    for (int j = 0; j < pin_entries / 4 + 4; j++)
+      samples.push_back(one_line_sample(32'h2E000 + j / 2, 32'h180 + 32'h800 * (j % 2)));
+    stall_wait(samples, pin_entries / 4, "with every entry of a tag bank pinned");
+    register_write(ADDRESS_CONFIG, CONFIG_RESET);
   endtask
 
   task automatic rate_pass(texture_t surface, int shortest, int longest, bit diagonal, string what);
@@ -2467,18 +2628,20 @@
       fail($sformatf("one-probe samples leave at %0.3f samples per cycle", sample_rate));
   endtask
 
-  // the walk holds a group in every cycle from the first acceptance to the last lookup, so the cycles of a
-  // pass less one per beat bound its stall cycles, and the drain of the last misses keeps them within 1,000
-  // cycles of that bound
-  task automatic expect_stalls(logic [31:0] stalls_before, longint busy, string what);
+  // STALLS adds at most one a cycle and nothing while the block is idle, as it is at both ends of a phase, so the
+  // cycles of the phase bound the rise, with no allowance for beats because a wait can share its cycle with one
+  // the walk holds a group from the first acceptance to the last lookup and waits in every cycle in which none
+  // moves on, so the rise is at least the cycles less one per beat, less 1,000 for the drain of the last misses
+  task automatic expect_stalls(logic [31:0] stalls_before, longint cycles, int beats, string what);
     logic [31:0] stalls_after;
     longint stalls;
+    longint least;
     register_read(ADDRESS_STALLS, stalls_after);
     stalls = longint'(stalls_after) - longint'(stalls_before);
-    $display("INFO STALLS %0d %s, up %0d against %0d busy cycles", stalls_after, what, stalls, busy);
-    if (stalls > busy || stalls < busy - 1000)
-      fail($sformatf("STALLS rose by %0d %s, with the walk busy for %0d cycles beyond its beats", stalls, what,
-                     busy));
+    least = cycles - beats - 1000;
+    $display("INFO STALLS %0d %s, up %0d in %0d cycles with %0d beats", stalls_after, what, stalls, cycles, beats);
+    if (stalls > cycles || stalls < least)
+      fail($sformatf("STALLS rose by %0d %s, expected %0d to %0d", stalls, what, least, cycles));
   endtask
 
   // every probe reads a new line, the four of a group in distinct tag banks
@@ -2498,7 +2661,7 @@
     foreach (checkpoints[index]) begin
       logic [31:0] stalls_before;
       longint phase_start;
-      longint busy;
+      longint phase_cycles;
       int beats_before;
       register_read(ADDRESS_STALLS, stalls_before);
       phase_start = cycle;
@@ -2509,15 +2672,229 @@
         sent++;
       end
       wait_drained(100000);
-      busy = cycle - phase_start - (beats_checked - beats_before);
+      phase_cycles = cycle - phase_start;
       expect_counters($sformatf("after %0d samples of new lines", sent));
-      expect_stalls(stalls_before, busy, $sformatf("after %0d samples of new lines", sent));
+      expect_stalls(stalls_before, phase_cycles, beats_checked - beats_before,
+                    $sformatf("after %0d samples of new lines", sent));
     end
     $display("INFO %0d L2 requests in %0d cycles", l2_requests, cycle - start);
     if (l2_requests <= 65536)
       fail($sformatf("only %0d L2 requests, so MISSES never passed 65,536", l2_requests));
   endtask
 
+  // entries run, on a design whose PIN_ENTRIES default is pin_entries
+
+  // texel (8i + 4 (bank % 2) + 1.5, 4 (bank / 2) + 1.5) of a 1024 x 1024 texture, one line of the tag bank for each i,
+  // and at most two of them in one set while i is below 32
+  function automatic logic [127:0] bank_line_sample(int base_block, int i, int bank = 0);
+    return texture_request('{base_block, 64, 1024, 1024, 1'b0}, (8 * i + 4 * (bank % 2) + 1) * 256 + 128,
+                           (4 * (bank / 2) + 1) * 256 + 128, 0, 0, 1);
+  endfunction
+
+  // 16 probes 7.99 texels apart along texel row 8 * row + 1, all in tag bank 0, so every group needs four lines of
+  // the bank and sixteen sets of the bank serve a sample
+  function automatic logic [127:0] bank_walk_sample(int base_block, int row);
+    return texture_request('{base_block, 64, 1024, 1024, 1'b0}, 15729, 2048 * row + 384, 2046, 0, 16);
+  endfunction
+
+  function automatic bit drained();
+    return request_queue.size() == 0 && !req_valid && beats_pending == 0 && l2_outstanding == 0 && !l2_fill_valid;
+  endfunction
+
+  // held misses of tag bank 0 with no reserve take every entry of the bank, and one line more waits
+  task automatic entries_status(int bank_entries);
+    logic [31:0] expected;
+    int requests_before;
+    register_write(ADDRESS_CONFIG, 32'h0);
+    hold_fills = 1'b1;
+    requests_before = l2_requests;
+    for (int i = 0; i < bank_entries; i++)
+      request_queue.push_back(bank_line_sample(32'h100000, i));
+    wait_requests(requests_before + bank_entries);
+    wait_cycles(20);
+    expected = {14'd0, 2'b10, 1'b0, 7'(bank_entries), 1'b0, 7'(bank_entries)};
+    $display("INFO %0d held misses of tag bank 0 with no reserve, STATUS expected %h", bank_entries, expected);
+    expect_register(ADDRESS_STATUS, expected, $sformatf("STATUS with %0d held misses of tag bank 0", bank_entries));
+
+    request_queue.push_back(bank_line_sample(32'h100000, bank_entries));
+    wait_cycles(100);
+    expect_requests(requests_before, bank_entries, $sformatf("%0d one-line samples of tag bank 0 with no reserve",
+                                                             bank_entries + 1));
+    expect_register(ADDRESS_STATUS, expected, "STATUS with one more line waiting for an entry of its tag bank");
+    hold_fills = 1'b0;
+    wait_drained(20000);
+    expect_requests(requests_before, bank_entries + 1, "one-line samples of tag bank 0");
+  endtask
+
+  // groups of four lines, one in each tag bank, with fills held, stop at the reserve
+  task automatic entries_groups();
+    int reserves[4] = '{0, 8, 20, 40};
+    foreach (reserves[index]) begin
+      texture_t corners;
+      int requests_before;
+      int expected;
+      corners = '{32'h110000 + 32'h1000 * index, 16, 128, 64, 1'b0};
+      expected = 4 * (1 + (reserves[index] > pin_entries - 4 ? 0 : (pin_entries - 4 - reserves[index]) / 4));
+      register_write(ADDRESS_CONFIG, 32'(reserves[index]));
+      hold_fills = 1'b1;
+      requests_before = l2_requests;
+      for (int n = 0; n < pin_entries / 4 + 1; n++)
+        request_queue.push_back(texture_request(corners, (3 + 8 * (n % 6)) * 256 + 64, (3 + 8 * (n / 6)) * 256 + 64,
+                                                0, 0, 1));
+      wait_requests_settled(2000);
+      $display("INFO groups of four lines with a reserve of %0d: %0d lines requested, expected %0d", reserves[index],
+               l2_requests - requests_before, expected);
+      if (l2_requests - requests_before != expected)
+        fail($sformatf("%0d lines requested in groups of four with a reserve of %0d of %0d entries, expected %0d",
+                       l2_requests - requests_before, reserves[index], pin_entries, expected));
+      hold_fills = 1'b0;
+      wait_drained(20000);
+    end
+  endtask
+
+  // walks of one tag bank under a reserve of 40
+  // with fills held they take the entries of the bank, or as many as leave 40 free, whichever is fewer, and with a
+  // fixed L2 latency each such set of lines costs at most one latency, two cycles a fill and 40 cycles of pipeline
+  localparam int WALK_RESERVE = 40;
+  localparam int WALK_LATENCY = 100;
+  localparam int WALK_SAMPLES = 30;
+
+  task automatic entries_bank_walks(int bank_entries);
+    int in_flight;
+    int requests_before;
+    int lines;
+    int rounds;
+    longint limit;
+    longint start;
+    in_flight = bank_entries < pin_entries - WALK_RESERVE ? bank_entries : pin_entries - WALK_RESERVE;
+    if (in_flight < 1)
+      in_flight = 1;
+    register_write(ADDRESS_CONFIG, 32'(WALK_RESERVE));
+    hold_fills = 1'b1;
+    requests_before = l2_requests;
+    for (int row = 0; row < 4; row++)
+      request_queue.push_back(bank_walk_sample(32'h120000, row));
+    wait_requests_settled(2000);
+    $display("INFO walks of tag bank 0 with a reserve of %0d and fills held: %0d lines requested, expected %0d",
+             WALK_RESERVE, l2_requests - requests_before, in_flight);
+    if (l2_requests - requests_before != in_flight)
+      fail($sformatf("%0d lines requested by walks of one tag bank with a reserve of %0d of %0d entries, expected %0d",
+                     l2_requests - requests_before, WALK_RESERVE, pin_entries, in_flight));
+    hold_fills = 1'b0;
+    wait_drained(20000);
+
+    // timed pass
+    set_traffic(WALK_LATENCY, WALK_LATENCY, 100, 100, 100, 0);
+    lines = 16 * WALK_SAMPLES;
+    rounds = (lines + in_flight - 1) / in_flight;
+    limit = longint'(rounds) * (WALK_LATENCY + 2 * in_flight + 40) + 200;
+    requests_before = l2_requests;
+    start = cycle;
+    for (int row = 0; row < WALK_SAMPLES; row++)
+      request_queue.push_back(bank_walk_sample(32'h130000, row));
+    while (!drained() && cycle - start < limit)
+      @(posedge clk);
+    $display("INFO %0d walks of tag bank 0, %0d lines, reserve %0d: %0d cycles, at most %0d, %0d rounds of %0d lines",
+             WALK_SAMPLES, lines, WALK_RESERVE, cycle - start, limit, rounds, in_flight);
+    if (!drained()) begin
+      fail($sformatf("%0d walks of tag bank 0 with a reserve of %0d of %0d entries not finished in %0d cycles",
+                     WALK_SAMPLES, WALK_RESERVE, pin_entries, limit));
+      wait_drained(200000);
+      $display("INFO the walks of tag bank 0 finished %0d cycles after the first was queued", cycle - start);
+    end
+    expect_requests(requests_before, lines, "walks of tag bank 0");
+    l2_defaults();
+  endtask
+
+  // with l2_req_ready low, N + 4 one-line samples in turn over the four tag banks take every entry with none
+  // outstanding, L2 then takes exactly N requests while the fills are held, and the last four samples wait for a fill
+  task automatic entries_ready_low();
+    logic [127:0] samples[$];
+    int set_lines[int];
+    int most_in_set;
+    int sent;
+    int requests_before;
+    int samples_before;
+    int beats_before;
+    logic [31:0] status;
+    logic [31:0] expected;
+    sent = pin_entries + 4;
+    most_in_set = 0;
+    for (int n = 0; n < sent; n++) begin
+      int set;
+      samples.push_back(bank_line_sample(32'h140000, n / 4, n % 4));
+      set = int'(set_index(sample_line(samples[n])));
+      set_lines[set] = set_lines.exists(set) ? set_lines[set] + 1 : 1;
+      if (set_lines[set] > most_in_set)
+        most_in_set = set_lines[set];
+    end
+    if (most_in_set > 2)
+      fail($sformatf("%0d one-line samples over four tag banks put %0d lines in one set, expected at most 2", sent,
+                     most_in_set));
+
+    // nothing taken by L2
+    register_write(ADDRESS_CONFIG, 32'h0);
+    hold_fills = 1'b1;
+    l2_ready_percent = 0;
+    requests_before = l2_requests;
+    samples_before = samples_accepted;
+    beats_before = beats_checked;
+    foreach (samples[index])
+      request_queue.push_back(samples[index]);
+    wait_cycles(8 * sent);
+    expected = {14'd0, 2'b10, 1'b0, 7'd0, 1'b0, 7'(pin_entries)};
+    register_read(ADDRESS_STATUS, status);
+    $display("INFO %0d one-line samples over four tag banks, %0d per bank, at most %0d in a set, l2_req_ready low: STATUS %h, expected %h",
+             sent, sent / 4, most_in_set, status, expected);
+    if (status !== expected)
+      fail($sformatf("STATUS reads %h with l2_req_ready low: %0d entries in use and %0d outstanding, expected %0d and 0",
+                     status, status[6:0], status[14:8], pin_entries));
+    expect_requests(requests_before, 0, "l2_req_ready low");
+
+    // requests taken, fills held
+    l2_ready_percent = 100;
+    wait_requests_settled(2000);
+    expected = {14'd0, 2'b10, 1'b0, 7'(pin_entries), 1'b0, 7'(pin_entries)};
+    register_read(ADDRESS_STATUS, status);
+    $display("INFO after l2_req_ready rose with fills held: %0d L2 requests, expected %0d, STATUS %h, expected %h",
+             l2_requests - requests_before, pin_entries, status, expected);
+    expect_requests(requests_before, pin_entries, "one-line samples over four tag banks with fills held");
+    if (status !== expected)
+      fail($sformatf("STATUS reads %h with fills held: %0d entries in use and %0d outstanding, expected %0d and %0d",
+                     status, status[6:0], status[14:8], pin_entries, pin_entries));
+
+    // fills released
+    hold_fills = 1'b0;
+    wait_drained(20000);
+    l2_defaults();
+    $display("INFO after the fills: %0d L2 requests, %0d samples and %0d beats, expected %0d of each",
+             l2_requests - requests_before, samples_accepted - samples_before, beats_checked - beats_before, sent);
+    expect_requests(requests_before, sent, "one-line samples over four tag banks");
+    if (samples_accepted - samples_before != sent || beats_checked - beats_before != sent)
+      fail($sformatf("%0d samples accepted and %0d beats checked of %0d one-line samples over four tag banks",
+                     samples_accepted - samples_before, beats_checked - beats_before, sent));
+  endtask
+
+  task automatic run_entries();
+    int bank_entries;
+    bank_entries = pin_entries / 4;
+    $display("INFO %0d pin entries, %0d for each tag bank", pin_entries, bank_entries);
+    if (pin_entries < 48 || pin_entries > 96 || pin_entries % 4 != 0)
+      fail($sformatf("+pin_entries=%0d, expected 48 to 96 and a multiple of 4", pin_entries));
+    l2_defaults();
+    entries_status(bank_entries);
+    entries_groups();
+    entries_bank_walks(bank_entries);
+    entries_ready_low();
+    register_write(ADDRESS_CONFIG, CONFIG_RESET);
+
+    // mixed traffic
+    set_traffic(20, 250, 70, 80, 90, 10);
+    push_samples(150);
+    wait_drained(100000);
+    $display("INFO %0d L2 requests, at most %0d outstanding", l2_requests, most_outstanding);
+  endtask
+
   task automatic end_run();
     $display("INFO %0d samples, %0d beats checked, %0d L2 requests, %0d errors", samples_accepted, beats_checked,
              l2_requests, error_count);
@@ -2533,6 +2910,10 @@
     real watchdog_us;
     watchdog_us = 300.0;
     #0;
+
+    // a design that limits prefetch to demand misses takes much longer over the walks of the entries run
+    if (test_name == "entries")
+      watchdog_us = 1000.0;
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -2554,6 +2935,7 @@
       "pinning": run_pinning();
       "rates": run_rates();
       "miss_count": run_miss_count();
+      "entries": run_entries();
       default: fail({"unknown test ", test_name});
     endcase
     wait_drained(100000);
diff -ruN a/tb/texel_tb_pkg.sv b/tb/texel_tb_pkg.sv
--- a/tb/texel_tb_pkg.sv
+++ b/tb/texel_tb_pkg.sv
@@ -1,8 +1,12 @@
 package texel_tb_pkg;
 
-  // the design's default, which the bench does not override
-  localparam int PIN_ENTRIES = 48;
-  localparam int ID_WIDTH = $clog2(PIN_ENTRIES);
+  // the design's default size, which the bench does not override
+  // a run on a copy of the design with another default states its size with +pin_entries
+  int pin_entries = 48;
+
+  // ids are declared for the largest size, 96 entries, and a narrower id port drops or pads the top bit
+  localparam int ID_WIDTH = 7;
+  localparam int ID_SPACE = 1 << ID_WIDTH;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
