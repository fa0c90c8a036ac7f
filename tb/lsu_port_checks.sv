module lsu_port_checks
  import lsu_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input longint       cycle,
  input logic         checks_on,
  input logic         req_ready,
  input logic         ret_valid,
  input logic [7:0]   ret_tag,
  input logic         ret_half,
  input logic [511:0] ret_data,
  input logic [15:0]  ret_mask,
  input logic [15:0]  ret_nonres,
  input logic         ret_last,
  input logic         l1_req_valid,
  input logic [42:0]  l1_req_addr,
  input logic [10:0]  l1_req_id
);

  // Edge counts start at 0 at the first clk edge after a change of rst_n, so that they name the
  // edge that set the outputs read here. rst_n is low from the start.
  int falls;
  int releases;
  int falls_seen;
  int releases_seen;
  int fall_edges;
  int release_edges;
  bit resetting = 1'b1;
  bit released;
  bit rise_pending;
  bit no_load_since_reset;
  int accepted_at_reset;
  longint ready_delay;

  // quiet return port
  property quiet_return;
    @(posedge clk) disable iff (!checks_on)
      !ret_valid |-> (ret_tag == '0 && !ret_half && ret_data == '0 && ret_mask == '0 &&
                      ret_nonres == '0 && !ret_last);
  endproperty
  assert_quiet_return: assert property (quiet_return)
    else fail("ret_* not zero while ret_valid is low");

  // status only on active lanes
  property status_in_mask;
    @(posedge clk) disable iff (!checks_on)
      ret_valid |-> (ret_nonres & ~ret_mask) == '0;
  endproperty
  assert_status_in_mask: assert property (status_in_mask)
    else fail("status bit set on an inactive lane");

  // known l1 request fields
  property known_request;
    @(posedge clk) disable iff (!checks_on)
      l1_req_valid |-> !$isunknown({l1_req_addr, l1_req_id});
  endproperty
  assert_known_request: assert property (known_request)
    else fail("l1 request with unknown address or id");

  // core reset
  always @(negedge rst_n)
    falls++;

  always @(posedge rst_n)
    releases++;

  always @(posedge clk) begin
    if (falls != falls_seen) begin
      falls_seen = falls;
      fall_edges = 0;
      resetting = 1'b1;
      released = 1'b0;
      no_load_since_reset = 1'b1;
      accepted_at_reset = loads_accepted;
    end else begin
      fall_edges++;
    end
    if (releases != releases_seen) begin
      releases_seen = releases;
      release_edges = 0;
      released = 1'b1;
      rise_pending = 1'b1;
    end else begin
      release_edges++;
    end
    if (rise_pending && fall_edges >= 3 && req_ready === 1'b1) begin
      ready_delay = release_edges;
      rise_pending = 1'b0;
    end

    if (checks_on && $isunknown(req_ready))
      fail("req_ready unknown");

    // low from the third edge after the fall, and high from the 43rd after the release
    if (checks_on && resetting && fall_edges >= 3 && !(released && release_edges >= 43) && req_ready !== 1'b0)
      fail($sformatf("req_ready high after edge %0d from the core reset assertion%s", fall_edges,
                     released ? $sformatf(" and edge %0d from its release", release_edges) : ""));
    if (resetting && released && release_edges == 43) begin
      if (checks_on && req_ready !== 1'b1)
        fail("req_ready low 43 cycles after the core reset was released");
      resetting = 1'b0;
    end

    if (loads_accepted != accepted_at_reset)
      no_load_since_reset = 1'b0;
    if (checks_on && no_load_since_reset && fall_edges >= 3 && l1_req_valid !== 1'b0)
      fail($sformatf("l1 request after edge %0d from a core reset with no load accepted since", fall_edges));
  end

endmodule
