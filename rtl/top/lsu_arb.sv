module lsu_arb #(
  parameter int L1_CREDITS = 64,
  parameter int QUEUE_DEPTH = lsu_pkg::FETCH_CREDITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             quick_rst_n,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [47:3]      meta_base,

  input  logic [7:0]       fetch_valid,
  input  logic [7:0][42:0] fetch_addr,
  input  logic [7:0][7:0]  fetch_id,
  output logic [7:0]       fetch_credit,

  output logic             l1_req_valid,
  output logic [42:0]      l1_req_addr,
  output logic [10:0]      l1_req_id,
  input  logic             l1_req_credit,

  input  logic             l1_rsp_valid,
  input  logic [10:0]      l1_rsp_id,
  input  logic [255:0]     l1_rsp_data,
  output logic [7:0]       fill_valid,
  output logic [7:0]       fill_id,
  output logic [255:0]     fill_data,

  output logic             idle
);

  localparam int CREDIT_W = $clog2(L1_CREDITS + 1);

  logic [7:0]       queue_empty;
  logic [7:0][50:0] queue_head;
  logic [7:0]       queue_pop;
  logic [7:0]       request;
  logic [7:0]       after_last;
  logic [7:0]       upper;
  logic [7:0]       grant;
  logic [2:0]       grant_bank;
  logic [50:0]      grant_head;
  logic             pick;

  logic             pick_valid;
  logic [2:0]       pick_bank;
  logic [42:0]      pick_addr;
  logic [7:0]       pick_id;
  logic [47:3]      meta_word;

  logic             credit_q;
  logic [CREDIT_W-1:0] credits;
  logic             credit_ok;

  // one queue per bank, written straight from its fetch port
  for (genvar b = 0; b < 8; b++) begin : g_queue
    lsu_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(51)) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .push     (fetch_valid[b]),
      .push_data({fetch_addr[b], fetch_id[b]}),
      .pop      (queue_pop[b]),
      .head     (queue_head[b]),
      .empty    (queue_empty[b])
    );
  end

  // round robin from the bank after the last winner, as a one-hot grant
  // The quick reset stays off the pick, whose loop is local. A pick in the few cycles before the
  // arbiter's own reset arrives is lost with l1_req_valid held low, and every bank is reset with it.
  assign request = ~queue_empty;
  assign upper = request & after_last;
  assign grant = (upper != '0) ? (upper & (~upper + 8'd1)) : (request & (~request + 8'd1));
  assign pick = enable && (request != '0) && credit_ok;
  assign queue_pop = pick ? grant : 8'b0;

  always_comb begin
    grant_bank = '0;
    grant_head = '0;
    for (int b = 0; b < 8; b++) begin
      grant_bank = grant_bank | (grant[b] ? 3'(b) : 3'b0);
      grant_head = grant_head | (grant[b] ? queue_head[b] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
      pick_valid <= 1'b0;
      fetch_credit <= '0;
      credit_q <= 1'b0;
      credits <= L1_CREDITS[CREDIT_W-1:0];
      credit_ok <= 1'b1;
    end else begin
      if (pick) begin
        after_last <= ~(grant | (grant - 8'd1));
      end
      pick_valid <= pick;
      fetch_credit <= queue_pop;
      credit_q <= l1_req_credit;
      if (pick && !credit_q) begin
        credits <= credits - 1'b1;
      end else if (!pick && credit_q) begin
        credits <= credits + 1'b1;
      end
      credit_ok <= credit_q || (credits > CREDIT_W'(1)) || ((credits == CREDIT_W'(1)) && !pick);
    end
  end

  always_ff @(posedge clk) begin
    pick_bank <= grant_bank;
    {pick_addr, pick_id} <= grant_head;
  end

  // metadata reads get their address from META_BASE and the word index in the field
  assign meta_word = meta_base[47:3] + {8'b0, pick_addr[36:0]};

  // the request port falls quiet at the third edge of a core reset
  always_ff @(posedge clk) begin
    if (!rst_n || !quick_rst_n) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_id[0]) begin
      l1_req_addr <= meta_word[47:5];
      l1_req_id <= {pick_bank, pick_id[7:3], meta_word[4:3], 1'b1};
    end else begin
      l1_req_addr <= pick_addr;
      l1_req_id <= {pick_bank, pick_id};
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        fill_valid[b] <= l1_rsp_valid && (l1_rsp_id[10:8] == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_id <= l1_rsp_id[7:0];
    fill_data <= l1_rsp_data;
  end

  // Credits are left out, because the partner may hold them for as long as it likes. A request
  // still at L1 belongs to a load whose last beat has not returned, and the register block counts those.
  assign idle = (&queue_empty) && !pick_valid && !l1_req_valid;

  // Checks begin at the sixth edge, because a gate-level run starts from any state and the pin
  // reset needs five edges (synchronizer, its clocked copy, stretch, unit register) to reach this unit.
  credit_flag: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1) || (credit_ok == (credits != '0))))
    else $error("credit_ok disagrees with the credit count");
  credit_bound: assert property (@(posedge clk) ##5 ((rst_n !== 1'b1)
    || (credits <= L1_CREDITS[CREDIT_W-1:0])))
    else $error("more credits than L1_CREDITS");

endmodule
