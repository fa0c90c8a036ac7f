`timescale 1ns/1ps

module bank_reset_tb;

  localparam int RUN_CYCLES = 200;
  localparam int CREDITS = 18;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lreq_credit;
  logic         lreq_rst_done;
  logic         lbeat_ready;
  logic         lbeat_valid;
  logic         lbeat_half;
  logic [511:0] lbeat_data;
  logic [15:0]  lbeat_mask;
  logic [15:0]  lbeat_nonres;
  logic         fetch_valid;
  logic [7:0]   bist_fail;
  logic [7:0]   scan_out;
  int           cycle;
  int           errors;
  int           reset_cycles = 32;

  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  lsu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lreq_valid   (1'b0),
    .lreq_line    (41'd0),
    .lreq_mask    (32'd0),
    .lreq_word    (160'd0),
    .lreq_flush   (1'b0),
    .lreq_credit  (lreq_credit),
    .lreq_rst_done(lreq_rst_done),
    .lbeat_ready  (lbeat_ready),
    .lbeat_pull   (1'b0),
    .lbeat_valid  (lbeat_valid),
    .lbeat_half   (lbeat_half),
    .lbeat_data   (lbeat_data),
    .lbeat_mask   (lbeat_mask),
    .lbeat_nonres (lbeat_nonres),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (),
    .fetch_id     (),
    .fetch_credit (1'b0),
    .fill_valid   (1'b0),
    .fill_id      (8'd0),
    .fill_data    (256'd0),
    .bist_en      (1'b0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_pattern (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("NETSIM FAIL %s (cycle %0d)", message, cycle);
  endfunction

  // outputs with a value that the interface fixes while the bank is idle
  wire [12:0] control = {lreq_credit, lreq_rst_done, lbeat_ready, lbeat_valid, fetch_valid, bist_fail};
  wire [544:0] beat = {lbeat_half, lbeat_data, lbeat_mask, lbeat_nonres};

  int last_unknown = -1;
  int credits;
  int done_cycle = -1;

  // read half a cycle after each edge
  always @(negedge clk) begin
    if (cycle > 0 && ($isunknown(control) || $isunknown(beat)))
      last_unknown = cycle;
    if (cycle > reset_cycles) begin
      if ($isunknown(control))
        fail($sformatf("control outputs unknown after the reset: %b", control));
      if ($isunknown(beat) || beat != '0)
        fail("lbeat_* not 0 after the reset while lbeat_valid is low");
      if (lbeat_ready || lbeat_valid || fetch_valid || bist_fail != '0)
        fail($sformatf("idle bank drives ready %b, valid %b, fetch %b, fail bits %b", lbeat_ready, lbeat_valid,
                       fetch_valid, bist_fail));
      if (lreq_credit === 1'b1)
        credits++;
      if (lreq_rst_done === 1'b1 && done_cycle < 0)
        done_cycle = cycle;
      if (done_cycle >= 0 && lreq_rst_done !== 1'b1)
        fail("lreq_rst_done fell");
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    // The top holds a partition's reset for 32 cycles at least. A shorter hold can be
    // asked for, to see the check fail.
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // every register and macro word starts unknown
    #0.1;
    if (!$isunknown(lbeat_valid) || !$isunknown(scan_out) || !$isunknown(dut.\u_in_buffer.u_macro.u_macro .mem[0]))
      fail("the netlist did not start with unknown registers and memories");

    while (cycle < reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    while (cycle < reset_cycles + RUN_CYCLES)
      @(negedge clk);

    $display("NETSIM control and lbeat_* outputs known from cycle %0d, reset released at cycle %0d",
             last_unknown + 1, reset_cycles);
    $display("NETSIM lreq_rst_done rose at cycle %0d, %0d credit pulses", done_cycle, credits);
    if (done_cycle < 0)
      fail("lreq_rst_done never rose");
    if (credits != CREDITS)
      fail($sformatf("%0d credit pulses after the reset, expected %0d", credits, CREDITS));
    if (errors == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL %0d errors", errors);
    $finish;
  end

endmodule
