module lsu_ret_monitor
  import lsu_model_pkg::*;
  import lsu_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input longint       cycle,
  input logic         checks_on,
  input logic         ret_valid,
  input logic [7:0]   ret_tag,
  input logic         ret_half,
  input logic [511:0] ret_data,
  input logic [15:0]  ret_mask,
  input logic [15:0]  ret_nonres,
  input logic         ret_last
);

  // edges from the last fall of rst_n, 0 at the first edge after it, as in the port checks
  int falls;
  int falls_seen;
  int fall_edges;
  int accepted_at_reset;

  // first differing field
  function automatic string difference(beat_t seen, beat_t want);
    if (seen.tag != want.tag)
      return $sformatf("tag %02h, expected %02h", seen.tag, want.tag);
    if (seen.half != want.half)
      return $sformatf("half %0d, expected %0d", seen.half, want.half);
    if (seen.mask != want.mask)
      return $sformatf("mask %04h, expected %04h", seen.mask, want.mask);
    if (seen.last != want.last)
      return $sformatf("last %0d, expected %0d", seen.last, want.last);
    for (int j = 0; j < 16; j++) begin
      if (seen.data[32*j +: 32] != want.data[32*j +: 32])
        return $sformatf("lane %0d data %08h, expected %08h", 16 * want.half + j,
                         seen.data[32*j +: 32], want.data[32*j +: 32]);
      if (seen.nonres[j] != want.nonres[j])
        return $sformatf("lane %0d status %0d, expected %0d", 16 * want.half + j,
                         seen.nonres[j], want.nonres[j]);
    end
    return "";
  endfunction

  always @(negedge rst_n)
    falls++;

  always @(posedge clk) begin
    beat_t seen;
    expected_t want;
    string text;

    // Beats set up to the third edge after the fall leave whole and still match. From that edge
    // the loads in the unit are dropped, and no beat leaves until a load is accepted again.
    if (falls != falls_seen) begin
      falls_seen = falls;
      fall_edges = 0;
      accepted_at_reset = loads_accepted;
    end else begin
      fall_edges++;
    end
    if (fall_edges == 3) begin
      expected.delete();
      beats_since_reset = 0;
    end
    if (fall_edges >= 3 && loads_accepted == accepted_at_reset && checks_on && ret_valid !== 1'b0)
      fail($sformatf("ret_valid high after edge %0d from a core reset with no load accepted since", fall_edges));

    if (checks_on && $isunknown({ret_valid, ret_tag, ret_half, ret_data, ret_mask, ret_nonres, ret_last}))
      fail("ret_* unknown");

    if (checks_on && ret_valid === 1'b1) begin
      seen = '{tag: ret_tag, half: ret_half, data: ret_data, mask: ret_mask,
               nonres: ret_nonres, last: ret_last};
      beats_seen++;
      beats_since_reset++;
      last_progress_cycle = cycle;
      if (expected.size() == 0) begin
        fail($sformatf("beat with no load outstanding: %s", beat_text(seen)));
      end else begin
        want = expected.pop_front();
        text = difference(seen, want.beat);
        if (text != "")
          fail($sformatf("load %0d beat: %s (seen %s, expected %s)", want.load, text,
                         beat_text(seen), beat_text(want.beat)));
        if (want.first)
          first_beat_latency[want.load] = cycle - 1 - accept_cycle[want.load];
        if (want.beat.last)
          loads_done++;
      end
    end
  end

endmodule
