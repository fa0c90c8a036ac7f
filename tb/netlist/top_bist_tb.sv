`timescale 1ns/1ps

module top_bist_tb;

  import lsu_tb_pkg::*;

  localparam bit [3:0] IR_BIST = 4'b0010;
  localparam int READS = 4;
  localparam longint CYCLE_LIMIT = 40000;

  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   tck = 1'b0;
  logic   rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  logic   trst_n = 1'b0;
  logic   tms;
  logic   tdi;
  logic   tdo;
  logic   req_ready;
  longint cycle;
  longint tck_cycle;

  // core clock 1.1 GHz, ring clock 100 MHz, tck 25 MHz, as in the RTL testbench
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
    .ret_valid     (),
    .ret_tag       (),
    .ret_half      (),
    .ret_data      (),
    .ret_mask      (),
    .ret_nonres    (),
    .ret_last      (),
    .l1_req_valid  (),
    .l1_req_addr   (),
    .l1_req_id     (),
    .l1_req_credit (1'b0),
    .l1_rsp_valid  (1'b0),
    .l1_rsp_id     (11'd0),
    .l1_rsp_data   (256'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (48'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  lsu_jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // a run must hold req_ready low
  bit watching;
  bit ready_fell;

  always @(posedge clk)
    if (watching && req_ready !== 1'b1)
      ready_fell <= 1'b1;

  initial begin
    bit [127:0] out;
    bit [66:0] status;
    bit [3:0] captured;
    bit [63:0] expected_fail;
    int expected_index;
    longint started;
    longint started_tck;
    longint elapsed;
    longint wait_start;
    int reads;
    int idle_tck;

    // Run-Test/Idle between the start and the first read
    if (!$value$plusargs("idle_tck=%d", idle_tck))
      idle_tck = 80;

    expected_fail = '0;
    if ($value$plusargs("expect_fail=%d", expected_index)) begin
      expected_fail[expected_index] = 1'b1;
      $display("NETSIM expecting fail bit %0d alone", expected_index);
    end

    // resets
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    wait_start = cycle;
    while (req_ready !== 1'b1 && cycle - wait_start < 2000)
      @(posedge clk);
    if (req_ready !== 1'b1)
      fail("req_ready did not rise after the reset");
    $display("NETSIM req_ready rose %0d core cycles after the resets were released", cycle - wait_start);

    // start a run
    u_jtag.test_logic_reset();
    u_jtag.shift_ir(IR_BIST, captured);
    started = cycle;
    started_tck = tck_cycle;
    watching = 1'b1;
    u_jtag.shift_dr(67, 128'h1, out);
    if (out[66:0] != '0)
      fail($sformatf("BIST register %017h before the first run, expected 0", out[66:0]));

    // wait in Run-Test/Idle, then read until done
    u_jtag.idle(idle_tck);
    reads = 0;
    do begin
      u_jtag.shift_dr(67, '0, out);
      status = out[66:0];
      reads++;
    end while (!status[1] && reads < READS);
    elapsed = cycle - started;

    $display("NETSIM BIST register %017h: busy %0d done %0d pass %0d fail %016h", status, status[0], status[1],
             status[2], status[66:3]);
    $display("FIGURE bist_core_cycles %0d", elapsed);
    $display("FIGURE bist_tck_cycles %0d", tck_cycle - started_tck);
    $display("FIGURE bist_reads %0d", reads);

    if (status[1:0] != 2'b10)
      fail($sformatf("BIST run not finished: busy %0d done %0d", status[0], status[1]));
    if (status[66:3] != expected_fail)
      fail($sformatf("fail bits %016h, expected %016h", status[66:3], expected_fail));
    if (status[2] != (expected_fail == '0))
      fail($sformatf("pass reads %0d", status[2]));
    if (elapsed > CYCLE_LIMIT)
      fail($sformatf("BIST run took %0d core cycles, more than %0d", elapsed, CYCLE_LIMIT));
    if (!ready_fell)
      fail("req_ready stayed high during the run");
    if (req_ready !== 1'b1)
      fail("req_ready is not high again after the run");

    if (errors == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL %0d errors", errors);
    $finish;
  end

endmodule
