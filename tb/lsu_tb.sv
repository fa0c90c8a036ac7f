`timescale 1ns/1ps

module lsu_tb;

  import lsu_model_pkg::*;
  import lsu_tb_pkg::*;

  localparam addr_t META_BASE = 48'h0123_4560_0000;
  localparam addr_t DATA_BASE = 48'h0000_4000_0000;

  localparam bit [7:0] REG_META_BASE_LO = 8'h00;
  localparam bit [7:0] REG_META_BASE_HI = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_STATUS = 8'h03;
  localparam bit [7:0] REG_BEATS = 8'h04;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST = 4'b0010;
  localparam bit [3:0] IR_SCANCFG = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE = 32'h1E1D_0001;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic checks_on = 1'b0;
  longint cycle;
  real period_ns = 0.909;

  // unit ports
  logic          req_valid;
  logic          req_ready;
  logic [47:0]   req_base;
  logic [1023:0] req_offset;
  logic [31:0]   req_mask;
  logic [7:0]    req_tag;
  logic          ret_valid;
  logic [7:0]    ret_tag;
  logic          ret_half;
  logic [511:0]  ret_data;
  logic [15:0]   ret_mask;
  logic [15:0]   ret_nonres;
  logic          ret_last;
  logic          l1_req_valid;
  logic [42:0]   l1_req_addr;
  logic [10:0]   l1_req_id;
  logic          l1_req_credit;
  logic          l1_rsp_valid;
  logic [10:0]   l1_rsp_id;
  logic [255:0]  l1_rsp_data;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  // In shift the tester drives clk and ring_clk from one source, so ring_clk then follows clk.
  bit clocks_joined = 1'b0;

  initial begin
    #3.1;
    forever begin
      if (clocks_joined) begin
        @(clk);
        ring_clk = clk;
      end else begin
        #5 ring_clk = ~ring_clk;
      end
    end
  end

  // the jtag driver may hold tck at either level
  initial begin
    #7.3;
    forever begin
      #20;
      wait (!(tck_held && tck == tck_held_level));
      tck = ~tck;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  lsu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_base      (req_base),
    .req_offset    (req_offset),
    .req_mask      (req_mask),
    .req_tag       (req_tag),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_half      (ret_half),
    .ret_data      (ret_data),
    .ret_mask      (ret_mask),
    .ret_nonres    (ret_nonres),
    .ret_last      (ret_last),
    .l1_req_valid  (l1_req_valid),
    .l1_req_addr   (l1_req_addr),
    .l1_req_id     (l1_req_id),
    .l1_req_credit (l1_req_credit),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_id     (l1_rsp_id),
    .l1_rsp_data   (l1_rsp_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  lsu_req_driver u_driver (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_base  (req_base),
    .req_offset(req_offset),
    .req_mask  (req_mask),
    .req_tag   (req_tag)
  );

  lsu_ret_monitor u_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .checks_on (checks_on),
    .ret_valid (ret_valid),
    .ret_tag   (ret_tag),
    .ret_half  (ret_half),
    .ret_data  (ret_data),
    .ret_mask  (ret_mask),
    .ret_nonres(ret_nonres),
    .ret_last  (ret_last)
  );

  lsu_l1_responder u_l1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .checks_on    (checks_on),
    .l1_req_valid (l1_req_valid),
    .l1_req_addr  (l1_req_addr),
    .l1_req_id    (l1_req_id),
    .l1_req_credit(l1_req_credit),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data)
  );

  lsu_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .checks_on     (checks_on),
    .shifting      (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  lsu_jtag_driver u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  lsu_port_checks u_checks (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .checks_on   (checks_on),
    .req_ready   (req_ready),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_half    (ret_half),
    .ret_data    (ret_data),
    .ret_mask    (ret_mask),
    .ret_nonres  (ret_nonres),
    .ret_last    (ret_last),
    .l1_req_valid(l1_req_valid),
    .l1_req_addr (l1_req_addr),
    .l1_req_id   (l1_req_id)
  );

  // watchdog
  longint cycle_limit = 60000;
  int stall_limit = 6000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("run did not finish within %0d cycles", cycle_limit));
      $finish;
    end
    if (expected.size() == 0 && request_queue.size() == 0)
      last_progress_cycle = cycle;
    if (checks_on && (expected.size() > 0 || request_queue.size() > 0) &&
        cycle - last_progress_cycle > stall_limit) begin
      fail($sformatf("no load accepted or returned for %0d cycles, %0d beats expected, %0d loads waiting",
                     stall_limit, expected.size(), request_queue.size()));
      $finish;
    end
  end

  // scan chains with scan_en low
  bit stitched_partitions = 1'b0;
  bit scan_toggling = 1'b0;
  bit scan_watching = 1'b0;
  bit [7:0] scan_follows;
  bit [7:0] scan_inverts;

  always @(posedge clk)
    if (scan_toggling)
      scan_in <= 8'($urandom);

  always @(negedge clk)
    if (scan_watching) begin
      if (!stitched_partitions && scan_out !== 8'h00)
        fail($sformatf("scan_out %02h with scan_en low and a partition in the chains", scan_out));
      scan_follows &= ~(scan_out ^ scan_in);
      scan_inverts &= scan_out ^ scan_in;
    end

  // stimulus state
  int unsigned random_state = 1;
  bit [7:0] next_tag;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 15);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // stimulus
  task automatic push(addr_t base, bit [1023:0] offset, bit [31:0] mask);
    request_queue.push_back('{base: base, offset: offset, mask: mask, tag: next_tag});
    next_tag++;
  endtask

  task automatic push_line(line_t line, bit [31:0] mask = '1);
    push({line, 7'd0}, contiguous_offsets(), mask);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_loads(int limit = 20000);
    longint start;
    start = cycle;
    while ((request_queue.size() > 0 || expected.size() > 0) && cycle - start < limit)
      @(posedge clk);
    if (request_queue.size() > 0 || expected.size() > 0)
      fail($sformatf("loads did not drain within %0d cycles", limit));
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start;
    wait_loads(limit);
    start = cycle;

    // every withheld L1 credit back, so that the next step starts with all of them
    while ((l1_outstanding > 0 || l1_credits_owed > 0) && cycle - start < limit)
      @(posedge clk);
    if (l1_outstanding > 0)
      fail("l1 requests still outstanding with no load in the unit");
    if (l1_credits_owed > 0)
      fail("l1 credits still withheld with no load in the unit");
    wait_cycles(20);
  endtask

  // memory image
  function automatic region_t region_in_bank(region_t start, int bank);
    region_t region;
    region = start;
    while (region_bank(region) != bank[2:0])
      region++;
    return region;
  endfunction

  function automatic bit [2:0] workload_code(int unsigned value);
    case (value % 10)
      0, 1: return 3'd0;
      2, 3, 4: return 3'd1;
      default: return 3'd2;
    endcase
  endfunction

  function automatic void build_region(region_t region, bit resident, int mode);
    bit [2:0] code;
    memory.clear_region(region, resident, 15'(next_random()));
    for (int i = 0; i < 16; i++) begin
      case (mode)
        0: code = workload_code(next_random());
        1: code = 3'(random_below(5));
        2: code = 3'(i % 8);
        default: code = 3'(mode - 10);
      endcase
      memory.store_line({region, 4'(i)}, code, next_random());
    end
  endfunction

  // registers
  task automatic set_meta_base(addr_t base);
    u_ring.write(REG_META_BASE_LO, base[31:0]);
    u_ring.write(REG_META_BASE_HI, {16'd0, base[47:32]});
    memory.meta_base = {base[47:3], 3'd0};
  endtask

  task automatic flush();
    bit [31:0] value;
    longint start;
    u_ring.write(REG_CONTROL, 32'h3);
    start = cycle;
    do begin
      u_ring.read(REG_CONTROL, value);
    end while (value[1] && cycle - start < 20000);
    if (value != 32'h1)
      fail($sformatf("CONTROL reads %08h after a flush", value));
  endtask

  // macro accesses, counted by the SRAM models
  function automatic longint unsigned macro_enables();
    return fakeram7_64x28_enables + fakeram_256x64_enables + fakeram7_64x256_enables;
  endfunction

  // the two ring reads span a few hundred cycles of the idle unit, in which no macro may be enabled
  task automatic check_status_idle();
    bit [31:0] value;
    longint unsigned enables;
    enables = macro_enables();
    u_ring.read(REG_STATUS, value);
    if (value != 32'h9)
      fail($sformatf("STATUS reads %08h with the unit idle, expected 00000009", value));
    u_ring.read(REG_BEATS, value);
    if (value != 32'(beats_since_reset))
      fail($sformatf("BEATS reads %0d, %0d beats returned since reset", value, beats_since_reset));
    if (macro_enables() != enables)
      fail($sformatf("SRAM macros enabled in %0d macro cycles while the unit was idle", macro_enables() - enables));
  endtask

  // bring-up
  task automatic start_unit(addr_t meta_base = META_BASE, bit set_base = 1'b1);
    longint start;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #50;

    // Resets change on the falling edge, clear of the window of the edge that takes them.
    @(negedge clk);
    rst_n <= 1'b1;
    checks_on = 1'b1;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge tck);
    trst_n <= 1'b1;
    start = cycle;
    while (req_ready !== 1'b1 && cycle - start < 1000)
      @(posedge clk);
    if (req_ready !== 1'b1)
      fail("req_ready did not rise after the reset");
    if (set_base)
      set_meta_base(meta_base);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n <= 1'b0;
    wait_cycles(length);
    @(negedge clk);

    // fetches issued before the reset still carry the old base
    memory.meta_base = '0;
    rst_n <= 1'b1;
  endtask

  // resident-hit workload
  task automatic test_workload();
    region_t first;
    int regions;
    int start_beats;
    int window_beats;
    bit [1023:0] offset;
    int mode;
    int latency;
    int code;

    // latency sweep, in cycles from a request at the L1 port to its response there
    // the responder drives a response in the cycle after its due edge, hence the one less
    if ($value$plusargs("l1_latency=%d", latency)) begin
      l1_latency_min = latency - 1;
      l1_latency_max = latency - 1;
      l1_early_credits = 1'b1;
    end
    mode = 0;
    if ($value$plusargs("line_code=%d", code))
      mode = 10 + code;

    first = DATA_BASE[47:11];
    regions = 160;
    for (int r = 0; r < regions; r++)
      build_region(first + region_t'(r), 1'b1, mode);
    start_unit();

    // warm the metadata
    for (int k = 0; k < regions; k += 32) begin
      for (int lane = 0; lane < 32; lane++)
        offset[32*lane +: 32] = 32'((k + lane) % regions) << 11;
      push(DATA_BASE, offset, '1);
    end
    wait_idle();

    // stream of aligned lines
    start_beats = beats_seen;
    for (int i = 0; i < regions * 16; i++)
      push_line({first, 4'd0} + line_t'(i));
    while (beats_seen < start_beats + 512)
      @(posedge clk);
    start_beats = beats_seen;
    wait_cycles(4096);
    window_beats = beats_seen - start_beats;
    if (request_queue.size() == 0)
      fail("the stream ran dry inside the measuring window");
    $display("FIGURE halflines_per_kcycle %0d", window_beats * 1000 / 4096);
    $display("%0d beats in 4096 cycles ending at cycle %0d", window_beats, cycle);
    wait_idle();
    check_status_idle();
  endtask

  // The next three cases count entries and out-buffer lines of bank 0 from reset, so they run first.

  // After 32 misses the replacement pointer is back at out-buffer line 0. Entry 2 then hits line 2,
  // two steps ahead of the pointer, and the third miss after it must pass over that line.
  task automatic check_held_line(region_t start);
    region_t first;
    region_t second;
    region_t fresh;
    sector_t held;

    first = region_in_bank(start, 0);
    second = region_in_bank(first + 1, 0);
    fresh = region_in_bank(second + 1, 0);
    build_region(first, 1'b1, 11);
    build_region(second, 1'b1, 11);
    build_region(fresh, 1'b1, 11);

    // one line at a time, so that no held line steers the pointer
    for (int i = 0; i < 32; i++) begin
      push_line({(i < 16) ? first : second, 4'(i)});
      wait_idle();
    end

    // eighteen hits on line 10 keep the held line waiting
    held = {first, 4'd2, 2'd0};
    for (int i = 0; i < 18; i++)
      push_line({first, 4'd10});
    push_line({first, 4'd2});
    for (int i = 0; i < 3; i++)
      push_line({fresh, 4'(i)});
    push_line({first, 4'd2});
    wait_idle();
    if (l1_data_fetches[held] != 1)
      fail($sformatf("a line held by a waiting hit was replaced and fetched %0d times",
                     l1_data_fetches[held]));
  endtask

  // Before their first write the tag macros hold the simulator's start value, all zeros or all
  // ones. Regions with either tag, in a set of bank 0 that nothing has used since reset (set 49),
  // must still miss and come back resident.
  task automatic check_reset_set();
    region_t regions [2];

    regions[0] = {28'h000_0000, 6'd49, 3'd7};
    regions[1] = {28'hfff_ffff, 6'd49, 3'd7};
    foreach (regions[i]) begin
      build_region(regions[i], 1'b1, 12);
      push_line({regions[i], 4'd3});
    end
    wait_idle();
  endtask

  // The fill of a region meets the compare stage of a later lookup in that region at one of the
  // offsets. The owner of the fetch, on an even entry, has a reserved code and fetches nothing,
  // and the lookup beside it needs one sector.
  task automatic check_fill_beside_lookup(region_t start);
    region_t region;
    int meta_reads;

    region = region_in_bank(start, 0);
    memory.clear_region(region, 1'b1);
    memory.store_line({region, 4'd0}, 3'd6, next_random());
    memory.store_line({region, 4'd1}, 3'd1, next_random());
    l1_latency_min = 1;
    l1_latency_max = 1;
    for (int offset = -8; offset <= 12; offset++) begin
      flush();
      l1_meta_held[region] = 1'b1;
      meta_reads = l1_meta_requests;
      push_line({region, 4'd0});
      while (l1_meta_requests == meta_reads)
        @(posedge clk);
      wait_cycles(4);
      if (offset < 0) begin
        push_line({region, 4'd1});
        wait_cycles(-offset);
        l1_meta_held.delete(region);
      end else begin
        l1_meta_held.delete(region);
        wait_cycles(offset);
        push_line({region, 4'd1});
      end
      wait_idle();
    end
    l1_latency_min = 30;
    l1_latency_max = 30;
  endtask

  // first-beat latency of hits
  task automatic test_latency();
    region_t region;
    line_t lines [8];
    int load;
    longint worst;
    longint latency;
    bit [1023:0] offset;

    start_unit();
    check_held_line(DATA_BASE[47:11] + 400);
    check_reset_set();
    check_fill_beside_lookup(DATA_BASE[47:11] + 600);

    for (int b = 0; b < 8; b++) begin
      region = region_in_bank(DATA_BASE[47:11] + region_t'(16 * b), b);
      build_region(region, 1'b1, 1);
      lines[b] = {region, 4'd6};
    end

    // warm lines and neighbours
    for (int b = 0; b < 8; b++) begin
      push_line(lines[b]);
      push_line(lines[b] + 1);
    end
    wait_idle();

    // one load on an idle unit
    worst = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int b = 0; b < 8; b++) begin
        load = loads_accepted;
        push_line(lines[b], pass ? 32'h0000_ffff : 32'hffff_ffff);
        wait_idle();
        latency = first_beat_latency[load];
        if (latency > worst)
          worst = latency;
      end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // first beat on two lines
    load = loads_accepted;
    push({lines[3], 7'd0} + 96, contiguous_offsets(), '1);
    wait_idle();
    $display("latency of a first beat that needs two lines: %0d cycles", first_beat_latency[load]);

    // first beat on eight lines
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = 32'((lane % 8) * 32'h800 * 16) + 32'(4 * lane);
    load = loads_accepted;
    push({lines[0], 7'd0}, offset, '1);
    wait_idle();
    load = loads_accepted;
    push({lines[0], 7'd0}, offset, '1);
    wait_idle();
    $display("latency of a first beat that needs eight hit lines: %0d cycles", first_beat_latency[load]);

    // queued behind a busy unit
    for (int b = 0; b < 4; b++)
      push_line(lines[b]);
    load = loads_accepted + 3;
    wait_idle();
    $display("latency of a hit queued behind three loads: %0d cycles", first_beat_latency[load]);
    check_status_idle();
  endtask

  // codes, masks, misses and credits
  task automatic test_codes();
    region_t all_codes;
    region_t absent;
    region_t merged [2];
    region_t spread;
    bit [1023:0] offset;
    int previous;

    all_codes = DATA_BASE[47:11];
    build_region(all_codes, 1'b1, 2);
    absent = all_codes + 32;
    for (int r = 0; r < 32; r++)
      build_region(absent + region_t'(r), 1'b0, 1);
    merged[0] = all_codes + 64;
    merged[1] = all_codes + 65;
    build_region(merged[0], 1'b1, 1);
    build_region(merged[1], 1'b1, 14);
    spread = all_codes + 128;
    for (int r = 0; r < 16; r++)
      build_region(spread + region_t'(r), 1'b1, 1);
    start_unit();

    // every code and residency
    push(DATA_BASE, contiguous_offsets(), '0);
    for (int i = 0; i < 16; i++)
      push_line({all_codes, 4'(i)});
    for (int i = 0; i < 16; i++)
      push_line({absent, 4'(i)}, next_random());
    push(DATA_BASE, contiguous_offsets(), '0);
    push(DATA_BASE, contiguous_offsets(), '0);
    for (int i = 0; i < 16; i++)
      push_line({all_codes, 4'(i)}, next_random() & next_random());
    push_line({all_codes, 4'd4}, 32'hffff_0000);
    push_line({all_codes, 4'd3}, 32'h0000_ffff);
    push_line({all_codes, 4'd2}, 32'h8000_0001);
    wait_idle();

    // merged metadata misses
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = 32'((lane / 8) * 5 * 128 + (lane % 8) * 12);
    push({merged[0], 11'd0}, offset, '1);
    for (int i = 0; i < 4; i++)
      push_line({merged[1], 4'(3 * i + 1)});
    wait_idle();
    if (l1_meta_fetches[merged[0]] != 1 || l1_meta_fetches[merged[1]] != 1)
      fail($sformatf("merged misses fetched metadata %0d and %0d times",
                     l1_meta_fetches[merged[0]], l1_meta_fetches[merged[1]]));

    // responses out of order
    l1_in_order = 1'b0;
    l1_latency_min = 4;
    l1_latency_max = 90;
    for (int i = 0; i < 48; i++)
      push_line({spread + region_t'(i % 8), 4'(i / 8)}, (i % 5 == 0) ? next_random() : '1);
    wait_idle();

    // credits withheld
    l1_hold_credits = 1'b1;
    previous = l1_data_requests + l1_meta_requests;
    for (int i = 0; i < 64; i++)
      push_line({spread + region_t'(8 + i % 8), 4'(i / 8)});
    wait_cycles(600);
    $display("l1 requests issued with credits withheld: %0d", l1_data_requests + l1_meta_requests - previous);
    if (l1_data_requests + l1_meta_requests - previous > 64)
      fail("more than 64 l1 requests issued without a credit returned");
    l1_hold_credits = 1'b0;
    wait_idle();
    l1_in_order = 1'b1;
    l1_latency_min = 30;
    l1_latency_max = 30;

    // in-buffer full of raw sectors
    for (int b = 0; b < 8; b++)
      check_in_buffer_fill(b, all_codes + region_t'(192 + 16 * b));

    model_cases();
    check_status_idle();
  endtask

  // Fifteen raw lines and one line of code 2 need 62 of the 64 in-buffer sectors. With every data
  // response held, the bank must still request all 62.
  task automatic check_in_buffer_fill(int bank, region_t start);
    region_t raw;
    region_t other;
    int previous;
    longint begin_cycle;

    raw = region_in_bank(start, bank);
    other = region_in_bank(raw + 1, bank);
    build_region(raw, 1'b1, 14);
    build_region(other, 1'b1, 12);
    memory.store_line({other, 4'd1}, 3'd0, next_random());

    // metadata of both regions cached
    push_line({raw, 4'd15});
    push_line({other, 4'd1});
    wait_idle();

    l1_hold_data = 1'b1;
    previous = l1_data_requests;
    for (int i = 0; i < 15; i++)
      push_line({raw, 4'(i)});
    push_line({other, 4'd0});
    begin_cycle = cycle;
    while (l1_data_requests - previous < 62 && cycle - begin_cycle < 400)
      @(posedge clk);
    wait_cycles(20);
    if (l1_data_requests - previous != 62)
      fail($sformatf("bank %0d requested %0d sectors with its data responses held, expected 62",
                     bank, l1_data_requests - previous));
    l1_hold_data = 1'b0;
    wait_idle();
  endtask

  // model checking cases
  localparam addr_t MODEL_META_BASE = 48'h8000_0000_0000;

  function automatic void model_region(addr_t address, bit [2:0] codes [$]);
    memory.clear_region(address[47:11], 1'b1);
    foreach (codes[i])
      memory.store_line({address[47:11], 4'(i)}, codes[i], next_random());
  endfunction

  // one lane at the first word of the line
  task automatic model_load(addr_t base, output int load);
    load = loads_accepted + request_queue.size();
    push(base, '0, 32'h1);
  endtask

  task automatic wait_accepted(int load);
    while (loads_accepted <= load)
      @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic model_cases();
    int load [6];
    int meta_reads;
    int data_reads;
    int done;
    region_t region_a;
    region_t region_b;

    set_meta_base(MODEL_META_BASE);
    l1_latency_min = 1;
    l1_latency_max = 1;

    // intake overflow: the fill of the first load meets two lookups of its line
    region_a = 48'h00_0000 >> 11;
    model_region(48'h00_0000, '{1});
    for (int delay = 0; delay <= 8; delay++) begin
      flush();
      meta_reads = l1_meta_requests;
      data_reads = l1_data_requests;
      l1_meta_held[region_a] = 1'b1;
      model_load(48'h00_0080, load[0]);
      wait_accepted(load[0]);
      wait_until(accept_cycle[load[0]] + 4);
      l1_meta_held.delete(region_a);
      wait_cycles(delay);
      model_load(48'h00_0080, load[1]);
      model_load(48'h00_0080, load[2]);
      wait_loads(1000);
      wait_idle();
      if (l1_meta_requests - meta_reads != 1 || l1_data_requests - data_reads != 0)
        fail($sformatf("model_intake_overflow, D = %0d: %0d metadata and %0d data reads, expected 1 and 0",
                       delay, l1_meta_requests - meta_reads, l1_data_requests - data_reads));
    end
    $display("model_intake_overflow: D = 0 to 8 done at cycle %0d", cycle);

    // metadata write: two fills in consecutive cycles while line requests arrive
    region_b = 48'h00_7800 >> 11;
    model_region(48'h00_0000, '{2, 0, 1, 1});
    model_region(48'h00_7800, '{1});
    for (int delay = 0; delay <= 10; delay++) begin
      flush();
      meta_reads = l1_meta_requests;
      l1_meta_held[region_a] = 1'b1;
      l1_meta_held[region_b] = 1'b1;
      model_load(48'h00_0000, load[0]);
      model_load(48'h00_7800, load[1]);

      // the later loads follow the held reads, as they do in the model, which has no top pipeline
      while (l1_meta_requests - meta_reads < 2)
        @(posedge clk);
      for (int i = 2; i < 6; i++)
        model_load(addr_t'(128 * (i - 1)), load[i]);
      wait_accepted(load[2]);
      wait_until(accept_cycle[load[2]] + delay);
      l1_meta_held.delete(region_a);
      wait_cycles(1);
      l1_meta_held.delete(region_b);
      wait_loads(1000);
      wait_idle();
      if (l1_meta_requests - meta_reads != 2)
        fail($sformatf("model_meta_write, D = %0d: %0d metadata reads, expected 2",
                       delay, l1_meta_requests - meta_reads));
    end
    $display("model_meta_write: D = 0 to 10 done at cycle %0d", cycle);

    // follow race: a fill of set 0 beside a lookup in set 0
    region_b = 48'h10_0000 >> 11;
    model_region(48'h00_0000, '{2});
    model_region(48'h10_0000, '{1});
    for (int delay = 0; delay <= 8; delay++) begin
      flush();
      l1_meta_held[region_b] = 1'b1;
      model_load(48'h00_0080, load[0]);
      model_load(48'h10_0000, load[1]);
      done = loads_done;
      while (loads_done == done)
        @(posedge clk);
      model_load(48'h00_0000, load[2]);
      wait_accepted(load[2]);
      wait_until(accept_cycle[load[2]] + delay);
      l1_meta_held.delete(region_b);
      wait_loads(1000);
      wait_idle();
    end
    $display("model_follow_race: D = 0 to 8 done at cycle %0d", cycle);

    l1_latency_min = 30;
    l1_latency_max = 30;
  endtask

  // lane patterns
  task automatic test_patterns();
    region_t surface;
    region_t evicted;
    region_t flight;
    region_t hits;
    region_t neighbour;
    region_t far_left;
    region_t far_right;
    region_t bank_zero;
    bit [1023:0] offset;
    int x;
    int y;
    int previous;

    surface = DATA_BASE[47:11];
    for (int r = 0; r < 40; r++)
      build_region(surface + region_t'(r), 1'b1, 1);
    evicted = region_in_bank(surface + 64, 5);
    build_region(evicted, 1'b1, 13);
    for (int k = 1; k <= 4; k++)
      build_region(evicted + region_t'(512 * k), 1'b1, 12);
    flight = surface + 100;
    build_region(flight, 1'b1, 14);
    hits = region_in_bank(surface + 120, 2);
    build_region(hits, 1'b1, 1);
    neighbour = region_in_bank(hits + 1, 2);
    build_region(neighbour, 1'b1, 1);
    far_left = region_in_bank(surface + 140, 0);
    far_right = region_in_bank(far_left + 1, 7);
    build_region(far_left, 1'b1, 1);
    build_region(far_right, 1'b1, 1);
    for (int lane = 0; lane < 32; lane++) begin
      bank_zero = region_t'(lane * 64);
      memory.clear_region(bank_zero, 1'b1);
      memory.store_line({bank_zero, 4'd0}, 3'(1 + lane % 4), next_random());
    end
    start_unit();

    // metadata evicted, line kept
    push_line({evicted, 4'd4});
    wait_idle();
    for (int k = 1; k <= 4; k++) begin
      push_line({evicted + region_t'(512 * k), 4'd4});
      wait_idle();
    end
    previous = l1_data_requests + l1_meta_requests;
    push_line({evicted, 4'd4});
    wait_idle();
    if (l1_data_requests + l1_meta_requests != previous)
      fail("an out-buffer hit whose metadata was evicted fetched from l1");

    // 2x2 quads
    offset = '0;
    for (int pitch = 64; pitch <= 2048; pitch *= 2) begin
      if (pitch == 256 || pitch == 512 || pitch == 1024)
        continue;
      for (int lane = 0; lane < 32; lane++) begin
        x = 2 * ((lane / 4) / 2) + lane % 2;
        y = 2 * ((lane / 4) % 2) + (lane / 2) % 2;
        offset[32*lane +: 32] = 32'(y * pitch + x * 4);
      end
      for (int i = 0; i < 4; i++)
        push({surface, 11'd0} + addr_t'(i * 32), offset, '1);
      push({surface, 11'd0} + 16, offset, next_random());
    end

    // loads 96 bytes into a line
    push({surface + region_t'(2), 4'd6, 7'd96}, contiguous_offsets(), '1);
    push({surface + region_t'(2), 4'd15, 7'd96}, contiguous_offsets(), '1);
    push({surface + region_t'(3), 4'd15, 7'd96}, contiguous_offsets(), 32'hffff_00ff);

    // sixteen lines in one beat
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = 32'((lane % 16) * 128 + lane * 4);
    push({surface + region_t'(4), 11'd0}, offset, '1);
    wait_idle();

    // thirty-two lines in bank 0
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = 32'(lane * 32'h2_0000 + (lane % 32) * 4);
    push('0, offset, '1);
    push('0, offset, '1);
    wait_idle();

    // one line, then sixteen
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = (lane < 16) ? 32'(lane * 4) : 32'((lane - 15) * 32'h880 + lane * 4);
    push({surface + region_t'(8), 11'd0}, offset, '1);
    push({surface + region_t'(8), 11'd0}, offset, 32'h0001_fffe);
    wait_idle();

    // alternating banks 0 and 7
    for (int i = 0; i < 24; i++) begin
      for (int lane = 0; lane < 32; lane++)
        offset[32*lane +: 32] = ((lane < 16) ^ i[0]) ? 32'(lane * 4)
                                                     : 32'((far_right - far_left) * 2048 + lane * 4);
      push({far_left, 4'(i % 16), 7'd0}, offset, '1);
      push_line({(i % 2) ? far_left : far_right, 4'(i % 16)});
    end
    wait_idle();

    // hits among misses
    for (int i = 0; i < 8; i++)
      push_line({hits, 4'(i)});
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      push_line({hits, 4'(i)});
      push_line({hits, 4'(8 + i)});
      push_line({neighbour, 4'(i)}, next_random());
    end
    wait_idle();

    // lines in flight requested again
    l1_latency_min = 100;
    l1_latency_max = 100;
    l1_data_fetches.delete();
    push_line({flight, 4'd0});
    push_line({flight, 4'd0});
    push_line({flight, 4'd1}, 32'h0000_0f00);
    push_line({flight, 4'd0}, 32'h00ff_0000);
    push_line({flight, 4'd1});
    push_line({flight, 4'd0});
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      sector_t sector;
      sector = {flight, 4'(i / 4), 2'(i % 4)};
      if (!l1_data_fetches.exists(sector) || l1_data_fetches[sector] != 1)
        fail($sformatf("sector %011h of a line in flight was fetched %0d times", sector,
                       l1_data_fetches.exists(sector) ? l1_data_fetches[sector] : 0));
    end
    if (l1_meta_fetches[flight] != 1)
      fail($sformatf("metadata of a region in flight was fetched %0d times", l1_meta_fetches[flight]));
    l1_latency_min = 30;
    l1_latency_max = 30;
    check_tree_lru(surface + 4096);
    check_status_idle();
  endtask

  // Five regions A to E share one metadata set in each bank. After A, B, C and D fill the four ways
  // and A hits again, the tree LRU names C, so E must replace C and leave D cached.
  task automatic check_tree_lru(region_t start);
    region_t regions [8][5];
    int order [8] = '{0, 1, 2, 3, 0, 4, 3, 2};
    int line [8] = '{0, 0, 0, 0, 1, 0, 1, 1};
    int want [5] = '{1, 1, 2, 1, 1};
    int previous;

    for (int b = 0; b < 8; b++) begin
      regions[b][0] = region_in_bank(start + region_t'(16 * b), b);
      for (int k = 0; k < 5; k++) begin
        if (k > 0)
          regions[b][k] = regions[b][0] + region_t'(512 * k);
        build_region(regions[b][k], 1'b1, 12);
      end
    end
    flush();

    for (int step = 0; step < 8; step++) begin
      for (int b = 0; b < 8; b++)
        push_line({regions[b][order[step]], 4'(line[step])});
      wait_idle();
    end

    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 5; k++)
        if (l1_meta_fetches[regions[b][k]] != want[k])
          fail($sformatf("bank %0d: metadata of region %c fetched %0d times, expected %0d",
                         b, 8'(65 + k), l1_meta_fetches[regions[b][k]], want[k]));

    // the eight lines since the flush all fit the out-buffer
    previous = l1_data_requests + l1_meta_requests;
    for (int step = 0; step < 8; step++)
      for (int b = 0; b < 8; b++)
        push_line({regions[b][order[step]], 4'(line[step])});
    wait_idle();
    if (l1_data_requests + l1_meta_requests != previous)
      fail($sformatf("%0d l1 reads for lines that the out-buffer holds",
                     l1_data_requests + l1_meta_requests - previous));
  endtask

  // mixed traffic
  task automatic push_traffic(region_t first, int regions, int count);
    bit [1023:0] offset;
    region_t region;
    for (int i = 0; i < count; i++) begin
      region = first + region_t'(random_below(regions));
      case (random_below(3))
        0: push_line({region, 4'(random_below(16))});
        1: push_line({region, 4'(random_below(16))}, next_random());
        default: begin
          for (int lane = 0; lane < 32; lane++)
            offset[32*lane +: 32] = random_below(regions * 2048);
          push({first, 11'd0}, offset, next_random());
        end
      endcase
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    region_t first;
    int lengths [2];
    int done;
    longint start;
    int low;
    int dropped;
    first = DATA_BASE[47:11];
    for (int r = 0; r < 16; r++)
      build_region(first + region_t'(r), 1'b1, 1);
    start_unit();
    lengths[0] = 4;
    lengths[1] = 300;
    l1_stale_responses = 1'b1;

    foreach (lengths[k]) begin
      push_traffic(first, 16, 60);
      done = loads_done;
      while (loads_done < done + 15)
        @(posedge clk);
      wait_cycles(40 + random_below(20));
      $display("core reset of %0d cycles with %0d beats expected and %0d l1 requests outstanding",
               lengths[k], expected.size(), l1_outstanding);
      core_reset(lengths[k]);

      // first cycle of ready
      while (req_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      $display("req_ready rose %0d cycles after the reset ended, %0d loads dropped so far", u_checks.ready_delay,
               loads_dropped);
      wait_idle();
      check_status_idle();

      // back to the working base
      set_meta_base(META_BASE);
      flush();
      push_traffic(first, 16, 40);
      wait_idle();
      check_status_idle();
    end

    // A pulse between two edges of an idle unit is seen by no sampling block here, but the
    // synchronizer asserts at once, so req_ready must fall and stay low for the stretch.
    @(posedge clk);
    #(period_ns / 5) rst_n = 1'b0;
    #(period_ns / 5) rst_n = 1'b1;
    start = cycle;
    low = 0;
    while (cycle - start < 400 && !(req_ready === 1'b1 && cycle - start > 2)) begin
      @(posedge clk);
      if (req_ready === 1'b0)
        low++;
    end
    $display("core reset pulse between two edges: req_ready low for %0d cycles", low);
    if (low < 32 || req_ready !== 1'b1)
      fail($sformatf("req_ready low for %0d cycles after a core reset pulse between two edges, expected 32 or more", low));
    beats_since_reset = 0;
    memory.meta_base = '0;
    check_status_idle();
    set_meta_base(META_BASE);
    push_traffic(first, 16, 40);
    wait_idle();
    check_status_idle();

    // Loads offered to an idle unit as rst_n falls meet req_ready still high, so some are taken in
    // the three edges after the fall. Those are dropped and only the later ones return.
    dropped = loads_dropped;
    for (int i = 0; i < 8; i++)
      push_line({first + region_t'(i), 4'(i)});
    while (req_valid !== 1'b1)
      @(posedge clk);
    core_reset(4);
    wait_idle();
    $display("core reset with loads offered: %0d loads dropped", loads_dropped - dropped);
    if (loads_dropped == dropped)
      fail("no load was taken in the three edges after rst_n fell");
    check_status_idle();
    set_meta_base(META_BASE);
    check_bist_start_reset(first);
  endtask

  // A core reset one tck and 20 core cycles after the update that starts a BIST run meets the start
  // while it still crosses between the two domains. The run must be abandoned, and the scan of the
  // next start reads the register as the reset left it.
  task automatic check_bist_start_reset(region_t first);
    bit [127:0] out;
    bit [3:0] captured;
    bit [66:0] status;
    longint released;
    longint started;

    u_jtag.move(1'b0);
    u_jtag.shift_ir(IR_BIST, captured);
    u_jtag.shift_dr(67, 128'h1, out);
    @(posedge tck);
    wait_cycles(20);
    if (req_ready !== 1'b0)
      fail("req_ready high one tck after a BIST start");
    core_reset(4);
    released = cycle;
    while (req_ready !== 1'b1 && cycle - released < 4000)
      @(posedge clk);
    $display("core reset during a BIST start: req_ready rose %0d cycles after the release", cycle - released);
    if (cycle - released > 100)
      fail($sformatf("req_ready rose %0d cycles after a core reset during a BIST start, expected 100 or fewer",
                     cycle - released));

    // a later start
    u_jtag.idle(4);
    u_jtag.shift_dr(67, 128'h1, out);
    if (out[2:0] != 3'b000)
      fail($sformatf("BIST register %017h after a core reset during a start, expected busy, done and pass clear",
                     out[66:0]));
    started = cycle;
    while (req_ready === 1'b1 && cycle - started < 200)
      @(posedge clk);
    if (req_ready === 1'b1)
      fail("a BIST start after a core reset was not taken");
    u_jtag.idle(60);
    bist_poll(status, 2);
    if (status != 67'h6)
      fail($sformatf("BIST status %017h of the start after a core reset, expected pass", status));

    set_meta_base(META_BASE);
    push_traffic(first, 16, 20);
    wait_idle();
    check_status_idle();
  endtask

  // register ring
  task automatic test_ring();
    region_t first;
    line_t reload;
    bit [1023:0] offset;
    bit [31:0] value;
    bit [31:0] other;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] after_reset;
    bit ok;
    bit taken;
    int previous;
    int done;
    bit busy_seen;
    string seen;
    string outcome;

    first = DATA_BASE[47:11];
    for (int r = 0; r < 16; r++)
      build_region(first + region_t'(r), 1'b1, 1);
    reload = {first + region_t'(5), 4'd3};
    memory.store_line(reload, 3'd4, 1);
    start_unit(META_BASE, 1'b0);

    // reset values
    u_ring.expect_read(REG_META_BASE_LO, 32'h0);
    u_ring.expect_read(REG_META_BASE_HI, 32'h0);
    u_ring.expect_read(REG_CONTROL, 32'h1);
    u_ring.expect_read(REG_STATUS, 32'h9);
    u_ring.expect_read(REG_BEATS, 32'h0);
    u_ring.expect_read(8'h05, 32'h0);
    u_ring.expect_read(8'hff, 32'h0);

    // widths and unlisted addresses
    u_ring.write(REG_META_BASE_LO, 32'hffff_ffff);
    u_ring.write(REG_META_BASE_HI, 32'hffff_ffff);
    u_ring.expect_read(REG_META_BASE_LO, 32'hffff_fff8);
    u_ring.expect_read(REG_META_BASE_HI, 32'h0000_ffff);
    u_ring.write(8'h07, 32'h1234_5678);
    u_ring.expect_read(8'h07, 32'h0);
    u_ring.write(REG_STATUS, 32'h0);
    u_ring.write(REG_BEATS, 32'h77);
    u_ring.expect_read(REG_STATUS, 32'h9);
    u_ring.expect_read(REG_BEATS, 32'h0);
    set_meta_base(META_BASE);
    u_ring.expect_read(REG_META_BASE_LO, META_BASE[31:0]);
    u_ring.expect_read(REG_META_BASE_HI, {16'd0, META_BASE[47:32]});

    // forwarding around a request
    for (int i = 0; i < 3; i++)
      u_ring.send_foreign({2'd0, 6'(5 + i), 8'(i), 32'hf000_0000 | i});
    u_ring.send_foreign({2'd2, 6'd0, 8'h02, 32'hf100_0002});
    u_ring.send_foreign({2'd3, 6'd0, 8'h00, 32'hf200_0000});
    u_ring.expect_read(REG_CONTROL, 32'h1);
    u_ring.send_foreign({2'd1, 6'd63, 8'h00, 32'hf300_0000});
    u_ring.send_foreign({2'd1, 6'd1, 8'h00, 32'hf400_0000});
    repeat (8) @(posedge ring_clk);
    $display("ring: %0d packets forwarded", u_ring.forwarded_count);
    if (u_ring.forwarded_count != 7)
      fail($sformatf("%0d of 7 packets for other nodes were forwarded", u_ring.forwarded_count));

    // requests for each node whose number differs from this node's in one bit alone, so that a
    // comparison that leaves out any bit of the node field takes one of them
    previous = u_ring.forwarded_count;
    for (int b = 0; b < 6; b++) begin
      u_ring.send_foreign({2'd0, u_ring.NODE ^ 6'(1 << b), REG_CONTROL, 32'h0});
      u_ring.send_foreign({2'd1, u_ring.NODE ^ 6'(1 << b), REG_META_BASE_LO, 32'hc0de_0000 | 32'(b << 4)});
    end
    repeat (16) @(posedge ring_clk);
    $display("ring: %0d of 12 requests for nodes one bit away forwarded", u_ring.forwarded_count - previous);
    if (u_ring.forwarded_count - previous != 12)
      fail($sformatf("%0d of 12 requests for nodes one bit away from node %0d were forwarded",
                     u_ring.forwarded_count - previous, u_ring.NODE));
    u_ring.expect_read(REG_META_BASE_LO, META_BASE[31:0]);

    // two requests back to back
    previous = u_ring.bounced_count;
    fork
      u_ring.expect_read(REG_CONTROL, 32'h1);
      u_ring.expect_read(REG_META_BASE_LO, META_BASE[31:0]);
    join
    $display("ring: %0d requests bounced while the node was busy", u_ring.bounced_count - previous);
    if (u_ring.bounced_count == previous)
      fail("a second request to the node was not forwarded while the first was served");

    // enable cleared holds loads back
    u_ring.write(REG_CONTROL, 32'h0);
    wait_cycles(8);
    previous = loads_accepted;
    push_line({first, 4'd0});
    wait_cycles(300);
    if (loads_accepted != previous)
      fail("a load was accepted with CONTROL.enable clear");
    u_ring.write(REG_CONTROL, 32'h1);
    wait_idle();

    // ring reset during a write
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = 32'((lane % 16) * 2048);
    push({first, 11'd0}, offset, '1);
    wait_idle();
    push_traffic(first, 16, 150);
    for (int delay = 0; delay < 8; delay++) begin
      u_ring.read(REG_META_BASE_LO, old_value);
      new_value = {16'h00ab, 8'(delay), 8'h00};
      fork
        u_ring.access(1'b1, REG_META_BASE_LO, new_value, value, ok, 40);
        begin
          repeat (delay + 1) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n <= 1'b0;
          repeat (3) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n <= 1'b1;

          // a packet at the fourth edge after the release is dropped, and a read at the fifth is taken
          repeat (2) @(posedge ring_clk);
          @(negedge ring_clk);
          previous = u_ring.bounced_count;
          u_ring.send_foreign({2'd0, 6'd20, 8'(delay), 32'hd000_0000 | delay});
          u_ring.access(1'b0, REG_META_BASE_LO, 32'd0, after_reset, taken, 40);
          if (!taken || u_ring.bounced_count != previous)
            fail("a read at the fifth ring_clk edge after a ring reset was not taken at once");
        end
      join
      if (after_reset != old_value && after_reset != new_value)
        fail($sformatf("META_BASE_LO reads %08h after a ring reset during its write, expected %08h or %08h",
                       after_reset, old_value, new_value));
      outcome = (after_reset == new_value) ? "took effect" : "was dropped";
      $display("ring reset %0d cycles into a write: the write %s", delay, outcome);
    end

    // A pulse between two edges must still reset the node, which then drops the packets that arrive
    // at the third and fourth edges and forwards the others.
    previous = u_ring.dropped_count;
    for (int i = 0; i < 8; i++)
      u_ring.send_foreign({2'd0, 6'(9 + i), 8'(i), 32'he000_0000 | i});
    repeat (3) @(posedge ring_clk);
    #2 ring_rst_n = 1'b0;
    #2 ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    $display("ring reset pulse between two edges: %0d packets dropped", u_ring.dropped_count - previous);
    if (u_ring.dropped_count - previous != 2)
      fail($sformatf("a ring reset pulse between two edges dropped %0d packets, expected 2",
                     u_ring.dropped_count - previous));
    u_ring.expect_read(REG_CONTROL, 32'h1);
    wait_idle();
    set_meta_base(META_BASE);
    flush();

    // flush during traffic
    push_traffic(first, 16, 100);
    done = loads_done;
    while (loads_done < done + 20)
      @(posedge clk);
    u_ring.write(REG_CONTROL, 32'h3);
    busy_seen = 1'b0;
    do begin
      u_ring.read(REG_STATUS, value);
      u_ring.read(REG_CONTROL, other);
      busy_seen |= value[1];
    end while (other[1]);
    if (other != 32'h1)
      fail($sformatf("CONTROL reads %08h after a flush", other));
    seen = busy_seen ? "seen" : "not seen";
    $display("flush during traffic: STATUS.flush_busy %s", seen);
    wait_idle();

    // reload after a flush
    push_line(reload);
    wait_idle();
    flush();
    previous = l1_data_fetches[{reload, 2'd0}];
    memory.store_line(reload, 3'd4, 2);
    push_line(reload);
    wait_idle();
    if (l1_data_fetches[{reload, 2'd0}] != previous + 1)
      fail("a line was not fetched again after a flush");
    check_status_idle();
  endtask

  // BIST operations at the macros
  // Every bank takes the command bus through the same registers, so the eight metadata macros see
  // each operation in the same cycle, and every 64-word macro sees exactly those on addresses
  // below 64, in that cycle too. The counts start from an idle unit and stop at the last operation.
  localparam int MARCH_OPS = 2560;
  bit bist_watching = 1'b0;
  longint unsigned bist_base [3];
  int bist_ops;
  int bist_low_ops;

  function automatic bit march_below_64(int op);
    int element;
    int step;
    if (op < 256)
      return op < 64;
    if (op >= 2304)
      return op - 2304 < 64;
    element = 1 + (op - 256) / 512;
    step = ((op - 256) % 512) / 2;
    return ((element >= 3) ? 255 - step : step) < 64;
  endfunction

  task automatic watch_bist_start();
    bist_base = '{fakeram_256x64_enables, fakeram7_64x28_enables, fakeram7_64x256_enables};
    bist_ops = 0;
    bist_low_ops = 0;
    bist_watching = 1'b1;
  endtask

  task automatic watch_bist_end();
    if (bist_watching)
      fail($sformatf("the metadata macros saw %0d of the %0d BIST operations", bist_ops, MARCH_OPS));
    bist_watching = 1'b0;
  endtask

  always @(negedge clk)
    if (bist_watching) begin
      longint unsigned meta;
      longint unsigned tag;
      longint unsigned line;
      meta = fakeram_256x64_enables - bist_base[0];
      tag = fakeram7_64x28_enables - bist_base[1];
      line = fakeram7_64x256_enables - bist_base[2];
      if (meta % 8 != 0 || meta / 8 > MARCH_OPS) begin
        fail($sformatf("the eight metadata macros were enabled %0d times in a BIST run, not in step", meta));
        bist_watching = 1'b0;
      end else begin
        while (bist_ops < int'(meta / 8)) begin
          bist_low_ops += int'(march_below_64(bist_ops));
          bist_ops++;
        end
        if (tag != 32 * bist_low_ops || line != 24 * bist_low_ops) begin
          fail($sformatf("after BIST operation %0d the tag macros were enabled %0d times and the line buffers %0d, expected %0d and %0d",
                         bist_ops, tag, line, 32 * bist_low_ops, 24 * bist_low_ops));
          bist_watching = 1'b0;
        end
        if (bist_ops == MARCH_OPS)
          bist_watching = 1'b0;
      end
    end

  // BIST status poll
  task automatic bist_poll(output bit [66:0] status, input int limit = 6);
    bit [127:0] out;
    int polls;
    polls = 0;
    do begin
      u_jtag.shift_dr(67, '0, out);
      status = out[66:0];
      polls++;
    end while (!status[1] && polls < limit);
    if (!status[1])
      fail("BIST run not done");
  endtask

  task automatic tap_reset_and_idcode();
    bit [127:0] out;
    @(posedge tck);
    trst_n <= 1'b0;
    repeat (3) @(posedge tck);
    trst_n <= 1'b1;
    repeat (2) @(posedge tck);
    u_jtag.move(1'b0);
    u_jtag.shift_dr(32, '0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %08h after a TAP reset", out[31:0]));
  endtask

  // Every partition ties its chain outputs low in RTL, so scan_out must stay 0 while scan_in toggles
  // with scan_en low and any partition in the chains. With all eight left out (FF), scan_out is
  // not compared, because the layout netlist puts the top's own segment of flip-flops in that path.
  // The partition's own gate-level runs put its stitched netlist in place of every bank, whose
  // chain outputs carry its flip-flops. Those runs pass +stitched_partitions, which keeps only the
  // check that scan_out follows neither scan_in nor its inverse.
  task automatic check_scan_bypass();
    bit [7:0] settings [12] = '{8'h00, 8'hfe, 8'hfd, 8'hfb, 8'hf7, 8'hef, 8'hdf, 8'hbf, 8'h7f, 8'h69,
                                8'hff, 8'h00};
    bit [7:0] previous;
    bit compared;
    bit [127:0] out;
    bit [3:0] captured;

    u_jtag.shift_ir(IR_SCANCFG, captured);
    scan_toggling = 1'b1;
    previous = 8'h00;
    foreach (settings[i]) begin
      compared = settings[i] != 8'hff;
      if (!compared)
        scan_watching = 1'b0;
      u_jtag.shift_dr(8, 128'(settings[i]), out);
      if (out[7:0] != previous)
        fail($sformatf("SCANCFG reads %02h, expected %02h", out[7:0], previous));
      previous = settings[i];
      scan_follows = '1;
      scan_inverts = '1;
      scan_watching = compared;
      wait_cycles(32);
      if (compared && (scan_follows | scan_inverts) != 8'h00)
        fail($sformatf("scan_out follows scan_in in bits %02h with SCANCFG %02h",
                       scan_follows | scan_inverts, settings[i]));
    end
    scan_watching = 1'b0;
    scan_toggling = 1'b0;
    scan_in <= '0;
  endtask

  // trst_n clears SCANCFG at once, without a tck edge, so the partitions are back in the chains
  // while tck is stopped
  task automatic check_scancfg_trst();
    bit [127:0] out;
    bit [3:0] captured;

    u_jtag.shift_ir(IR_SCANCFG, captured);
    u_jtag.shift_dr(8, 128'hff, out);
    fork
      u_jtag.stop_tck(1'b0, 200);
      begin
        wait (tck_held && tck === 1'b0);
        trst_n <= 1'b0;
        wait_cycles(4);
        scan_follows = '1;
        scan_inverts = '1;
        scan_toggling = 1'b1;
        scan_watching = 1'b1;
        wait_cycles(32);
        scan_watching = 1'b0;
        scan_toggling = 1'b0;
        if ((scan_follows | scan_inverts) != 8'h00)
          fail($sformatf("scan_out follows scan_in in bits %02h after trst_n with tck stopped",
                         scan_follows | scan_inverts));
        trst_n <= 1'b1;
      end
    join
    scan_in <= '0;
    repeat (2) @(posedge tck);
    u_jtag.move(1'b0);
  endtask

  // With every partition left out, each chain is the top's own segment alone, so in shift scan_out
  // must repeat scan_in after a fixed number of edges, inverted or not. The segment has up to 1,904
  // flip-flops in the netlist and none in RTL. The core and ring resets are held, and the checks
  // are off, because in a netlist the shift fills every flip-flop with random bits.
  task automatic check_scan_all_out(region_t region);
    localparam int WINDOW = 64;
    localparam int MAX_LAG = 2048;
    bit [7:0] sent [$];
    bit [7:0] seen [$];
    bit [7:0] found;
    bit [7:0] inverted;
    int lag [8];
    int last;
    bit match;
    string lags;
    bit [127:0] out;
    bit [3:0] captured;

    @(negedge clk);
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    wait_cycles(4);
    checks_on = 1'b0;

    // In a netlist the shift also drives the partitions' reset pins from the top's wire registers,
    // so the partitions' own assertions are held off until the unit has been reset again.
    $assertoff;
    test_mode = 1'b1;
    clocks_joined = 1'b1;

    // In test mode the ring reset reaches the node straight from the pin, so a passing packet is
    // dropped while it is low.
    repeat (4) @(posedge ring_clk);
    u_ring.send_foreign({2'd0, u_ring.NODE ^ 6'd1, 8'h5a, 32'h1234_5678});
    repeat (6) @(posedge ring_clk);
    u_jtag.shift_ir(IR_SCANCFG, captured);
    u_jtag.shift_dr(8, 128'hff, out);
    scan_en = 1'b1;

    // shift until every chain shows its input
    found = '0;
    while (found != 8'hff && sent.size() < MAX_LAG + WINDOW) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      #(period_ns / 4);
      sent.push_back(scan_in);
      seen.push_back(scan_out);
      if (sent.size() % WINDOW != 0)
        continue;
      last = sent.size() - 1;
      for (int k = 0; k < 8; k++)
        for (int d = 0; d <= last + 1 - WINDOW && !found[k]; d++) begin
          match = 1'b1;
          for (int t = last - WINDOW + 1; t <= last && match; t++)
            match = (seen[t][k] ^ sent[t-d][k]) == (seen[last][k] ^ sent[last-d][k]);
          if (match) begin
            found[k] = 1'b1;
            lag[k] = d;
            inverted[k] = seen[last][k] ^ sent[last-d][k];
          end
        end
    end
    scan_en = 1'b0;
    lags = "";
    for (int k = 0; k < 8; k++)
      if (!found[k])
        fail($sformatf("scan_out[%0d] does not repeat scan_in[%0d] within %0d shift cycles with SCANCFG ff",
                       k, k, sent.size()));
      else
        lags = {lags, $sformatf(" %0d", lag[k])};
    $display("scan shift with SCANCFG ff: chains 0 to 7 repeat their inputs after%s edges, inverted in bits %02h",
             lags, inverted & found);

    // functional mode again, through all three resets
    scan_in = '0;
    test_mode = 1'b0;
    clocks_joined = 1'b0;
    start_unit();
    $asserton;
    push_line({region, 4'd5});
    push_line({region, 4'd6}, 32'h00ff_ff00);
    wait_idle();
    check_status_idle();
  endtask

  // TAP and BIST
  task automatic test_tap();
    region_t first;
    bit [127:0] out;
    bit [3:0] captured;
    bit [66:0] status;
    int previous;
    int fetches;
    longint drained;
    longint started;

    first = DATA_BASE[47:11];
    for (int r = 0; r < 16; r++)
      build_region(first + region_t'(r), 1'b1, 1);
    cycle_limit = 80000;
    start_unit();

    // IDCODE after a TAP reset
    tap_reset_and_idcode();

    // BYPASS and unlisted codes
    u_jtag.shift_ir(IR_BYPASS, captured);
    u_jtag.shift_dr(9, 128'h0a5, out);
    if (out[8:0] != 9'h14a)
      fail($sformatf("BYPASS shifted out %03h, expected 14a", out[8:0]));
    u_jtag.shift_ir(4'b0110, captured);
    u_jtag.shift_dr(9, 128'h05a, out);
    if (out[8:0] != 9'h0b4)
      fail($sformatf("an unlisted instruction shifted out %03h, expected 0b4", out[8:0]));

    // Test-Logic-Reset through TMS selects IDCODE
    u_jtag.test_logic_reset();
    u_jtag.shift_dr(32, '0, out);
    if (out[31:0] != IDCODE)
      fail($sformatf("IDCODE reads %08h after Test-Logic-Reset", out[31:0]));

    // SCANCFG
    u_jtag.shift_ir(IR_SCANCFG, captured);
    u_jtag.shift_dr(8, 128'ha5, out);
    if (out[7:0] != 8'h00)
      fail($sformatf("SCANCFG reads %02h after reset", out[7:0]));
    u_jtag.shift_dr(8, 128'h3c, out);
    if (out[7:0] != 8'ha5)
      fail($sformatf("SCANCFG reads %02h, expected a5", out[7:0]));
    tap_reset_and_idcode();
    u_jtag.shift_ir(IR_SCANCFG, captured);
    u_jtag.shift_dr(8, '0, out);
    if (out[7:0] != 8'h00)
      fail($sformatf("SCANCFG reads %02h after a TAP reset", out[7:0]));
    check_scan_bypass();
    check_scancfg_trst();

    // BIST with loads pending
    for (int i = 0; i < 8; i++)
      push_line({first, 4'(i)});
    wait_idle();
    l1_latency_min = 300;
    l1_latency_max = 300;
    u_jtag.shift_ir(IR_BIST, captured);
    started = cycle;
    fork
      u_jtag.shift_dr(67, 128'h1, out);
      begin
        repeat (62) @(posedge tck);
        for (int i = 0; i < 12; i++)
          push_line({first + region_t'(1 + i % 4), 4'(i)});
      end
    join
    $display("BIST started with %0d beats outstanding", expected.size());
    while (expected.size() > 0 || request_queue.size() > 0)
      @(posedge clk);
    if (loads_done == 0)
      fail("no load returned");
    drained = cycle;
    watch_bist_start();
    l1_latency_min = 30;
    l1_latency_max = 30;
    fetches = l1_meta_fetches[first];
    previous = loads_accepted;
    push_line({first, 4'd0});
    while (loads_accepted == previous && cycle - drained < 1500)
      @(posedge clk);
    if (loads_accepted != previous)
      fail($sformatf("a load was accepted %0d cycles after the drain for BIST", cycle - drained));
    while (cycle - drained < 2800)
      @(posedge clk);
    bist_poll(status);
    watch_bist_end();
    if (status[2:0] != 3'b110 || status[66:3] != '0)
      fail($sformatf("BIST status %017h, expected pass", status));
    $display("BIST run through the TAP: %0d core cycles from the start of its scan to its result", cycle - started);
    if (cycle - started > 40000)
      fail("BIST run through the TAP took more than 40,000 core cycles");
    wait_idle();

    // metadata refetched after BIST
    if (l1_meta_fetches[first] != fetches + 1)
      fail("metadata was not fetched again after a BIST run");

    // hits after the run, on the macros' own ports
    push_line({first, 4'd1});
    push_line({first, 4'd0});
    push_line({first, 4'd1}, 32'h0f0f_0f0f);
    wait_idle();
    if (l1_meta_fetches[first] != fetches + 1)
      fail("a metadata hit after a BIST run fetched the region again");

    // TAP reset during a run
    watch_bist_start();
    u_jtag.shift_ir(IR_BIST, captured);
    u_jtag.shift_dr(67, 128'h1, out);
    u_jtag.idle(6);

    // Shift three bits only, to see busy. The update then puts fail[0] into the start bit, which is clear during a run.
    u_jtag.shift_dr(3, '0, out);
    if (out[1:0] != 2'b01)
      fail($sformatf("BIST status %017h shortly after a start, expected busy", out[66:0]));
    tap_reset_and_idcode();
    u_jtag.shift_ir(IR_BIST, captured);
    bist_poll(status);
    watch_bist_end();
    if (status[2:0] != 3'b110 || status[66:3] != '0)
      fail($sformatf("BIST status %017h after a TAP reset during the run, expected pass", status));
    push_line({first, 4'd2});
    wait_idle();
    check_status_idle();
    check_bist_tck_stopped();
    check_scan_all_out(first);
  endtask

  // IEEE 1149.1 lets tck stop, and the TAP must keep its state. A start acts from the falling edge of
  // tck in Update-DR, and a run that begins and ends while tck is stopped, low or high, must still
  // read done and pass afterwards and leave the register ready for the next start.
  task automatic check_bist_tck_stopped();
    bit [127:0] out;
    bit [3:0] captured;
    longint held;

    u_jtag.shift_ir(IR_BIST, captured);

    // tck held low in Update-DR
    fork
      u_jtag.shift_dr(67, 128'h1, out, 400 * period_ns);
      begin
        wait (tck_held && tck === 1'b0);
        held = cycle;
        if (req_ready !== 1'b1)
          fail("req_ready low before the falling edge of tck in Update-DR");
        while (tck_held && req_ready === 1'b1)
          @(posedge clk);
        if (req_ready === 1'b1)
          fail("no BIST run started while tck was held low after its falling edge in Update-DR");
        else
          $display("BIST start with tck held low in Update-DR: req_ready fell %0d cycles after the falling edge",
                   cycle - held);
      end
    join

    // tck stopped high during the run
    // The read shifts three bits, and its update puts fail[0], clear after a passing run, into the start bit.
    wait_cycles(20);
    bist_run_tck_stopped(1'b1);
    u_jtag.shift_dr(3, '0, out);
    if (out[2:0] != 3'b110)
      fail($sformatf("BIST register bits 2:0 read %03b on the first read after tck was stopped high, expected 110",
                     out[2:0]));

    // a TAP reset keeps the outcomes of the two stops apart
    @(posedge tck);
    trst_n <= 1'b0;
    @(posedge tck);
    trst_n <= 1'b1;
    repeat (2) @(posedge tck);
    u_jtag.move(1'b0);
    u_jtag.shift_ir(IR_BIST, captured);

    // tck stopped low during the run
    u_jtag.shift_dr(67, 128'h1, out);
    wait_cycles(20);
    bist_run_tck_stopped(1'b0);
    u_jtag.shift_dr(67, '0, out);
    if (out[66:0] != 67'h6)
      fail($sformatf("BIST register %017h on the first read after tck was stopped low, expected pass",
                     out[66:0]));
  endtask

  // A run takes about 2,630 core cycles, so it ends inside the stop of 3,300.
  task automatic bist_run_tck_stopped(bit level);
    bit [31:0] value;
    if (req_ready !== 1'b0)
      fail($sformatf("no BIST run under way when tck was stopped at %0d", level));
    fork
      u_jtag.stop_tck(level, 3300 * period_ns);
      begin
        wait (tck_held && tck === level);
        wait_cycles(2900);
        if (req_ready !== 1'b1)
          fail($sformatf("req_ready still low 2,900 cycles into a stop of tck at %0d", level));
        u_ring.read(REG_STATUS, value);
        if (value != 32'h9)
          fail($sformatf("STATUS reads %08h at the end of a BIST run with tck stopped at %0d, expected 00000009",
                         value, level));
      end
    join
    u_jtag.idle(4);
  endtask

  // BIST with stuck cells
  // The SRAM models make one cell read as 1 in each macro that +fault_macros names, so the run must
  // set those fail bits alone and clear pass. The one load before it stays off the faulty row.
  task automatic test_bist_fault();
    string names [8] = '{"u_meta_cache.g_way[0]", "u_meta_cache.g_way[1]", "u_meta_cache.g_way[2]",
                         "u_meta_cache.g_way[3]", "u_meta_cache.u_data", "u_in_buffer",
                         "u_out_buffer.u_low", "u_out_buffer.u_high"};
    string list;
    string item;
    int start;
    int row;
    int found;
    bit [63:0] expected;
    region_t first;
    bit [127:0] out;
    bit [3:0] captured;
    bit [66:0] status;

    expected = '0;
    if (!$value$plusargs("fault_macros=%s", list) || !$value$plusargs("fault_row=%d", row))
      fail("the run names no faulty macro");
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        item = list.substr(start, i - 1);
        start = i + 1;
        found = -1;
        foreach (names[m])
          if (item.len() == 8 + names[m].len() && item.substr(0, 5) == "u_bank" && item[7] == "." &&
              item[6] >= "0" && item[6] <= "7" && item.substr(8, item.len() - 1) == names[m])
            found = 8 * (item[6] - "0") + m;
        if (found < 0)
          fail($sformatf("%s names no macro", item));
        else
          expected[found] = 1'b1;
      end

    first = DATA_BASE[47:11];
    build_region(first, 1'b1, 1);
    start_unit();
    push_line({first, 4'd2});
    wait_idle();

    tap_reset_and_idcode();
    watch_bist_start();
    u_jtag.shift_ir(IR_BIST, captured);
    u_jtag.shift_dr(67, 128'h1, out);
    u_jtag.idle(80);
    bist_poll(status);
    watch_bist_end();
    $display("BIST run with cells stuck at 1 in row %0d: status %017h", row, status);
    if (status[66:3] != expected || status[2:0] != 3'b010)
      fail($sformatf("BIST status %017h, expected fail bits %016h with done and without pass", status, expected));
    wait_idle();
    check_status_idle();
  endtask

  // L1 partner that keeps its credits
  // The partner answers every request after five cycles and returns a credit only while the unit
  // holds none, so it keeps all but one once the traffic stops. Credits held by the partner are
  // neither a load nor an outstanding request, so the unit must read idle and let a flush and a BIST
  // run drain. The credits come back at the end.
  task automatic test_credits_held();
    region_t first;
    int lines;
    bit [1023:0] offset;
    bit [31:0] value;
    bit [127:0] out;
    bit [3:0] captured;
    bit [66:0] status;
    longint start;

    first = DATA_BASE[47:11];
    for (int r = 0; r < 16; r++)
      build_region(first + region_t'(r), 1'b1, 1);
    start_unit();
    l1_latency_min = 5;
    l1_latency_max = 5;
    l1_credit_when_empty = 1'b1;

    // forty loads of one to four lines
    for (int i = 0; i < 40; i++) begin
      lines = 1 + random_below(4);
      for (int lane = 0; lane < 32; lane++)
        offset[32*lane +: 32] = 32'(128 * (lane * lines / 32) + 4 * lane);
      push({first, 11'd0} + addr_t'(128 * random_below(253)), offset, '1);
    end
    wait_loads();
    start = cycle;
    while (l1_outstanding > 0 && cycle - start < 1000)
      @(posedge clk);
    wait_cycles(300);
    $display("credits held by the L1 partner after the traffic: %0d", l1_credits_owed);
    if (l1_credits_owed != lsu_pkg::L1_CREDITS - 1)
      fail($sformatf("the L1 partner holds %0d credits after the traffic, expected %0d", l1_credits_owed,
                     lsu_pkg::L1_CREDITS - 1));

    // idle
    u_ring.read(REG_STATUS, value);
    if (value != 32'h9)
      fail($sformatf("STATUS reads %08h with %0d credits held by the L1 partner, expected 00000009", value,
                     l1_credits_owed));

    // flush
    u_ring.write(REG_CONTROL, 32'h3);
    start = cycle;
    do
      u_ring.read(REG_CONTROL, value);
    while (value[1] && cycle - start < 5000);
    if (value != 32'h1)
      fail($sformatf("CONTROL reads %08h %0d cycles after a flush with credits held by the L1 partner", value,
                     cycle - start));
    start = cycle;
    while (req_ready !== 1'b1 && cycle - start < 100)
      @(posedge clk);
    if (req_ready !== 1'b1)
      fail("req_ready low after a flush with credits held by the L1 partner");

    // BIST run
    u_jtag.move(1'b0);
    u_jtag.shift_ir(IR_BIST, captured);
    u_jtag.shift_dr(67, 128'h1, out);
    u_jtag.idle(60);
    bist_poll(status, 2);
    if (status != 67'h6)
      fail($sformatf("BIST status %017h with credits held by the L1 partner, expected pass", status));

    // credits back
    l1_credit_when_empty = 1'b0;
    wait_idle();
    push_traffic(first, 16, 20);
    wait_idle();
    check_status_idle();
  endtask

  // cold streams
  task automatic test_cold();
    region_t first;
    region_t one_bank [$];
    region_t region;
    int start_beats;
    longint start_cycle;
    int beats;

    first = DATA_BASE[47:11] + 24;
    for (int r = 0; r < 48; r++) begin
      build_region(first + region_t'(r), 1'b1, 12);
      if (r > 0 && region_bank(first + region_t'(r)) == region_bank(first + region_t'(r - 1)))
        fail("successive regions map to one bank");
    end
    region = DATA_BASE[47:11] + 256;
    while (one_bank.size() < 6) begin
      region = region_in_bank(region + 1, 3);
      build_region(region, 1'b1, 0);
      one_bank.push_back(region);
    end
    start_unit();

    // stream across 64 KB
    for (int i = 0; i < 48 * 16; i++)
      push_line({first, 4'd0} + line_t'(i));
    start_beats = beats_seen;
    while (beats_seen < start_beats + 256)
      @(posedge clk);
    start_beats = beats_seen;
    wait_cycles(1024);
    beats = beats_seen - start_beats;
    $display("cold stream: %0d half-lines per 1000 cycles (the port allows 32/33, 970)", beats * 1000 / 1024);
    wait_idle();

    // one-bank stream
    l1_latency_min = 40;
    l1_latency_max = 40;
    start_beats = beats_seen;
    start_cycle = cycle;
    foreach (one_bank[k])
      for (int i = 0; i < 16; i++)
        push_line({one_bank[k], 4'(i)});
    wait_loads();
    beats = beats_seen - start_beats;
    $display("one-bank stream: %0d beats in %0d cycles", beats, cycle - start_cycle);
    wait_idle();
    check_status_idle();
  endtask

  // random loads
  task automatic test_random();
    region_t first;
    bit [1023:0] offset;
    bit [31:0] mask;
    addr_t base;
    int kind;
    bit [31:0] value;

    first = DATA_BASE[47:11];
    for (int r = 0; r < 64; r++)
      build_region(first + region_t'(r), random_below(5) != 0, 1 + random_below(2));
    start_unit();
    l1_in_order = 1'b0;
    l1_latency_min = 1;
    l1_latency_max = 120;
    l1_random_hold = 1'b1;
    request_gap_max = 3;

    for (int i = 0; i < 300; i++) begin
      base = {first + region_t'(random_below(80)), 11'(random_below(2048))};
      mask = next_random();
      case (random_below(8))
        0: mask = '1;
        1: mask = mask & next_random() & next_random();
        2: mask = (random_below(4) == 0) ? '0 : mask;
        default: ;
      endcase
      kind = random_below(6);
      for (int lane = 0; lane < 32; lane++)
        case (kind)
          0: offset[32*lane +: 32] = 32'(4 * lane);
          1: offset[32*lane +: 32] = 32'(random_below(4096));
          2: offset[32*lane +: 32] = next_random();
          3: offset[32*lane +: 32] = 32'(4 * (lane / 2));
          4: offset[32*lane +: 32] = 32'((lane / 4) * 128 * random_below(3) + (lane % 4) * 4);
          default: offset[32*lane +: 32] = 32'(random_below(64) * 2048 + random_below(128));
        endcase
      push(base, offset, mask);
      if (i == 150) begin
        while (request_queue.size() > 40)
          @(posedge clk);
        u_ring.write(REG_CONTROL, 32'h3);
        do
          u_ring.read(REG_CONTROL, value);
        while (value[1]);
      end
    end
    wait_idle();
    l1_random_hold = 1'b0;
    request_gap_max = 0;
    check_status_idle();
  endtask

  initial begin
    string test;
    int seed;
    memory = new();
    memory.meta_base = META_BASE;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    stitched_partitions = $test$plusargs("stitched_partitions");
    random_state = random_state ^ 32'h5bd1_e995;
    $display("test %s, seed %0d, clock period %0.3f ns", test, random_state, period_ns);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "codes": test_codes();
      "patterns": test_patterns();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "tap": test_tap();
      "credits_held": test_credits_held();
      "cold": test_cold();
      "bist_fault": test_bist_fault();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%0d loads, %0d beats checked in %0d cycles", loads_accepted, beats_seen, cycle);
    if (errors == 0 && loads_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d loads done", errors, loads_done);
    $finish;
  end

endmodule
