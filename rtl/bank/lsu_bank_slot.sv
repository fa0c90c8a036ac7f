module lsu_bank_slot #(
  parameter int EW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          dec_valid,
  input  logic          dec_half,
  input  logic [511:0]  dec_data,
  input  logic [EW-1:0] dec_entry,
  input  logic          dec_nonres,
  input  logic          read_first,
  input  logic          read_second,
  input  logic [511:0]  read_data,
  input  logic [EW-1:0] read_entry,
  input  logic          read_nonres,
  output logic [EW-1:0] info_entry,
  input  logic [31:0]   info_mask,
  input  logic [159:0]  info_word,
  output logic          line_done,
  output logic          beat_valid,
  output logic          beat_half,
  output logic          beat_last,
  output logic [511:0]  beat_data,
  output logic [15:0]   beat_mask,
  output logic [15:0]   beat_nonres
);

  logic           take_half0;
  logic [511:0]   half0_q;
  logic [1023:0]  line_q;
  logic [31:0]    mask_q;
  logic [159:0]   word_q;
  logic           nonres_q;
  logic           fresh0;
  logic           fresh1;
  logic           pending0;
  logic           pending1;
  logic           half0_clk;
  logic           line_clk;
  logic [79:0]    beat_word;

  // half 0 waits for half 1
  assign take_half0 = (dec_valid && !dec_half) || read_first;

  lsu_clock_gate u_half0_gate (
    .clk      (clk),
    .enable   (take_half0),
    .test_mode(test_mode),
    .gated_clk(half0_clk)
  );

  always_ff @(posedge half0_clk) begin
    half0_q <= read_first ? read_data : dec_data;
  end

  // whole line with the lanes of its entry; the entry is freed here
  assign line_done = (dec_valid && dec_half) || read_second;
  assign info_entry = read_second ? read_entry : dec_entry;

  lsu_clock_gate u_line_gate (
    .clk      (clk),
    .enable   (line_done),
    .test_mode(test_mode),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= {read_second ? read_data : dec_data, half0_q};
    mask_q <= info_mask;
    word_q <= info_word;
    nonres_q <= read_second ? read_nonres : dec_nonres;
  end

  // line-beats, half 0 first; a half without lanes is skipped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh0 <= 1'b0;
      fresh1 <= 1'b0;
    end else if (line_done) begin
      fresh0 <= 1'b1;
      fresh1 <= 1'b1;
    end else if (pending0) begin
      fresh0 <= 1'b0;
    end else begin
      fresh0 <= 1'b0;
      fresh1 <= 1'b0;
    end
  end

  assign pending0 = fresh0 && (mask_q[15:0] != 16'd0);
  assign pending1 = fresh1 && (mask_q[31:16] != 16'd0);

  assign beat_valid = pending0 || pending1;
  assign beat_half = !pending0;
  assign beat_last = !(pending0 && pending1);
  assign beat_word = beat_half ? word_q[159:80] : word_q[79:0];
  assign beat_mask = beat_half ? mask_q[31:16] : mask_q[15:0];

  // word select per slot
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      beat_data[32 * j +: 32] = (beat_mask[j] && !nonres_q) ? line_q[32 * beat_word[5 * j +: 5] +: 32] : 32'd0;
      beat_nonres[j] = beat_mask[j] && nonres_q;
    end
  end

`ifndef SYNTHESIS
  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  beats_drained: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(line_done && pending0 && pending1)));
  one_half0: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(dec_valid && read_first)));
  one_line: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(dec_valid && dec_half && read_second)));
`endif

endmodule
