`timescale 1ns/1ps

module top_scan_tb;

  import lsu_tb_pkg::*;

  localparam bit [3:0] IR_SCANCFG = 4'b0011;

  logic       clk = 1'b0;
  logic       tck = 1'b0;
  logic       trst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // In shift and capture the tester drives clk and ring_clk from one 100 MHz source.
  always #5 clk = ~clk;

  initial begin
    #7.3;
    forever #20 tck = ~tck;
  end

  // The core and ring resets stay asserted, so the functional logic rests while the
  // TAP is loaded between shifts.
  lsu_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (clk),
    .ring_rst_n    (1'b0),
    .tck           (tck),
    .trst_n        (trst_n),
    .req_valid     (1'b0),
    .req_ready     (),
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
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  lsu_jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  scan_shifter u_shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // SCANCFG is written and read back while the chains hold still
  task automatic load_scancfg(bit [7:0] setting);
    bit [3:0] captured;
    bit [127:0] out;
    u_jtag.shift_ir(IR_SCANCFG, captured);
    u_jtag.shift_dr(8, {120'd0, setting}, out);
    u_jtag.shift_dr(8, {120'd0, setting}, out);
    if (out[7:0] != setting)
      fail($sformatf("SCANCFG reads %02h after writing %02h", out[7:0], setting));
  endtask

  // every flop of the chain definitions, read while the clock is low
  int held_file;

  task automatic dump_held_bits(string path);
    held_file = $fopen(path, "w");
    if (held_file == 0)
      $fatal(1, "cannot write %s", path);
    `include "held_bits.svh"
    $fclose(held_file);
  endtask

  initial begin
    int configs;
    int cycles;
    int held_config;
    bit [7:0] setting;
    string directory;
    if (!$value$plusargs("configs=%d", configs) || !$value$plusargs("logdir=%s", directory))
      $fatal(1, "needs +configs and +logdir");
    if (!$value$plusargs("held_config=%d", held_config))
      held_config = -1;

    repeat (3) @(posedge tck);
    trst_n <= 1'b1;
    u_jtag.test_logic_reset();

    for (int index = 0; index < configs; index++) begin
      if (!$value$plusargs($sformatf("scancfg%0d=%%h", index), setting) ||
          !$value$plusargs($sformatf("cycles%0d=%%d", index), cycles))
        $fatal(1, "needs +scancfg%0d and +cycles%0d", index, index);
      @(negedge clk);
      scan_en = 1'b0;
      load_scancfg(setting);
      @(negedge clk);
      scan_en = 1'b1;
      u_shifter.shift(cycles, $sformatf("%s/shift_%02h.log", directory, setting), $sformatf("scancfg %02h", setting));
      if (index == held_config)
        dump_held_bits($sformatf("%s/held.txt", directory));
      $display("NETSIM SCANCFG %02h shifted %0d cycles", setting, cycles);
    end

    if (errors == 0)
      $display("NETSIM PASS");
    else
      $display("NETSIM FAIL %0d errors", errors);
    $finish;
  end

endmodule
