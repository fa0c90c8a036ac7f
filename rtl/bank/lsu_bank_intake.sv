module lsu_bank_intake #(
  parameter int PENDING = lsu_pkg::PENDING
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       lreq_valid,
  input  logic [lsu_pkg::LINE_W-1:0] lreq_line,
  input  logic [31:0]                lreq_mask,
  input  logic [159:0]               lreq_word,
  input  logic                       retire,
  output logic                       lreq_credit,
  output logic                       lreq_rst_done,
  output logic                       head_valid,
  output logic [lsu_pkg::LINE_W-1:0] head_line,
  output logic [31:0]                head_mask,
  output logic [159:0]               head_word,
  input  logic                       head_take
);

  localparam int DEPTH = (16 - PENDING > 2) ? 16 - PENDING : 2;
  localparam int CREDITS = PENDING + DEPTH;
  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(CREDITS + 1);
  localparam int DW = lsu_pkg::LINE_W + 32 + 160;

  logic          port_valid_q;
  logic [DW-1:0] port_data_q;
  logic          port_clk;
  logic [DW-1:0] queue_data [DEPTH];
  logic [PW-1:0] read_ptr;
  logic [PW-1:0] write_ptr;
  logic [PW:0]   count;
  logic          push;
  logic          pop;
  logic [DW-1:0] head_data;
  logic [CW-1:0] owed;
  logic          credit_now;

  // port register
  lsu_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (lreq_valid),
    .test_mode(test_mode),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= {lreq_line, lreq_mask, lreq_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= lreq_valid;
    end
  end

  // queue, bypassed while empty
  assign pop = head_take && (count != '0);
  assign push = port_valid_q && !(head_take && (count == '0));

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (write_ptr == PW'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [DW-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= port_data_q;
    end

    assign queue_data[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PW + 1)'(push) - (PW + 1)'(pop);
    end
  end

  assign head_valid = port_valid_q || (count != '0);
  assign head_data = (count != '0) ? queue_data[read_ptr] : port_data_q;
  assign head_line = head_data[DW-1 -: lsu_pkg::LINE_W];
  assign head_mask = head_data[191:160];
  assign head_word = head_data[159:0];

  // intake credits, the whole capacity after reset and one per retired entry
  assign credit_now = lreq_rst_done && (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lreq_rst_done <= 1'b0;
      lreq_credit <= 1'b0;
      owed <= CW'(CREDITS);
    end else begin
      lreq_rst_done <= 1'b1;
      lreq_credit <= credit_now;
      owed <= owed + CW'(retire) - CW'(credit_now);
    end
  end

`ifndef SYNTHESIS
  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  no_overflow: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1)
    || ~(push && ~pop && (count == (PW + 1)'(DEPTH)))));
`endif

endmodule
