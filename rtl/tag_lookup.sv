module tag_lookup (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_reset,

  input  logic                  walk_valid,
  input  logic [3:0]            walk_active,
  input  logic [3:0][28:0]      walk_line,
  input  logic [3:0][63:0]      walk_record,
  output logic                  walk_take,

  input  logic                  queue_room,

  output logic                  stage7_valid,
  output logic [3:0]            stage7_active,
  output logic [3:0][28:0]      stage7_line,
  output logic [3:0][3:0]       stage7_row_valid,
  output logic [3:0][2:0]       stage7_plru,

  output logic                  decide_valid,
  output logic [3:0]            decide_active,
  output logic [3:0][28:0]      decide_line,
  output logic [3:0][63:0]      decide_record,
  output logic [3:0][2:0]       decide_uses,
  output logic [3:0]            decide_tag_hit,
  output logic [3:0][1:0]       decide_hit_way,
  input  logic                  decide_commit,
  input  logic                  decide_fail,
  input  logic [3:0]            decide_new_tag,
  input  logic [3:0][1:0]       decide_way,
  input  logic [3:0][1:0]       decide_victim,

  output logic                  lookup_busy,
  output logic                  sweep_busy,
  output logic                  status_sweep,
  output logic [2:0]            event_lookups
);

  // a ring slot holds the active bits, four lines and the record fields that
  // the walk fills: per lane the uses, quads and probe, then the valid bits of
  // lanes 1 to 3 and the pass flags once
  localparam int LINE_LOW = 4;
  localparam int RECORD_LOW = 4 + 4 * 29;
  localparam int FIELD_BITS = 39;
  localparam int LANES_LOW = RECORD_LOW + 4 * FIELD_BITS;
  localparam int FLAGS_LOW = LANES_LOW + 3;
  localparam int SLOT_BITS = FLAGS_LOW + 2;
  localparam int USES_LOW = 36;

  // pass ring
  logic [SLOT_BITS-1:0] ring [4];
  logic [SLOT_BITS-1:0] walk_slot;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [2:0]           tail;
  logic [2:0]           issue;
  logic [2:0]           commit;
  logic [2:0]           ring_used;
  logic                 ring_write;

  // issue stage
  logic       issue_ready;
  logic       issue_conflict;
  logic       issue_valid;
  logic [3:0] issue_active;

  // stage 7 and 8
  logic [1:0]      stage7_index;
  logic [3:0][2:0] stage7_uses;
  logic [1:0]      stage8_index;
  logic [SLOT_BITS-1:0] decide_slot;
  logic            stage7_clk;
  logic            stage8_clk;

  // tag writes
  logic [3:0] write_valid;
  logic [3:0] previous_valid;

  // sweep
  logic       sweep_active;
  logic [4:0] sweep_row;

  function automatic logic [4:0] set_row(input logic [12:2] line);
    set_row = {line[6:4] ^ line[9:7] ^ line[12:10], line[3:2]};
  endfunction

  // pass ring
  assign ring_used = tail - commit;
  assign walk_take = ring_used != 3'd4;
  assign ring_write = walk_take & walk_valid;

  // lane bit 33 repeats the active bit, lane 0 is always valid, and the rest
  // of the record is zero or the same in every lane, so none of it is stored
  logic [3:0][FIELD_BITS-1:0] walk_fields;
  logic [3:1]                 walk_lane_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_walk
    assign walk_fields[lane] = {walk_record[lane][55:49], walk_record[lane][32:1]};
  end

  assign walk_lane_valid = {walk_record[3][0], walk_record[2][0], walk_record[1][0]};
  assign walk_slot = {walk_record[0][57:56], walk_lane_valid, walk_fields, walk_line, walk_active};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail <= 3'd0;
      issue <= 3'd0;
      commit <= 3'd0;
    end else begin
      if (ring_write) begin
        tail <= tail + 3'd1;
      end
      if (decide_commit) begin
        commit <= commit + 3'd1;
      end
      if (decide_fail) begin
        issue <= commit;
      end else if (issue_valid) begin
        issue <= issue + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] stored;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (ring_write & (tail[1:0] == 2'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= walk_slot;
    end

    assign ring[slot] = stored;
  end

  // issue, held while a tag write owns one of its banks
  assign issue_slot = ring[issue[1:0]];
  assign issue_active = issue_slot[3:0];
  assign issue_ready = (issue != tail) & queue_room & ~sweep_active;
  assign issue_conflict = |(issue_active & write_valid);
  assign issue_valid = issue_ready & ~issue_conflict;

  always_ff @(posedge clk) begin
    if (core_reset | decide_fail) begin
      stage7_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      stage7_valid <= issue_valid;
      decide_valid <= stage7_valid;
    end
  end

  // the lines and counts of a pass are copied along the two stages, so that
  // the decision does not start behind the ring multiplexer
  clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_index <= issue[1:0];
    stage7_active <= issue_active;
    for (int bank = 0; bank < 4; bank++) begin
      stage7_line[bank] <= issue_slot[LINE_LOW + 29 * bank +: 29];
      stage7_uses[bank] <= issue_slot[RECORD_LOW + FIELD_BITS * bank + USES_LOW +: 3];
    end
  end

  clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    (stage7_valid),
    .scan_en   (scan_en),
    .gated_clk (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_index <= stage7_index;
    decide_active <= stage7_active;
    decide_line <= stage7_line;
    decide_uses <= stage7_uses;
  end

  // records rebuilt from the slot
  assign decide_slot = ring[stage8_index];

  for (genvar bank = 0; bank < 4; bank++) begin : g_record
    logic [FIELD_BITS-1:0] fields;
    logic                  lane_valid;

    assign fields = decide_slot[RECORD_LOW + FIELD_BITS * bank +: FIELD_BITS];

    if (bank == 0) begin : g_first
      assign lane_valid = 1'b1;
    end else begin : g_other
      assign lane_valid = decide_slot[LANES_LOW + bank - 1];
    end

    assign decide_record[bank] = {6'd0, decide_slot[FLAGS_LOW +: 2], fields[38:32], 15'd0, decide_slot[bank], fields[31:0], lane_valid};
  end

  // one tag bank per lookup
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [4:0]  issue_row;
    logic [4:0]  stage7_row;
    logic [45:0] read_row [2];
    logic [3:0]  way_hit;
    logic        hit8;
    logic [1:0]  hit_way8;
    logic [45:0] row8 [2];
    logic        ahead_same;
    logic        older_same;
    logic [4:0]  decide_row;
    logic [45:0] current_row [2];
    logic [22:0] new_entry;
    logic        write_clk;
    logic [4:0]  write_row;
    logic        write_pair;
    logic [45:0] write_data;
    logic        previous_pair;
    logic [45:0] previous_data;
    logic [2:0]  plru [32];
    logic        touch_valid;
    logic [4:0]  touch_row;
    logic [1:0]  touch_way;

    assign issue_row = set_row(issue_slot[LINE_LOW + 29 * bank + 2 +: 11]);
    assign stage7_row = set_row(stage7_line[bank][12:2]);
    assign decide_row = set_row(decide_line[bank][12:2]);

    // tag macros, pair 0 holds ways 0 and 1, pair 1 ways 2 and 3
    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      logic        ram_ce;
      logic        ram_we;
      logic [4:0]  ram_addr;
      logic [45:0] ram_wdata;

      always_comb begin
        if (sweep_active) begin
          ram_ce = ~core_reset;
          ram_we = 1'b1;
          ram_addr = sweep_row;
          ram_wdata = '0;
        end else if (write_valid[bank]) begin
          ram_ce = write_pair == 1'(pair);
          ram_we = 1'b1;
          ram_addr = write_row;
          ram_wdata = write_data;
        end else begin
          ram_ce = issue_valid & issue_active[bank];
          ram_we = 1'b0;
          ram_addr = issue_row;
          ram_wdata = write_data;
        end
      end

      sram_32x46 u_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (read_row[pair])
      );
    end

    // way compare on the macro output
    // ways written after this read are pinned by the entries that wrote them,
    // so the raw row is good enough for the hit and for the victim choice
    always_comb begin
      for (int w = 0; w < 4; w++) begin
        logic [22:0] half;
        half = w[0] ? read_row[w / 2][45:23] : read_row[w / 2][22:0];
        way_hit[w] = half[22] & (half[21:0] == stage7_line[bank][28:7]);
      end
    end

    assign stage7_row_valid[bank] = {read_row[1][45], read_row[1][22], read_row[0][45], read_row[0][22]};
    assign stage7_plru[bank] = plru[stage7_row];

    always_ff @(posedge stage8_clk) begin
      hit8 <= stage7_active[bank] & |way_hit;
      hit_way8 <= way_hit[3] ? 2'd3 : way_hit[2] ? 2'd2 : way_hit[1] ? 2'd1 : 2'd0;
      row8[0] <= read_row[0];
      row8[1] <= read_row[1];
      ahead_same <= stage7_row == decide_row;
      older_same <= stage7_row == write_row;
    end

    assign decide_tag_hit[bank] = hit8;
    assign decide_hit_way[bank] = hit_way8;

    // rows written after this pass read the macro replace the stale copy: the
    // write of the pass ahead is in write_data, the one before in previous_data
    always_comb begin
      for (int pair = 0; pair < 2; pair++) begin
        current_row[pair] = row8[pair];
        if (previous_valid[bank] & older_same & (previous_pair == 1'(pair))) begin
          current_row[pair] = previous_data;
        end
        if (write_valid[bank] & ahead_same & (write_pair == 1'(pair))) begin
          current_row[pair] = write_data;
        end
      end
    end

    // tag write of an allocated miss, rewriting the partner way as well
    assign new_entry = {1'b1, decide_line[bank][28:7]};

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    ((decide_valid & decide_active[bank]) | write_valid[bank]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    // a row is written only for a new tag, whose way is the victim, so the
    // data is built from the victim alone and not from the final way choice
    always_ff @(posedge write_clk) begin
      write_row <= decide_row;
      write_pair <= decide_victim[bank][1];
      if (decide_victim[bank][0]) begin
        write_data <= {new_entry, current_row[decide_victim[bank][1]][22:0]};
      end else begin
        write_data <= {current_row[decide_victim[bank][1]][45:23], new_entry};
      end
      previous_pair <= write_pair;
      previous_data <= write_data;
    end

    // pseudo-LRU update a cycle after each committed lookup, which only
    // delays the replacement order and keeps the decision off this path
    always_ff @(posedge clk) begin
      if (core_reset) begin
        touch_valid <= 1'b0;
      end else begin
        touch_valid <= decide_commit & decide_active[bank];
      end
      touch_row <= decide_row;
      touch_way <= decide_way[bank];
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        for (int row = 0; row < 32; row++) begin
          plru[row] <= 3'd0;
        end
      end else if (touch_valid) begin
        if (touch_way[1]) begin
          plru[touch_row][0] <= 1'b0;
          plru[touch_row][2] <= ~touch_way[0];
        end else begin
          plru[touch_row][0] <= 1'b1;
          plru[touch_row][1] <= ~touch_way[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 4'b0000;
      previous_valid <= 4'b0000;
    end else begin
      write_valid <= decide_new_tag;
      previous_valid <= write_valid;
    end
  end

  // valid sweep after core reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_row <= 5'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 5'd1;
      if (sweep_row == 5'd31) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;
  assign lookup_busy = ring_used != 3'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_sweep <= 1'b1;
      event_lookups <= 3'd0;
    end else begin
      status_sweep <= sweep_active;
      event_lookups <= decide_commit ? 3'($countones(decide_active)) : 3'd0;
    end
  end

endmodule
