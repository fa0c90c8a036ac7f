module lsu_req_driver
  import lsu_model_pkg::*;
  import lsu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,
  output logic          req_valid,
  input  logic          req_ready,
  output logic [47:0]   req_base,
  output logic [1023:0] req_offset,
  output logic [31:0]   req_mask,
  output logic [7:0]    req_tag
);

  int gap;
  bit presenting;
  int falls;
  int falls_seen;
  int fall_edges = 3;

  initial begin
    req_valid = 1'b0;
    req_base = '0;
    req_offset = '0;
    req_mask = '0;
    req_tag = '0;
  end

  always @(negedge rst_n)
    falls++;

  always @(posedge clk) begin
    beat_t beats [$];
    bit first;

    if (falls != falls_seen) begin
      falls_seen = falls;
      fall_edges = 0;
    end else begin
      fall_edges++;
    end

    // A load taken while rst_n is low, or up to the third edge after it fell, is dropped with the
    // loads in the unit, so it is expected to return nothing.
    if (presenting && req_valid === 1'b1 && req_ready === 1'b1 && (rst_n !== 1'b1 || fall_edges <= 2)) begin
      void'(request_queue.pop_front());
      loads_dropped++;
      presenting = 1'b0;
    end

    // acceptance outside reset
    if (presenting && req_valid === 1'b1 && req_ready === 1'b1) begin
      load_t load;
      load = request_queue.pop_front();
      beats.delete();
      load_model::predict(memory, load.base, load.offset, load.mask, load.tag, beats);
      first = 1'b1;
      foreach (beats[i]) begin
        expected.push_back('{beat: beats[i], load: loads_accepted, first: first});
        first = 1'b0;
      end
      accept_cycle[loads_accepted] = cycle;
      loads_accepted++;
      last_progress_cycle = cycle;
      presenting = 1'b0;
      gap = (request_gap_max > 0) ? $urandom_range(request_gap_max) : 0;
    end

    // next load
    if (!presenting && gap > 0)
      gap--;
    if (!presenting && gap == 0 && request_queue.size() > 0)
      presenting = 1'b1;
    if (presenting) begin
      req_valid <= 1'b1;
      req_base <= request_queue[0].base;
      req_offset <= request_queue[0].offset;
      req_mask <= request_queue[0].mask;
      req_tag <= request_queue[0].tag;
    end else begin
      req_valid <= 1'b0;
      req_base <= $urandom;
      req_mask <= $urandom;
    end
  end

endmodule
