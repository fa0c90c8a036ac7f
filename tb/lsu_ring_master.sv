module lsu_ring_master
  import lsu_tb_pkg::*;
#(
  parameter bit [5:0] NODE = 6'd0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        checks_on,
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
  int reset_edges;
  int forwarded_count;
  int bounced_count;
  int lost_count;
  bit loss_allowed;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic bit own_request(bit [47:0] packet);
    return packet[47:46] <= WRITE && packet[45:40] == NODE;
  endfunction

  always @(posedge ring_clk) begin
    bit [47:0] packet;
    ring_cycle++;

    if (ring_rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 3 && checks_on && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      send_queue.delete();
      forwarded.delete();
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end else begin
      reset_edges = 0;

      // packets leaving the node
      if (checks_on && $isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        packet = ring_out_data;

        // packets dropped by a reset pulse that this block did not sample
        if (loss_allowed)
          foreach (forwarded[i])
            if (forwarded[i].packet == packet) begin
              lost_count += i;
              forwarded = forwarded[i:$];
              break;
            end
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
        if (loss_allowed)
          lost_count++;
        else
          fail($sformatf("ring packet %012h was not forwarded within two cycles", forwarded[0].packet));
        void'(forwarded.pop_front());
      end

      // packets entering the node
      if (send_queue.size() > 0) begin
        packet = send_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= packet;
        if (!own_request(packet))
          forwarded.push_back('{packet: packet, sent: ring_cycle});
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
      end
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
