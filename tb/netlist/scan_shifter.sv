`timescale 1ns/1ps

module scan_shifter #(
  // A partition's chain inputs feed lockup latches that are open while clk is high, so
  // there the inputs change 1 ns after the rising edge, as the level above drives them.
  // At the unit's pins they change after the falling edge.
  parameter bit LAUNCH_ON_RISE = 1'b0
) (
  input  logic       clk,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);

  // Each chain gets its own pattern: a walking one, a walking zero, runs of 1 to 16
  // bits, then a 16-bit LFSR. The offsets differ by chain, so two chains that were
  // crossed or shorted do not give the same stream.
  bit [15:0] lfsr [8];
  int        run_length [8];
  int        run_left [8];
  bit        run_value [8];

  initial
    scan_in = '0;

  function automatic void restart();
    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(977 * (chain + 1));
      run_length[chain] = 1;
      run_left[chain] = 1;
      run_value[chain] = 1'b1;
    end
  endfunction

  function automatic bit next_bit(int chain, int cycle);
    bit value;
    if (cycle < 64)
      return cycle == 8 + 3 * chain;
    if (cycle < 128)
      return cycle != 72 + 3 * chain;
    if (run_length[chain] <= 16) begin
      value = run_value[chain];
      run_left[chain]--;
      if (run_left[chain] == 0) begin
        run_value[chain] = !run_value[chain];
        if (!run_value[chain])
          run_left[chain] = run_length[chain];
        else begin
          run_length[chain]++;
          run_left[chain] = run_length[chain];
        end
      end
      return value;
    end
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // Line n of the log holds the bits that the chain inputs take at shift edge n and
  // the scan outputs just before that edge, read 1 ns after the inputs changed so that
  // a chain with no flop in it shows its input. The task returns at the falling edge
  // after the last shift edge.
  task automatic shift(input int cycles, input string path, input string header);
    int log_file;
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", path);
    $fdisplay(log_file, "# %s", header);
    restart();
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (LAUNCH_ON_RISE) begin
        @(posedge clk);
        #1;
      end
      else
        @(negedge clk);
      for (int chain = 0; chain < 8; chain++)
        scan_in[chain] = next_bit(chain, cycle - 1);
      #1;
      $fdisplay(log_file, "%0d %b %b", cycle, scan_in, scan_out);
    end
    if (LAUNCH_ON_RISE)
      @(posedge clk);
    @(negedge clk);
    $fclose(log_file);
  endtask

endmodule
