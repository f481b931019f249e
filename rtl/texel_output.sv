module texel_output (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         select_valid,
  input  logic [511:0] select_data,
  input  logic [63:0]  select_weight,
  input  logic [3:0]   select_lanes,
  input  logic         select_last,
  output logic         xbar_stall,
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [511:0] tex_data,
  output logic [63:0]  tex_weight,
  output logic [3:0]   tex_lanes,
  output logic         tex_last,
  output logic         output_busy
);

  logic       arrival;
  logic       output_open;
  logic       queue_empty;
  logic       queue_pop;
  logic       queue_push;
  logic       bypass;
  logic       output_load;
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic [3:0] queue_lanes [2];
  logic       queue_last [2];
  logic [2:0] occupancy;

  // beat movement
  assign arrival     = select_valid & ~xbar_stall;
  assign output_open = tex_ready | ~tex_valid;
  assign queue_empty = (queue_count == 2'd0);
  assign queue_pop   = output_open & ~queue_empty;
  assign bypass      = output_open & queue_empty & arrival;
  assign queue_push  = arrival & ~bypass;
  assign output_load = queue_pop | bypass;
  assign output_busy = tex_valid | ~queue_empty;

  // queue pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
    end
  end

  // stall to the read pipeline
  // the stall is decided a cycle ahead from the beats held here and this
  // cycle's arrival, as if tex_ready stayed low, so that the output register and
  // the two queue entries always have a place for the next arrival. Leaving
  // tex_ready out keeps the port input on load enables only.
  assign occupancy = {2'b0, tex_valid} + {1'b0, queue_count} + {2'b0, arrival};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      xbar_stall <= 1'b0;
    end else begin
      xbar_stall <= (occupancy >= 3'd3);
    end
  end

  // output valid and side band
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tex_valid <= 1'b0;
      tex_lanes <= 4'd0;
      tex_last  <= 1'b0;
    end else begin
      if (output_open) begin
        tex_valid <= ~queue_empty | arrival;
      end
      if (output_load) begin
        tex_lanes <= queue_empty ? select_lanes : queue_lanes[queue_head];
        tex_last  <= queue_empty ? select_last : queue_last[queue_head];
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (queue_push && queue_tail == entry[0]) begin
        queue_lanes[entry] <= select_lanes;
        queue_last[entry]  <= select_last;
      end
    end
  end

  // data and weights, one clock gate per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         output_clk;
    logic [127:0] output_data;
    logic [15:0]  output_weight;
    logic [127:0] entry_data [2];
    logic [15:0]  entry_weight [2];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] stored_data;
      logic [15:0]  stored_weight;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (queue_push && queue_tail == entry[0]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data   <= select_data[128*lane +: 128];
        stored_weight <= select_weight[16*lane +: 16];
      end

      assign entry_data[entry]   = stored_data;
      assign entry_weight[entry] = stored_weight;
    end

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (output_load),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (queue_empty) begin
        output_data   <= select_data[128*lane +: 128];
        output_weight <= select_weight[16*lane +: 16];
      end else begin
        output_data   <= entry_data[queue_head];
        output_weight <= entry_weight[queue_head];
      end
    end

    assign tex_data[128*lane +: 128] = output_data;
    assign tex_weight[16*lane +: 16] = output_weight;
  end

endmodule
