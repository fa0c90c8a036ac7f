module lsu_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic        accepted,
  input  logic        beat,
  input  logic        beat_last,
  input  logic        req_ready,
  input  logic        arb_idle,
  input  logic        credits_full,
  input  logic        all_done,
  input  logic        bist_busy,
  input  logic        bist_running,

  output logic [47:3] meta_base,
  output logic        enable,
  output logic        flush_busy,
  output logic        flush_pulse,
  output logic        quiet
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_HOLD
  } flush_state_t;

  logic [6:0]   loads;
  logic [31:0]  beats;
  logic         beat_q;
  logic         beat_last_q;
  flush_state_t flush_state;
  logic [1:0]   hold_count;
  logic         idle;

  // loads inside the unit
  // The return port lies across the die, so its beats are registered here before they are counted.
  // The count and quiet follow the last beat one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      beat_last_q <= 1'b0;
      loads <= '0;
      beats <= '0;
    end else begin
      beat_q <= beat;
      beat_last_q <= beat && beat_last;
      loads <= loads + 7'(accepted) - 7'(beat_last_q);
      if (beat_q) begin
        beats <= beats + 1'b1;
      end
    end
  end

  assign idle = (loads == '0) && arb_idle && !flush_busy && !bist_busy;

  // a drain may start once req_ready is low, so no load can still slip in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= !req_ready && !accepted && (loads == '0) && arb_idle && credits_full;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_base <= '0;
      enable <= 1'b1;
    end else if (access && access_write) begin
      case (access_addr)
        8'h00: meta_base[31:3] <= access_wdata[31:3];
        8'h01: meta_base[47:32] <= access_wdata[15:0];
        8'h02: enable <= access_wdata[0];
        default: ;
      endcase
    end
  end

  // register reads
  always_comb begin
    case (access_addr)
      8'h00: access_rdata = {meta_base[31:3], 3'b000};
      8'h01: access_rdata = {16'b0, meta_base[47:32]};
      8'h02: access_rdata = {30'b0, flush_busy, enable};
      8'h03: access_rdata = {28'b0, all_done, bist_busy, flush_busy, idle};
      8'h04: access_rdata = beats;
      default: access_rdata = '0;
    endcase
  end

  // flush waits for the drain and for any BIST run past its own drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_pulse <= 1'b0;
      hold_count <= '0;
    end else begin
      flush_pulse <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (access && access_write && (access_addr == 8'h02) && access_wdata[1]) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (quiet && !bist_running) begin
            flush_state <= FLUSH_HOLD;
            flush_pulse <= 1'b1;
            hold_count <= '0;
          end
        end
        default: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == 2'd3) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

endmodule
