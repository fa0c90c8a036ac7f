module lsu_ring_master
  import lsu_tb_pkg::*;
#(
  parameter bit [5:0] NODE = 6'd0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        checks_on,
  input  logic        shifting,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  localparam bit [1:0] READ = 2'd0;
  localparam bit [1:0] WRITE = 2'd1;
  localparam bit [1:0] READ_RESPONSE = 2'd2;
  localparam bit [1:0] WRITE_ACK = 2'd3;

  typedef struct {
    bit [47:0] packet;
    longint    sent;
  } forwarded_t;

  bit [47:0] send_queue [$];
  forwarded_t forwarded [$];
  bit [47:0] responses [$];
  bit [47:0] bounced [$];
  longint ring_cycle;
  int forwarded_count;
  int bounced_count;
  int dropped_count;

  // Edge counts start at 0 at the first ring_clk edge after a change of ring_rst_n, so that they
  // name the edge that set the outputs read here. ring_rst_n is low from the start.
  int falls;
  int releases;
  int falls_seen;
  int releases_seen;
  int fall_edges;
  int release_edges;
  bit released;
  int edges_in_reset = 0;
  int edges_after_shift = 3;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic bit own_request(bit [47:0] packet);
    return packet[47:46] <= WRITE && packet[45:40] == NODE;
  endfunction

  always @(negedge ring_rst_n)
    falls++;

  always @(posedge ring_rst_n)
    releases++;

  // The node is in reset from the third edge after the fall to the fourth after the release, so a
  // packet sent now, which arrives at the next edge, is dropped when that edge lies in between.
  function automatic bit dropped_at_next_edge();
    return fall_edges + 2 >= 3 && !(released && release_edges + 2 >= 5);
  endfunction

  always @(posedge ring_clk) begin
    bit [47:0] packet;
    ring_cycle++;

    if (falls != falls_seen) begin
      falls_seen = falls;
      fall_edges = 0;
      released = 1'b0;
    end else begin
      fall_edges++;
    end
    if (releases != releases_seen) begin
      releases_seen = releases;
      release_edges = 0;
      released = 1'b1;
    end else begin
      release_edges++;
    end

    // quiet from the third edge after the fall until the node has taken a packet again
    if (checks_on && fall_edges >= 3 && !(released && release_edges >= 5) && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid high after edge %0d from the ring reset assertion", fall_edges));

    // A gate-level run starts from any state, so packets are judged only once the first ring reset
    // has reached the node's outputs.
    if (ring_rst_n === 1'b0 && edges_in_reset < 3)
      edges_in_reset++;

    // In a netlist with its chains stitched, a scan shift moves the chains' bits through the node's
    // output registers, so no packet is judged during a shift and at the two edges after it.
    if (shifting !== 1'b0)
      edges_after_shift = 0;
    else if (edges_after_shift < 3)
      edges_after_shift++;

    // packets leaving the node
    if (checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_out_valid === 1'b1 && edges_in_reset >= 3 && edges_after_shift >= 3) begin
      packet = ring_out_data;
      if (forwarded.size() > 0 && forwarded[0].packet == packet) begin
        void'(forwarded.pop_front());
        forwarded_count++;
      end else if (packet[47:46] >= READ_RESPONSE) begin
        responses.push_back(packet);
      end else if (own_request(packet)) begin
        bounced.push_back(packet);
        bounced_count++;
      end else begin
        fail($sformatf("ring packet %012h left the node unexpectedly", packet));
      end
    end
    if (forwarded.size() > 0 && ring_cycle - forwarded[0].sent > 3) begin
      fail($sformatf("ring packet %012h was not forwarded within two cycles", forwarded[0].packet));
      void'(forwarded.pop_front());
    end

    // packets entering the node
    if (send_queue.size() > 0) begin
      packet = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= packet;
      if (dropped_at_next_edge())
        dropped_count++;
      else if (!own_request(packet))
        forwarded.push_back('{packet: packet, sent: ring_cycle});
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom, $urandom};
    end
  end

  // packet passing through
  task automatic send_foreign(bit [47:0] packet);
    send_queue.push_back(packet);
  endtask

  // register access, resent when bounced
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] result, output bit ok, input int timeout = 300);
    bit [47:0] request;
    longint start;
    bit found;
    request = {(write ? WRITE : READ), NODE, address, data};
    send_queue.push_back(request);
    start = ring_cycle;
    ok = 1'b0;
    result = '0;
    while (!ok && ring_cycle - start < timeout) begin
      @(posedge ring_clk);
      #0;
      foreach (bounced[i])
        if (bounced[i] == request) begin
          bounced.delete(i);
          send_queue.push_back(request);
          break;
        end
      foreach (responses[i]) begin
        found = responses[i][39:32] == address &&
                (write ? (responses[i][47:46] == WRITE_ACK && responses[i][31:0] == data)
                       : responses[i][47:46] == READ_RESPONSE);
        if (found) begin
          result = responses[i][31:0];
          responses.delete(i);
          ok = 1'b1;
          break;
        end
      end
    end
  endtask

  task automatic write(bit [7:0] address, bit [31:0] data);
    bit [31:0] result;
    bit ok;
    access(1'b1, address, data, result, ok);
    if (!ok)
      fail($sformatf("ring write of %08h to register %02h got no acknowledge", data, address));
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    bit ok;
    access(1'b0, address, 32'd0, data, ok);
    if (!ok)
      fail($sformatf("ring read of register %02h got no response", address));
  endtask

  task automatic expect_read(bit [7:0] address, bit [31:0] want, bit [31:0] care = '1);
    bit [31:0] data;
    read(address, data);
    if ((data & care) != (want & care))
      fail($sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, data, want, care));
  endtask

endmodule
