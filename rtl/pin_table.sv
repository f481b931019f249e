module pin_table #(
  parameter int PIN_ENTRIES = 64,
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

  input  logic                        decide_valid,
  input  logic [3:0]                  decide_active,
  input  logic [3:0][28:0]            decide_line,
  input  logic [3:0][2:0]             decide_uses,
  input  logic [3:0]                  decide_tag_hit,
  input  logic [3:0][1:0]             decide_hit_way,
  input  logic [3:0][3:0]             decide_row_valid,
  input  logic [3:0][2:0]             decide_plru,
  output logic                        decide_commit,
  output logic                        decide_fail,
  output logic [3:0]                  decide_new_tag,
  output logic [3:0][1:0]             decide_way,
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

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_ISSUED = 2'd2;
  localparam logic [1:0] STATE_RESIDENT = 2'd3;

  // entry storage
  logic [1:0]             entry_state [PIN_ENTRIES];
  logic [COUNT_WIDTH-1:0] entry_count [PIN_ENTRIES];
  logic [28:0]            entry_line [PIN_ENTRIES];
  logic [1:0]             entry_way [PIN_ENTRIES];
  logic [PIN_ENTRIES-1:0] entry_outstanding;
  logic [PIN_ENTRIES-1:0] entry_valid;
  logic [PIN_ENTRIES-1:0] entry_free;
  logic [PIN_ENTRIES-1:0] out_hold;

  // last decision
  logic                   last_commit;
  logic [3:0]             last_allocate;
  logic [3:0]             last_miss;
  logic [ID_WIDTH-1:0]    last_entry [4];
  logic [PIN_ENTRIES-1:0] last_allocate_mask;

  // decision
  logic [3:0]             pin_hit;
  logic [3:0]             hit_usable;
  logic [3:0]             need_allocate;
  logic [3:0]             need_victim;
  logic [3:0]             victim_found;
  logic [3:0]             candidate_valid;
  logic [3:0]             decide_allocate;
  logic [PIN_ENTRIES-1:0] allocate_here;
  logic [PIN_ENTRIES-1:0] capture_here;
  logic [PIN_ENTRIES-1:0] raise_here;
  logic [2:0]             allocate_count;
  logic                   any_miss;
  logic                   miss_room;
  logic [7:0]             free_count;
  logic [4:0]             reserve_met;
  logic                   reserve_ok;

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
  logic                   next_valid;
  logic [ID_WIDTH-1:0]    next_id;
  logic [28:0]            next_line;
  logic                   next_load;
  logic                   out_load;
  logic                   out_accept;
  logic [PIN_ENTRIES-1:0] picked;
  logic [PIN_ENTRIES-1:0] filled;

  function automatic logic [4:0] set_row(input logic [12:2] line);
    set_row = {line[6:4] ^ line[9:7] ^ line[12:10], line[3:2]};
  endfunction

  // entry status
  always_comb begin
    for (int e = 0; e < PIN_ENTRIES; e++) begin
      entry_valid[e] = entry_state[e] != STATE_FREE;
      entry_resident[e] = entry_state[e] == STATE_RESIDENT;
      out_hold[e] = l2_req_valid & (l2_req_id == ID_WIDTH'(e));
      entry_free[e] = ~entry_valid[e] & ~entry_outstanding[e] & ~out_hold[e];
    end
  end

  // the free count is a cycle old, so the entries taken by the previous
  // decision are subtracted here and entries freed since are not yet counted
  logic [2:0] last_count;
  logic [7:0] reserve_base;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_count <= '0;
    end else begin
      free_count <= 8'($countones(entry_free));
    end
  end

  always_comb begin
    last_count = 3'($countones(last_allocate & {4{last_commit}}));
    reserve_base = 8'(prefetch_reserve) + 8'(last_count);
    for (int j = 0; j < 5; j++) begin
      reserve_met[j] = free_count >= reserve_base + 8'(j);
    end
  end

  // one quarter of the table per lookup
  for (genvar k = 0; k < 4; k++) begin : g_lookup
    logic [QUARTER-1:0]     quarter_valid;
    logic [QUARTER-1:0]     quarter_free;
    logic [QUARTER-1:0]     quarter_resident;
    logic [QUARTER-1:0]     quarter_fresh;
    logic [QUARTER-1:0]     match7;
    logic [3:0]             pinned7;
    logic                   same_line7;
    logic                   same_set7;
    logic [4:0]             row7;
    logic [QUARTER-1:0]     match8;
    logic [3:0]             pinned8;
    logic                   same_line8;
    logic                   same_set8;
    logic                   stage8_clk;
    logic [QUARTER-1:0]     live_match;
    logic [INDEX_WIDTH-1:0] pin_index;
    logic [1:0]             pin_way;
    logic                   bypass;
    logic [INDEX_WIDTH-1:0] hit_index;
    logic [QUARTER-1:0]     hit_onehot;
    logic [3:0]             pinned;
    logic [3:0]             available;
    logic [3:0]             empty_ways;
    logic [2:0]             plru;
    logic [1:0]             victim_way;
    logic [INDEX_WIDTH-1:0] candidate_index;
    logic [1:0]             previous_way;

    for (genvar i = 0; i < QUARTER; i++) begin : g_view
      assign quarter_valid[i] = entry_valid[4 * i + k];
      assign quarter_free[i] = entry_free[4 * i + k];
      assign quarter_resident[i] = entry_resident[4 * i + k];
      assign quarter_fresh[i] = ~last_allocate_mask[4 * i + k];
    end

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
    end

    // pin hit, with a bypass of the previous decision
    assign live_match = match8 & quarter_valid & quarter_fresh & {QUARTER{decide_active[k]}};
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

    // a slot that an entry holds for another line is not a usable hit
    always_comb begin
      pinned = pinned8;
      if (same_set8 & last_commit & last_allocate[k]) begin
        pinned[previous_way] = 1'b1;
      end
    end

    assign hit_usable[k] = decide_tag_hit[k] & ~pinned[decide_hit_way[k]];
    assign need_allocate[k] = decide_active[k] & ~pin_hit[k];
    assign need_victim[k] = need_allocate[k] & ~hit_usable[k];

    // victim among unpinned ways, empty ways first, then pseudo-LRU
    assign available = ~pinned;
    assign empty_ways = available & ~decide_row_valid[k];
    assign plru = decide_plru[k];
    assign victim_found[k] = |available;

    always_comb begin
      if (|empty_ways) begin
        victim_way = empty_ways[0] ? 2'd0 : empty_ways[1] ? 2'd1 : empty_ways[2] ? 2'd2 : 2'd3;
      end else if ((plru[0] & |available[3:2]) | ~|available[1:0]) begin
        victim_way = (plru[2] & available[3]) | ~available[2] ? 2'd3 : 2'd2;
      end else begin
        victim_way = (plru[1] & available[1]) | ~available[0] ? 2'd1 : 2'd0;
      end
    end

    // first free entry of the quarter
    always_comb begin
      candidate_valid[k] = 1'b0;
      candidate_index = '0;
      for (int i = QUARTER - 1; i >= 0; i--) begin
        if (quarter_free[i]) begin
          candidate_valid[k] = 1'b1;
          candidate_index = INDEX_WIDTH'(i);
        end
      end
    end

    assign decide_entry[k] = 7'({pin_hit[k] ? hit_index : candidate_index, 2'(k)});
    assign decide_way[k] = bypass ? previous_way : |live_match ? pin_way : hit_usable[k] ? decide_hit_way[k] : victim_way;
    assign decide_resident[k] = pin_hit[k] ? |(hit_onehot & quarter_resident) : hit_usable[k];

    for (genvar i = 0; i < QUARTER; i++) begin : g_update
      assign allocate_here[4 * i + k] = decide_allocate[k] & (candidate_index == INDEX_WIDTH'(i));
      assign capture_here[4 * i + k] = decide_valid & need_allocate[k] & candidate_valid[k] & (candidate_index == INDEX_WIDTH'(i));
      assign raise_here[4 * i + k] = decide_commit & pin_hit[k] & hit_onehot[i];
    end
  end

  // pass decision
  always_comb begin
    allocate_count = 3'($countones(need_allocate));
    any_miss = |need_victim;
    reserve_ok = reserve_met[allocate_count] | queue_empty;
    decide_fail = decide_valid & (|(need_allocate & ~candidate_valid) | |(need_victim & ~victim_found) | (any_miss & (~reserve_ok | ~miss_room)));
    decide_commit = decide_valid & ~decide_fail;
    decide_allocate = need_allocate & {4{decide_commit}};
    decide_new_tag = need_victim & {4{decide_commit}};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_commit <= 1'b0;
      last_allocate <= 4'b0000;
      last_miss <= 4'b0000;
      last_allocate_mask <= '0;
    end else begin
      last_commit <= decide_commit;
      last_allocate <= decide_allocate;
      last_miss <= decide_new_tag;
      last_allocate_mask <= allocate_here;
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

  for (genvar e = 0; e < PIN_ENTRIES; e++) begin : g_entry
    localparam int BANK = e % 4;

    logic [COUNT_WIDTH-1:0] increment;
    logic [COUNT_WIDTH-1:0] decrement;
    logic [COUNT_WIDTH-1:0] count_kept;
    logic [COUNT_WIDTH-1:0] count_raised;
    logic [COUNT_WIDTH-1:0] count_next;
    logic                   line_clk;
    logic [28:0]            line_stored;
    logic [1:0]             way_stored;

    // both sums are formed before the decision settles, which then picks one
    assign increment = COUNT_WIDTH'(decide_uses[BANK]);
    assign decrement = release_valid & release_line_valid[BANK] & (release_entry[BANK] == 7'(e)) ? COUNT_WIDTH'(release_uses[BANK]) : '0;
    assign count_kept = entry_count[e] - decrement;
    assign count_raised = count_kept + increment;
    assign count_next = raise_here[e] ? count_raised : count_kept;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_state[e] <= STATE_FREE;
        entry_count[e] <= '0;
      end else if (allocate_here[e]) begin
        entry_state[e] <= hit_usable[BANK] ? STATE_RESIDENT : STATE_PENDING;
        entry_count[e] <= increment;
      end else begin
        entry_count[e] <= count_next;
        if ((entry_state[e] == STATE_PENDING) & picked[e]) begin
          entry_state[e] <= STATE_ISSUED;
        end
        if ((entry_state[e] == STATE_ISSUED) & filled[e]) begin
          entry_state[e] <= STATE_RESIDENT;
        end
        if ((entry_state[e] == STATE_RESIDENT) & (count_next == '0)) begin
          entry_state[e] <= STATE_FREE;
        end
      end
    end

    // the line is captured whether or not the pass commits, because a free
    // entry's line is never looked at
    clock_gate u_line_gate (
      .clk       (clk),
      .enable    (capture_here[e]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_stored <= decide_line[BANK];
      way_stored <= decide_way[BANK];
    end

    assign entry_line[e] = line_stored;
    assign entry_way[e] = way_stored;

    // the outstanding bit survives a core reset so that a late fill never
    // lands in a line that reused its id
    always_ff @(posedge clk) begin
      if (power_on_reset) begin
        entry_outstanding[e] <= 1'b0;
      end else if (out_accept & (l2_req_id == ID_WIDTH'(e))) begin
        entry_outstanding[e] <= 1'b1;
      end else if (fill_match_valid & (fill_match_id == ID_WIDTH'(e))) begin
        entry_outstanding[e] <= 1'b0;
      end
    end
  end

  // fill matching
  logic [12:0] fill_line;

  assign fill_line = entry_line[fill_match_id][12:0];
  assign fill_match_pending = entry_state[fill_match_id] == STATE_ISSUED;
  assign fill_match_slot = {set_row(fill_line[12:2]), fill_line[1:0], entry_way[fill_match_id]};

  // miss queue in allocation order
  logic [ID_WIDTH:0] miss_used;
  logic [ID_WIDTH:0] miss_slot [4];
  logic              miss_pop;
  logic              miss_clk;

  assign miss_empty = miss_write == miss_read;
  assign miss_used = miss_write - miss_read;
  assign miss_room = miss_used <= (ID_WIDTH + 1)'(MISS_DEPTH - 8);
  assign miss_head = miss_queue[miss_read[ID_WIDTH-1:0]];
  assign head_pending = ~miss_empty & (entry_state[miss_head] == STATE_PENDING);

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
      demand[j] = head_valid & head_line_valid[j] & (entry_state[ID_WIDTH'(head_entry[j])] == STATE_PENDING);
    end
    demand_found = |demand;
    demand_entry = demand[0] ? ID_WIDTH'(head_entry[0]) : demand[1] ? ID_WIDTH'(head_entry[1]) : demand[2] ? ID_WIDTH'(head_entry[2]) : ID_WIDTH'(head_entry[3]);
  end

  assign out_accept = l2_req_valid & l2_req_ready;
  assign out_load = l2_req_ready | ~l2_req_valid;
  assign next_load = ~next_valid | out_load;
  assign pick_take = pick_valid & next_load;
  assign pick_load = ~pick_valid | pick_take;
  assign pick_from_queue = ~demand_found & head_pending;
  assign pick_next = demand_found ? demand_entry : miss_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_write <= '0;
      miss_read <= '0;
      pick_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      miss_write <= miss_write + (ID_WIDTH + 1)'($countones(last_miss));
      if (miss_pop) begin
        miss_read <= miss_read + 1'b1;
      end
      if (pick_load) begin
        pick_valid <= demand_found | head_pending;
      end
      if (next_load) begin
        next_valid <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_id <= pick_next;
    end
    if (next_load) begin
      next_id <= pick_id;
      next_line <= entry_line[pick_id];
    end
  end

  // request register, kept through a core reset until L2 takes it
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      l2_req_valid <= 1'b0;
    end else if (out_load) begin
      l2_req_valid <= next_valid & ~core_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      l2_req_line <= next_line;
      l2_req_id <= next_id;
    end
  end

  // status and events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_pinned <= '0;
      status_outstanding <= '0;
      event_misses <= '0;
    end else begin
      status_pinned <= 7'($countones(entry_valid));
      status_outstanding <= 7'($countones(entry_outstanding));
      event_misses <= 3'($countones(decide_allocate));
    end
  end

endmodule
