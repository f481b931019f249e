module register_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_quiesce,
  input  logic        reg_domain_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // the byte offset and the write data above CONFIG[6:0] are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  output logic [6:0]  prefetch_reserve,
  input  logic [6:0]  status_pinned,
  input  logic [6:0]  status_outstanding,
  input  logic        status_sweep,
  input  logic        status_busy,
  input  logic        event_sample,
  input  logic [2:0]  event_lookups,
  input  logic [2:0]  event_misses,
  input  logic        event_stall
);

  localparam logic [13:0] WORD_ID      = 14'd0;
  localparam logic [13:0] WORD_CONFIG  = 14'd1;
  localparam logic [13:0] WORD_STATUS  = 14'd2;
  localparam logic [13:0] WORD_SAMPLES = 14'd3;
  localparam logic [13:0] WORD_LOOKUPS = 14'd4;
  localparam logic [13:0] WORD_MISSES  = 14'd5;
  localparam logic [13:0] WORD_STALLS  = 14'd6;

  localparam logic [31:0] BLOCK_ID        = 32'h5458_4301;
  localparam logic [6:0]  RESERVE_DEFAULT = 7'd8;

  logic        request_sample;
  logic        request;
  logic        request_echo;
  logic        acknowledge_synced;
  logic        port_start;
  logic        command_write;
  logic [13:0] command_word;
  logic [6:0]  command_wdata;

  logic        request_synced;
  logic        core_start;
  logic        core_perform;
  logic        command_valid;
  logic        core_ack;
  logic        access_write;
  logic [13:0] access_word;
  logic [6:0]  access_wdata;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic        sample_event;
  logic [2:0]  lookup_event;
  logic [2:0]  miss_event;
  logic        stall_event;
  logic [31:0] status_value;
  logic [31:0] sample_count;
  logic [31:0] lookup_count;
  logic [31:0] miss_count;
  logic [31:0] stall_count;
  logic [3:0]  carry_busy;

  // register-port side
  // a new request waits until the core side has seen the last one fall, so that
  // a late acknowledge of an access abandoned by reg_reset is never taken for
  // the next access
  assign port_start = request_sample & ~reg_ack & ~request & ~acknowledge_synced & ~request_echo;

  always_ff @(posedge reg_domain_clk) begin
    if (reg_reset) begin
      request_sample <= 1'b0;
      request        <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      request_sample <= reg_req;
      if (port_start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
      if (request & acknowledge_synced) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_data;
      end else if (reg_ack & ~request_sample) begin
        reg_ack   <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // the command is held here while the request is high, so the core side can
  // sample it once the request has passed its synchronizer
  always_ff @(posedge reg_domain_clk) begin
    if (port_start) begin
      command_write <= reg_write;
      command_word  <= reg_addr[15:2];
      command_wdata <= reg_wdata[6:0];
    end
  end

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (reg_domain_clk),
    .async_in (core_ack),
    .sync_out (acknowledge_synced)
  );

  sync_2ff u_request_echo_sync (
    .clk      (reg_domain_clk),
    .async_in (request_synced),
    .sync_out (request_echo)
  );

  // core side handshake
  assign core_start   = request_synced & ~core_ack & ~command_valid & ~core_quiesce;
  // an access waits while a counter carry is on its way up, so that a read
  // never sees a count with a byte not yet carried into
  assign core_perform = command_valid & request_synced & ~core_quiesce & ~|carry_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      core_ack      <= 1'b0;
    end else begin
      if (core_start) begin
        command_valid <= 1'b1;
      end else if (core_perform | ~request_synced) begin
        command_valid <= 1'b0;
      end
      if (core_perform) begin
        core_ack <= 1'b1;
      end else if (~request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      access_write <= command_write;
      access_word  <= command_word;
      access_wdata <= command_wdata;
    end
  end

  // register file
  always_comb begin
    case (access_word)
      WORD_ID:      read_value = BLOCK_ID;
      WORD_CONFIG:  read_value = {25'd0, prefetch_reserve};
      WORD_STATUS:  read_value = status_value;
      WORD_SAMPLES: read_value = sample_count;
      WORD_LOOKUPS: read_value = lookup_count;
      WORD_MISSES:  read_value = miss_count;
      WORD_STALLS:  read_value = stall_count;
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_data        <= '0;
      prefetch_reserve <= RESERVE_DEFAULT;
    end else if (core_perform) begin
      read_data <= access_write ? '0 : read_value;
      if (access_write && access_word == WORD_CONFIG) begin
        prefetch_reserve <= access_wdata;
      end
    end
  end

  // status and event counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sample_event <= 1'b0;
      lookup_event <= 3'd0;
      miss_event   <= 3'd0;
      stall_event  <= 1'b0;
      status_value <= '0;
    end else begin
      sample_event <= event_sample;
      lookup_event <= event_lookups;
      miss_event   <= event_misses;
      stall_event  <= event_stall;
      status_value <= {14'd0, status_busy, status_sweep, 1'b0, status_outstanding, 1'b0, status_pinned};
    end
  end

  event_counter u_sample_counter (
    .clk        (clk),
    .core_reset (core_reset),
    .increment  ({2'd0, sample_event}),
    .count      (sample_count),
    .carry_busy (carry_busy[0])
  );

  event_counter u_lookup_counter (
    .clk        (clk),
    .core_reset (core_reset),
    .increment  (lookup_event),
    .count      (lookup_count),
    .carry_busy (carry_busy[1])
  );

  event_counter u_miss_counter (
    .clk        (clk),
    .core_reset (core_reset),
    .increment  (miss_event),
    .count      (miss_count),
    .carry_busy (carry_busy[2])
  );

  event_counter u_stall_counter (
    .clk        (clk),
    .core_reset (core_reset),
    .increment  ({2'd0, stall_event}),
    .count      (stall_count),
    .carry_busy (carry_busy[3])
  );

endmodule
