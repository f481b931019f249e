module texel_cache #(
  parameter  int PIN_ENTRIES = 48,
  localparam int ID_WIDTH    = $clog2(PIN_ENTRIES)
) (
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [127:0]        req_data,

  output logic                tex_valid,
  input  logic                tex_ready,
  output logic [511:0]        tex_data,
  output logic [63:0]         tex_weight,
  output logic [3:0]          tex_lanes,
  output logic                tex_last,

  output logic                l2_req_valid,
  input  logic                l2_req_ready,
  output logic [28:0]         l2_req_line,
  output logic [ID_WIDTH-1:0] l2_req_id,
  input  logic                l2_fill_valid,
  output logic                l2_fill_ready,
  input  logic [ID_WIDTH-1:0] l2_fill_id,
  input  logic [511:0]        l2_fill_data,

  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,

  input  logic                clk,
  input  logic                reg_clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  // the scan chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]         scan_out
);

  // clocks and resets
  logic                   reg_domain_clk;
  logic                   reg_reset;
  logic                   core_reset_request;
  logic                   port_reset_request;
  logic                   core_reset;
  logic                   core_quiesce;
  logic                   quiesce_held;
  logic                   power_on_reset;

  // walk to lookup
  logic                   walk_valid;
  logic [3:0]             walk_active;
  logic [3:0][28:0]       walk_line;
  logic [3:0][63:0]       walk_record;
  logic                   walk_take;

  // lookup to pin table and queue
  logic                   stage7_valid;
  logic [3:0]             stage7_active;
  logic [3:0][28:0]       stage7_line;
  logic [3:0][3:0]        stage7_row_valid;
  logic [3:0][2:0]        stage7_plru;
  logic                   decide_valid;
  logic [3:0]             decide_active;
  logic [3:0][28:0]       decide_line;
  logic [3:0][63:0]       decide_record;
  logic [3:0][2:0]        decide_uses;
  logic [3:0]             decide_tag_hit;
  logic [3:0][1:0]        decide_hit_way;
  logic                   decide_commit;
  logic                   decide_fail;
  logic [3:0]             decide_new_tag;
  logic [3:0][1:0]        decide_way;
  logic [3:0][1:0]        decide_victim;
  logic [3:0][6:0]        decide_entry;
  logic [3:0]             decide_resident;

  // queue head
  logic                   queue_empty;
  logic                   queue_room;
  logic                   head_valid;
  logic                   head_resident;
  logic [3:0]             head_line_valid;
  logic [3:0][6:0]        head_entry;
  logic [3:0][63:0]       head_record;
  logic [PIN_ENTRIES-1:0] entry_resident;
  logic                   pass_ready;

  // data array to pin table
  logic                   release_valid;
  logic [3:0]             release_line_valid;
  logic [3:0][6:0]        release_entry;
  logic [3:0][2:0]        release_uses;
  logic                   fill_match_valid;
  logic [ID_WIDTH-1:0]    fill_match_id;
  logic                   fill_match_pending;
  logic [8:0]             fill_match_slot;
  logic                   fill_write_valid;
  logic [ID_WIDTH-1:0]    fill_write_id;

  // read pipeline
  logic                   read_valid;
  logic [1023:0]          read_data;
  logic [79:0]            read_select;
  logic [63:0]            read_weight;
  logic [3:0]             read_lanes;
  logic                   read_last;
  logic [15:0]            read_texels;
  logic                   read_end;
  logic                   xbar_stall;
  logic                   select_valid;
  logic [511:0]           select_data;
  logic [63:0]            select_weight;
  logic [3:0]             select_lanes;
  logic                   select_last;

  // status
  logic                   lookup_busy;
  logic                   queue_busy;
  logic                   read_busy;
  logic                   sweep_busy;
  logic                   status_busy;
  logic                   crossbar_busy;
  logic                   output_busy;
  logic                   samples_in_flight;
  logic                   status_sweep;
  logic [6:0]             status_pinned;
  logic [6:0]             status_outstanding;
  logic [6:0]             prefetch_reserve;
  logic                   event_sample;
  logic                   event_stall;
  logic [2:0]             event_lookups;
  logic [2:0]             event_misses;

  // test clock multiplexer
  clock_mux u_clock_mux (
    .functional_clk (reg_clk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .selected_clk   (reg_domain_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset_request)
  );

  reset_sync u_port_reset_core_sync (
    .clk     (clk),
    .reset_n (reg_rst_n),
    .reset   (port_reset_request)
  );

  reset_sync u_reg_reset_sync (
    .clk     (reg_domain_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  // core reset sequence
  // quiesce follows the synchronized request at once, so that the ready flops
  // fall at the edge where core_reset rises, a cycle before the first edge that
  // clears the logic behind them, and it stays high through the tag sweep
  always_ff @(posedge clk) begin
    core_reset   <= core_reset_request;
    quiesce_held <= core_reset_request | core_reset | sweep_busy;
  end

  assign core_quiesce = core_reset_request | quiesce_held;

  // both resets together also clear what a core reset keeps
  always_ff @(posedge clk) begin
    power_on_reset <= core_reset_request & port_reset_request;
  end

  // units
  probe_walk u_probe_walk (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .core_quiesce (core_quiesce),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .walk_valid   (walk_valid),
    .walk_active  (walk_active),
    .walk_line    (walk_line),
    .walk_record  (walk_record),
    .walk_take    (walk_take),
    .lookup_busy  (lookup_busy),
    .queue_busy   (queue_busy),
    .read_busy    (read_busy),
    .status_busy  (status_busy),
    .event_sample (event_sample),
    .event_stall  (event_stall)
  );

  tag_lookup u_tag_lookup (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .walk_valid       (walk_valid),
    .walk_active      (walk_active),
    .walk_line        (walk_line),
    .walk_record      (walk_record),
    .walk_take        (walk_take),
    .queue_room       (queue_room),
    .stage7_valid     (stage7_valid),
    .stage7_active    (stage7_active),
    .stage7_line      (stage7_line),
    .stage7_row_valid (stage7_row_valid),
    .stage7_plru      (stage7_plru),
    .decide_valid     (decide_valid),
    .decide_active    (decide_active),
    .decide_line      (decide_line),
    .decide_record    (decide_record),
    .decide_uses      (decide_uses),
    .decide_tag_hit   (decide_tag_hit),
    .decide_hit_way   (decide_hit_way),
    .decide_commit    (decide_commit),
    .decide_fail      (decide_fail),
    .decide_new_tag   (decide_new_tag),
    .decide_way       (decide_way),
    .decide_victim    (decide_victim),
    .lookup_busy      (lookup_busy),
    .sweep_busy       (sweep_busy),
    .status_sweep     (status_sweep),
    .event_lookups    (event_lookups)
  );

  pin_table #(
    .PIN_ENTRIES (PIN_ENTRIES)
  ) u_pin_table (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .power_on_reset     (power_on_reset),
    .prefetch_reserve   (prefetch_reserve),
    .stage7_valid       (stage7_valid),
    .stage7_active      (stage7_active),
    .stage7_line        (stage7_line),
    .stage7_row_valid   (stage7_row_valid),
    .stage7_plru        (stage7_plru),
    .decide_valid       (decide_valid),
    .decide_active      (decide_active),
    .decide_line        (decide_line),
    .decide_uses        (decide_uses),
    .decide_tag_hit     (decide_tag_hit),
    .decide_hit_way     (decide_hit_way),
    .decide_commit      (decide_commit),
    .decide_fail        (decide_fail),
    .decide_new_tag     (decide_new_tag),
    .decide_way         (decide_way),
    .decide_victim      (decide_victim),
    .decide_entry       (decide_entry),
    .decide_resident    (decide_resident),
    .queue_empty        (queue_empty),
    .head_valid         (head_valid),
    .head_line_valid    (head_line_valid),
    .head_entry         (head_entry),
    .entry_resident     (entry_resident),
    .release_valid      (release_valid),
    .release_line_valid (release_line_valid),
    .release_entry      (release_entry),
    .release_uses       (release_uses),
    .fill_match_valid   (fill_match_valid),
    .fill_match_id      (fill_match_id),
    .fill_match_pending (fill_match_pending),
    .fill_match_slot    (fill_match_slot),
    .fill_write_valid   (fill_write_valid),
    .fill_write_id      (fill_write_id),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_line        (l2_req_line),
    .l2_req_id          (l2_req_id),
    .status_pinned      (status_pinned),
    .status_outstanding (status_outstanding),
    .event_misses       (event_misses)
  );

  probe_queue #(
    .PIN_ENTRIES (PIN_ENTRIES)
  ) u_probe_queue (
    .clk             (clk),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .decide_valid    (decide_valid),
    .decide_commit   (decide_commit),
    .decide_active   (decide_active),
    .decide_line     (decide_line),
    .decide_record   (decide_record),
    .decide_entry    (decide_entry),
    .decide_way      (decide_way),
    .decide_resident (decide_resident),
    .entry_resident  (entry_resident),
    .head_valid      (head_valid),
    .head_resident   (head_resident),
    .head_line_valid (head_line_valid),
    .head_entry      (head_entry),
    .head_record     (head_record),
    .pass_ready      (pass_ready),
    .queue_empty     (queue_empty),
    .queue_room      (queue_room),
    .queue_busy      (queue_busy)
  );

  data_array #(
    .PIN_ENTRIES (PIN_ENTRIES)
  ) u_data_array (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .core_quiesce       (core_quiesce),
    .power_on_reset     (power_on_reset),
    .head_valid         (head_valid),
    .head_resident      (head_resident),
    .head_record        (head_record),
    .pass_ready         (pass_ready),
    .release_valid      (release_valid),
    .release_line_valid (release_line_valid),
    .release_entry      (release_entry),
    .release_uses       (release_uses),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_ready      (l2_fill_ready),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_data       (l2_fill_data),
    .fill_match_valid   (fill_match_valid),
    .fill_match_id      (fill_match_id),
    .fill_match_pending (fill_match_pending),
    .fill_match_slot    (fill_match_slot),
    .fill_write_valid   (fill_write_valid),
    .fill_write_id      (fill_write_id),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_select        (read_select),
    .read_weight        (read_weight),
    .read_lanes         (read_lanes),
    .read_last          (read_last),
    .read_texels        (read_texels),
    .read_end           (read_end),
    .xbar_stall         (xbar_stall),
    .read_busy          (read_busy)
  );

  texel_crossbar u_texel_crossbar (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .xbar_stall    (xbar_stall),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_select   (read_select),
    .read_weight   (read_weight),
    .read_lanes    (read_lanes),
    .read_last     (read_last),
    .read_texels   (read_texels),
    .read_end      (read_end),
    .select_valid  (select_valid),
    .select_data   (select_data),
    .select_weight (select_weight),
    .select_lanes  (select_lanes),
    .select_last   (select_last),
    .crossbar_busy (crossbar_busy)
  );

  texel_output u_texel_output (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .select_valid  (select_valid),
    .select_data   (select_data),
    .select_weight (select_weight),
    .select_lanes  (select_lanes),
    .select_last   (select_last),
    .xbar_stall    (xbar_stall),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .tex_weight    (tex_weight),
    .tex_lanes     (tex_lanes),
    .tex_last      (tex_last),
    .output_busy   (output_busy)
  );

  register_port u_register_port (
    .clk                (clk),
    .core_reset         (core_reset),
    .core_quiesce       (core_quiesce),
    .reg_domain_clk     (reg_domain_clk),
    .reg_reset          (reg_reset),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .prefetch_reserve   (prefetch_reserve),
    .status_pinned      (status_pinned),
    .status_outstanding (status_outstanding),
    .status_sweep       (status_sweep),
    .status_busy        (samples_in_flight),
    .event_sample       (event_sample),
    .event_lookups      (event_lookups),
    .event_misses       (event_misses),
    .event_stall        (event_stall)
  );

  assign samples_in_flight = status_busy | crossbar_busy | output_busy;

  assign scan_out = '0;

endmodule
