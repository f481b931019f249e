module l2_model
  import texel_tb_pkg::*;
(
  input  logic clk,
  input  logic armed,
  input  int ready_percent,
  input  int latency_min,
  input  int latency_max,
  input  int fill_percent,
  input  logic hold_fills,
  input  logic stream_fills,
  input  logic l2_req_valid,
  output logic l2_req_ready,
  input  logic [28:0] l2_req_line,
  input  logic [ID_WIDTH-1:0] l2_req_id,
  output logic l2_fill_valid,
  input  logic l2_fill_ready,
  output logic [ID_WIDTH-1:0] l2_fill_id,
  output logic [511:0] l2_fill_data,
  output int outstanding,
  output int requests_taken,
  output int fills_accepted,
  output int most_outstanding
);

  bit pending[PIN_ENTRIES];
  logic [28:0] pending_line[PIN_ENTRIES];
  longint due_cycle[PIN_ENTRIES];
  longint cycle;
  int fills_presented;

  // lines answered before any other, in this order, and lines held back until released
  logic [28:0] first_lines[$];
  bit withheld[logic [28:0]];

  initial begin
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
    outstanding = 0;
    requests_taken = 0;
    fills_accepted = 0;
    most_outstanding = 0;
    cycle = 0;
    fills_presented = 0;
    for (int id = 0; id < PIN_ENTRIES; id++) begin
      pending[id] = 1'b0;
      pending_line[id] = '0;
      due_cycle[id] = 0;
    end
  end

  // transfers at the edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (armed && l2_req_valid && l2_req_ready) begin
      if (pending[l2_req_id])
        fail($sformatf("l2 id %0d sent again while its request for line %h is outstanding",
                       l2_req_id, pending_line[l2_req_id]));
      pending[l2_req_id] = 1'b1;
      pending_line[l2_req_id] = l2_req_line;
      due_cycle[l2_req_id] = cycle + longint'($urandom_range(latency_max, latency_min));
      requests_taken++;
      outstanding++;
      if (outstanding > most_outstanding)
        most_outstanding = outstanding;
    end
    if (armed && l2_fill_valid && l2_fill_ready) begin
      if (first_lines.size() != 0 && pending_line[l2_fill_id] == first_lines[0])
        void'(first_lines.pop_front());
      pending[l2_fill_id] = 1'b0;
      fills_accepted++;
      outstanding--;
    end
  end

  // port drive, away from the sampling edge
  always @(negedge clk) begin
    l2_req_ready = armed && $urandom_range(99) < ready_percent;
    if (fills_presented != fills_accepted)
      l2_fill_valid = 1'b0;
    fills_presented = fills_accepted;
    if (armed && !l2_fill_valid && !hold_fills && $urandom_range(99) < fill_percent) begin
      automatic int candidates[$];
      for (int id = 0; id < PIN_ENTRIES; id++)
        if (pending[id] && (stream_fills || due_cycle[id] <= cycle) && !withheld.exists(pending_line[id]) &&
            (first_lines.size() == 0 || pending_line[id] == first_lines[0]))
          candidates.push_back(id);
      if (candidates.size() > 0) begin
        automatic int id;
        id = candidates[$urandom_range(candidates.size() - 1)];
        l2_fill_valid = 1'b1;
        l2_fill_id = ID_WIDTH'(id);
        l2_fill_data = line_data(pending_line[id]);
      end
    end
  end

endmodule
