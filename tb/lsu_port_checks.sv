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

  int reset_edges;
  longint reset_cycle;
  longint release_cycle;
  bit waiting_ready;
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
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_edges == 0)
        reset_cycle = cycle;
      reset_edges++;
      waiting_ready = 1'b1;
      no_load_since_reset = 1'b1;
      accepted_at_reset = loads_accepted;
      release_cycle = cycle;
    end else begin
      reset_edges = 0;
    end

    if (checks_on && $isunknown(req_ready))
      fail("req_ready unknown");

    if (checks_on && waiting_ready) begin
      if ((reset_edges >= 3 || (reset_edges == 0 && cycle - reset_cycle < 32)) && req_ready !== 1'b0)
        fail($sformatf("req_ready high %0d cycles after the core reset was asserted", cycle - reset_cycle));
      if (rst_n === 1'b1 && req_ready === 1'b1) begin
        waiting_ready = 1'b0;
        ready_delay = cycle - release_cycle;
      end else if (rst_n === 1'b1 && cycle - release_cycle > 400) begin
        fail("req_ready still low 400 cycles after the core reset ended");
        waiting_ready = 1'b0;
      end
    end

    if (loads_accepted != accepted_at_reset)
      no_load_since_reset = 1'b0;
    if (checks_on && no_load_since_reset && (reset_edges == 0 || reset_edges >= 3) && l1_req_valid === 1'b1)
      fail("l1 request after a core reset with no load accepted since");
  end

endmodule
