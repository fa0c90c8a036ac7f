module lsu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [63:0] bist_fail,
  output logic [7:0]  scancfg
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b0010;
  localparam logic [3:0] IR_SCANCFG = 4'b0011;
  localparam logic [31:0] IDCODE = 32'h1E1D0001;

  logic       sync_rst_n;
  logic       clocked_rst_n;
  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [66:0] dr_shift;
  logic       ack_sync;
  logic       busy_sync;
  logic       done_sync;
  logic       done_view;
  logic       pass;

  // The TAP is on no scan chain, so its own flops reset asynchronously on trst_n.
  // The status synchronizers take it through a reset synchronizer and its clocked copy.
  lsu_reset_sync u_reset_sync (
    .clk      (tck),
    .arst_n   (trst_n),
    .test_mode(1'b0),
    .rst_n    (sync_rst_n)
  );

  lsu_reset_clocked u_reset_clocked (
    .clk      (tck),
    .arst_n   (sync_rst_n),
    .test_mode(1'b0),
    .rst_n    (clocked_rst_n)
  );

  lsu_sync u_ack_sync (
    .clk     (tck),
    .rst_n   (clocked_rst_n),
    .async_in(bist_ack),
    .sync_out(ack_sync)
  );

  lsu_sync u_busy_sync (
    .clk     (tck),
    .rst_n   (clocked_rst_n),
    .async_in(bist_busy),
    .sync_out(busy_sync)
  );

  lsu_sync u_done_sync (
    .clk     (tck),
    .rst_n   (clocked_rst_n),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // fail bits come from the core clock and are only read once a finished run is seen
  assign done_view = done_sync && !busy_sync && !bist_request;
  assign pass = done_view && (bist_fail == '0);

  // data registers share one shift register, entered at the length of the selected one
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {35'b0, IDCODE};
        IR_BIST: dr_shift <= {done_view ? bist_fail : 64'b0, pass, done_view, busy_sync || bist_request};
        IR_SCANCFG: dr_shift <= {59'b0, scancfg};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {35'b0, tdi, dr_shift[31:1]};
        IR_BIST: dr_shift <= {tdi, dr_shift[66:1]};
        IR_SCANCFG: dr_shift <= {59'b0, tdi, dr_shift[7:1]};
        default: dr_shift <= {66'b0, tdi};
      endcase
    end
  end

  // update stage on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      scancfg <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      scancfg <= '0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end else if (state == UPDATE_DR && ir == IR_SCANCFG) begin
      scancfg <= dr_shift[7:0];
    end
  end

  // The start request stays high until the acknowledge is seen, and a new one waits until the
  // acknowledge has fallen again, so neither side can miss the other at any tck rate.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_sync) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_BIST && dr_shift[0] && !busy_sync) begin
      bist_request <= 1'b1;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
