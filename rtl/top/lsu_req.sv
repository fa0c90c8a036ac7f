module lsu_req #(
  parameter int PENDING = lsu_pkg::PENDING,
  parameter int LOAD_DEPTH = 64,
  parameter int ENTRY_DEPTH = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          quick_rst_n,
  input  logic          test_mode,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [47:0]   req_base,
  input  logic [1023:0] req_offset,
  input  logic [31:0]   req_mask,
  input  logic [7:0]    req_tag,

  input  logic          accept_enable,
  output logic          accepted,
  input  logic          flush_pulse,

  input  logic [7:0]    bank_credit,
  output logic          credits_full,

  output logic [7:0]    line_valid,
  output logic [40:0]   line_addr,
  output logic [31:0]   line_mask,
  output logic [159:0]  line_word,
  output logic          line_flush,

  output logic          load_push,
  output logic [7:0]    load_tag,
  output logic [1:0]    load_half,
  input  logic          load_pop,

  output logic          entry_push,
  output logic [2:0]    entry_bank,
  output logic [1:0]    entry_half,
  output logic [1:0]    entry_last,
  output logic          entry_end,
  input  logic          entry_pop
);

  import lsu_pkg::LANES;
  import lsu_pkg::bank_of;

  // carries into bits 1 to 14 of a + b, by blocks of bits 3:0, 6:4, 10:7 and 13:11, so that the
  // carries into bits 7, 11 and 14 take a few gates and no chain through all bits
  function automatic logic [13:0] block_carries(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] generate_bit;
    logic [13:0] propagate_bit;
    logic [13:0] carry;
    logic        carry_in;
    logic        block_generate;
    logic        block_propagate;
    int          low;
    int          high;

    generate_bit = a & b;
    propagate_bit = a ^ b;
    carry_in = 1'b0;
    low = 0;
    for (int block = 0; block < 4; block++) begin
      high = (block == 0) ? 3 : (block == 1) ? 6 : (block == 2) ? 10 : 13;
      block_generate = 1'b0;
      block_propagate = 1'b1;
      for (int i = low; i <= high; i++) begin
        block_generate = generate_bit[i] | (propagate_bit[i] & block_generate);
        block_propagate = block_propagate & propagate_bit[i];
        carry[i] = block_generate | (block_propagate & carry_in);
      end
      carry_in = carry[high];
      low = high + 1;
    end
    block_carries = carry;
  endfunction

  // value of the lowest lane whose bit is set, by a tree of two-way selects
  function automatic logic [28:0] lowest(input logic [LANES-1:0] set,
                                         input logic [LANES-1:0][28:0] value);
    logic [LANES-1:0]       any;
    logic [LANES-1:0][28:0] chosen;

    any = set;
    chosen = value;
    for (int width = 1; width < LANES; width *= 2) begin
      for (int i = 0; i < LANES; i += 2 * width) begin
        chosen[i] = any[i] ? chosen[i] : chosen[i + width];
        any[i] = any[i] | any[i + width];
      end
    end
    lowest = any[0] ? chosen[0] : '0;
  endfunction

  localparam int INTAKE_ENTRIES = (16 - PENDING > 2) ? 16 - PENDING : 2;
  localparam int BANK_CREDITS = PENDING + INTAKE_ENTRIES;
  localparam int CREDIT_W = $clog2(BANK_CREDITS + 1);
  localparam int LOADS_W = $clog2(LOAD_DEPTH) + 1;
  localparam int ENTRIES_W = $clog2(ENTRY_DEPTH) + 1;
  localparam int LEAD_COPIES = 4;
  localparam int LANES_PER_COPY = LANES / LEAD_COPIES;

  logic          s0_clk;
  logic          s1_clk;
  logic          s0_valid;
  logic [47:0]   s0_base;
  logic [1023:0] s0_offset;
  logic [31:0]   s0_mask;
  logic [7:0]    s0_tag;
  logic          s0_move;
  logic          s0_valid_next;

  logic          s1_valid;
  logic [40:0]   s1_base_line;
  logic [25:0]   s1_rel [LANES];
  logic [4:0]    s1_word [LANES];
  logic [2:0]    s1_bank [LANES];
  logic [31:0]   s1_unserved;
  logic [25:0]   s1_lead_rel [LEAD_COPIES];
  logic [2:0]    s1_lead_bank;
  logic          s1_finish;
  logic          s1_valid_next;

  logic [25:0]   lane_rel [LANES];
  logic [4:0]    lane_word [LANES];
  logic [13:0]   lane_carry [LANES];
  logic [LANES-1:0] carry7;
  logic [LANES-1:0] carry11;
  logic [LANES-1:0] carry14;
  logic [2:0]    lane_field [LANES];
  logic [2:0]    lane_bank [LANES];
  logic [2:0]    base_bank;
  logic [LANES-1:0][28:0] first_choice;
  logic [25:0]   first_rel;
  logic [24:0]   first_line;
  logic          first_carry;
  logic [2:0]    first_bank;
  logic [31:0]   match;
  logic [31:0]   rest;
  logic [LANES-1:0][28:0] next_choice;
  logic [25:0]   next_rel;
  logic [2:0]    next_bank;
  logic          emit;

  logic [7:0]    credit_q;
  logic [CREDIT_W-1:0] credit_count [8];
  logic [7:0]    credit_ok;
  logic [ENTRIES_W-1:0] entries_free;
  logic [LOADS_W-1:0]   loads_free;
  logic [LOADS_W-1:0]   loads_free_next;

  // input register, clocked whenever a load may be accepted
  lsu_clock_gate u_s0_gate (
    .clk      (clk),
    .enable   (req_ready),
    .test_mode(test_mode),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_base <= req_base;
    s0_offset <= req_offset;
    s0_mask <= req_mask;
    s0_tag <= req_tag;
  end

  assign s0_move = s0_valid && (!s1_valid || s1_finish);
  assign s0_valid_next = (req_valid && req_ready) || (s0_valid && !s0_move);
  assign s1_valid_next = s0_move || (s1_valid && !s1_finish);
  assign loads_free_next = loads_free - LOADS_W'(s0_move) + LOADS_W'(load_pop);

  // req_ready is registered, so it only rises when the input register is sure to be
  // free in the next cycle, either empty or moving into an empty lane stage
  always_ff @(posedge clk) begin
    if (!rst_n || !quick_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept_enable && (!s0_valid_next || !s1_valid_next)
                   && (loads_free_next > LOADS_W'(s0_valid_next));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      accepted <= 1'b0;
      loads_free <= LOADS_W'(LOAD_DEPTH);
    end else begin
      s0_valid <= s0_valid_next;
      accepted <= req_valid && req_ready;
      loads_free <= loads_free_next;
    end
  end

  // lane lines are kept relative to the base line. Two lanes share a line exactly when
  // their relative lines are equal, so the coalescer compares 26 bits instead of 41.
  // The bank of every lane is found here, off the coalescer loop, which then only selects it.
  // The bank sum A[13:11] + A[16:14] is taken as the base's and the offset's fields plus the
  // carries into bits 11 and 14, and the relative line as the offset's line or its successor,
  // chosen by the carry into bit 7. Both are shorter than adding the address first.
  assign base_bank = s0_base[13:11] + s0_base[16:14];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_carry[i] = block_carries(s0_base[13:0], s0_offset[32*i +: 14]);
      carry7[i] = lane_carry[i][6];
      carry11[i] = lane_carry[i][10];
      carry14[i] = lane_carry[i][13];
      lane_word[i] = s0_base[6:2] ^ s0_offset[32*i+2 +: 5] ^ lane_carry[i][5:1];
      lane_rel[i] = carry7[i] ? {1'b0, s0_offset[32*i+7 +: 25]} + 26'd1 : {1'b0, s0_offset[32*i+7 +: 25]};

      // the fields are summed while the carries settle, which then only pick the sum
      lane_field[i] = base_bank + s0_offset[32*i+11 +: 3] + s0_offset[32*i+14 +: 3];
      if (carry11[i] && carry14[i]) begin
        lane_bank[i] = lane_field[i] + 3'd2;
      end else if (carry11[i] || carry14[i]) begin
        lane_bank[i] = lane_field[i] + 3'd1;
      end else begin
        lane_bank[i] = lane_field[i];
      end
      first_choice[i] = {s0_offset[32*i+7 +: 25], carry7[i], lane_bank[i]};
    end

    // the offset's line is selected while the carries settle, and incremented once
    {first_line, first_carry, first_bank} = lowest(s0_mask, first_choice);
    first_rel = {1'b0, first_line} + 26'(first_carry);
  end

  // Checks begin at the sixth edge, because a gate-level run starts from any state and the pin
  // reset needs five edges (synchronizer, its clocked copy, stretch, unit register) to reach this unit.
  bank_sum: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || ~(s0_move && (s0_mask != '0))
    || (first_bank == bank_of(s0_base[47:7] + 41'(first_rel)))))
    else $error("first line request steered to the wrong bank");
  lane_address: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || ~s0_valid
    || ({carry7[31], lane_word[31]} == 6'((8'(s0_base[6:0]) + 8'(s0_offset[998:992])) >> 2))))
    else $error("lane word index disagrees with the address sum");

  lsu_clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (s0_move),
    .test_mode(test_mode),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_base_line <= s0_base[47:7];
    for (int i = 0; i < LANES; i++) begin
      s1_rel[i] <= lane_rel[i];
      s1_word[i] <= lane_word[i];
      s1_bank[i] <= lane_bank[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_valid_next;
    end
  end

  // coalescer
  // The line and bank of the lowest unserved lane are registered a cycle ahead. The line is held
  // in several copies, each compared with a quarter of the lanes, to keep its load light.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      match[i] = s1_unserved[i] && (s1_rel[i] == s1_lead_rel[i / LANES_PER_COPY]);
    end
  end

  assign rest = s1_unserved & ~match;
  assign emit = s1_valid && (s1_unserved != '0) && credit_ok[s1_lead_bank] && (entries_free != '0);
  assign s1_finish = s1_valid && ((s1_unserved == '0) || (emit && (rest == '0)));

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      next_choice[i] = {s1_rel[i], s1_bank[i]};
    end
    {next_rel, next_bank} = lowest(rest, next_choice);
  end

  always_ff @(posedge clk) begin
    if (s0_move) begin
      s1_unserved <= s0_mask;
      s1_lead_bank <= first_bank;
      for (int c = 0; c < LEAD_COPIES; c++) begin
        s1_lead_rel[c] <= first_rel;
      end
    end else if (emit) begin
      s1_unserved <= rest;
      s1_lead_bank <= next_bank;
      for (int c = 0; c < LEAD_COPIES; c++) begin
        s1_lead_rel[c] <= next_rel;
      end
    end
  end

  // line request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_flush <= 1'b0;
      entry_push <= 1'b0;
      load_push <= 1'b0;
    end else begin
      line_valid <= emit ? (8'b1 << s1_lead_bank) : 8'b0;
      line_flush <= flush_pulse;
      entry_push <= emit;
      load_push <= s0_move;
    end
  end

  always_ff @(posedge clk) begin
    line_addr <= s1_base_line + {15'b0, s1_lead_rel[0]};
    line_mask <= match;
    for (int i = 0; i < LANES; i++) begin
      line_word[5*i +: 5] <= s1_word[i];
    end
    entry_bank <= s1_lead_bank;
    entry_half <= {|match[31:16], |match[15:0]};
    entry_last <= {|match[31:16] && !(|rest[31:16]), |match[15:0] && !(|rest[15:0])};
    entry_end <= (rest == '0);
    load_tag <= s0_tag;
    load_half <= {|s0_mask[31:16], |s0_mask[15:0]};
  end

  // bank intake credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      for (int b = 0; b < 8; b++) begin
        credit_count[b] <= '0;
      end
    end else begin
      credit_q <= bank_credit;
      for (int b = 0; b < 8; b++) begin
        if (credit_q[b] && !(emit && (s1_lead_bank == 3'(b)))) begin
          credit_count[b] <= credit_count[b] + 1'b1;
        end else if (!credit_q[b] && emit && (s1_lead_bank == 3'(b))) begin
          credit_count[b] <= credit_count[b] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < 8; b++) begin
      credit_ok[b] = (credit_count[b] != '0);
      credits_full = credits_full && (credit_count[b] == CREDIT_W'(BANK_CREDITS));
    end
  end

  // schedule entries in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_free <= ENTRIES_W'(ENTRY_DEPTH);
    end else begin
      if (entry_pop && !emit) begin
        entries_free <= entries_free + 1'b1;
      end else if (!entry_pop && emit) begin
        entries_free <= entries_free - 1'b1;
      end
    end
  end

  credit_bound: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1)
    || (credit_count[0] <= CREDIT_W'(BANK_CREDITS) && credit_count[7] <= CREDIT_W'(BANK_CREDITS))))
    else $error("bank credit count above the bank capacity");
  credit_held: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1)
    || ~emit || (credit_count[s1_lead_bank] != '0)))
    else $error("line request sent without a bank credit");

endmodule
