module lsu_jtag_driver
  import lsu_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // one tck cycle, tdo at its rising edge
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic move(bit mode);
    bit out;
    step(mode, 1'b0, out);
  endtask

  task automatic test_logic_reset();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift(input bit instruction, input int length, input bit [127:0] data_in,
                       output bit [127:0] data_out);
    bit out;
    data_out = '0;
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      if ($isunknown(out))
        fail($sformatf("tdo unknown in bit %0d of a shift", i));
      data_out[i] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [127:0] out;
    shift(1'b1, 4, {124'd0, code}, out);
    captured = out[3:0];
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured));
  endtask

  task automatic shift_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) move(1'b0);
  endtask

endmodule
