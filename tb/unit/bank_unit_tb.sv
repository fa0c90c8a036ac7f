module bank_unit_tb;

  localparam int LATENCY = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lreq_valid = 1'b0;
  logic [40:0]  lreq_line = '0;
  logic [31:0]  lreq_mask = '0;
  logic [159:0] lreq_word = '0;
  logic         lreq_flush = 1'b0;
  logic         lreq_credit;
  logic         lreq_rst_done;
  logic         lbeat_ready;
  logic         lbeat_pull;
  logic         lbeat_valid;
  logic         lbeat_half;
  logic [511:0] lbeat_data;
  logic [15:0]  lbeat_mask;
  logic [15:0]  lbeat_nonres;
  logic         fetch_valid;
  logic [42:0]  fetch_addr;
  logic [7:0]   fetch_id;
  logic         fetch_credit;
  logic         fill_valid;
  logic [7:0]   fill_id;
  logic [255:0] fill_data;
  logic         bist_en = 1'b0;
  logic         bist_valid = 1'b0;
  logic         bist_write = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_pattern = 1'b0;
  logic         bist_clear = 1'b0;
  logic [7:0]   bist_fail;
  logic [7:0]   scan_out;

  always #5 clk = !clk;

  lsu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lreq_valid   (lreq_valid),
    .lreq_line    (lreq_line),
    .lreq_mask    (lreq_mask),
    .lreq_word    (lreq_word),
    .lreq_flush   (lreq_flush),
    .lreq_credit  (lreq_credit),
    .lreq_rst_done(lreq_rst_done),
    .lbeat_ready  (lbeat_ready),
    .lbeat_pull   (lbeat_pull),
    .lbeat_valid  (lbeat_valid),
    .lbeat_half   (lbeat_half),
    .lbeat_data   (lbeat_data),
    .lbeat_mask   (lbeat_mask),
    .lbeat_nonres (lbeat_nonres),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_id     (fetch_id),
    .fetch_credit (fetch_credit),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // memory contents
  logic [63:0] region_meta [logic [36:0]];

  function automatic logic [7:0] mem_byte(input logic [47:0] address);
    logic [31:0] hash;
    hash = address[31:0] * 32'h9E3779B1 + {16'd0, address[47:32]} * 32'h85EBCA77;
    return hash[31:24] ^ hash[15:8];
  endfunction

  function automatic logic [63:0] meta_of(input logic [36:0] region);
    logic [63:0] word;
    if (region_meta.exists(region)) begin
      return region_meta[region];
    end
    word = '0;
    for (int i = 0; i < 16; i++) begin
      word[3 * i +: 3] = 3'(i % 5);
    end
    word[48] = 1'b1;
    return word;
  endfunction

  function automatic logic [31:0] stored_word(input logic [40:0] line, input int offset);
    logic [47:0] base;
    base = {line, 7'd0} + 48'(offset);
    return {mem_byte(base + 3), mem_byte(base + 2), mem_byte(base + 1), mem_byte(base)};
  endfunction

  function automatic logic expect_nonres(input logic [40:0] line);
    logic [63:0] word;
    logic [2:0]  code;
    word = meta_of(line[40:4]);
    code = word[3 * line[3:0] +: 3];
    return !word[48] || (code > 3'd4);
  endfunction

  function automatic logic [31:0] expect_word(input logic [40:0] line, input logic [4:0] index);
    logic [63:0] word;
    logic [2:0]  code;
    logic [31:0] base;
    logic [47:0] start;
    logic [15:0] delta16;
    logic [7:0]  delta8;
    word = meta_of(line[40:4]);
    code = word[3 * line[3:0] +: 3];
    start = {line, 7'd0};
    base = stored_word(line, 0);
    delta8 = mem_byte(start + 48'(4 + index));
    delta16 = {mem_byte(start + 48'(5 + 2 * index)), mem_byte(start + 48'(4 + 2 * index))};
    if (expect_nonres(line)) begin
      return 32'd0;
    end
    case (code)
      3'd0: return 32'd0;
      3'd1: return base;
      3'd2: return base + {{24{delta8[7]}}, delta8};
      3'd3: return base + {{16{delta16[15]}}, delta16};
      default: return stored_word(line, 4 * index);
    endcase
  endfunction

  // expected line-beats
  typedef struct packed {
    logic         half;
    logic [511:0] data;
    logic [15:0]  mask;
    logic [15:0]  nonres;
  } beat_t;

  beat_t expected [$];
  int    errors = 0;
  int    beats_seen = 0;
  int    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // L1 partner, with an optional reversed order
  typedef struct packed {
    int          due;
    logic [42:0] address;
    logic [7:0]  id;
  } fetch_t;

  fetch_t pending [$];
  int     meta_fetches = 0;
  int     data_fetches = 0;
  bit     reverse_fills = 0;
  bit     hold_meta = 0;
  int     l1_latency = LATENCY;

  always @(posedge clk) begin
    fetch_credit <= fetch_valid;
    if (!rst_n) begin
      pending.delete();
    end else if (fetch_valid) begin
      pending.push_back('{due: cycle + l1_latency, address: fetch_addr, id: fetch_id});
      if (fetch_id[0]) begin
        meta_fetches <= meta_fetches + 1;
      end else begin
        data_fetches <= data_fetches + 1;
      end
    end
  end

  always @(posedge clk) begin
    fetch_t picked;
    int     index;
    fill_valid <= 1'b0;
    index = -1;
    if (reverse_fills) begin
      // the youngest fill that is due goes first once four are due
      if (pending.size() >= 4 && pending[3].due <= cycle) begin
        index = 3;
      end else if (pending.size() != 0 && pending[0].due + 8 <= cycle) begin
        index = 0;
      end
    end else begin
      // held metadata reads are passed by the data reads behind them
      for (int k = 0; k < pending.size(); k++) begin
        if ((pending[k].due <= cycle) && !(hold_meta && pending[k].id[0])) begin
          index = k;
          break;
        end
      end
    end
    if (!rst_n) begin
      index = -1;
    end
    if (index >= 0) begin
      picked = pending[index];
      pending.delete(index);
      fill_valid <= 1'b1;
      if (picked.id[0]) begin
        logic [36:0] region;
        region = picked.address[36:0];
        fill_id <= {picked.id[7:3], region[1:0], 1'b1};
        for (int k = 0; k < 4; k++) begin
          fill_data[64 * k +: 64] <= meta_of({region[36:2], 2'(k)});
        end
      end else begin
        fill_id <= picked.id;
        for (int k = 0; k < 32; k++) begin
          fill_data[8 * k +: 8] <= mem_byte({picked.address, 5'd0} + 48'(k));
        end
      end
    end
  end

  // top side, pulling at the earliest cycle allowed
  int credits = 0;
  int ready_count = 0;
  logic ready_d1 = 1'b0;
  logic ready_d2 = 1'b0;
  logic pull_d1 = 1'b0;
  logic pull_d2 = 1'b0;
  bit   pull_enable = 1;

  int credit_pulses = 0;
  int first_credit_cycle = -1;
  int last_credit_cycle = -1;
  int rst_done_cycle = -1;

  always @(posedge clk) begin
    ready_d1 <= lbeat_ready;
    ready_d2 <= ready_d1;
    pull_d1 <= lbeat_pull;
    pull_d2 <= pull_d1;
    if (!rst_n) begin
      credits <= 0;
      ready_count <= 0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      if (lreq_credit) begin
        credits <= credits + 1 - int'(lreq_valid);
      end else if (lreq_valid) begin
        credits <= credits - 1;
      end
      ready_count <= ready_count + int'(ready_d1) - int'(lbeat_pull);
    end
  end

  // credit pulses and reset done, for the reset checks
  always @(posedge clk) begin
    if (lreq_credit) begin
      credit_pulses <= credit_pulses + 1;
      if (first_credit_cycle < 0) begin
        first_credit_cycle <= cycle;
      end
      last_credit_cycle <= cycle;
    end
    if (lreq_rst_done && (rst_done_cycle < 0)) begin
      rst_done_cycle <= cycle;
    end
  end

  // the intake queue grows only while every entry is in use
  int intake_before = 0;
  bit entries_full_before = 0;

  always @(negedge clk) begin
    if (rst_n && (int'(dut.u_intake.count) > intake_before) && !entries_full_before) begin
      $display("ERROR cycle %0d: intake queue grew to %0d with an entry free", cycle, dut.u_intake.count);
      errors++;
    end
    intake_before = int'(dut.u_intake.count);
    entries_full_before = int'(dut.u_miss_queue.count) == lsu_pkg::PENDING;
  end

  assign lbeat_pull = pull_enable && (ready_count > 0) && rst_n;

  // line-beats are not checked around a reset, which drops them
  bit checking = 1;

  always @(posedge clk) begin
    beat_t front;
    if (checking && (lbeat_valid !== pull_d2)) begin
      $display("ERROR cycle %0d: lbeat_valid %b, pull two cycles ago %b", cycle, lbeat_valid, pull_d2);
      errors++;
    end
    if (!lbeat_valid && (lbeat_data != '0 || lbeat_mask != '0 || lbeat_nonres != '0 || lbeat_half)) begin
      $display("ERROR cycle %0d: line-beat outputs not zero while idle", cycle);
      errors++;
    end
    if (checking && lbeat_valid) begin
      beats_seen++;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected line-beat", cycle);
        errors++;
      end else begin
        front = expected.pop_front();
        if ({lbeat_half, lbeat_data, lbeat_mask, lbeat_nonres} !== front) begin
          $display("ERROR cycle %0d: line-beat mismatch half %b/%b mask %h/%h nonres %h/%h", cycle,
                   lbeat_half, front.half, lbeat_mask, front.mask, lbeat_nonres, front.nonres);
          for (int j = 0; j < 16; j++) begin
            if (lbeat_data[32 * j +: 32] !== front.data[32 * j +: 32]) begin
              $display("  slot %0d: %h expected %h", j, lbeat_data[32 * j +: 32], front.data[32 * j +: 32]);
            end
          end
          errors++;
        end
      end
    end
  end

  // hit latency probe
  bit latency_armed = 0;
  int start_cycle = -1;
  int ready_cycle = -1;

  always @(posedge clk) begin
    if (latency_armed && lreq_valid) begin
      start_cycle <= cycle;
    end
    if (latency_armed && lbeat_ready && (ready_cycle < start_cycle)) begin
      ready_cycle <= cycle;
    end
  end

  // stimulus helpers
  task automatic send(input logic [40:0] line, input logic [31:0] mask, input logic [159:0] word);
    beat_t beat;
    while (credits == 0) begin
      @(negedge clk);
    end
    for (int h = 0; h < 2; h++) begin
      if (mask[16 * h +: 16] != '0) begin
        beat.half = 1'(h);
        for (int j = 0; j < 16; j++) begin
          logic active;
          active = mask[16 * h + j];
          beat.mask[j] = active;
          beat.nonres[j] = active && expect_nonres(line);
          beat.data[32 * j +: 32] = active ? expect_word(line, word[5 * (16 * h + j) +: 5]) : 32'd0;
        end
        expected.push_back(beat);
      end
    end
    lreq_valid = 1'b1;
    lreq_line = line;
    lreq_mask = mask;
    lreq_word = word;
    @(negedge clk);
    lreq_valid = 1'b0;
  endtask

  function automatic logic [40:0] line_at(input int region_index, input int line_index);
    return {37'(region_index), 4'(line_index)};
  endfunction

  function automatic logic [159:0] words_linear();
    logic [159:0] word;
    for (int i = 0; i < 32; i++) begin
      word[5 * i +: 5] = 5'(i);
    end
    return word;
  endfunction

  function automatic logic [159:0] words_scrambled(input int seed);
    logic [159:0] word;
    for (int i = 0; i < 32; i++) begin
      word[5 * i +: 5] = 5'((i * 7 + seed) % 32);
    end
    return word;
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || pending.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d line-beats never arrived", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input int errors_before);
    $display("%s %s", (errors == errors_before) ? "PASS" : "FAIL", name);
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // tests
  int errors_at_start;
  int fetches_before;
  int data_before;
  int release_cycle;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (credits == lsu_pkg::BANK_CREDITS);
    @(negedge clk);

    // cold miss: metadata fetch, then data
    errors_at_start = errors;
    fetches_before = meta_fetches;
    send(line_at(8, 4), 32'hFFFF_FFFF, words_linear());
    drain(200);
    if (meta_fetches != fetches_before + 1 || data_fetches != 4) begin
      $display("ERROR: cold miss made %0d metadata and %0d data fetches", meta_fetches - fetches_before, data_fetches);
      errors++;
    end
    report("miss with metadata fetch", errors_at_start);

    // out-buffer hit in an idle bank: ready within 3 cycles, no fetch
    errors_at_start = errors;
    fetches_before = meta_fetches + data_fetches;
    @(negedge clk);
    latency_armed = 1;
    send(line_at(8, 4), 32'h0000_FFFF, words_scrambled(3));
    drain(100);
    latency_armed = 0;
    $display("hit latency: lbeat_ready %0d cycles after lreq_valid", ready_cycle - start_cycle);
    if (ready_cycle - start_cycle > 3 || meta_fetches + data_fetches != fetches_before) begin
      $display("ERROR: hit took %0d cycles or fetched", ready_cycle - start_cycle);
      errors++;
    end
    report("out-buffer hit", errors_at_start);

    // every code in one region, metadata now cached
    errors_at_start = errors;
    for (int i = 0; i < 16; i++) begin
      send(line_at(8, i), 32'hFFFF_FFFF, words_scrambled(i));
    end
    drain(400);
    report("codes 0 to 4 from cached metadata", errors_at_start);

    // reserved codes and a nonresident tile
    errors_at_start = errors;
    begin
      logic [63:0] word;
      word = '0;
      for (int i = 0; i < 16; i++) begin
        word[3 * i +: 3] = 3'(i % 8);
      end
      word[48] = 1'b1;
      region_meta[37'd16] = word;
      word[48] = 1'b0;
      region_meta[37'd24] = word;
    end
    fetches_before = data_fetches;
    for (int i = 5; i < 8; i++) begin
      send(line_at(16, i), 32'hF0F0_F0F0, words_linear());
    end
    for (int i = 0; i < 5; i++) begin
      send(line_at(24, i), 32'h0F0F_0F0F, words_linear());
    end
    drain(400);
    if (data_fetches != fetches_before) begin
      $display("ERROR: reserved or nonresident lines fetched data");
      errors++;
    end
    report("reserved codes and nonresident tile", errors_at_start);

    // two requests on one line: one set of fetches
    errors_at_start = errors;
    fetches_before = data_fetches;
    send(line_at(32, 9), 32'h0000_00FF, words_linear());
    send(line_at(32, 9), 32'hFF00_0000, words_scrambled(5));
    drain(400);
    if (data_fetches != fetches_before + 4) begin
      $display("ERROR: line fetched %0d sectors", data_fetches - fetches_before);
      errors++;
    end
    report("two requests on one line", errors_at_start);

    // out-of-order fills
    errors_at_start = errors;
    reverse_fills = 1;
    for (int i = 0; i < 16; i++) begin
      send(line_at(40, i), 32'hFFFF_FFFF, words_scrambled(i + 1));
    end
    drain(1000);
    reverse_fills = 0;
    report("out-of-order fills", errors_at_start);

    // flush clears metadata and out-buffer
    errors_at_start = errors;
    @(negedge clk);
    lreq_flush = 1'b1;
    @(negedge clk);
    lreq_flush = 1'b0;
    repeat (2) @(negedge clk);
    fetches_before = meta_fetches;
    send(line_at(8, 4), 32'hFFFF_FFFF, words_linear());
    drain(200);
    if (meta_fetches != fetches_before + 1) begin
      $display("ERROR: flush left metadata cached");
      errors++;
    end
    report("flush", errors_at_start);

    // streams: 2:1 lines with cached metadata, then out-buffer hits
    begin
      int first;
      int count;
      logic [63:0] word;
      word = '0;
      for (int i = 0; i < 16; i++) begin
        word[3 * i +: 3] = 3'd2;
      end
      word[48] = 1'b1;
      // regions 8 apart fall in different metadata sets
      for (int k = 0; k < 8; k++) begin
        region_meta[37'(512 + 8 * k)] = word;
      end
      errors_at_start = errors;
      for (int k = 0; k < 8; k++) begin
        send(line_at(512 + 8 * k, 0), 32'h0000_0001, words_linear());
      end
      drain(1000);
      count = beats_seen;
      first = cycle;
      for (int k = 0; k < 8; k++) begin
        for (int i = 1; i < 16; i++) begin
          send(line_at(512 + 8 * k, i), 32'hFFFF_FFFF, words_scrambled(i));
        end
      end
      drain(2000);
      $display("2:1 stream: %0d line-beats in %0d cycles", beats_seen - count, cycle - first);
      report("2:1 stream", errors_at_start);

      errors_at_start = errors;
      count = beats_seen;
      first = cycle;
      fetches_before = meta_fetches + data_fetches;
      for (int k = 6; k < 8; k++) begin
        for (int i = 1; i < 16; i++) begin
          send(line_at(512 + 8 * k, i), 32'hFFFF_FFFF, words_linear());
        end
      end
      drain(1000);
      $display("hit stream: %0d line-beats in %0d cycles", beats_seen - count, cycle - first);
      if (meta_fetches + data_fetches != fetches_before) begin
        $display("ERROR: hit stream fetched");
        errors++;
      end
      report("out-buffer hit stream", errors_at_start);
    end

    // metadata fills take the lookup slot while line requests arrive in every cycle
    errors_at_start = errors;
    for (int delay = 0; delay <= 10; delay++) begin
      int region;
      region = 8192 + 16 * delay;
      fetches_before = meta_fetches;
      hold_meta = 1;
      send(line_at(region, 0), 32'h0000_0001, words_linear());
      send(line_at(region + 512, 0), 32'h0000_0001, words_linear());
      send(line_at(region + 1024, 0), 32'h0000_0001, words_linear());
      while (meta_fetches != fetches_before + 3) begin
        @(negedge clk);
      end
      fork
        for (int i = 1; i <= lsu_pkg::BANK_CREDITS - 4; i++) begin
          send(line_at(region, i % 16), 32'h0001_0001 << (i % 16), words_scrambled(i));
        end
        begin
          repeat (delay) @(negedge clk);
          hold_meta = 0;
        end
      join
      drain(2000);
    end
    report("metadata fills beside arriving line requests", errors_at_start);

    // a line request on the line of an entry that is leaving
    errors_at_start = errors;
    for (int delay = 0; delay <= 24; delay++) begin
      int region;
      logic [63:0] word;
      region = 3072 + 8 * delay;
      word = '0;
      word[2:0] = 3'd1;
      word[48] = 1'b1;
      region_meta[37'(region)] = word;
      fetches_before = meta_fetches;
      data_before = data_fetches;
      send(line_at(region, 1), 32'h0000_0001, words_linear());
      repeat (delay) @(negedge clk);
      send(line_at(region, 1), 32'h0000_0001, words_linear());
      send(line_at(region, 1), 32'h0000_0001, words_linear());
      drain(1000);
      if (meta_fetches != fetches_before + 1 || data_fetches != data_before) begin
        $display("ERROR: delay %0d made %0d metadata and %0d data fetches", delay,
                 meta_fetches - fetches_before, data_fetches - data_before);
        errors++;
      end
    end
    report("line request behind a leaving entry", errors_at_start);

    // a metadata fill in the set of a lookup that hits
    errors_at_start = errors;
    for (int delay = 0; delay <= 10; delay++) begin
      int region;
      logic [63:0] word;
      region = 3584 + 8 * delay;
      word = '0;
      word[2:0] = 3'd2;
      word[48] = 1'b1;
      region_meta[37'(region)] = word;
      word[2:0] = 3'd1;
      region_meta[37'(region + 512)] = word;
      send(line_at(region, 1), 32'h0000_0001, words_linear());
      drain(1000);
      fetches_before = meta_fetches;
      hold_meta = 1;
      send(line_at(region + 512, 0), 32'h0000_0001, words_linear());
      while (meta_fetches != fetches_before + 1) begin
        @(negedge clk);
      end
      send(line_at(region, 0), 32'h0000_0001, words_linear());
      repeat (delay) @(negedge clk);
      hold_meta = 0;
      drain(1000);
    end
    report("metadata fill beside a hit in its set", errors_at_start);

    // memory test: clean pass, then one flipped bit in the in-buffer
    errors_at_start = errors;
    bist_en = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    for (int a = 0; a < 256; a++) begin
      bist_valid = 1'b1;
      bist_write = 1'b1;
      bist_addr = 8'(a);
      bist_pattern = 1'b0;
      @(negedge clk);
    end
    for (int a = 0; a < 256; a++) begin
      bist_write = 1'b0;
      bist_addr = 8'(a);
      @(negedge clk);
    end
    bist_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail != 8'h00) begin
      $display("ERROR: clean memory test failed: %b", bist_fail);
      errors++;
    end
    dut.u_in_buffer.u_macro.u_macro.mem[17][100] = 1'b1;
    bist_valid = 1'b1;
    bist_write = 1'b0;
    bist_addr = 8'd17;
    @(negedge clk);
    bist_valid = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail != 8'b0010_0000) begin
      $display("ERROR: forced in-buffer fault gave fail bits %b", bist_fail);
      errors++;
    end
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_fail != 8'h00) begin
      $display("ERROR: fail bits not cleared");
      errors++;
    end
    bist_en = 1'b0;
    report("memory test with a forced fault", errors_at_start);

    // the test overwrote every macro, so valid bits go as at the end of a run
    lreq_flush = 1'b1;
    @(negedge clk);
    lreq_flush = 1'b0;
    repeat (2) @(negedge clk);

    // core reset in mid-traffic, then a line request with the first credit
    errors_at_start = errors;
    for (int i = 0; i < 6; i++) begin
      send(line_at(4104, i), 32'hFFFF_FFFF, words_linear());
    end
    repeat (10) @(negedge clk);
    checking = 0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (lreq_rst_done || lreq_credit) begin
      $display("ERROR: reset done or a credit while in reset");
      errors++;
    end
    expected.delete();
    credit_pulses = 0;
    first_credit_cycle = -1;
    last_credit_cycle = -1;
    rst_done_cycle = -1;
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (3) @(negedge clk);
    checking = 1;
    wait (credits == lsu_pkg::BANK_CREDITS);
    repeat (2) @(negedge clk);
    $display("after reset: reset done in cycle %0d after the release, credits in cycles %0d to %0d",
             rst_done_cycle - release_cycle, first_credit_cycle - release_cycle, last_credit_cycle - release_cycle);
    if (credit_pulses != lsu_pkg::BANK_CREDITS || first_credit_cycle <= rst_done_cycle
        || last_credit_cycle - first_credit_cycle != lsu_pkg::BANK_CREDITS - 1) begin
      $display("ERROR: %0d credit pulses from cycle %0d to %0d, reset done in cycle %0d", credit_pulses,
               first_credit_cycle, last_credit_cycle, rst_done_cycle);
      errors++;
    end
    send(line_at(4112, 3), 32'hFFFF_FFFF, words_scrambled(2));
    drain(400);
    report("core reset in mid-traffic", errors_at_start);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: timeout");
    $finish;
  end

endmodule
