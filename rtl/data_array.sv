module data_array #(
  parameter int PIN_ENTRIES = 48,
  parameter int ID_WIDTH = $clog2(PIN_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  core_quiesce,
  input  logic                  power_on_reset,

  input  logic                  head_valid,
  input  logic                  head_resident,
  input  logic [3:0][63:0]      head_record,
  output logic                  pass_ready,

  output logic                  release_valid,
  output logic [3:0]            release_line_valid,
  output logic [3:0][6:0]       release_entry,
  output logic [3:0][2:0]       release_uses,

  input  logic                  l2_fill_valid,
  output logic                  l2_fill_ready,
  input  logic [ID_WIDTH-1:0]   l2_fill_id,
  input  logic [511:0]          l2_fill_data,

  output logic                  fill_match_valid,
  output logic [ID_WIDTH-1:0]   fill_match_id,
  input  logic                  fill_match_pending,
  input  logic [8:0]            fill_match_slot,
  output logic                  fill_write_valid,
  output logic [ID_WIDTH-1:0]   fill_write_id,

  output logic                  read_valid,
  output logic [1023:0]         read_data,
  output logic [79:0]           read_select,
  output logic [63:0]           read_weight,
  output logic [3:0]            read_lanes,
  output logic                  read_last,
  output logic [15:0]           read_texels,
  output logic                  read_end,
  input  logic                  xbar_stall,

  output logic                  read_busy
);

  // record fields
  localparam int LINE_VALID = 33;
  localparam int ENTRY_LOW = 34;
  localparam int WORD_LOW = 41;
  localparam int QUAD_LOW = 49;
  localparam int USES_LOW = 53;
  localparam int BEAT_END = 56;
  localparam int SAMPLE_LAST = 57;

  // bank plan of the head record
  logic [7:0]  plan_first;
  logic [7:0]  plan_second;
  logic [7:0]  plan_first_address [8];
  logic [7:0]  plan_second_address [8];
  logic [79:0] plan_select;
  logic [15:0] plan_texels_first;
  logic [15:0] plan_texels_second;
  logic [63:0] plan_weight;
  logic [3:0]  plan_lanes;

  // pass register
  logic        pass_valid;
  logic        pass_second;
  logic [7:0]  pass_banks_first;
  logic [7:0]  pass_banks_second;
  logic [7:0]  pass_address_first [8];
  logic [7:0]  pass_address_second [8];
  logic [79:0] pass_select;
  logic [15:0] pass_texels_first;
  logic [15:0] pass_texels_second;
  logic [63:0] pass_weight;
  logic [3:0]  pass_lanes;
  logic        pass_last;
  logic        pass_end;
  logic [3:0]  pass_line_valid;
  logic [6:0]  pass_entry [4];
  logic [2:0]  pass_uses [4];
  logic        pass_load;
  logic        pass_clk;
  logic [7:0]  part_banks;
  logic [7:0]  part_address [8];
  logic        part_final;

  // read in flight
  logic        flight_valid;
  logic        flight_ready;
  logic [7:0]  flight_banks;
  logic [7:0]  flight_address [8];
  logic [79:0] flight_select;
  logic [15:0] flight_texels;
  logic [63:0] flight_weight;
  logic [3:0]  flight_lanes;
  logic        flight_last;
  logic        flight_end;
  logic        flight_release;
  logic [3:0]  flight_line_valid;
  logic [6:0]  flight_entry [4];
  logic [2:0]  flight_uses [4];
  logic        flight_clk;

  // arbitration
  logic       output_free;
  logic       land;
  logic       flight_free;
  logic       launch;
  logic       reread;
  logic       fill_priority;
  logic       fill_write;
  logic [7:0] fill_banks;
  logic [7:0] read_banks;

  // fill capture and buffer
  logic                capture_valid;
  logic                capture_valid_next;
  logic [ID_WIDTH-1:0] capture_id;
  logic [511:0]        capture_data;
  logic                capture_take;
  logic                capture_clk;
  logic                buffer_valid;
  logic                buffer_free;
  logic [1:0]          buffer_wait;
  logic [7:0]          buffer_word;
  logic                buffer_parity;
  logic [ID_WIDTH-1:0] buffer_id;
  logic [511:0]        buffer_data;
  logic                buffer_clk;

  logic [127:0] bank_rdata [8];
  logic [63:0]  head_lane [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign head_lane[lane] = head_record[lane];
  end

  // bank plan
  // a bank holds one quad of every line in its parity class, so two lines of
  // one class that need the same quad position take a second read
  always_comb begin
    logic [3:0] line_valid;
    logic [7:0] word [4];
    logic [3:0] quads [4];

    for (int b = 0; b < 4; b++) begin
      line_valid[b] = head_lane[b][LINE_VALID];
      word[b] = head_lane[b][WORD_LOW +: 8];
      quads[b] = head_lane[b][QUAD_LOW +: 4];
    end

    for (int k = 0; k < 8; k++) begin
      logic [1:0] first;
      logic [1:0] second;
      logic [1:0] quad;
      logic       need_first;
      logic       need_second;

      first = k[1] ? 2'd1 : 2'd0;
      second = k[1] ? 2'd2 : 2'd3;
      quad = {k[2], k[0]};
      need_first = line_valid[first] & quads[first][quad];
      need_second = line_valid[second] & quads[second][quad];
      plan_first[k] = need_first | need_second;
      plan_first_address[k] = need_first ? word[first] : word[second];
      plan_second[k] = need_first & need_second;
      plan_second_address[k] = word[second];
    end

    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] xa;
      logic [2:0] xb;
      logic [2:0] ya;
      logic [2:0] yb;
      logic [3:0] mask;

      xa = head_lane[lane][19:17];
      xb = head_lane[lane][22:20];
      ya = head_lane[lane][25:23];
      yb = head_lane[lane][28:26];
      mask = head_lane[lane][32:29];
      plan_lanes[lane] = head_lane[lane][0];
      plan_weight[16 * lane +: 16] = head_lane[lane][16:1];

      for (int t = 0; t < 4; t++) begin
        logic [2:0] x;
        logic [2:0] y;
        logic [2:0] bank;
        logic       second_line;
        logic       late;

        x = t[0] ? xb : xa;
        y = t[1] ? yb : ya;
        bank = {y[1], y[2] ^ x[2], x[1]};
        second_line = y[2];
        late = second_line & plan_second[bank];
        plan_select[5 * (4 * lane + t) +: 5] = {bank, y[0], x[0]};
        plan_texels_first[4 * lane + t] = mask[t] & ~late;
        plan_texels_second[4 * lane + t] = mask[t] & late;
      end
    end
  end

  // pass register
  assign part_banks = pass_second ? pass_banks_second : pass_banks_first;
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      part_address[k] = pass_second ? pass_address_second[k] : pass_address_first[k];
    end
  end
  assign part_final = pass_second | ~|pass_banks_second;
  assign pass_ready = ~pass_valid | (launch & part_final);
  assign pass_load = pass_ready & head_valid & head_resident;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_valid <= 1'b0;
      pass_second <= 1'b0;
    end else begin
      if (pass_ready) begin
        pass_valid <= head_valid & head_resident;
        pass_second <= 1'b0;
      end else if (launch) begin
        pass_second <= 1'b1;
      end
    end
  end

  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_load),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_banks_first <= plan_first;
    pass_banks_second <= plan_second;
    for (int k = 0; k < 8; k++) begin
      pass_address_first[k] <= plan_first_address[k];
      pass_address_second[k] <= plan_second_address[k];
    end
    pass_select <= plan_select;
    pass_texels_first <= plan_texels_first;
    pass_texels_second <= plan_texels_second;
    pass_weight <= plan_weight;
    pass_lanes <= plan_lanes;
    pass_last <= head_lane[0][SAMPLE_LAST];
    pass_end <= head_lane[0][BEAT_END];
    for (int b = 0; b < 4; b++) begin
      pass_line_valid[b] <= head_lane[b][LINE_VALID];
      pass_entry[b] <= head_lane[b][ENTRY_LOW +: 7];
      pass_uses[b] <= head_lane[b][USES_LOW +: 3];
    end
  end

  // launch and land
  // a read whose data cannot land is read again, because the macro output is
  // only valid in the cycle after a read
  assign output_free = ~read_valid | ~xbar_stall;
  assign land = flight_valid & flight_ready & output_free;
  assign flight_free = ~flight_valid | land;
  assign fill_banks = buffer_parity ? 8'b1100_1100 : 8'b0011_0011;
  assign fill_priority = buffer_valid & (buffer_wait == 2'd2);
  assign reread = flight_valid & ~land & ~(fill_priority & |(flight_banks & fill_banks));
  assign launch = pass_valid & flight_free & output_free & ~(fill_priority & |(part_banks & fill_banks));
  assign read_banks = (reread ? flight_banks : 8'd0) | (launch ? part_banks : 8'd0);
  assign fill_write = buffer_valid & ~|(read_banks & fill_banks);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight_valid <= 1'b0;
      flight_ready <= 1'b0;
    end else begin
      if (flight_free) begin
        flight_valid <= launch;
        flight_ready <= launch;
      end else begin
        flight_ready <= reread;
      end
    end
  end

  clock_gate u_flight_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_banks <= part_banks;
    for (int k = 0; k < 8; k++) begin
      flight_address[k] <= part_address[k];
    end
    flight_select <= pass_select;
    flight_texels <= pass_second ? pass_texels_second : pass_texels_first;
    flight_weight <= pass_weight;
    flight_lanes <= pass_lanes;
    flight_last <= pass_last & part_final;
    flight_end <= pass_end & part_final;
    flight_release <= part_final;
    flight_line_valid <= pass_line_valid;
    for (int b = 0; b < 4; b++) begin
      flight_entry[b] <= pass_entry[b];
      flight_uses[b] <= pass_uses[b];
    end
  end

  // data macros
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wdata;
    logic         data_clk;
    logic [127:0] data_stored;

    always_comb begin
      ram_wdata = buffer_data[128 * (2 * (bank / 4) + bank % 2) +: 128];
      if (fill_write & fill_banks[bank]) begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = buffer_word;
      end else if (reread & flight_banks[bank]) begin
        ram_ce = 1'b1;
        ram_we = 1'b0;
        ram_addr = flight_address[bank];
      end else begin
        ram_ce = launch & part_banks[bank];
        ram_we = 1'b0;
        ram_addr = part_address[bank];
      end
    end

    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (bank_rdata[bank])
    );

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (land & flight_banks[bank]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_stored <= bank_rdata[bank];
    end

    assign read_data[128 * bank +: 128] = data_stored;
  end

  // side band to the crossbar
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (land) begin
        read_valid <= 1'b1;
      end else if (~xbar_stall) begin
        read_valid <= 1'b0;
      end
      release_valid <= land & flight_release;
    end
  end

  logic sideband_clk;

  clock_gate u_sideband_gate (
    .clk       (clk),
    .enable    (land),
    .scan_en   (scan_en),
    .gated_clk (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    read_select <= flight_select;
    read_texels <= flight_texels;
    read_weight <= flight_weight;
    read_lanes <= flight_lanes;
    read_last <= flight_last;
    read_end <= flight_end;
    release_line_valid <= flight_line_valid;
    for (int b = 0; b < 4; b++) begin
      release_entry[b] <= flight_entry[b];
      release_uses[b] <= flight_uses[b];
    end
  end

  // fill capture, kept through a core reset until it has cleared its
  // outstanding bit
  assign buffer_free = ~buffer_valid | fill_write;
  assign capture_take = capture_valid & (buffer_free | ~fill_match_pending);
  assign capture_valid_next = (capture_valid & ~capture_take) | (l2_fill_valid & l2_fill_ready);
  assign fill_match_valid = capture_take;
  assign fill_match_id = capture_id;

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      capture_valid <= 1'b0;
      l2_fill_ready <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      l2_fill_ready <= ~core_quiesce & ~capture_valid_next;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (l2_fill_valid & l2_fill_ready),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_id <= l2_fill_id;
    capture_data <= l2_fill_data;
  end

  // fill buffer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_valid <= 1'b0;
      buffer_wait <= 2'd0;
    end else begin
      if (buffer_free) begin
        buffer_valid <= capture_take & fill_match_pending;
        buffer_wait <= 2'd0;
      end else begin
        buffer_wait <= buffer_wait + 2'd1;
      end
    end
  end

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (capture_take & buffer_free),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_word <= {fill_match_slot[8:4], fill_match_slot[3], fill_match_slot[1:0]};
    buffer_parity <= fill_match_slot[3] ^ fill_match_slot[2];
    buffer_id <= capture_id;
    buffer_data <= capture_data;
  end

  assign fill_write_valid = fill_write;
  assign fill_write_id = buffer_id;

  assign read_busy = pass_valid | flight_valid | read_valid;

endmodule
