module probe_queue #(
  parameter int PIN_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   core_reset,

  input  logic                   decide_valid,
  input  logic                   decide_commit,
  input  logic [3:0]             decide_active,
  input  logic [3:0][28:0]       decide_line,
  input  logic [3:0][63:0]       decide_record,
  input  logic [3:0][6:0]        decide_entry,
  input  logic [3:0][1:0]        decide_way,
  input  logic [3:0]             decide_resident,

  input  logic [PIN_ENTRIES-1:0] entry_resident,

  output logic                   head_valid,
  output logic                   head_resident,
  output logic [3:0]             head_line_valid,
  output logic [3:0][6:0]        head_entry,
  output logic [3:0][63:0]       head_record,
  input  logic                   pass_ready,

  output logic                   queue_empty,
  output logic                   queue_room,
  output logic                   queue_busy
);

  // record fields
  localparam int LINE_VALID = 33;
  localparam int ENTRY_LOW = 34;
  localparam int WORD_LOW = 41;
  localparam int INDEX_WIDTH = $clog2(PIN_ENTRIES) - 2;

  logic [255:0] commit_record;
  logic         head_move;
  logic         head_free;
  logic         bypass;
  logic         head_load;
  logic [255:0] head_next;
  logic         head_resident_next;

  logic         write_valid;
  logic [255:0] write_record;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [6:0]   read_row;
  logic         stored_empty;
  logic [7:0]   stored_used;

  logic         data_valid;
  logic [6:0]   data_row;
  logic [255:0] data_record;
  logic         read_enable;
  logic [6:0]   read_address;
  logic         read_next;

  function automatic logic records_resident(input logic [255:0] record, input logic [PIN_ENTRIES-1:0] resident);
    logic [127:0] padded;
    padded = 128'(resident);
    records_resident = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (record[64 * lane + LINE_VALID] & ~padded[record[64 * lane + ENTRY_LOW +: 7]]) begin
        records_resident = 1'b0;
      end
    end
  endfunction

  // record of a committed pass
  for (genvar lane = 0; lane < 4; lane++) begin : g_commit
    logic [12:1] line;
    logic [7:0]  word;

    assign line = decide_line[lane][12:1];
    assign word = {line[6:4] ^ line[9:7] ^ line[12:10], line[3:2], line[1], decide_way[lane]};
    assign commit_record[64 * lane +: 64] = {decide_record[lane][63:WORD_LOW + 8], word, decide_entry[lane], decide_record[lane][ENTRY_LOW - 1:0]};
  end

  // head register
  assign head_move = head_valid & head_resident & pass_ready;
  assign head_free = ~head_valid | head_move;
  assign stored_empty = write_pointer == read_pointer;
  assign bypass = head_free & ~data_valid & ~write_valid & stored_empty;
  assign head_load = head_free & (data_valid | (bypass & decide_valid));
  assign head_next = data_valid ? data_record : commit_record;

  always_comb begin
    if (head_free & data_valid) begin
      head_resident_next = records_resident(data_record, entry_resident);
    end else if (head_free) begin
      head_resident_next = &(decide_resident | ~decide_active);
    end else begin
      head_resident_next = records_resident(256'(head_record), entry_resident);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      head_resident <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= data_valid | (bypass & decide_commit);
      end
      head_resident <= head_resident_next;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= head_next;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign head_line_valid[lane] = head_record[lane][LINE_VALID];
    assign head_entry[lane] = head_record[lane][ENTRY_LOW +: 7];
  end

  // write register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_commit & ~bypass;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (decide_valid & ~bypass),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // the lane number, the lane 0 valid bit and the zero bits are driven into
  // the macros as constants, and the pass flags are stored once
  logic [3:0][47:0]            write_fields;
  logic [3:0][INDEX_WIDTH-1:0] write_index;
  logic [3:1]                  write_lane_valid;
  logic [1:0]                  write_flags;

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      write_fields[lane] <= {commit_record[64 * lane + WORD_LOW +: 15], commit_record[64 * lane + 1 +: 33]};
      write_index[lane] <= commit_record[64 * lane + ENTRY_LOW + 2 +: INDEX_WIDTH];
    end
    for (int lane = 1; lane < 4; lane++) begin
      write_lane_valid[lane] <= commit_record[64 * lane];
    end
    write_flags <= commit_record[56 +: 2];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_write
    logic       lane_valid;
    logic [6:0] entry;

    if (lane == 0) begin : g_first
      assign lane_valid = 1'b1;
    end else begin : g_other
      assign lane_valid = write_lane_valid[lane];
    end

    assign entry = 7'({write_index[lane], 2'(lane)});
    assign write_record[64 * lane +: 64] = {6'd0, write_flags, write_fields[lane][47:33], entry, write_fields[lane][32:0], lane_valid};
  end

  // queue read: a row that could not move into the head is read again, because
  // the macro output is not held
  assign read_next = ~stored_empty & (~data_valid | head_free);
  assign read_row = read_pointer[6:0];
  assign read_enable = (data_valid & ~head_free) | read_next;
  assign read_address = (data_valid & ~head_free) ? data_row : read_row;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      data_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_next) begin
        read_pointer <= read_pointer + 8'd1;
      end
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_row <= read_address;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    regfile_128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (data_record[64 * lane +: 64]),
      .write_enable  (write_valid),
      .write_address (write_pointer[6:0]),
      .write_data    (write_record[64 * lane +: 64])
    );
  end

  // room for the passes still in the lookup pipeline
  assign queue_empty = ~head_valid & ~data_valid & ~write_valid & stored_empty;
  assign queue_busy = ~queue_empty;

  // stored_used follows write_pointer - read_pointer, kept as its own count so
  // that the room is compared on a register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stored_used <= 8'd0;
      queue_room <= 1'b0;
    end else begin
      stored_used <= stored_used + 8'(write_valid) - 8'(read_next);
      queue_room <= stored_used < 8'd120;
    end
  end

endmodule
