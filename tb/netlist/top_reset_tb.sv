`timescale 1ns/1ps

module top_reset_tb;

  localparam real RESET_NS = 100.0;
  localparam int RUN_CYCLES = 3000;
  localparam int READY_CYCLES = 43;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n;
  logic         ring_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         req_ready;
  logic         ret_valid;
  logic [7:0]   ret_tag;
  logic         ret_half;
  logic [511:0] ret_data;
  logic [15:0]  ret_mask;
  logic [15:0]  ret_nonres;
  logic         ret_last;
  logic         l1_req_valid;
  logic         ring_out_valid;
  logic         tdo;
  int           cycle;
  int           ring_cycle;
  int           tck_cycle;
  int           errors;
  bit           released;
  real          reset_ns = RESET_NS;

  // clocks as in the RTL testbench
  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    #7.3;
    forever #20 tck = ~tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(posedge tck)
    tck_cycle <= tck_cycle + 1;

  lsu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_base      (48'd0),
    .req_offset    (1024'd0),
    .req_mask      (32'd0),
    .req_tag       (8'd0),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_half      (ret_half),
    .ret_data      (ret_data),
    .ret_mask      (ret_mask),
    .ret_nonres    (ret_nonres),
    .ret_last      (ret_last),
    .l1_req_valid  (l1_req_valid),
    .l1_req_addr   (),
    .l1_req_id     (),
    .l1_req_credit (1'b0),
    .l1_rsp_valid  (1'b0),
    .l1_rsp_id     (11'd0),
    .l1_rsp_data   (256'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("NETSIM FAIL %s (at %0.3f ns)", message, $realtime);
  endfunction

  function automatic void report(string outputs, string edge_name, int last_unknown, int first_read);
    if (last_unknown < 0)
      $display("NETSIM %s known at every read from %s %0d on", outputs, edge_name, first_read);
    else
      $display("NETSIM %s known from %s %0d on", outputs, edge_name, last_unknown + 1);
  endfunction

  wire [545:0] beat = {ret_tag, ret_half, ret_data, ret_mask, ret_nonres, ret_last};

  // last reads with an unknown value
  int core_unknown_last = -1;
  int beat_unknown_last = -1;
  int ring_unknown_last = -1;
  int tdo_unknown_last = -1;
  int ready_cycle = -1;
  int release_cycle;
  int core_release_cycle;

  // rst_n is low from the start, and the interface clears the first three and the rest of ret_* at
  // the third core edge after rst_n falls
  always @(negedge clk) begin
    if (cycle >= 3) begin
      if ($isunknown({req_ready, ret_valid, l1_req_valid})) begin
        core_unknown_last = cycle;
        fail($sformatf("req_ready %b ret_valid %b l1_req_valid %b", req_ready, ret_valid, l1_req_valid));
      end else if (rst_n !== 1'b1 && (req_ready || ret_valid || l1_req_valid))
        fail($sformatf("req_ready %b ret_valid %b l1_req_valid %b during the reset", req_ready, ret_valid,
                       l1_req_valid));
      if ($isunknown(beat) || (ret_valid !== 1'b1 && beat != '0)) begin
        beat_unknown_last = cycle;
        fail("ret_* unknown or not 0 while ret_valid is low");
      end
    end
    if (released) begin
      if ($isunknown(beat) || beat != '0)
        fail("ret_* not 0 after the reset while ret_valid is low");
      if (ret_valid || l1_req_valid)
        fail("ret_valid or l1_req_valid raised by an idle unit");
      if (ready_cycle >= 0 && req_ready !== 1'b1)
        fail("req_ready fell in an idle unit");
    end
    if (rst_n === 1'b1 && req_ready === 1'b1 && ready_cycle < 0)
      ready_cycle = cycle;
  end

  // ring_out_valid likewise at the third ring_clk edge
  always @(negedge ring_clk) begin
    if (ring_cycle >= 3 && $isunknown(ring_out_valid))
      ring_unknown_last = ring_cycle;
    if (released && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b after the reset with no packet sent", ring_out_valid));
  end

  // tdo changes on the falling edge of tck, so it is read on the rising edge
  always @(posedge tck) begin
    if (tck_cycle >= 1 && $isunknown(tdo))
      tdo_unknown_last = tck_cycle;
    if (released && tdo !== 1'b0)
      fail($sformatf("tdo %b outside the Shift states", tdo));
  end

  initial begin
    // The core reset can be left out, to see the check fail. rst_n then never falls.
    rst_n = $test$plusargs("no_core_reset") ? 1'b1 : 1'b0;

    // every register and macro word starts unknown
    #0.1;
    if (!$isunknown(ret_valid) || !$isunknown(dut.u_bank0.\u_in_buffer.u_macro.u_macro .mem[0]))
      fail("the netlist did not start with unknown registers and memories");

    // all three resets together, each released on its own clock
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(negedge tck);
    release_cycle = cycle;
    released = 1'b1;

    while (cycle < release_cycle + RUN_CYCLES)
      @(negedge clk);

    $display("NETSIM rst_n released after core edge %0d, all three resets by core edge %0d", core_release_cycle,
             release_cycle);
    report("req_ready, ret_valid and l1_req_valid", "core edge", core_unknown_last, 3);
    report("ret_* (0 while ret_valid is low)", "core edge", beat_unknown_last, 3);
    report("ring_out_valid", "ring_clk edge", ring_unknown_last, 3);
    report("tdo", "tck edge", tdo_unknown_last, 1);
    $display("NETSIM req_ready rose after core edge %0d, %0d cycles after rst_n was released", ready_cycle,
             ready_cycle - core_release_cycle);
    if (ready_cycle < 0)
      fail("req_ready did not rise after the reset");
    else if (ready_cycle - core_release_cycle != READY_CYCLES)
      fail($sformatf("req_ready rose %0d cycles after rst_n was released, expected %0d",
                     ready_cycle - core_release_cycle, READY_CYCLES));
    if (ring_unknown_last >= 0 || tdo_unknown_last >= 0)
      fail("ring_out_valid or tdo was unknown");
    if (errors == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL %0d errors", errors);
    $finish;
  end

endmodule
