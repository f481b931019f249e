diff -ruN a/rtl/event_counter.sv b/rtl/event_counter.sv
--- a/rtl/event_counter.sv
+++ b/rtl/event_counter.sv
@@ -1,6 +1,7 @@
 module event_counter (
   input  logic        clk,
   input  logic        core_reset,
+  input  logic        clear,
   input  logic [2:0]  increment,
   output logic [31:0] count,
   output logic        carry_busy
@@ -15,8 +16,9 @@
   assign low_sum = {1'b0, count[7:0]} + 9'(increment);
   assign carry_busy = |carry;
 
+  // a clear drops the increment of its own cycle and the carry it would start
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (core_reset | clear) begin
       count <= '0;
       carry <= 3'd0;
     end else begin
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -65,6 +65,7 @@
   logic [31:0] miss_count;
   logic [31:0] stall_count;
   logic [3:0]  carry_busy;
+  logic [3:0]  counter_clear;
 
   // register-port side
   // a new request waits until the core side has seen the last one fall, so that
@@ -182,6 +183,13 @@
   end
 
   // status and event counters
+  // a write of any value to a counter's word clears that counter
+  always_comb begin
+    for (int index = 0; index < 4; index++) begin
+      counter_clear[index] = core_perform & access_write & (access_word == WORD_SAMPLES + 14'(index));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       sample_event <= 1'b0;
@@ -201,6 +209,7 @@
   event_counter u_sample_counter (
     .clk        (clk),
     .core_reset (core_reset),
+    .clear      (counter_clear[0]),
     .increment  ({2'd0, sample_event}),
     .count      (sample_count),
     .carry_busy (carry_busy[0])
@@ -209,6 +218,7 @@
   event_counter u_lookup_counter (
     .clk        (clk),
     .core_reset (core_reset),
+    .clear      (counter_clear[1]),
     .increment  (lookup_event),
     .count      (lookup_count),
     .carry_busy (carry_busy[1])
@@ -217,6 +227,7 @@
   event_counter u_miss_counter (
     .clk        (clk),
     .core_reset (core_reset),
+    .clear      (counter_clear[2]),
     .increment  (miss_event),
     .count      (miss_count),
     .carry_busy (carry_busy[2])
@@ -225,6 +236,7 @@
   event_counter u_stall_counter (
     .clk        (clk),
     .core_reset (core_reset),
+    .clear      (counter_clear[3]),
     .increment  ({2'd0, stall_event}),
     .count      (stall_count),
     .carry_busy (carry_busy[3])
diff -ruN a/tb/texel_cache_tb.sv b/tb/texel_cache_tb.sv
--- a/tb/texel_cache_tb.sv
+++ b/tb/texel_cache_tb.sv
@@ -110,6 +110,8 @@
   longint lookups_expected = 0;
   bit core_reset_seen = 1'b0;
   longint counting_since = 0;
+  int samples_counted = 0;
+  bit [1:0] recent_accepts = '0;
 
   l2_model u_l2 (
     .ready_percent(l2_ready_percent),
@@ -171,6 +173,13 @@
     end
   end
 
+  // SAMPLES counts a sample two edges after its acceptance
+  always @(posedge clk) begin
+    if (recent_accepts[1])
+      samples_counted++;
+    recent_accepts = {recent_accepts[0], armed && req_valid && req_ready};
+  end
+
   // filter unit
   always @(negedge clk)
     tex_ready = !tex_stall && $urandom_range(99) < tex_ready_percent;
@@ -342,6 +351,10 @@
   logic [31:0] register_results[$];
   int register_issued = 0;
   int register_served = 0;
+  int access_request_samples;
+  int access_ack_samples;
+  longint access_request_cycle;
+  longint access_ack_cycle;
 
   task automatic wait_register_ack(logic level);
     for (int waited = 0; waited < 4000; waited++) begin
@@ -361,7 +374,11 @@
       reg_addr = access.address;
       reg_wdata = access.data;
       reg_req = 1'b1;
+      access_request_samples = samples_counted;
+      access_request_cycle = cycle;
       wait_register_ack(1'b1);
+      access_ack_samples = samples_counted;
+      access_ack_cycle = cycle;
       register_results.push_back(reg_rdata);
       if (reg_ack !== 1'b1)
         fail($sformatf("no reg_ack for the access to %h", access.address));
@@ -1124,6 +1141,123 @@
       fail("no core reset met a request taken at the edge where req_ready falls");
   endtask
 
+  // a clear of SAMPLES raised while rst_n is low, at the first register clock edge after rst_n rises and at the
+  // first after req_ready rises, with a sample offered in every cycle from the end of the sweep
+  task automatic case_clear_through_reset();
+    logic [127:0] sample;
+    logic [31:0] value;
+    longint rise_cycle;
+    longint ack_cycle;
+    longint least;
+    longint most;
+    int ticket;
+    l2_defaults();
+    fresh_core();
+    sample = near_axis_request('{32'h16000, 4, 64, 32, 1'b0}, 128, 256, 1);
+    for (int moment = 0; moment < 3; moment++) begin
+      repeat (20)
+        request_queue.push_back(sample);
+      wait_drained(4000);
+      core_reset_fall();
+      wait_cycles(8);
+      repeat (100)
+        request_queue.push_back(sample);
+      ticket = register_issued;
+      if (moment == 0)
+        fork
+          register_write(ADDRESS_SAMPLES, 32'hFFFF_FFFF);
+        join_none
+      wait_cycles(4);
+      core_reset_rise();
+      rise_cycle = cycle;
+      if (moment == 2)
+        wait_request_ready(400);
+      if (moment != 0) begin
+        @(posedge register_clk);
+        fork
+          register_write(ADDRESS_SAMPLES, 32'hFFFF_FFFF);
+        join_none
+      end
+      wait (register_served > ticket);
+      ack_cycle = access_ack_cycle;
+      if (ack_cycle - rise_cycle < 32)
+        fail($sformatf("clear %0d acknowledged %0d cycles after rst_n rose, before the tag sweep can end", moment,
+                       ack_cycle - rise_cycle));
+      least = -longint'(access_ack_samples);
+      most = -longint'(access_request_samples);
+      wait_drained(4000);
+      register_read(ADDRESS_SAMPLES, value);
+      least += longint'(access_request_samples);
+      most += longint'(access_ack_samples);
+      $display("INFO clear %0d through a core reset acknowledged %0d cycles after rst_n rose, SAMPLES %0d", moment,
+               ack_cycle - rise_cycle, value);
+      if (longint'(value) < least || longint'(value) > most)
+        fail($sformatf("SAMPLES reads %0d after clear %0d through a core reset, expected %0d to %0d", value, moment,
+                       least, most));
+    end
+    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after clears through a core reset");
+  endtask
+
+  // a clear of SAMPLES cut by a register-port reset that falls from two register clock cycles before reg_req rises
+  // to eight after, before the port is held in reset
+  // the count is then cleared or unchanged, and cleared if reg_ack rose, and no clear follows the reset
+  task automatic case_clear_cut_by_port_reset();
+    logic [127:0] sample;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    bit acknowledged;
+    int cleared;
+    l2_defaults();
+    sample = near_axis_request('{32'h16000, 4, 64, 32, 1'b0}, 128, 256, 1);
+    cleared = 0;
+    for (int offset = -2; offset <= 8; offset++) begin
+      repeat (5)
+        request_queue.push_back(sample);
+      wait_drained(4000);
+      register_read(ADDRESS_SAMPLES, count_before);
+      if (offset < 0) begin
+        reg_reset_fall();
+        repeat (-offset - 1)
+          @(posedge register_clk);
+      end
+      @(negedge register_clk);
+      reg_write = 1'b1;
+      reg_addr = ADDRESS_SAMPLES;
+      reg_wdata = 32'hFFFF_FFFF;
+      reg_req = 1'b1;
+      if (offset >= 0) begin
+        repeat (offset)
+          @(negedge register_clk);
+        reg_reset_fall();
+      end
+      acknowledged = reg_ack;
+
+      // reg_req stays high until the port is held in reset, from the fourth edge at the latest
+      repeat (4 + (offset + 3) % 3)
+        @(posedge register_clk);
+      @(negedge register_clk);
+      reg_req = 1'b0;
+      reg_reset_rise();
+      register_read(ADDRESS_SAMPLES, count_after);
+      if (count_after == 0)
+        cleared++;
+      if (count_after != 0 && (acknowledged || count_after != count_before))
+        fail($sformatf("SAMPLES reads %0d after a clear cut %0d cycles in, from %0d%s", count_after, offset,
+                       count_before, acknowledged ? " with reg_ack high" : ""));
+      wait_cycles(100);
+      expect_register(ADDRESS_SAMPLES, count_after, "SAMPLES some cycles after a clear cut by the register-port reset");
+    end
+    $display("INFO %0d of 11 clears cut by a register-port reset took effect", cleared);
+
+    // a clear as the first access after the reset
+    repeat (5)
+      request_queue.push_back(sample);
+    wait_drained(4000);
+    register_port_reset(2);
+    register_write(ADDRESS_SAMPLES, 32'h0);
+    expect_register(ADDRESS_SAMPLES, 32'h0, "SAMPLES cleared by the first access after a register-port reset");
+  endtask
+
   // a register-port reset, then a core reset within one L2 latency
   task automatic case_port_reset_then_core_reset();
     logic [31:0] status;
@@ -1554,6 +1688,7 @@
     case_request_through_reset();
     case_fill_at_sweep_end();
     case_reset_in_stream();
+    case_clear_through_reset();
   endtask
 
   task automatic run_register_reset();
@@ -1630,6 +1765,7 @@
     expect_register(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after the core reset");
     case_port_reset_then_core_reset();
     case_both_resets();
+    case_clear_cut_by_port_reset();
   endtask
 
   // misses under one prefetch reserve, for the most L2 requests outstanding at once
@@ -1641,6 +1777,192 @@
     wait_drained(40000);
   endtask
 
+  // counters in address order: SAMPLES, LOOKUPS, MISSES and STALLS
+  function automatic logic [15:0] counter_address(int index);
+    return ADDRESS_SAMPLES + 16'(4 * index);
+  endfunction
+
+  task automatic read_counters(output logic [31:0] values[4]);
+    for (int index = 0; index < 4; index++)
+      register_read(counter_address(index), values[index]);
+  endtask
+
+  task automatic expect_counter_values(input logic [31:0] values[4], input string what);
+    for (int index = 0; index < 4; index++)
+      expect_register(counter_address(index), values[index], what);
+  endtask
+
+  task automatic clear_counter(input int index, input logic [1:0] offset, inout logic [31:0] values[4]);
+    logic [15:0] address;
+    address = counter_address(index) | 16'(offset);
+    register_write(address, $urandom());
+    values[index] = 32'h0;
+    expect_counter_values(values, $sformatf("counter after a clear at %h", address));
+  endtask
+
+  // a clear and a read straight after it
+  // SAMPLES holds the samples counted after the clear edge and before the read edge, which lie between the two
+  // rises of reg_req and reg_ack, and the other counters are bounded by their events per cycle
+  task automatic clear_then_read(input int index, input string what, output logic [31:0] value,
+                                 output longint clear_cycles);
+    longint least;
+    longint most;
+    longint start;
+    register_write(counter_address(index), $urandom());
+    least = -longint'(access_ack_samples);
+    most = -longint'(access_request_samples);
+    start = access_request_cycle;
+    clear_cycles = access_ack_cycle - access_request_cycle;
+    register_read(counter_address(index), value);
+    least += longint'(access_request_samples);
+    most += longint'(access_ack_samples);
+    if (index != 0) begin
+      least = 0;
+      most = (index == 3 ? 1 : 4) * (access_ack_cycle - start);
+    end
+    if (longint'(value) < least || longint'(value) > most)
+      fail($sformatf("%s: counter %h reads %0d after a clear, expected %0d to %0d", what, counter_address(index),
+                     value, least, most));
+  endtask
+
+  // the 256th sample offered at each edge around a clear of SAMPLES at 0xFF, so that some clears meet the carry
+  // out of the low byte
+  task automatic clear_at_carry();
+    logic [127:0] sample;
+    logic [31:0] value;
+    longint clear_cycles;
+    longint shortest;
+    longint longest;
+    l2_defaults();
+    sample = near_axis_request('{32'h16000, 4, 64, 32, 1'b0}, 128, 256, 1);
+    request_queue.push_back(sample);
+    wait_drained(4000);
+    shortest = 1 << 30;
+    longest = 0;
+    for (int lead = -5; lead < 17; lead++) begin
+      register_write(ADDRESS_SAMPLES, 32'h0);
+      repeat (255)
+        request_queue.push_back(sample);
+      wait_drained(4000);
+      expect_register(ADDRESS_SAMPLES, 32'hFF, "SAMPLES before its carry");
+
+      // reg_req rises at the next falling edge of the register clock
+      request_hold = 1'b1;
+      request_queue.push_back(sample);
+      @(negedge register_clk);
+      fork
+        begin
+          #(lead * period_ns + reg_period_ns);
+          request_hold = 1'b0;
+        end
+      join_none
+      clear_then_read(0, $sformatf("SAMPLES at its carry, 256th sample offered %0d cycles after reg_req rose", lead),
+                      value, clear_cycles);
+      if (clear_cycles < shortest)
+        shortest = clear_cycles;
+      if (clear_cycles > longest)
+        longest = clear_cycles;
+      wait_cycles(30);
+      expect_register(ADDRESS_SAMPLES, value, "SAMPLES some cycles after a clear at its carry");
+    end
+
+    // a clear waits at most 12 cycles for a carry, and the register clock adds up to one period to the acknowledge
+    $display("INFO clears at the carry of SAMPLES acknowledged %0d to %0d cycles after reg_req", shortest, longest);
+    if (longest - shortest > 12 + 5)
+      fail($sformatf("a clear at the carry of SAMPLES took %0d cycles more than the quickest", longest - shortest));
+  endtask
+
+  task automatic counter_clears();
+    logic [31:0] values[4];
+    logic [31:0] value;
+    longint clear_cycles;
+    longint lookups_before;
+    int requests_before;
+    int counted_before;
+    longint start;
+    wait_drained(20000);
+    read_counters(values);
+    foreach (values[index])
+      if (values[index] == 0)
+        fail($sformatf("counter %h reads 0 before the clears", counter_address(index)));
+
+    // writes elsewhere
+    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
+    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    register_write(ADDRESS_CONFIG, 32'h5);
+    for (int index = 0; index < 4; index++) begin
+      for (int bit_index = 2; bit_index < 16; bit_index++) begin
+        logic [15:0] address;
+        address = counter_address(index) ^ (16'h1 << bit_index);
+        if (address > ADDRESS_STALLS)
+          register_write(address, 32'hFFFF_FFFF);
+      end
+    end
+    expect_counter_values(values, "counter after writes to other addresses");
+    expect_register(ADDRESS_ID, ID_VALUE, "ID after writes next to the counters");
+    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after writes next to the counters");
+
+    // each counter alone, in address order and at a byte offset
+    for (int index = 0; index < 4; index++)
+      clear_counter(index, 2'(3 - index), values);
+    expect_register(ADDRESS_CONFIG, 32'h5, "CONFIG after the clears");
+    register_write(ADDRESS_CONFIG, CONFIG_RESET);
+
+    // after a burst of misses, STALLS and MISSES back to back, then LOOKUPS and SAMPLES
+    set_traffic(20, 120, 80, 100, 80, 30);
+    push_misses(12, 32'h74000);
+    wait_drained(40000);
+    read_counters(values);
+    foreach (values[index])
+      if (values[index] == 0)
+        fail($sformatf("counter %h reads 0 after a burst of misses", counter_address(index)));
+    register_write(ADDRESS_STALLS, $urandom());
+    register_write(ADDRESS_MISSES, $urandom());
+    values[3] = 32'h0;
+    values[2] = 32'h0;
+    expect_counter_values(values, "counter after clears of STALLS and MISSES back to back");
+    clear_counter(1, 2'd0, values);
+    clear_counter(0, 2'd0, values);
+
+    // SAMPLES and STALLS cleared in traffic, while LOOKUPS and MISSES count on
+    lookups_before = lookups_expected;
+    requests_before = l2_requests;
+    request_spacing = 25;
+    push_misses(24, 32'h70000);
+    while (request_queue.size() != 0 || req_valid || beats_pending != 0) begin
+      clear_then_read(0, "SAMPLES in traffic", value, clear_cycles);
+      clear_then_read(3, "STALLS in traffic", value, clear_cycles);
+    end
+    request_spacing = 0;
+    wait_drained(40000);
+    expect_register(ADDRESS_LOOKUPS, 32'(lookups_expected - lookups_before), "LOOKUPS beside clears in traffic");
+    expect_register(ADDRESS_MISSES, 32'(l2_requests - requests_before), "MISSES beside clears in traffic");
+
+    // LOOKUPS and MISSES cleared in traffic, while SAMPLES and STALLS count on
+    read_counters(values);
+    counted_before = samples_counted;
+    start = cycle;
+    push_misses(12, 32'h72000);
+    while (request_queue.size() != 0 || req_valid || beats_pending != 0) begin
+      clear_then_read(1, "LOOKUPS in traffic", value, clear_cycles);
+      clear_then_read(2, "MISSES in traffic", value, clear_cycles);
+    end
+    wait_drained(40000);
+    expect_register(ADDRESS_SAMPLES, values[0] + 32'(samples_counted - counted_before),
+                    "SAMPLES beside clears in traffic");
+    register_read(ADDRESS_STALLS, value);
+    if (longint'(value - values[3]) > cycle - start)
+      fail($sformatf("STALLS went from %0d to %0d beside clears in traffic, over %0d cycles", values[3], value,
+                     cycle - start));
+
+    // nothing counts while idle
+    for (int index = 0; index < 4; index++)
+      register_write(counter_address(index), $urandom());
+    expect_counters_zero("after clears while idle");
+    expect_counters_zero("read twice after clears while idle");
+    clear_at_carry();
+  endtask
+
   task automatic run_registers();
     texture_t surface;
     logic [127:0] samples[24];
@@ -1678,7 +2000,7 @@
       end
     end
 
-    // writes that have no effect
+    // writes that change no register, with the counters at 0
     register_write(ADDRESS_ID, 32'h0);
     register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     register_write(ADDRESS_SAMPLES, 32'h5);
@@ -1784,6 +2106,7 @@
     wait_drained(40000);
     status_staircase();
     reserve_exact();
+    counter_clears();
 
     // a core reset returns every register to its reset value
     register_write(ADDRESS_CONFIG, 32'h21);
