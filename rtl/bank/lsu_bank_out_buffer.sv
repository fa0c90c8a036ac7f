module lsu_bank_out_buffer (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       flush,
  input  logic [lsu_pkg::LINE_W-1:0] look_line,
  output logic                       look_hit,
  output logic [4:0]                 look_slot,
  output logic                       victim_ok,
  input  logic                       look_take,
  input  logic [31:0]                pinned,
  input  logic                       nonres_write,
  input  logic [4:0]                 nonres_write_slot,
  input  logic                       nonres_value,
  input  logic [4:0]                 nonres_read_slot,
  output logic                       nonres_read,
  input  logic                       write,
  input  logic [5:0]                 write_addr,
  input  logic [511:0]               wdata,
  input  logic                       read,
  input  logic [5:0]                 read_addr,
  output logic [511:0]               rdata,
  input  logic                       bist_en,
  input  logic                       bist_valid,
  input  logic                       bist_write,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_pattern,
  input  logic                       bist_clear,
  output logic [1:0]                 bist_fail
);

  logic [lsu_pkg::LINE_W-1:0] tag [32];
  logic [31:0]                valid;
  logic [31:0]                nonres;
  logic [31:0]                hit_vector;
  logic                       staged_hit;
  logic [4:0]                 hit_slot;
  logic                       staged_q;
  logic [4:0]                 staged_slot;
  logic [lsu_pkg::LINE_W-1:0] staged_line;
  logic [4:0]                 victim_q;
  logic                       victim_ok_q;
  logic                       victim_used;
  logic                       last_take_q;
  logic [4:0]                 last_slot_q;
  logic [31:0]                held;
  logic                       allocate;
  logic [5:0]                 search_incl;
  logic [5:0]                 search_excl;

  // lowest set bit at or after start, wrapping; bit 5 of the result flags a find
  function automatic logic [5:0] first_from(input logic [31:0] vector, input logic [4:0] start,
                                            input logic skip_start);
    logic [31:0] candidates;
    logic [31:0] upper;
    logic [5:0]  result;
    candidates = skip_start ? (vector & ~(32'd1 << start)) : vector;
    upper = candidates & ~((32'd1 << start) - 32'd1);
    result = '0;
    for (int i = 31; i >= 0; i--) begin
      if (candidates[i]) begin
        result = {1'b1, 5'(i)};
      end
    end
    for (int i = 31; i >= 0; i--) begin
      if (upper[i]) begin
        result = {1'b1, 5'(i)};
      end
    end
    return result;
  endfunction

  // tag compare
  // a new tag is written one cycle after its allocation and is compared from the staging
  // register meanwhile. The slot's valid bit is cleared at allocation, so its old line
  // cannot hit in that cycle.
  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < 32; i++) begin
      hit_vector[i] = valid[i] && (tag[i] == look_line);
      if (hit_vector[i]) begin
        hit_slot = hit_slot | 5'(i);
      end
    end
    if (staged_hit) begin
      hit_slot = staged_slot;
    end
  end

  assign staged_hit = staged_q && (staged_line == look_line);
  assign look_hit = (hit_vector != 32'd0) || staged_hit;
  assign look_slot = look_hit ? hit_slot : victim_q;
  assign victim_ok = victim_ok_q;
  assign allocate = look_take && !look_hit;

  // replacement pointer
  // the victim is kept one step ahead among unpinned slots. A request that takes the victim,
  // by a miss or by a hit on its old line, moves it to the next unpinned slot.
  // pinned arrives a cycle late from the entries, so the slot taken by the last lookup is added
  // here. A search without a victim waits for a cycle without a lookup, because a hit in that
  // cycle pins a slot that neither term holds yet.
  assign victim_used = look_take && (!look_hit || (hit_slot == victim_q));
  assign held = pinned | (last_take_q ? (32'd1 << last_slot_q) : 32'd0);
  assign search_incl = first_from(~held, victim_q, 1'b0);
  assign search_excl = first_from(~held, victim_q, 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
      victim_ok_q <= 1'b0;
    end else if (victim_used) begin
      victim_q <= search_excl[4:0];
      victim_ok_q <= search_excl[5];
    end else if (!victim_ok_q && !look_take) begin
      victim_q <= search_incl[4:0];
      victim_ok_q <= search_incl[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_take_q <= 1'b0;
    end else begin
      last_take_q <= look_take;
    end
  end

  always_ff @(posedge clk) begin
    last_slot_q <= look_slot;
  end

  // tags, valid and nonresident bits
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      staged_q <= 1'b0;
    end else begin
      staged_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      staged_slot <= victim_q;
      staged_line <= look_line;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_slot
    logic slot_clk;

    lsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (staged_q && (staged_slot == 5'(i))),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    logic [lsu_pkg::LINE_W-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= staged_line;
    end

    assign tag[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= '0;
    end else begin
      if (staged_q) begin
        valid[staged_slot] <= 1'b1;
      end
      if (allocate) begin
        valid[victim_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonres <= '0;
    end else if (nonres_write) begin
      nonres[nonres_write_slot] <= nonres_value;
    end
  end

  assign nonres_read = nonres[nonres_read_slot];

  // two macros side by side, one half-line per address
  lsu_sram_line u_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (write),
    .write_addr  (write_addr),
    .wdata       (wdata[255:0]),
    .read        (read),
    .read_addr   (read_addr),
    .rdata       (rdata[255:0]),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  lsu_sram_line u_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (write),
    .write_addr  (write_addr),
    .wdata       (wdata[511:256]),
    .read        (read),
    .read_addr   (read_addr),
    .rdata       (rdata[511:256]),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

`ifndef SYNTHESIS
  // every valid line, and the one waiting in the staging register, differs from the others
  logic repeated;

  always_comb begin
    repeated = 1'b0;
    for (int i = 0; i < 32; i++) begin
      for (int j = i + 1; j < 32; j++) begin
        if (valid[i] && valid[j] && (tag[i] == tag[j])) begin
          repeated = 1'b1;
        end
      end
      if (staged_q && valid[i] && (5'(i) != staged_slot) && (tag[i] == staged_line)) begin
        repeated = 1'b1;
      end
    end
  end

  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  line_once: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~repeated));
  single_copy: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || $onehot0({hit_vector, staged_hit})));
  victim_free: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(allocate && ~victim_ok_q)));
  victim_unpinned: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(allocate && held[victim_q])));
`endif

endmodule
