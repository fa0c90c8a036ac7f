`timescale 1ns/1ps

module bank_scan_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int         cycles;
  string      log_path;
  string      held_path;
  int         held_file;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  lsu_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .lreq_valid   (1'b0),
    .lreq_line    (41'd0),
    .lreq_mask    (32'd0),
    .lreq_word    (160'd0),
    .lreq_flush   (1'b0),
    .lreq_credit  (),
    .lreq_rst_done(),
    .lbeat_ready  (),
    .lbeat_pull   (1'b0),
    .lbeat_valid  (),
    .lbeat_half   (),
    .lbeat_data   (),
    .lbeat_mask   (),
    .lbeat_nonres (),
    .fetch_valid  (),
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
    .bist_fail    (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shifter #(.LAUNCH_ON_RISE(1'b1)) u_shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // every flop of the chain definitions, read while the clock is low
  task automatic dump_held_bits();
    `include "held_bits.svh"
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_path) ||
        !$value$plusargs("held=%s", held_path))
      $fatal(1, "needs +cycles, +log and +held");
    u_shifter.shift(cycles, log_path, "scancfg none");
    held_file = $fopen(held_path, "w");
    if (held_file == 0)
      $fatal(1, "cannot write %s", held_path);
    dump_held_bits();
    $fclose(held_file);
    $display("NETSIM shifted %0d cycles", cycles);
    $finish;
  end

endmodule
