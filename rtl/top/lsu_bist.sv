module lsu_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  output logic        start_ack,
  input  logic        quiet,
  input  logic        flush_busy,
  input  logic [63:0] bank_fail,

  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_clear,
  output logic        flush_pulse,

  output logic        busy,
  output logic        running,
  output logic        done,
  output logic [63:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    TAIL,
    EXIT
  } state_t;

  state_t     state;
  logic       start_sync;
  logic       start_seen;
  logic       start_taken;
  logic [2:0] element;
  logic [7:0] step;
  logic       second;
  logic [4:0] wait_count;
  logic       element_end;
  logic       read_op;
  logic       pattern;

  // The start synchronizer and the acknowledge have no reset. They follow the request through a core
  // reset, so a request still high when the reset ends counts as answered and starts no run.
  lsu_sync u_start_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(start_request),
    .sync_out(start_sync)
  );

  // The acknowledge trails busy and done by two cycles, so once the TAP sees it, it sees their new values too.
  always_ff @(posedge clk) begin
    start_seen <= start_sync;
    start_taken <= start_seen;
    start_ack <= start_taken;
  end

  // March C-: w0, up r0w1, up r1w0, down r0w1, down r1w0, r0
  assign read_op = (element == 3'd5) || ((element != 3'd0) && !second);
  assign pattern = read_op ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign element_end = (step == 8'd255) && (second || element == 3'd0 || element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      wait_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
      bist_clear <= 1'b0;
      flush_pulse <= 1'b0;
    end else begin
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
      flush_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (start_sync && !start_seen) begin
            state <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (quiet && !flush_busy) begin
            state <= RUN;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
            element <= '0;
            step <= '0;
            second <= 1'b0;
          end
        end
        RUN: begin
          bist_valid <= 1'b1;
          bist_write <= !read_op;
          bist_addr <= (element == 3'd3 || element == 3'd4) ? ~step : step;
          bist_pattern <= pattern;
          if (element == 3'd0 || element == 3'd5) begin
            step <= step + 1'b1;
          end else begin
            second <= !second;
            if (second) begin
              step <= step + 1'b1;
            end
          end
          if (element_end) begin
            element <= element + 1'b1;
            second <= 1'b0;
            if (element == 3'd5) begin
              state <= TAIL;
              wait_count <= '0;
            end
          end
        end
        TAIL: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'd15) begin
            state <= EXIT;
            bist_en <= 1'b0;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'd7) begin
            flush_pulse <= 1'b1;
          end
          if (wait_count == 5'd15) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Busy is a register of its own, since the TAP synchronizes it. The check begins at the sixth
  // edge, because a gate-level run starts from any state and the pin reset needs five edges
  // (synchronizer, its clocked copy, stretch, unit register) to reach this unit.
  busy_follows_state: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || (busy == (state != IDLE))))
    else $error("busy disagrees with the state");

  assign running = (state == RUN) || (state == TAIL) || (state == EXIT);

  // fail bits are sticky in the banks, and still after the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= bank_fail;
    end
  end

endmodule
