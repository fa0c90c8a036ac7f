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
  // A low_time above zero holds tck low for that long after the falling edge.
  task automatic step(input bit mode, input bit data, output bit out, input realtime low_time = 0);
    if (low_time > 0) begin
      wait (tck === 1'b1);
      tck_held_level = 1'b0;
      tck_held = 1'b1;
    end
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    if (low_time > 0) begin
      #(low_time);
      tck_held = 1'b0;
    end
    @(posedge tck);
    out = tdo;
  endtask

  // tck stopped at a level, from the moment it is there
  task automatic stop_tck(bit level, realtime length);
    tck_held_level = level;
    tck_held = 1'b1;
    wait (tck === level);
    #(length);
    tck_held = 1'b0;
  endtask

  task automatic move(bit mode);
    bit out;
    step(mode, 1'b0, out);
  endtask

  task automatic test_logic_reset();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, with tck held low in Update for update_low
  task automatic shift(input bit instruction, input int length, input bit [127:0] data_in,
                       output bit [127:0] data_out, input realtime update_low = 0);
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
    step(1'b0, 1'b0, out, update_low);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [127:0] out;
    shift(1'b1, 4, {124'd0, code}, out);
    captured = out[3:0];
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured));
  endtask

  task automatic shift_dr(input int length, input bit [127:0] data_in, output bit [127:0] data_out,
                          input realtime update_low = 0);
    shift(1'b0, length, data_in, data_out, update_low);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) move(1'b0);
  endtask

endmodule
