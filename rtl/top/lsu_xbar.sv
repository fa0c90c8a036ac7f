module lsu_xbar #(
  parameter int LOAD_DEPTH = 64,
  parameter int ENTRY_DEPTH = 64,
  parameter int GROUPS = 3,
  parameter int PULL_TO_BUS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    quick_rst_n,
  input  logic                    test_mode,

  input  logic                    load_push,
  input  logic [7:0]              load_tag,
  input  logic [1:0]              load_half,
  output logic                    load_pop,

  input  logic                    entry_push,
  input  logic [2:0]              entry_bank,
  input  logic [1:0]              entry_half,
  input  logic [1:0]              entry_last,
  input  logic                    entry_end,
  output logic                    entry_pop,

  input  logic [7:0]              bank_ready,
  output logic [7:0]              bank_pull,

  input  logic [GROUPS-1:0]       group_valid,
  input  logic [GROUPS-1:0]       group_half,
  input  logic [GROUPS-1:0][511:0] group_data,
  input  logic [GROUPS-1:0][15:0] group_mask,
  input  logic [GROUPS-1:0][15:0] group_nonres,

  output logic                    ret_valid,
  output logic [7:0]              ret_tag,
  output logic                    ret_half,
  output logic [511:0]            ret_data,
  output logic [15:0]             ret_mask,
  output logic [15:0]             ret_nonres,
  output logic                    ret_last
);

  localparam int COUNT_W = 7;

  typedef struct packed {
    logic       in_valid;
    logic       in_half;
    logic       out_valid;
    logic       out_half;
    logic       out_merge;
    logic       out_last;
    logic [7:0] out_tag;
  } command_t;

  typedef struct packed {
    logic [15:0]  nonres;
    logic [15:0]  mask;
    logic [511:0] data;
  } beat_t;

  logic [9:0]  load_head;
  logic        load_empty;
  logic [7:0]  entry_head;
  logic        entry_empty;
  logic        load_pop_now;
  logic        entry_pop_now;

  logic [7:0]  p_tag;
  logic        p_has0;
  logic        p_has1;
  logic        p_blank;
  logic        p_need0;
  logic        p_need1;
  logic        p_valid;
  logic        p_pulled;
  logic        p_done0;
  logic        p_done1;
  logic        p_sent0;
  logic        p_sent1;
  logic        p_second;

  logic [2:0]  e_bank;
  logic [1:0]  e_half;
  logic [1:0]  e_last;
  logic        e_end;
  logic        e_half_now;
  logic        e_final;

  logic        o_valid;
  logic        o_need0;
  logic        o_need1;
  logic [7:0]  o_tag;
  logic        o_half;
  logic        o_final;

  logic [7:0]  ready_q;
  logic [COUNT_W-1:0] ready_count [8];
  logic [7:0]  ready_avail;

  logic        block;
  logic        pull;
  logic        done0_now;
  logic        done1_now;
  logic        p_out0;
  logic        p_out1;
  logic        sent0_after;
  logic        sent1_after;
  logic        pulled_after;
  logic        unsent_after;
  logic        o_free_after;
  logic        p_retire;
  logic        p_to_o;

  command_t    command;
  command_t    command_pipe [PULL_TO_BUS];
  command_t    arrive;

  beat_t       bus;
  logic        bus_valid;
  logic        bus_half;
  beat_t       accumulator [2];
  logic [1:0]  keep;
  logic [1:0]  take;
  logic [2:0]  select;

  // schedule queues
  lsu_queue #(.DEPTH(LOAD_DEPTH), .WIDTH(10), .HEAD_REGISTER(1'b1)) u_loads (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (load_push),
    .push_data({load_tag, load_half}),
    .pop      (load_pop_now),
    .head     (load_head),
    .empty    (load_empty)
  );

  lsu_queue #(.DEPTH(ENTRY_DEPTH), .WIDTH(8), .HEAD_REGISTER(1'b1)) u_entries (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .push     (entry_push),
    .push_data({entry_bank, entry_half, entry_last, entry_end}),
    .pop      (entry_pop_now),
    .head     (entry_head),
    .empty    (entry_empty)
  );

  assign {p_tag, p_has1, p_has0} = load_head;
  assign p_valid = !load_empty;
  assign p_blank = !p_has0 && !p_has1;
  assign p_need0 = p_has0 || p_blank;
  assign p_need1 = p_has1;

  assign {e_bank, e_half, e_last, e_end} = entry_head;
  assign e_half_now = !(e_half[0] && !p_second);
  assign e_final = !(e_half[0] && e_half[1]) || p_second;

  // ready counts
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      ready_avail[b] = (ready_count[b] != '0) || ready_q[b];
    end
  end

  // draining load, every beat already complete
  assign o_half = !o_need0;
  assign o_final = o_half || !o_need1;

  // pull one line-beat of the loading load; half 1 waits while the draining load
  // still has to send half 0 before its own half 1
  assign block = o_valid && e_half_now && o_need0 && o_need1;
  assign pull = p_valid && !p_blank && !p_pulled && !entry_empty && ready_avail[e_bank] && !block;

  // beats of the loading load, sent directly when nothing drains
  assign done0_now = p_blank || p_done0 || (pull && !e_half_now && e_last[0]);
  assign done1_now = p_done1 || (pull && e_half_now && e_last[1]);
  assign p_out0 = !o_valid && p_valid && p_need0 && !p_sent0 && done0_now;
  assign p_out1 = !o_valid && p_valid && p_need1 && !p_sent1 && (!p_need0 || p_sent0) && done1_now;

  assign sent0_after = p_sent0 || p_out0;
  assign sent1_after = p_sent1 || p_out1;
  assign pulled_after = p_blank || p_pulled || (pull && e_final && e_end);
  assign unsent_after = (p_need0 && !sent0_after) || (p_need1 && !sent1_after);
  assign o_free_after = !o_valid || o_final;
  assign p_retire = p_valid && pulled_after && !unsent_after;
  assign p_to_o = p_valid && pulled_after && unsent_after && o_free_after;
  assign load_pop_now = p_retire || p_to_o;
  assign entry_pop_now = pull && e_final;

  always_comb begin
    command.in_valid = pull;
    command.in_half = e_half_now;
    command.out_valid = o_valid || p_out0 || p_out1;
    command.out_half = o_valid ? o_half : !p_out0;
    command.out_merge = !o_valid && pull && ((p_out0 && !e_half_now) || (p_out1 && e_half_now));
    command.out_last = o_valid ? o_final : (p_out1 || !p_need1);
    command.out_tag = o_valid ? o_tag : p_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_pulled <= 1'b0;
      p_done0 <= 1'b0;
      p_done1 <= 1'b0;
      p_sent0 <= 1'b0;
      p_sent1 <= 1'b0;
      p_second <= 1'b0;
      o_valid <= 1'b0;
      o_need0 <= 1'b0;
      o_need1 <= 1'b0;
      load_pop <= 1'b0;
      entry_pop <= 1'b0;
    end else begin
      if (load_pop_now) begin
        p_pulled <= 1'b0;
        p_done0 <= 1'b0;
        p_done1 <= 1'b0;
        p_sent0 <= 1'b0;
        p_sent1 <= 1'b0;
      end else if (p_valid) begin
        p_pulled <= pulled_after;
        p_done0 <= done0_now;
        p_done1 <= done1_now;
        p_sent0 <= sent0_after;
        p_sent1 <= sent1_after;
      end
      if (pull) begin
        p_second <= !e_final;
      end
      if (p_to_o) begin
        o_valid <= 1'b1;
        o_need0 <= p_need0 && !sent0_after;
        o_need1 <= p_need1 && !sent1_after;
      end else if (o_valid) begin
        o_valid <= !o_final;
        o_need0 <= 1'b0;
        o_need1 <= o_need1 && !o_half;
      end
      load_pop <= load_pop_now;
      entry_pop <= entry_pop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (p_to_o) begin
      o_tag <= p_tag;
    end
  end

  // pulls and ready counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      bank_pull <= '0;
      for (int b = 0; b < 8; b++) begin
        ready_count[b] <= '0;
      end
    end else begin
      ready_q <= bank_ready;
      bank_pull <= pull ? (8'b1 << e_bank) : 8'b0;
      // the late pull only chooses between counts made ahead of it
      for (int b = 0; b < 8; b++) begin
        if (ready_q[b] && !(pull && (e_bank == 3'(b)))) begin
          ready_count[b] <= ready_count[b] + 1'b1;
        end else if (!ready_q[b] && pull && (e_bank == 3'(b))) begin
          ready_count[b] <= ready_count[b] - 1'b1;
        end
      end
    end
  end

  // the command waits for its line-beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < PULL_TO_BUS; s++) begin
        command_pipe[s] <= '0;
      end
    end else begin
      command_pipe[0] <= command;
      for (int s = 1; s < PULL_TO_BUS; s++) begin
        command_pipe[s] <= command_pipe[s-1];
      end
    end
  end

  assign arrive = command_pipe[PULL_TO_BUS-1];

  // merge of the group registers
  always_comb begin
    bus = '0;
    bus_valid = 1'b0;
    bus_half = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      bus.data = bus.data | group_data[g];
      bus.mask = bus.mask | group_mask[g];
      bus.nonres = bus.nonres | group_nonres[g];
      bus_valid = bus_valid | group_valid[g];
      bus_half = bus_half | group_half[g];
    end
  end

  // accumulators and return register
  // the reset clears the accumulators through the data path, so no bit needs a reset gate
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n || (arrive.out_valid && (arrive.out_half == h[0]))) begin
        keep[h] = 1'b0;
        take[h] = rst_n && arrive.in_valid && (arrive.in_half == h[0]) && !arrive.out_merge;
      end else begin
        keep[h] = 1'b1;
        take[h] = arrive.in_valid && (arrive.in_half == h[0]);
      end
    end
    select[0] = quick_rst_n && arrive.out_valid && !arrive.out_half;
    select[1] = quick_rst_n && arrive.out_valid && arrive.out_half;
    select[2] = quick_rst_n && arrive.out_valid && arrive.out_merge;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      accumulator[h] <= (keep[h] ? accumulator[h] : '0) | (take[h] ? bus : '0);
    end
  end

  // the return port falls quiet at the third edge of a core reset
  always_ff @(posedge clk) begin
    if (!rst_n || !quick_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= arrive.out_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_tag <= (arrive.out_valid && quick_rst_n) ? arrive.out_tag : '0;
    ret_half <= arrive.out_valid && quick_rst_n && arrive.out_half;
    ret_last <= arrive.out_valid && quick_rst_n && arrive.out_last;
    {ret_nonres, ret_mask, ret_data} <= (select[0] ? accumulator[0] : '0)
                                        | (select[1] ? accumulator[1] : '0)
                                        | (select[2] ? bus : '0);
  end

  // Checks begin at the sixth edge, because a gate-level run starts from any state and the pin
  // reset needs five edges (synchronizer, its clocked copy, stretch, unit register) to reach this unit.
  beat_on_time: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1)
    || (bus_valid == arrive.in_valid && (~bus_valid || bus_half == arrive.in_half))))
    else $error("line-beat out of step with its pull");
  quiet_return: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || ret_valid
    || ((ret_tag == '0) && ~ret_half && ~ret_last && (ret_data == '0) && (ret_mask == '0) && (ret_nonres == '0))))
    else $error("ret_* not zero while ret_valid is low");
  pull_with_ready: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || ~pull || ready_avail[e_bank]))
    else $error("pull without a ready line-beat");

endmodule
