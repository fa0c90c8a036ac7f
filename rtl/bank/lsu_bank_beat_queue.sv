module lsu_bank_beat_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          beat_valid,
  input  logic          beat_half,
  input  logic          beat_last,
  input  logic [511:0]  beat_data,
  input  logic [15:0]   beat_mask,
  input  logic [15:0]   beat_nonres,
  input  logic          reserve,
  input  logic [1:0]    reserve_beats,
  output logic          room_one,
  output logic          room_two,
  input  logic          commit,
  input  logic [1:0]    commit_beats,
  input  logic          lbeat_pull,
  output logic          lbeat_ready,
  output logic          lbeat_valid,
  output logic          lbeat_half,
  output logic [511:0]  lbeat_data,
  output logic [15:0]   lbeat_mask,
  output logic [15:0]   lbeat_nonres,
  output logic          retire
);

  localparam int DEPTH = 8;
  localparam int BW = 512 + 16 + 16 + 2;

  logic          pull_q;
  logic [BW-1:0] entry_data [DEPTH];
  logic [2:0]    write_ptr;
  logic [2:0]    read_ptr;
  logic [BW-1:0] head;
  logic [3:0]    reserved;
  logic [3:0]    reserved_none;
  logic [3:0]    reserved_one;
  logic [3:0]    reserved_two;
  logic [3:0]    ready_owed;
  logic [3:0]    owed_after_commit;
  logic [3:0]    owed_without_commit;
  logic          ready_now;

  // storage, one gated bank per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid && (write_ptr == 3'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [BW-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {beat_last, beat_half, beat_nonres, beat_mask, beat_data};
    end

    assign entry_data[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      pull_q <= 1'b0;
    end else begin
      pull_q <= lbeat_pull;
      if (beat_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pull_q) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  // output register, zero unless driven
  assign head = entry_data[read_ptr];
  assign retire = pull_q && head[BW-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lbeat_valid <= 1'b0;
    end else begin
      lbeat_valid <= pull_q;
    end
  end

  always_ff @(posedge clk) begin
    lbeat_half <= pull_q && head[BW-2];
    lbeat_nonres <= pull_q ? head[543:528] : 16'd0;
    lbeat_mask <= pull_q ? head[527:512] : 16'd0;
    lbeat_data <= pull_q ? head[511:0] : 512'd0;
  end

  // places promised but not yet pulled
  // the three sums are formed ahead of the late reserve from the miss queue, which only selects
  assign room_one = reserved <= 4'd7;
  assign room_two = reserved <= 4'd6;
  assign reserved_none = reserved - {3'd0, pull_q};
  assign reserved_one = reserved_none + 4'd1;
  assign reserved_two = reserved_none + 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (!reserve) begin
      reserved <= reserved_none;
    end else if (reserve_beats == 2'd2) begin
      reserved <= reserved_two;
    end else begin
      reserved <= reserved_one;
    end
  end

  // one ready pulse per cycle
  // line-beats are announced before they are stored. The commit points in the miss queue are
  // chosen so that each one is stored by the edge before the earliest pull that its pulse allows
  // reaches the queue.
  assign ready_now = commit || (ready_owed != 4'd0);
  assign owed_after_commit = ready_owed + {2'd0, commit_beats} - 4'd1;
  assign owed_without_commit = ready_owed - {3'd0, ready_owed != 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_owed <= '0;
      lbeat_ready <= 1'b0;
    end else begin
      ready_owed <= commit ? owed_after_commit : owed_without_commit;
      lbeat_ready <= ready_now;
    end
  end

`ifndef SYNTHESIS
  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  no_overflow: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || (reserved <= 4'd8)));
`endif

endmodule
