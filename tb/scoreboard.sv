module scoreboard
  import texel_tb_pkg::*;
(
  input  logic clk,
  input  logic armed,
  input  logic rst_n,
  input  logic req_valid,
  input  logic req_ready,
  input  logic [127:0] req_data,
  input  logic tex_valid,
  input  logic tex_ready,
  input  logic [511:0] tex_data,
  input  logic [63:0] tex_weight,
  input  logic [3:0] tex_lanes,
  input  logic tex_last,
  input  int measure_first,
  input  int measure_last,
  output int samples_accepted,
  output int samples_dropped,
  output int beats_pending,
  output int beats_checked,
  output longint last_transfer_cycle,
  output longint measure_texels,
  output longint measure_start_cycle,
  output longint measure_end_cycle
);

  beat_t expected[$];
  int expected_sample[$];
  int expected_beat_number[$];
  longint cycle;
  int reset_edges;

  initial begin
    samples_accepted = 0;
    samples_dropped = 0;
    beats_pending = 0;
    beats_checked = 0;
    last_transfer_cycle = 0;
    measure_texels = 0;
    measure_start_cycle = -1;
    measure_end_cycle = -1;
    cycle = 0;
    reset_edges = 0;
  end

  function automatic string lane_difference(beat_t want, beat_t got);
    for (int lane = 0; lane < 4; lane++) begin
      for (int texel = 0; texel < 4; texel++)
        if (want.data[128*lane+32*texel +: 32] !== got.data[128*lane+32*texel +: 32])
          return $sformatf("lane %0d texel %0d: expected %h, got %h", lane, texel,
                           want.data[128*lane+32*texel +: 32], got.data[128*lane+32*texel +: 32]);
      if (want.weight[16*lane +: 16] !== got.weight[16*lane +: 16])
        return $sformatf("lane %0d weights: expected %h, got %h", lane, want.weight[16*lane +: 16],
                         got.weight[16*lane +: 16]);
    end
    return $sformatf("lanes %b last %b, expected lanes %b last %b", got.lanes, got.last, want.lanes,
                     want.last);
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (armed) begin
      reset_edges = rst_n ? 0 : reset_edges + 1;

      // beat against the oldest expected one
      if (tex_valid && tex_ready) begin
        beat_t got;
        got = {tex_data, tex_weight, tex_lanes, tex_last};
        last_transfer_cycle = cycle;
        if (expected.size() == 0) begin
          fail("texel beat with no sample waiting for it");
        end else begin
          beat_t want;
          int sample;
          int beat_number;
          want = expected.pop_front();
          sample = expected_sample.pop_front();
          beat_number = expected_beat_number.pop_front();
          if (got !== want)
            fail($sformatf("sample %0d beat %0d: %s", sample, beat_number, lane_difference(want, got)));
          beats_checked++;
          if (sample == measure_first && beat_number == 0) begin
            measure_start_cycle = cycle;
            measure_texels = 0;
          end
          if (sample >= measure_first && sample <= measure_last) begin
            measure_end_cycle = cycle;
            measure_texels += 4 * $countones(got.lanes);
          end
        end
      end

      // beats of an accepted sample
      if (req_valid && req_ready) begin
        last_transfer_cycle = cycle;
        for (int beat_number = 0; beat_number < beat_count(req_data); beat_number++) begin
          expected.push_back(expected_beat(req_data, beat_number));
          expected_sample.push_back(samples_accepted);
          expected_beat_number.push_back(beat_number);
        end
        samples_accepted++;
      end

      // a core reset drops every sample accepted before it
      if (reset_edges == 4) begin
        foreach (expected_sample[index])
          if (index == 0 || expected_sample[index] != expected_sample[index - 1])
            samples_dropped++;
        expected.delete();
        expected_sample.delete();
        expected_beat_number.delete();
      end
      beats_pending = expected.size();
    end
  end

endmodule
