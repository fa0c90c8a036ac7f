module lsu_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic             full;
  logic             one;

  // entries are clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    lsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (write_ptr == PTR_W'(i))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // the empty flag is a register of its own, so that a late pop only picks between two terms
  assign one = (count == COUNT_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (!push && pop) begin
        count <= count - 1'b1;
      end
      empty <= !push && (pop ? one : empty);
    end
  end

  assign full = (count == COUNT_W'(DEPTH));

  // A registered head takes the read multiplexer off the consumer's paths. It loads the entry
  // after the head on a pop, or the pushed word when the queue is about to hold that word alone.
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0] head_q;

    always_ff @(posedge clk) begin
      if (pop ? one : empty) begin
        head_q <= push_data;
      end else if (pop) begin
        head_q <= entry[read_ptr + 1'b1];
      end
    end

    assign head = head_q;
  end else begin : g_head_mux
    assign head = entry[read_ptr];
  end

  // Checks begin at the sixth edge, because a gate-level run starts from any state and the pin
  // reset needs five edges (synchronizer, its clocked copy, stretch, unit register) to reach the
  // queue's unit.
  empty_flag: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || (empty == (count == '0))))
    else $error("empty flag disagrees with the count");
  no_overflow: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || ~(push && full && ~pop)))
    else $error("push into a full queue");
  no_underflow: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || ~(pop && empty)))
    else $error("pop from an empty queue");

endmodule
