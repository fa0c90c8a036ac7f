module lsu_top #(
  parameter int PENDING = lsu_pkg::PENDING,
  parameter int L1_CREDITS = 64,
  parameter int RING_NODE = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          tck,
  input  logic          trst_n,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [47:0]   req_base,
  input  logic [1023:0] req_offset,
  input  logic [31:0]   req_mask,
  input  logic [7:0]    req_tag,

  output logic          ret_valid,
  output logic [7:0]    ret_tag,
  output logic          ret_half,
  output logic [511:0]  ret_data,
  output logic [15:0]   ret_mask,
  output logic [15:0]   ret_nonres,
  output logic          ret_last,

  output logic          l1_req_valid,
  output logic [42:0]   l1_req_addr,
  output logic [10:0]   l1_req_id,
  input  logic          l1_req_credit,
  input  logic          l1_rsp_valid,
  input  logic [10:0]   l1_rsp_id,
  input  logic [255:0]  l1_rsp_data,

  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  import lsu_floorplan::*;

  // register stages on the long wires, the same for every bank
  localparam int LREQ_STAGES = 1;
  localparam int BIST_STAGES = 1;
  localparam int FILL_STAGES = 2;
  localparam int LBEAT_STAGES = 2;
  localparam int BANK_PULL_TO_BEAT = 2;
  localparam int PULL_TO_BUS = 1 + BANK_PULL_TO_BEAT + LBEAT_STAGES;
  localparam int LREQ_W = 8 + 41 + 32 + 160 + 1;
  localparam int BIST_W = 13;
  localparam int FILL_W = 8 + 256;
  localparam int LBEAT_W = 1 + 1 + 512 + 16 + 16;

  localparam int UNIT_REQ = 0;
  localparam int UNIT_XBAR = 1;
  localparam int UNIT_ARB = 2;
  localparam int UNIT_REGS = 3;
  localparam int UNIT_BIST = 4;

  logic [4:0]       unit_rst_n;
  logic [7:0]       bank_rst_n;
  logic             quick_rst_n;
  logic             all_done;

  logic             accept_enable;
  logic             accepted;
  logic             credits_full;
  logic [7:0]       line_valid;
  logic [40:0]      line_addr;
  logic [31:0]      line_mask;
  logic [159:0]     line_word;
  logic             line_flush;
  logic             load_push;
  logic [7:0]       load_tag;
  logic [1:0]       load_half;
  logic             load_pop;
  logic             entry_push;
  logic [2:0]       entry_bank;
  logic [1:0]       entry_half;
  logic [1:0]       entry_last;
  logic             entry_end;
  logic             entry_pop;

  logic [GROUPS-1:0][LREQ_W-1:0] lreq_stage;
  logic [GROUPS-1:0][BIST_W-1:0] bist_stage;
  logic [GROUPS-1:0][FILL_W-1:0] fill_stage;
  logic [GROUPS-1:0][LBEAT_W-1:0] lbeat_merge;
  logic [GROUPS-1:0][LBEAT_W-1:0] lbeat_stage;
  logic [GROUPS-1:0]        group_valid;
  logic [GROUPS-1:0]        group_half;
  logic [GROUPS-1:0][511:0] group_data;
  logic [GROUPS-1:0][15:0]  group_mask;
  logic [GROUPS-1:0][15:0]  group_nonres;

  logic [7:0]        lreq_valid;
  logic [7:0][40:0]  lreq_line;
  logic [7:0][31:0]  lreq_mask;
  logic [7:0][159:0] lreq_word;
  logic [7:0]        lreq_flush;
  logic [7:0]        lreq_credit;
  logic [7:0]        lreq_rst_done;
  logic [7:0]        lbeat_ready;
  logic [7:0]        lbeat_pull;
  logic [7:0]        lbeat_valid;
  logic [7:0]        lbeat_half;
  logic [7:0][511:0] lbeat_data;
  logic [7:0][15:0]  lbeat_mask;
  logic [7:0][15:0]  lbeat_nonres;
  logic [7:0]        fetch_valid;
  logic [7:0][42:0]  fetch_addr;
  logic [7:0][7:0]   fetch_id;
  logic [7:0]        fetch_credit;
  logic [7:0]        arb_fill_valid;
  logic [7:0]        arb_fill_id;
  logic [255:0]      arb_fill_data;
  logic [7:0]        fill_valid;
  logic [7:0][7:0]   fill_id;
  logic [7:0][255:0] fill_data;
  logic [7:0]        bist_en;
  logic [7:0]        bist_valid;
  logic [7:0]        bist_write;
  logic [7:0][7:0]   bist_addr;
  logic [7:0]        bist_pattern;
  logic [7:0]        bist_clear;
  logic [7:0][7:0]   bist_fail_port;
  logic [63:0]       bank_fail;
  logic [7:0][7:0]   bank_scan_out;

  logic              arb_idle;
  logic [47:3]       meta_base;
  logic              enable;
  logic              flush_busy;
  logic              regs_flush;
  logic              quiet;
  logic              access;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;

  logic              bist_request;
  logic              bist_ack;
  logic              bist_busy;
  logic              bist_running;
  logic              bist_done;
  logic [63:0]       bist_fail;
  logic              bist_flush;
  logic              bist_en_out;
  logic              bist_valid_out;
  logic              bist_write_out;
  logic [7:0]        bist_addr_out;
  logic              bist_pattern_out;
  logic              bist_clear_out;
  logic [7:0]        scancfg;

  // core reset
  lsu_reset #(.UNITS(5)) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .bank_rst_done(lreq_rst_done),
    .unit_rst_n   (unit_rst_n),
    .bank_rst_n   (bank_rst_n),
    .quick_rst_n  (quick_rst_n),
    .all_done     (all_done)
  );

  // request stage
  assign accept_enable = all_done && enable && !flush_busy && !bist_busy;

  lsu_req #(
    .PENDING    (PENDING),
    .LOAD_DEPTH (lsu_pkg::SCHEDULE_DEPTH),
    .ENTRY_DEPTH(lsu_pkg::SCHEDULE_DEPTH)
  ) u_req (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_REQ]),
    .quick_rst_n  (quick_rst_n),
    .test_mode    (test_mode),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_base     (req_base),
    .req_offset   (req_offset),
    .req_mask     (req_mask),
    .req_tag      (req_tag),
    .accept_enable(accept_enable),
    .accepted     (accepted),
    .flush_pulse  (regs_flush || bist_flush),
    .bank_credit  (lreq_credit),
    .credits_full (credits_full),
    .line_valid   (line_valid),
    .line_addr    (line_addr),
    .line_mask    (line_mask),
    .line_word    (line_word),
    .line_flush   (line_flush),
    .load_push    (load_push),
    .load_tag     (load_tag),
    .load_half    (load_half),
    .load_pop     (load_pop),
    .entry_push   (entry_push),
    .entry_bank   (entry_bank),
    .entry_half   (entry_half),
    .entry_last   (entry_last),
    .entry_end    (entry_end),
    .entry_pop    (entry_pop)
  );

  // broadcast, fill and BIST command stages, one per bank group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    lsu_stage #(.WIDTH(LREQ_W), .DEPTH(LREQ_STAGES)) u_lreq_stage (
      .clk(clk),
      .d  ({line_valid, line_addr, line_mask, line_word, line_flush}),
      .q  (lreq_stage[g])
    );

    lsu_stage #(.WIDTH(FILL_W), .DEPTH(1)) u_fill_stage (
      .clk(clk),
      .d  ({arb_fill_id, arb_fill_data}),
      .q  (fill_stage[g])
    );

    lsu_stage #(.WIDTH(BIST_W), .DEPTH(BIST_STAGES)) u_bist_stage (
      .clk(clk),
      .d  ({bist_en_out, bist_valid_out, bist_write_out, bist_addr_out, bist_pattern_out, bist_clear_out}),
      .q  (bist_stage[g])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_port
    assign lreq_valid[b] = lreq_stage[group_of(b)][LREQ_W-8+b];
    assign {lreq_line[b], lreq_mask[b], lreq_word[b], lreq_flush[b]} = lreq_stage[group_of(b)][LREQ_W-9:0];
    assign {bist_en[b], bist_valid[b], bist_write[b], bist_addr[b], bist_pattern[b], bist_clear[b]} = bist_stage[group_of(b)];

    // The second fill register sits at each bank, because a column's first one is up to two rows away.
    lsu_stage #(.WIDTH(FILL_W), .DEPTH(FILL_STAGES - 1)) u_fill_bank_stage (
      .clk(clk),
      .d  (fill_stage[group_of(b)]),
      .q  ({fill_id[b], fill_data[b]})
    );

    lsu_stage #(.WIDTH(8), .DEPTH(BIST_STAGES)) u_fail_stage (
      .clk(clk),
      .d  (bist_fail_port[b]),
      .q  (bank_fail[8*b +: 8])
    );

    lsu_stage #(.WIDTH(1), .DEPTH(FILL_STAGES)) u_fill_valid_stage (
      .clk(clk),
      .d  (arb_fill_valid[b]),
      .q  (fill_valid[b])
    );
  end

  // line-beats merged by group, then at the crossbar
  always_comb begin
    lbeat_merge = '0;
    for (int b = 0; b < 8; b++) begin
      lbeat_merge[group_of(b)] = lbeat_merge[group_of(b)]
                                 | {lbeat_valid[b], lbeat_half[b], lbeat_data[b], lbeat_mask[b], lbeat_nonres[b]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_merge
    lsu_stage #(.WIDTH(LBEAT_W), .DEPTH(LBEAT_STAGES)) u_lbeat_stage (
      .clk(clk),
      .d  (lbeat_merge[g]),
      .q  (lbeat_stage[g])
    );

    assign {group_valid[g], group_half[g], group_data[g], group_mask[g], group_nonres[g]} = lbeat_stage[g];
  end

  // return crossbar
  lsu_xbar #(
    .LOAD_DEPTH (lsu_pkg::SCHEDULE_DEPTH),
    .ENTRY_DEPTH(lsu_pkg::SCHEDULE_DEPTH),
    .GROUPS     (GROUPS),
    .PULL_TO_BUS(PULL_TO_BUS)
  ) u_xbar (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_XBAR]),
    .quick_rst_n (quick_rst_n),
    .test_mode   (test_mode),
    .load_push   (load_push),
    .load_tag    (load_tag),
    .load_half   (load_half),
    .load_pop    (load_pop),
    .entry_push  (entry_push),
    .entry_bank  (entry_bank),
    .entry_half  (entry_half),
    .entry_last  (entry_last),
    .entry_end   (entry_end),
    .entry_pop   (entry_pop),
    .bank_ready  (lbeat_ready),
    .bank_pull   (lbeat_pull),
    .group_valid (group_valid),
    .group_half  (group_half),
    .group_data  (group_data),
    .group_mask  (group_mask),
    .group_nonres(group_nonres),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_half    (ret_half),
    .ret_data    (ret_data),
    .ret_mask    (ret_mask),
    .ret_nonres  (ret_nonres),
    .ret_last    (ret_last)
  );

  // memory arbiter
  lsu_arb #(.L1_CREDITS(L1_CREDITS)) u_arb (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_ARB]),
    .quick_rst_n  (quick_rst_n),
    .test_mode    (test_mode),
    .enable       (all_done),
    .meta_base    (meta_base),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_id     (fetch_id),
    .fetch_credit (fetch_credit),
    .l1_req_valid (l1_req_valid),
    .l1_req_addr  (l1_req_addr),
    .l1_req_id    (l1_req_id),
    .l1_req_credit(l1_req_credit),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data),
    .fill_valid   (arb_fill_valid),
    .fill_id      (arb_fill_id),
    .fill_data    (arb_fill_data),
    .idle         (arb_idle)
  );

  // register ring and core registers
  lsu_ring #(.RING_NODE(RING_NODE)) u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .rst_n         (unit_rst_n[UNIT_REGS]),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  lsu_regs u_regs (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_REGS]),
    .access      (access),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .accepted    (accepted),
    .beat        (ret_valid),
    .beat_last   (ret_last),
    .req_ready   (req_ready),
    .arb_idle    (arb_idle),
    .credits_full(credits_full),
    .all_done    (all_done),
    .bist_busy   (bist_busy),
    .bist_running(bist_running),
    .meta_base   (meta_base),
    .enable      (enable),
    .flush_busy  (flush_busy),
    .flush_pulse (regs_flush),
    .quiet       (quiet)
  );

  // test access and memory BIST
  lsu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_request(bist_request),
    .bist_ack    (bist_ack),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scancfg     (scancfg)
  );

  lsu_bist u_bist (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_BIST]),
    .start_request(bist_request),
    .start_ack    (bist_ack),
    .quiet        (quiet),
    .flush_busy   (flush_busy),
    .bank_fail    (bank_fail),
    .bist_en      (bist_en_out),
    .bist_valid   (bist_valid_out),
    .bist_write   (bist_write_out),
    .bist_addr    (bist_addr_out),
    .bist_pattern (bist_pattern_out),
    .bist_clear   (bist_clear_out),
    .flush_pulse  (bist_flush),
    .busy         (bist_busy),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // Top-level scan chains. Chain k enters at scan_in[k], passes through the top's own
  // segment k (its flip-flops are stitched after placement, between the port and the
  // first partition) and then through chain k of each partition in the order 0, 2, 4, 5,
  // 3, 1, 6, 7. A set SCANCFG bit passes that partition's chain inputs on to the next.
  localparam int CHAIN_BANKS [8] = '{0, 2, 4, 5, 3, 1, 6, 7};
  logic [8:0][7:0] chain_link;
  logic [7:0][7:0] bank_scan_in;

  assign chain_link[0] = scan_in;
  for (genvar i = 0; i < 8; i++) begin : g_chain
    assign bank_scan_in[CHAIN_BANKS[i]] = chain_link[i];
    assign chain_link[i+1] = scancfg[CHAIN_BANKS[i]] ? chain_link[i] : bank_scan_out[CHAIN_BANKS[i]];
  end
  assign scan_out = chain_link[8];

  // banks
  lsu_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .lreq_valid   (lreq_valid[0]),
    .lreq_line    (lreq_line[0]),
    .lreq_mask    (lreq_mask[0]),
    .lreq_word    (lreq_word[0]),
    .lreq_flush   (lreq_flush[0]),
    .lreq_credit  (lreq_credit[0]),
    .lreq_rst_done(lreq_rst_done[0]),
    .lbeat_ready  (lbeat_ready[0]),
    .lbeat_pull   (lbeat_pull[0]),
    .lbeat_valid  (lbeat_valid[0]),
    .lbeat_half   (lbeat_half[0]),
    .lbeat_data   (lbeat_data[0]),
    .lbeat_mask   (lbeat_mask[0]),
    .lbeat_nonres (lbeat_nonres[0]),
    .fetch_valid  (fetch_valid[0]),
    .fetch_addr   (fetch_addr[0]),
    .fetch_id     (fetch_id[0]),
    .fetch_credit (fetch_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_id      (fill_id[0]),
    .fill_data    (fill_data[0]),
    .bist_en      (bist_en[0]),
    .bist_valid   (bist_valid[0]),
    .bist_write   (bist_write[0]),
    .bist_addr    (bist_addr[0]),
    .bist_pattern (bist_pattern[0]),
    .bist_clear   (bist_clear[0]),
    .bist_fail    (bist_fail_port[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[0]),
    .scan_out     (bank_scan_out[0])
  );

  lsu_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .lreq_valid   (lreq_valid[1]),
    .lreq_line    (lreq_line[1]),
    .lreq_mask    (lreq_mask[1]),
    .lreq_word    (lreq_word[1]),
    .lreq_flush   (lreq_flush[1]),
    .lreq_credit  (lreq_credit[1]),
    .lreq_rst_done(lreq_rst_done[1]),
    .lbeat_ready  (lbeat_ready[1]),
    .lbeat_pull   (lbeat_pull[1]),
    .lbeat_valid  (lbeat_valid[1]),
    .lbeat_half   (lbeat_half[1]),
    .lbeat_data   (lbeat_data[1]),
    .lbeat_mask   (lbeat_mask[1]),
    .lbeat_nonres (lbeat_nonres[1]),
    .fetch_valid  (fetch_valid[1]),
    .fetch_addr   (fetch_addr[1]),
    .fetch_id     (fetch_id[1]),
    .fetch_credit (fetch_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_id      (fill_id[1]),
    .fill_data    (fill_data[1]),
    .bist_en      (bist_en[1]),
    .bist_valid   (bist_valid[1]),
    .bist_write   (bist_write[1]),
    .bist_addr    (bist_addr[1]),
    .bist_pattern (bist_pattern[1]),
    .bist_clear   (bist_clear[1]),
    .bist_fail    (bist_fail_port[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[1]),
    .scan_out     (bank_scan_out[1])
  );

  lsu_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .lreq_valid   (lreq_valid[2]),
    .lreq_line    (lreq_line[2]),
    .lreq_mask    (lreq_mask[2]),
    .lreq_word    (lreq_word[2]),
    .lreq_flush   (lreq_flush[2]),
    .lreq_credit  (lreq_credit[2]),
    .lreq_rst_done(lreq_rst_done[2]),
    .lbeat_ready  (lbeat_ready[2]),
    .lbeat_pull   (lbeat_pull[2]),
    .lbeat_valid  (lbeat_valid[2]),
    .lbeat_half   (lbeat_half[2]),
    .lbeat_data   (lbeat_data[2]),
    .lbeat_mask   (lbeat_mask[2]),
    .lbeat_nonres (lbeat_nonres[2]),
    .fetch_valid  (fetch_valid[2]),
    .fetch_addr   (fetch_addr[2]),
    .fetch_id     (fetch_id[2]),
    .fetch_credit (fetch_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_id      (fill_id[2]),
    .fill_data    (fill_data[2]),
    .bist_en      (bist_en[2]),
    .bist_valid   (bist_valid[2]),
    .bist_write   (bist_write[2]),
    .bist_addr    (bist_addr[2]),
    .bist_pattern (bist_pattern[2]),
    .bist_clear   (bist_clear[2]),
    .bist_fail    (bist_fail_port[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[2]),
    .scan_out     (bank_scan_out[2])
  );

  lsu_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .lreq_valid   (lreq_valid[3]),
    .lreq_line    (lreq_line[3]),
    .lreq_mask    (lreq_mask[3]),
    .lreq_word    (lreq_word[3]),
    .lreq_flush   (lreq_flush[3]),
    .lreq_credit  (lreq_credit[3]),
    .lreq_rst_done(lreq_rst_done[3]),
    .lbeat_ready  (lbeat_ready[3]),
    .lbeat_pull   (lbeat_pull[3]),
    .lbeat_valid  (lbeat_valid[3]),
    .lbeat_half   (lbeat_half[3]),
    .lbeat_data   (lbeat_data[3]),
    .lbeat_mask   (lbeat_mask[3]),
    .lbeat_nonres (lbeat_nonres[3]),
    .fetch_valid  (fetch_valid[3]),
    .fetch_addr   (fetch_addr[3]),
    .fetch_id     (fetch_id[3]),
    .fetch_credit (fetch_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_id      (fill_id[3]),
    .fill_data    (fill_data[3]),
    .bist_en      (bist_en[3]),
    .bist_valid   (bist_valid[3]),
    .bist_write   (bist_write[3]),
    .bist_addr    (bist_addr[3]),
    .bist_pattern (bist_pattern[3]),
    .bist_clear   (bist_clear[3]),
    .bist_fail    (bist_fail_port[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[3]),
    .scan_out     (bank_scan_out[3])
  );

  lsu_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_rst_n[4]),
    .lreq_valid   (lreq_valid[4]),
    .lreq_line    (lreq_line[4]),
    .lreq_mask    (lreq_mask[4]),
    .lreq_word    (lreq_word[4]),
    .lreq_flush   (lreq_flush[4]),
    .lreq_credit  (lreq_credit[4]),
    .lreq_rst_done(lreq_rst_done[4]),
    .lbeat_ready  (lbeat_ready[4]),
    .lbeat_pull   (lbeat_pull[4]),
    .lbeat_valid  (lbeat_valid[4]),
    .lbeat_half   (lbeat_half[4]),
    .lbeat_data   (lbeat_data[4]),
    .lbeat_mask   (lbeat_mask[4]),
    .lbeat_nonres (lbeat_nonres[4]),
    .fetch_valid  (fetch_valid[4]),
    .fetch_addr   (fetch_addr[4]),
    .fetch_id     (fetch_id[4]),
    .fetch_credit (fetch_credit[4]),
    .fill_valid   (fill_valid[4]),
    .fill_id      (fill_id[4]),
    .fill_data    (fill_data[4]),
    .bist_en      (bist_en[4]),
    .bist_valid   (bist_valid[4]),
    .bist_write   (bist_write[4]),
    .bist_addr    (bist_addr[4]),
    .bist_pattern (bist_pattern[4]),
    .bist_clear   (bist_clear[4]),
    .bist_fail    (bist_fail_port[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[4]),
    .scan_out     (bank_scan_out[4])
  );

  lsu_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_rst_n[5]),
    .lreq_valid   (lreq_valid[5]),
    .lreq_line    (lreq_line[5]),
    .lreq_mask    (lreq_mask[5]),
    .lreq_word    (lreq_word[5]),
    .lreq_flush   (lreq_flush[5]),
    .lreq_credit  (lreq_credit[5]),
    .lreq_rst_done(lreq_rst_done[5]),
    .lbeat_ready  (lbeat_ready[5]),
    .lbeat_pull   (lbeat_pull[5]),
    .lbeat_valid  (lbeat_valid[5]),
    .lbeat_half   (lbeat_half[5]),
    .lbeat_data   (lbeat_data[5]),
    .lbeat_mask   (lbeat_mask[5]),
    .lbeat_nonres (lbeat_nonres[5]),
    .fetch_valid  (fetch_valid[5]),
    .fetch_addr   (fetch_addr[5]),
    .fetch_id     (fetch_id[5]),
    .fetch_credit (fetch_credit[5]),
    .fill_valid   (fill_valid[5]),
    .fill_id      (fill_id[5]),
    .fill_data    (fill_data[5]),
    .bist_en      (bist_en[5]),
    .bist_valid   (bist_valid[5]),
    .bist_write   (bist_write[5]),
    .bist_addr    (bist_addr[5]),
    .bist_pattern (bist_pattern[5]),
    .bist_clear   (bist_clear[5]),
    .bist_fail    (bist_fail_port[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[5]),
    .scan_out     (bank_scan_out[5])
  );

  lsu_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_rst_n[6]),
    .lreq_valid   (lreq_valid[6]),
    .lreq_line    (lreq_line[6]),
    .lreq_mask    (lreq_mask[6]),
    .lreq_word    (lreq_word[6]),
    .lreq_flush   (lreq_flush[6]),
    .lreq_credit  (lreq_credit[6]),
    .lreq_rst_done(lreq_rst_done[6]),
    .lbeat_ready  (lbeat_ready[6]),
    .lbeat_pull   (lbeat_pull[6]),
    .lbeat_valid  (lbeat_valid[6]),
    .lbeat_half   (lbeat_half[6]),
    .lbeat_data   (lbeat_data[6]),
    .lbeat_mask   (lbeat_mask[6]),
    .lbeat_nonres (lbeat_nonres[6]),
    .fetch_valid  (fetch_valid[6]),
    .fetch_addr   (fetch_addr[6]),
    .fetch_id     (fetch_id[6]),
    .fetch_credit (fetch_credit[6]),
    .fill_valid   (fill_valid[6]),
    .fill_id      (fill_id[6]),
    .fill_data    (fill_data[6]),
    .bist_en      (bist_en[6]),
    .bist_valid   (bist_valid[6]),
    .bist_write   (bist_write[6]),
    .bist_addr    (bist_addr[6]),
    .bist_pattern (bist_pattern[6]),
    .bist_clear   (bist_clear[6]),
    .bist_fail    (bist_fail_port[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[6]),
    .scan_out     (bank_scan_out[6])
  );

  lsu_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_rst_n[7]),
    .lreq_valid   (lreq_valid[7]),
    .lreq_line    (lreq_line[7]),
    .lreq_mask    (lreq_mask[7]),
    .lreq_word    (lreq_word[7]),
    .lreq_flush   (lreq_flush[7]),
    .lreq_credit  (lreq_credit[7]),
    .lreq_rst_done(lreq_rst_done[7]),
    .lbeat_ready  (lbeat_ready[7]),
    .lbeat_pull   (lbeat_pull[7]),
    .lbeat_valid  (lbeat_valid[7]),
    .lbeat_half   (lbeat_half[7]),
    .lbeat_data   (lbeat_data[7]),
    .lbeat_mask   (lbeat_mask[7]),
    .lbeat_nonres (lbeat_nonres[7]),
    .fetch_valid  (fetch_valid[7]),
    .fetch_addr   (fetch_addr[7]),
    .fetch_id     (fetch_id[7]),
    .fetch_credit (fetch_credit[7]),
    .fill_valid   (fill_valid[7]),
    .fill_id      (fill_id[7]),
    .fill_data    (fill_data[7]),
    .bist_en      (bist_en[7]),
    .bist_valid   (bist_valid[7]),
    .bist_write   (bist_write[7]),
    .bist_addr    (bist_addr[7]),
    .bist_pattern (bist_pattern[7]),
    .bist_clear   (bist_clear[7]),
    .bist_fail    (bist_fail_port[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (bank_scan_in[7]),
    .scan_out     (bank_scan_out[7])
  );

endmodule
