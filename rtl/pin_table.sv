module pin_table #(
  parameter int PIN_ENTRIES = 48,
  parameter int ID_WIDTH = $clog2(PIN_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_reset,
  input  logic                        power_on_reset,
  input  logic [6:0]                  prefetch_reserve,

  input  logic                        stage7_valid,
  input  logic [3:0]                  stage7_active,
  input  logic [3:0][28:0]            stage7_line,
  input  logic [3:0][3:0]             stage7_row_valid,
  input  logic [3:0][2:0]             stage7_plru,

  input  logic                        decide_valid,
  input  logic [3:0]                  decide_active,
  input  logic [3:0][28:0]            decide_line,
  input  logic [3:0][2:0]             decide_uses,
  input  logic [3:0]                  decide_tag_hit,
  input  logic [3:0][1:0]             decide_hit_way,
  output logic                        decide_commit,
  output logic                        decide_fail,
  output logic [3:0]                  decide_new_tag,
  output logic [3:0][1:0]             decide_way,
  output logic [3:0][1:0]             decide_victim,
  output logic [3:0][6:0]             decide_entry,
  output logic [3:0]                  decide_resident,

  input  logic                        queue_empty,
  input  logic                        head_valid,
  input  logic [3:0]                  head_line_valid,
  input  logic [3:0][6:0]             head_entry,
  output logic [PIN_ENTRIES-1:0]      entry_resident,

  input  logic                        release_valid,
  input  logic [3:0]                  release_line_valid,
  input  logic [3:0][6:0]             release_entry,
  input  logic [3:0][2:0]             release_uses,

  input  logic                        fill_match_valid,
  input  logic [ID_WIDTH-1:0]         fill_match_id,
  output logic                        fill_match_pending,
  output logic [8:0]                  fill_match_slot,
  input  logic                        fill_write_valid,
  input  logic [ID_WIDTH-1:0]         fill_write_id,

  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [28:0]                 l2_req_line,
  output logic [ID_WIDTH-1:0]         l2_req_id,

  output logic [6:0]                  status_pinned,
  output logic [6:0]                  status_outstanding,
  output logic [2:0]                  event_misses
);

  // entry e only ever holds a line of tag bank e mod 4, so lookup k is
  // compared with, and allocates from, that quarter of the table alone
  localparam int QUARTER = PIN_ENTRIES / 4;
  localparam int INDEX_WIDTH = $clog2(QUARTER);
  localparam int COUNT_WIDTH = 10;
  localparam int MISS_DEPTH = 1 << ID_WIDTH;

  // entry storage, state one-hot (pending, issued, resident) with a valid copy
  logic [PIN_ENTRIES-1:0] entry_valid;
  logic [PIN_ENTRIES-1:0] entry_pending;
  logic [PIN_ENTRIES-1:0] entry_issued;
  logic [COUNT_WIDTH-1:0] entry_count [PIN_ENTRIES];
  logic [28:0]            entry_line [PIN_ENTRIES];
  logic [1:0]             entry_way [PIN_ENTRIES];
  logic [PIN_ENTRIES-1:0] entry_outstanding;
  logic [PIN_ENTRIES-1:0] entry_free;
  logic [PIN_ENTRIES-1:0] out_hold;

  // last decision
  logic                   last_commit;
  logic [3:0]             last_allocate;
  logic [3:0]             last_miss;
  logic [ID_WIDTH-1:0]    last_entry [4];

  // decision
  logic [3:0]             pin_hit;
  logic [3:0]             hit_usable;
  logic [3:0]             need_allocate;
  logic [3:0]             need_victim;
  logic [3:0]             victim_found;
  logic [3:0]             candidate_valid;
  logic [PIN_ENTRIES-1:0] candidate_vector;
  logic [PIN_ENTRIES-1:0] hit_vector;
  logic [PIN_ENTRIES-1:0] allocate_vector;
  logic [3:0][1:0]        allocate_way;
  logic [2:0]             allocate_count;
  logic                   any_miss;
  logic                   miss_room;
  logic [3:0]             quarter_free_count [4];
  logic [3:0]             quarter_pinned [4];
  logic [3:0]             quarter_outstanding [4];
  logic [8:0]             headroom;
  logic [2:0]             last_count;
  logic [4:0]             reserve_met;
  logic                   reserve_ok;
  logic [3:0][2:0]        raise_uses;

  // miss queue and request path
  logic [ID_WIDTH-1:0]    miss_queue [MISS_DEPTH];
  logic [ID_WIDTH:0]      miss_write;
  logic [ID_WIDTH:0]      miss_read;
  logic                   miss_empty;
  logic [ID_WIDTH-1:0]    miss_head;
  logic                   head_pending;
  logic [3:0]             demand;
  logic                   demand_found;
  logic [ID_WIDTH-1:0]    demand_entry;
  logic                   pick_valid;
  logic [ID_WIDTH-1:0]    pick_id;
  logic                   pick_load;
  logic                   pick_take;
  logic [ID_WIDTH-1:0]    pick_next;
  logic                   pick_from_queue;
  logic [1:0]             slot_valid;
  logic [ID_WIDTH-1:0]    slot_id [2];
  logic [28:0]            slot_line [2];
  logic                   slot_write;
  logic                   slot_read;
  logic                   slot_room;
  logic                   out_load;
  logic                   accept_valid;
  logic [ID_WIDTH-1:0]    accept_id;
  logic [PIN_ENTRIES-1:0] picked;
  logic [PIN_ENTRIES-1:0] filled;

  function automatic logic [4:0] set_row(input logic [12:2] line);
    set_row = {line[6:4] ^ line[9:7] ^ line[12:10], line[3:2]};
  endfunction

  // victim among the available ways, empty ways first, then pseudo-LRU
  function automatic logic [2:0] choose_victim(input logic [3:0] available, input logic [3:0] row_valid, input logic [2:0] plru);
    logic [3:0] empty_ways;
    logic [1:0] way;
    empty_ways = available & ~row_valid;
    if (|empty_ways) begin
      way = empty_ways[0] ? 2'd0 : empty_ways[1] ? 2'd1 : empty_ways[2] ? 2'd2 : 2'd3;
    end else if ((plru[0] & |available[3:2]) | ~|available[1:0]) begin
      way = (plru[2] & available[3]) | ~available[2] ? 2'd3 : 2'd2;
    end else begin
      way = (plru[1] & available[1]) | ~available[0] ? 2'd1 : 2'd0;
    end
    choose_victim = {|available, way};
  endfunction

  // entry status
  always_comb begin
    for (int e = 0; e < PIN_ENTRIES; e++) begin
      out_hold[e] = (l2_req_valid & (l2_req_id == ID_WIDTH'(e))) | (accept_valid & (accept_id == ID_WIDTH'(e)));
      entry_free[e] = ~entry_valid[e] & ~entry_outstanding[e] & ~out_hold[e];
    end
  end

  // the free count reaches the decision two cycles old and misses the entries
  // of the two decisions before it: headroom[m] is registered with the
  // entries of the decision then last taken off, and the shift below takes
  // off those of the decision now last
  logic [6:0] free_total;
  logic [3:0] last_taken;

  assign free_total = 7'(quarter_free_count[0]) + 7'(quarter_free_count[1]) + 7'(quarter_free_count[2]) + 7'(quarter_free_count[3]);
  assign last_taken = last_commit ? 4'(last_count) : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      headroom <= '0;
    end else begin
      for (int m = 0; m < 9; m++) begin
        headroom[m] <= 8'(free_total) >= 8'(prefetch_reserve) + 8'(last_taken) + 8'(m);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      reserve_met[j] = headroom[last_taken + 4'(j)];
    end
  end

  // one quarter of the table per lookup
  for (genvar k = 0; k < 4; k++) begin : g_lookup
    logic [QUARTER-1:0]     quarter_valid;
    logic [QUARTER-1:0]     quarter_free;
    logic [QUARTER-1:0]     quarter_resident;
    logic [QUARTER-1:0]     quarter_outstanding_bits;
    logic [QUARTER-1:0]     later_free;
    logic [QUARTER-1:0]     first_free;
    logic [QUARTER-1:0]     second_free;
    logic [INDEX_WIDTH-1:0] first_index;
    logic [INDEX_WIDTH-1:0] second_index;
    logic                   first_valid;
    logic                   second_valid;
    logic                   first_taken;
    logic [QUARTER-1:0]     candidate_onehot;
    logic [INDEX_WIDTH-1:0] candidate_index;
    logic [QUARTER-1:0]     match7;
    logic [3:0]             pinned7;
    logic                   same_line7;
    logic                   same_set7;
    logic [4:0]             row7;
    logic [2:0]             victim7 [5];
    logic [QUARTER-1:0]     match8;
    logic [3:0]             pinned8;
    logic                   same_line8;
    logic                   same_set8;
    logic [2:0]             victim8 [5];
    logic                   stage8_clk;
    logic [QUARTER-1:0]     live_match;
    logic [INDEX_WIDTH-1:0] pin_index;
    logic [1:0]             pin_way;
    logic                   bypass;
    logic                   previous_hold;
    logic [2:0]             victim;
    logic [INDEX_WIDTH-1:0] hit_index;
    logic [QUARTER-1:0]     hit_onehot;
    logic [1:0]             previous_way;

    for (genvar i = 0; i < QUARTER; i++) begin : g_view
      assign quarter_valid[i] = entry_valid[4 * i + k];
      assign quarter_free[i] = entry_free[4 * i + k];
      assign quarter_resident[i] = entry_resident[4 * i + k];
      assign quarter_outstanding_bits[i] = entry_outstanding[4 * i + k];
    end

    always_ff @(posedge clk) begin
      quarter_free_count[k] <= 4'($countones(quarter_free));
      quarter_pinned[k] <= 4'($countones(quarter_valid));
      quarter_outstanding[k] <= 4'($countones(quarter_outstanding_bits));
    end

    // first and second free entry, registered for the next decision
    assign later_free = quarter_free & (quarter_free - QUARTER'(1));

    always_ff @(posedge clk) begin
      first_free <= quarter_free & ~later_free;
      second_free <= later_free & ~(later_free - QUARTER'(1));
    end

    always_comb begin
      first_valid = |first_free;
      second_valid = |second_free;
      first_index = '0;
      second_index = '0;
      for (int i = 0; i < QUARTER; i++) begin
        if (first_free[i]) begin
          first_index = first_index | INDEX_WIDTH'(i);
        end
        if (second_free[i]) begin
          second_index = second_index | INDEX_WIDTH'(i);
        end
      end
    end

    assign first_taken = last_commit & last_allocate[k] & (last_entry[k][ID_WIDTH-1:2] == first_index);
    assign candidate_valid[k] = first_taken ? second_valid : first_valid;
    assign candidate_onehot = first_taken ? second_free : first_free;
    assign candidate_index = first_taken ? second_index : first_index;

    // stage 7 compare
    assign row7 = set_row(stage7_line[k][12:2]);
    assign same_line7 = stage7_line[k][28:2] == decide_line[k][28:2];
    assign same_set7 = row7 == set_row(decide_line[k][12:2]);

    always_comb begin
      pinned7 = 4'b0000;
      for (int i = 0; i < QUARTER; i++) begin
        match7[i] = stage7_active[k] & quarter_valid[i] & (entry_line[4 * i + k][28:2] == stage7_line[k][28:2]);
        // a way held for the looked-up line itself is left out, because that
        // entry may be freed before the decision and the hit is still good
        if (quarter_valid[i] & ~match7[i] & (set_row(entry_line[4 * i + k][12:2]) == row7)) begin
          pinned7[entry_way[4 * i + k]] = 1'b1;
        end
      end
    end

    // victims for each way that the decision ahead may still take in this set
    always_comb begin
      victim7[4] = choose_victim(~pinned7, stage7_row_valid[k], stage7_plru[k]);
      for (int w = 0; w < 4; w++) begin
        victim7[w] = choose_victim(~pinned7 & ~(4'b0001 << w), stage7_row_valid[k], stage7_plru[k]);
      end
    end

    clock_gate u_stage8_gate (
      .clk       (clk),
      .enable    (stage7_valid),
      .scan_en   (scan_en),
      .gated_clk (stage8_clk)
    );

    always_ff @(posedge stage8_clk) begin
      match8 <= match7;
      pinned8 <= pinned7;
      same_line8 <= same_line7;
      same_set8 <= same_set7;
      for (int j = 0; j < 5; j++) begin
        victim8[j] <= victim7[j];
      end
    end

    // pin hit, with a bypass of the previous decision
    assign live_match = match8 & quarter_valid;
    assign bypass = decide_active[k] & same_line8 & last_commit & last_allocate[k];
    assign pin_hit[k] = |live_match | bypass;

    always_comb begin
      pin_index = '0;
      pin_way = 2'd0;
      for (int i = 0; i < QUARTER; i++) begin
        if (live_match[i]) begin
          pin_index = pin_index | INDEX_WIDTH'(i);
          pin_way = pin_way | entry_way[4 * i + k];
        end
      end
      hit_index = bypass ? last_entry[k][ID_WIDTH-1:2] : pin_index;
      hit_onehot = bypass ? (QUARTER'(1) << last_entry[k][ID_WIDTH-1:2]) : live_match;
    end

    always_ff @(posedge clk) begin
      previous_way <= decide_way[k];
    end

    // the way that the previous decision took in this set is pinned as well,
    // and a slot that an entry holds for another line is not a usable hit
    assign previous_hold = same_set8 & last_commit & last_allocate[k];
    assign victim = previous_hold ? victim8[{1'b0, previous_way}] : victim8[4];
    assign victim_found[k] = victim[2];
    assign decide_victim[k] = victim[1:0];

    assign hit_usable[k] = decide_tag_hit[k] & ~pinned8[decide_hit_way[k]] & ~(previous_hold & (previous_way == decide_hit_way[k]));
    assign need_allocate[k] = decide_active[k] & ~pin_hit[k];
    assign need_victim[k] = need_allocate[k] & ~hit_usable[k];
    assign allocate_way[k] = hit_usable[k] ? decide_hit_way[k] : victim[1:0];

    assign decide_entry[k] = 7'({pin_hit[k] ? hit_index : candidate_index, 2'(k)});
    assign decide_way[k] = bypass ? previous_way : |live_match ? pin_way : allocate_way[k];
    assign decide_resident[k] = pin_hit[k] ? |(hit_onehot & quarter_resident) : hit_usable[k];

    for (genvar i = 0; i < QUARTER; i++) begin : g_update
      assign candidate_vector[4 * i + k] = candidate_onehot[i];
      assign hit_vector[4 * i + k] = pin_hit[k] & hit_onehot[i];
      assign allocate_vector[4 * i + k] = need_allocate[k] & candidate_onehot[i];
    end
  end

  // pass decision
  always_comb begin
    allocate_count = 3'($countones(need_allocate));
    any_miss = |need_victim;
    reserve_ok = reserve_met[allocate_count] | queue_empty;
    decide_fail = decide_valid & (|(need_allocate & ~candidate_valid) | |(need_victim & ~victim_found) | (any_miss & (~reserve_ok | ~miss_room)));
    decide_commit = decide_valid & ~decide_fail;
    decide_new_tag = need_victim & {4{decide_commit}};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_commit <= 1'b0;
      last_allocate <= 4'b0000;
      last_count <= 3'd0;
      last_miss <= 4'b0000;
    end else begin
      last_commit <= decide_commit;
      last_allocate <= need_allocate & {4{decide_commit}};
      last_count <= allocate_count;
      last_miss <= decide_new_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      last_entry[k] <= ID_WIDTH'(decide_entry[k]);
    end
  end

  // entry update
  always_comb begin
    picked = '0;
    filled = '0;
    if (pick_load & (pick_from_queue | demand_found)) begin
      picked[pick_next] = 1'b1;
    end
    if (fill_write_valid) begin
      filled[fill_write_id] = 1'b1;
    end
  end

  // a pin reaches the count a cycle later through raise_pending, so the
  // commit only sets that flag and the state bits
  always_ff @(posedge clk) begin
    raise_uses <= decide_uses;
  end

  for (genvar e = 0; e < PIN_ENTRIES; e++) begin : g_entry
    localparam int BANK = e % 4;

    logic                   raise_pending;
    logic [COUNT_WIDTH-1:0] increment;
    logic [COUNT_WIDTH-1:0] decrement;
    logic                   free_now;
    logic                   line_clk;
    logic [28:0]            line_stored;
    logic [1:0]             way_stored;

    assign increment = raise_pending ? COUNT_WIDTH'(raise_uses[BANK]) : '0;
    assign decrement = release_valid & release_line_valid[BANK] & (release_entry[BANK] == 7'(e)) ? COUNT_WIDTH'(release_uses[BANK]) : '0;

    // a pin adds at least one lane, so an entry pinned in this cycle, or with
    // a pin still to be added, is not freed
    assign free_now = entry_resident[e] & ~raise_pending & (entry_count[e] == decrement) & ~(decide_commit & hit_vector[e]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        raise_pending <= 1'b0;
        entry_count[e] <= '0;
      end else begin
        raise_pending <= decide_commit & (hit_vector[e] | allocate_vector[e]);
        entry_count[e] <= entry_count[e] - decrement + increment;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid[e] <= 1'b0;
        entry_pending[e] <= 1'b0;
        entry_issued[e] <= 1'b0;
        entry_resident[e] <= 1'b0;
      end else if (decide_commit & allocate_vector[e]) begin
        entry_valid[e] <= 1'b1;
        entry_pending[e] <= ~hit_usable[BANK];
        entry_resident[e] <= hit_usable[BANK];
      end else if (free_now) begin
        entry_valid[e] <= 1'b0;
        entry_resident[e] <= 1'b0;
      end else begin
        if (entry_pending[e] & picked[e]) begin
          entry_pending[e] <= 1'b0;
          entry_issued[e] <= 1'b1;
        end
        if (entry_issued[e] & filled[e]) begin
          entry_issued[e] <= 1'b0;
          entry_resident[e] <= 1'b1;
        end
      end
    end

    // the line is captured into the candidate whether or not the pass
    // allocates or commits, because a free entry's line is never looked at
    clock_gate u_line_gate (
      .clk       (clk),
      .enable    (decide_valid & decide_active[BANK] & candidate_vector[e]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_stored <= decide_line[BANK];
      way_stored <= allocate_way[BANK];
    end

    assign entry_line[e] = line_stored;
    assign entry_way[e] = way_stored;

    // the outstanding bit survives a core reset so that a late fill never
    // lands in a line that reused its id
    always_ff @(posedge clk) begin
      if (power_on_reset) begin
        entry_outstanding[e] <= 1'b0;
      end else if (accept_valid & (accept_id == ID_WIDTH'(e))) begin
        entry_outstanding[e] <= 1'b1;
      end else if (fill_match_valid & (fill_match_id == ID_WIDTH'(e))) begin
        entry_outstanding[e] <= 1'b0;
      end
    end
  end

  // fill matching
  logic [12:0] fill_line;

  assign fill_line = entry_line[fill_match_id][12:0];
  assign fill_match_pending = entry_issued[fill_match_id];
  assign fill_match_slot = {set_row(fill_line[12:2]), fill_line[1:0], entry_way[fill_match_id]};

  // miss queue in allocation order
  logic [ID_WIDTH:0] miss_used;
  logic [ID_WIDTH:0] miss_slot [4];
  logic              miss_pop;
  logic              miss_clk;

  assign miss_empty = miss_write == miss_read;
  assign miss_used = miss_write - miss_read;
  // the room is a cycle old and the queue is written a cycle after each
  // decision, so it keeps space for three decisions of four misses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_room <= 1'b1;
    end else begin
      miss_room <= miss_used <= (ID_WIDTH + 1)'(MISS_DEPTH - 12);
    end
  end
  assign miss_head = miss_queue[miss_read[ID_WIDTH-1:0]];
  assign head_pending = ~miss_empty & entry_pending[miss_head];

  // a head that a demand pick has already sent is dropped without a pick
  assign miss_pop = ~miss_empty & (~head_pending | (pick_load & ~demand_found));

  clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (|last_miss),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_comb begin
    miss_slot[0] = miss_write;
    miss_slot[1] = miss_write + (ID_WIDTH + 1)'(last_miss[0]);
    miss_slot[2] = miss_write + (ID_WIDTH + 1)'($countones(last_miss[1:0]));
    miss_slot[3] = miss_write + (ID_WIDTH + 1)'($countones(last_miss[2:0]));
  end

  always_ff @(posedge miss_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (last_miss[k]) begin
        miss_queue[miss_slot[k][ID_WIDTH-1:0]] <= last_entry[k];
      end
    end
  end

  // demand first: a pending line that the oldest queued record waits on
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      demand[j] = head_valid & head_line_valid[j] & entry_pending[ID_WIDTH'(head_entry[j])];
    end
    demand_found = |demand;
    demand_entry = demand[0] ? ID_WIDTH'(head_entry[0]) : demand[1] ? ID_WIDTH'(head_entry[1]) : demand[2] ? ID_WIDTH'(head_entry[2]) : ID_WIDTH'(head_entry[3]);
  end

  assign slot_room = ~&slot_valid;
  assign pick_take = pick_valid & slot_room;
  assign pick_load = ~pick_valid | pick_take;
  assign pick_from_queue = ~demand_found & head_pending;
  assign pick_next = demand_found ? demand_entry : miss_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_write <= '0;
      miss_read <= '0;
      pick_valid <= 1'b0;
    end else begin
      miss_write <= miss_write + (ID_WIDTH + 1)'($countones(last_miss));
      if (miss_pop) begin
        miss_read <= miss_read + 1'b1;
      end
      if (pick_load) begin
        pick_valid <= demand_found | head_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_id <= pick_next;
    end
  end

  // two request slots, so that the arbiter can refill one from registered
  // state while the output register takes the other
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= 2'b00;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (pick_take) begin
        slot_valid[slot_write] <= 1'b1;
        slot_write <= ~slot_write;
      end
      if (out_load & slot_valid[slot_read]) begin
        slot_valid[slot_read] <= 1'b0;
        slot_read <= ~slot_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      slot_id[slot_write] <= pick_id;
      slot_line[slot_write] <= entry_line[pick_id];
    end
  end

  // request register, kept through a core reset until L2 takes it
  assign out_load = l2_req_ready | ~l2_req_valid;

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      l2_req_valid <= 1'b0;
    end else if (out_load) begin
      l2_req_valid <= slot_valid[slot_read] & ~core_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      l2_req_line <= slot_line[slot_read];
      l2_req_id <= slot_id[slot_read];
    end
  end

  // l2_req_ready only loads the request register, and the acceptance reaches
  // the outstanding bits a cycle later through this flag, which a core reset
  // keeps like the request itself
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= l2_req_valid & l2_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    accept_id <= l2_req_id;
  end

  // status and events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_pinned <= '0;
      status_outstanding <= '0;
      event_misses <= '0;
    end else begin
      status_pinned <= 7'(quarter_pinned[0]) + 7'(quarter_pinned[1]) + 7'(quarter_pinned[2]) + 7'(quarter_pinned[3]);
      status_outstanding <= 7'(quarter_outstanding[0]) + 7'(quarter_outstanding[1]) + 7'(quarter_outstanding[2]) + 7'(quarter_outstanding[3]);
      event_misses <= 3'($countones(last_miss));
    end
  end

endmodule
