module lsu_bank_miss_queue #(
  parameter int PENDING = lsu_pkg::PENDING,
  parameter int EW = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       head_valid,
  input  logic [lsu_pkg::LINE_W-1:0] head_line,
  input  logic [31:0]                head_mask,
  input  logic [159:0]               head_word,
  output logic                       head_take,
  output logic                       look_take,
  output logic [lsu_pkg::LINE_W-1:0] look_line,
  input  logic                       ob_hit,
  input  logic [4:0]                 ob_slot,
  input  logic                       ob_victim_ok,
  output logic [31:0]                pinned,
  output logic                       look_valid,
  output logic [EW-1:0]              look_entry,
  input  logic                       b_valid,
  input  logic [EW-1:0]              b_entry,
  input  logic                       b_hit,
  input  logic [33:0]                b_region,
  input  logic                       c_valid,
  input  logic [EW-1:0]              c_entry,
  input  logic [2:0]                 c_code,
  input  logic                       c_resident,
  output logic [lsu_pkg::LINE_W-1:0] owner_line,
  input  logic [lsu_pkg::LINE_W-1:0] meta_fill_line,
  input  logic [EW-1:0]              meta_fill_entry,
  input  logic                       fill_meta,
  input  logic                       fill_data,
  input  logic [EW-1:0]              fill_entry,
  input  logic [1:0]                 fill_sector,
  input  logic [63:0]                fill_word,
  output logic                       fill_write,
  output logic [5:0]                 fill_row,
  output logic                       meta_req,
  output logic [EW-1:0]              meta_entry,
  output logic [36:0]                meta_region,
  input  logic                       meta_grant,
  output logic                       data_req,
  output logic [EW-1:0]              data_entry,
  output logic [lsu_pkg::LINE_W-1:0] data_line,
  output logic [1:0]                 data_sector,
  input  logic                       data_grant,
  output logic [2:0]                 alloc_rows,
  output logic                       alloc,
  input  logic                       alloc_ok,
  input  logic [5:0]                 alloc_base,
  output logic                       release_valid,
  output logic [2:0]                 release_rows,
  output logic                       buffer_read,
  output logic [5:0]                 buffer_read_row,
  input  logic                       dec_accept,
  input  logic                       dec_idle,
  output logic                       dec_load,
  output logic                       dec_load_null,
  output logic                       dec_from_buffer,
  output logic [1:0]                 dec_sector,
  output logic [2:0]                 dec_code,
  output logic                       dec_nonres,
  output logic [4:0]                 dec_slot,
  output logic [EW-1:0]              dec_entry,
  output logic                       ob_read,
  output logic [5:0]                 ob_read_addr,
  output logic [4:0]                 nonres_slot,
  input  logic                       nonres_value,
  output logic                       read_first,
  output logic                       read_second,
  output logic [EW-1:0]              read_entry,
  output logic                       read_nonres,
  input  logic                       room_one,
  input  logic                       room_two,
  output logic                       reserve,
  output logic [1:0]                 reserve_beats,
  output logic                       commit,
  output logic [1:0]                 commit_beats,
  input  logic [EW-1:0]              info_entry,
  output logic [31:0]                info_mask,
  output logic [159:0]               info_word,
  input  logic                       line_done
);

  // entries
  logic [PENDING-1:0]         entry_valid;
  logic [PENDING-1:0]         entry_looked;
  logic [PENDING-1:0]         entry_hit;
  logic [PENDING-1:0]         entry_wait;
  logic [PENDING-1:0]         entry_meta_req;
  logic [PENDING-1:0]         entry_meta_ok;
  logic [PENDING-1:0]         entry_nonres;
  logic [3:0]                 entry_arrived [PENDING];
  logic [lsu_pkg::LINE_W-1:0] entry_line [PENDING];
  logic [31:0]                entry_mask [PENDING];
  logic [159:0]               entry_word [PENDING];
  logic [4:0]                 entry_slot [PENDING];
  logic [EW-1:0]              entry_owner [PENDING];
  logic [2:0]                 entry_code [PENDING];
  logic [2:0]                 entry_rows [PENDING];
  logic [1:0]                 entry_final [PENDING];
  logic [1:0]                 entry_beats [PENDING];
  logic [5:0]                 entry_base [PENDING];

  // pointers
  logic [EW-1:0] tail;
  logic [EW-1:0] head;
  logic [EW:0]   count;
  logic [EW-1:0] look_ptr;
  logic [EW:0]   unlooked;
  logic          look_backlog;
  logic          look_have;
  logic [31:0]   pinned_now;
  logic [EW-1:0] fetch_ptr;
  logic [EW:0]   fetch_count;
  logic [1:0]    fetch_sector;
  logic          fetch_advance;
  logic [EW-1:0] feed_ptr;
  logic [EW:0]   feed_count;
  logic [1:0]    feed_sector;
  logic          feed_advance;

  // stage b
  logic                b_miss;
  logic                b_fill_match;
  logic [PENDING-1:0]  b_wait_match;
  logic                b_follow;
  logic [EW-1:0]       b_owner;

  // feed
  logic                feed_has;
  logic                feed_hit;
  logic                feed_ready;
  logic [2:0]          feed_rows;
  logic [1:0]          feed_beats;
  logic                feed_room;
  logic                feed_room_ok;
  logic                feed_last;
  logic                feed_arrived;
  logic                feed_pair;
  logic                dec_quiet;
  logic                hit_issue;
  logic                null_load;
  logic                direct_load;
  logic                buffer_issue;
  logic                feed_step;

  // buffered token on its way to the decompressor
  logic                token_q;
  logic                token_last;
  logic                token_pair;
  logic [1:0]          token_beats;
  logic [1:0]          token_sector;
  logic [2:0]          token_code;
  logic                token_nonres;
  logic [4:0]          token_slot;
  logic [EW-1:0]       token_entry;

  // line-beats announced a cycle after their last token
  logic                commit_now;
  logic                commit_late;
  logic                commit_late_q;
  logic [1:0]          commit_late_beats;

  // hit reads
  logic                second_q;
  logic [4:0]          second_slot;
  logic [EW-1:0]       second_entry;
  logic                second_nonres;
  logic                third_q;
  logic [EW-1:0]       third_entry;
  logic                third_nonres;

  // fetch
  logic                fetch_has;
  logic [2:0]          fetch_rows;
  logic                fetch_last;

  // sectors of a code, zero for a nonresident or reserved line
  logic [2:0]          fill_rows [PENDING];
  logic [2:0]          c_rows;
  logic [2:0]          b_rows;

  function automatic logic [EW-1:0] step_index(input logic [EW-1:0] index);
    return (index == EW'(PENDING - 1)) ? '0 : index + 1'b1;
  endfunction

  // sectors a line costs; nonresident and reserved lines cost none
  function automatic logic [2:0] rows_of(input logic [2:0] code, input logic nonres);
    return nonres ? 3'd0 : code;
  endfunction

  // index of the last sector, zero when there is none
  function automatic logic [1:0] final_of(input logic [2:0] rows);
    return (rows == 3'd0) ? 2'd0 : 2'(rows - 3'd1);
  endfunction

  function automatic logic [2:0] code_of(input logic [63:0] word, input logic [3:0] index);
    return word[3 * index +: 3];
  endfunction

  function automatic logic nonres_of(input logic [63:0] word, input logic [3:0] index);
    return !word[48] || (word[3 * index +: 3] > lsu_pkg::CODE_RAW);
  endfunction

  // stage a, allocation on arrival
  // a line request takes a free entry whether or not it can be looked up, because the top's
  // credits count the entries and the intake queue holds only what the entries cannot.
  assign head_take = head_valid && (count != (EW + 1)'(PENDING));

  // lookup of the oldest entry not yet looked up, or else of the arriving request
  // a metadata fill takes the lookup slot, but an out-buffer hit needs no metadata and goes on.
  assign look_backlog = unlooked != '0;
  assign look_line = look_backlog ? entry_line[look_ptr] : head_line;
  assign look_have = look_backlog || head_take;
  assign look_take = look_have && (ob_hit || (ob_victim_ok && !fill_meta));
  assign look_valid = look_take && !ob_hit;
  assign look_entry = look_ptr;

  for (genvar e = 0; e < PENDING; e++) begin : g_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (head_take && (tail == EW'(e))),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [lsu_pkg::LINE_W-1:0] line;
    logic [31:0]                mask;
    logic [159:0]               word;
    logic [1:0]                 beats;
    logic [4:0]                 slot;

    always_ff @(posedge entry_clk) begin
      line <= head_line;
      mask <= head_mask;
      word <= head_word;
      beats <= 2'(|head_mask[15:0]) + 2'(|head_mask[31:16]);
    end

    always_ff @(posedge clk) begin
      if (look_take && (look_ptr == EW'(e))) begin
        slot <= ob_slot;
      end
    end

    assign entry_line[e] = line;
    assign entry_mask[e] = mask;
    assign entry_word[e] = word;
    assign entry_beats[e] = beats;
    assign entry_slot[e] = slot;
  end

  // out-buffer lines held by entries
  // the set is registered to keep the entries off the victim search, and the out-buffer adds
  // the slot of the last lookup, which the register does not hold yet.
  always_comb begin
    pinned_now = '0;
    for (int e = 0; e < PENDING; e++) begin
      if (entry_valid[e] && entry_looked[e]) begin
        pinned_now[entry_slot[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pinned <= '0;
    end else begin
      pinned <= pinned_now;
    end
  end

  // stage b, a metadata miss joins the fetch of its region or starts one
  assign b_miss = b_valid && !b_hit;
  assign owner_line = entry_line[fill_entry];
  assign b_fill_match = fill_meta && (meta_fill_line[40:7] == b_region);

  always_comb begin
    b_owner = '0;
    for (int e = 0; e < PENDING; e++) begin
      b_wait_match[e] = entry_wait[e] && (entry_line[e][40:7] == b_region);
      if (b_wait_match[e]) begin
        b_owner = b_owner | entry_owner[e];
      end
    end
  end

  assign b_follow = |b_wait_match;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_looked <= '0;
      entry_hit <= '0;
      entry_wait <= '0;
      entry_meta_req <= '0;
      entry_meta_ok <= '0;
      for (int e = 0; e < PENDING; e++) begin
        entry_arrived[e] <= '0;
      end
    end else begin
      for (int e = 0; e < PENDING; e++) begin
        if (fill_meta && entry_wait[e] && (entry_owner[e] == meta_fill_entry)) begin
          entry_wait[e] <= 1'b0;
          entry_meta_ok[e] <= 1'b1;
        end
      end
      if (meta_grant) begin
        entry_meta_req[meta_entry] <= 1'b0;
      end
      if (c_valid) begin
        entry_meta_ok[c_entry] <= 1'b1;
      end
      if (b_miss && b_fill_match) begin
        entry_meta_ok[b_entry] <= 1'b1;
      end else if (b_miss) begin
        entry_wait[b_entry] <= 1'b1;
        entry_meta_req[b_entry] <= !b_follow;
      end
      if (fill_write) begin
        entry_arrived[fill_entry][fill_sector] <= 1'b1;
      end
      if (head_take) begin
        entry_valid[tail] <= 1'b1;
        entry_looked[tail] <= 1'b0;
        entry_hit[tail] <= 1'b0;
        entry_wait[tail] <= 1'b0;
        entry_meta_req[tail] <= 1'b0;
        entry_meta_ok[tail] <= 1'b0;
        entry_arrived[tail] <= '0;
      end
      if (look_take) begin
        entry_looked[look_ptr] <= 1'b1;
        entry_hit[look_ptr] <= ob_hit;
      end
      if (line_done) begin
        entry_valid[info_entry] <= 1'b0;
      end
    end
  end

  // the sector count and last sector index are kept beside the code for the fetch and feed
  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      fill_rows[e] = rows_of(code_of(fill_word, entry_line[e][3:0]), nonres_of(fill_word, entry_line[e][3:0]));
    end
  end

  assign c_rows = rows_of(c_code, !c_resident || (c_code > lsu_pkg::CODE_RAW));
  assign b_rows = rows_of(code_of(fill_word, entry_line[b_entry][3:0]), nonres_of(fill_word, entry_line[b_entry][3:0]));

  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING; e++) begin
      if (fill_meta && entry_wait[e] && (entry_owner[e] == meta_fill_entry)) begin
        entry_code[e] <= code_of(fill_word, entry_line[e][3:0]);
        entry_nonres[e] <= nonres_of(fill_word, entry_line[e][3:0]);
        entry_rows[e] <= fill_rows[e];
        entry_final[e] <= final_of(fill_rows[e]);
      end
    end
    if (c_valid) begin
      entry_code[c_entry] <= c_code;
      entry_nonres[c_entry] <= !c_resident || (c_code > lsu_pkg::CODE_RAW);
      entry_rows[c_entry] <= c_rows;
      entry_final[c_entry] <= final_of(c_rows);
    end
    if (b_miss && b_fill_match) begin
      entry_code[b_entry] <= code_of(fill_word, entry_line[b_entry][3:0]);
      entry_nonres[b_entry] <= nonres_of(fill_word, entry_line[b_entry][3:0]);
      entry_rows[b_entry] <= b_rows;
      entry_final[b_entry] <= final_of(b_rows);
    end
    // the owner matters only once the entry waits, so it is written on every lookup to keep the
    // tag compare off this path
    if (b_valid) begin
      entry_owner[b_entry] <= b_follow ? b_owner : b_entry;
    end
    if (alloc) begin
      entry_base[fetch_ptr] <= alloc_base;
    end
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
      look_ptr <= '0;
      unlooked <= '0;
    end else begin
      if (head_take) begin
        tail <= step_index(tail);
      end
      if (line_done) begin
        head <= step_index(head);
      end
      if (look_take) begin
        look_ptr <= step_index(look_ptr);
      end
      count <= count + (EW + 1)'(head_take) - (EW + 1)'(line_done);
      unlooked <= unlooked + (EW + 1)'(head_take) - (EW + 1)'(look_take);
    end
  end

  // metadata fetch, lowest waiting entry first
  always_comb begin
    meta_entry = '0;
    for (int e = PENDING - 1; e >= 0; e--) begin
      if (entry_meta_req[e]) begin
        meta_entry = EW'(e);
      end
    end
  end

  assign meta_req = |entry_meta_req;
  assign meta_region = entry_line[meta_entry][40:4];

  // data fetch, in entry order; in-buffer rows are taken with sector 0
  assign fetch_has = fetch_count != '0;
  assign fetch_rows = entry_rows[fetch_ptr];
  assign fetch_last = fetch_sector == entry_final[fetch_ptr];
  assign data_req = fetch_has && !entry_hit[fetch_ptr] && entry_meta_ok[fetch_ptr] && (fetch_rows != 3'd0)
                    && ((fetch_sector != 2'd0) || alloc_ok);
  assign data_entry = fetch_ptr;
  assign data_line = entry_line[fetch_ptr];
  assign data_sector = fetch_sector;
  assign alloc_rows = fetch_rows;
  assign alloc = data_grant && (fetch_sector == 2'd0);
  assign fetch_advance = fetch_has && (entry_hit[fetch_ptr]
                                       || (entry_meta_ok[fetch_ptr] && (fetch_rows == 3'd0))
                                       || (data_grant && fetch_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      fetch_count <= '0;
      fetch_sector <= '0;
    end else begin
      if (fetch_advance) begin
        fetch_ptr <= step_index(fetch_ptr);
        fetch_sector <= '0;
      end else if (data_grant) begin
        fetch_sector <= fetch_sector + 2'd1;
      end
      fetch_count <= fetch_count + (EW + 1)'(look_take) - (EW + 1)'(fetch_advance);
    end
  end

  // fills
  // a data fill for the next sector of the fed entry goes straight to the decompressor when it
  // can take it. Every other data fill is written to the entry's rows in the in-buffer.
  assign fill_row = entry_base[fill_entry] + 6'(fill_sector);
  assign fill_write = fill_data && !direct_load;

  // feed, one entry at a time in entry order
  assign feed_has = feed_count != '0;
  assign feed_hit = entry_hit[feed_ptr];
  assign feed_ready = feed_has && !feed_hit && entry_meta_ok[feed_ptr];
  assign feed_rows = entry_rows[feed_ptr];
  assign feed_beats = entry_beats[feed_ptr];
  assign feed_room = (feed_beats == 2'd2) ? room_two : room_one;
  assign feed_last = feed_sector == entry_final[feed_ptr];
  assign feed_pair = entry_code[feed_ptr] == lsu_pkg::CODE_CONST;
  assign feed_room_ok = !feed_last || feed_room;
  assign feed_arrived = entry_arrived[feed_ptr][feed_sector];
  assign dec_quiet = dec_idle && !token_q;

  // an out-buffer read waits until the decompressor has written every older line, since both
  // use the one port and the slot stage takes lines in entry order.
  // a token loaded while a hit reads its second half could finish a line one cycle after the
  // hit's line, before the slot stage has sent both line-beats of the hit, so it waits a cycle.
  assign hit_issue = feed_has && feed_hit && dec_quiet && !second_q && feed_room;
  assign null_load = feed_ready && (feed_rows == 3'd0) && dec_accept && !token_q && !second_q
                     && feed_room_ok;
  assign direct_load = feed_ready && (feed_rows != 3'd0) && !feed_arrived && fill_data
                       && (fill_entry == feed_ptr) && (fill_sector == feed_sector)
                       && dec_accept && !token_q && !second_q && feed_room_ok;

  // a read is issued only when the decompressor can take its data in the next cycle, and never
  // beside a data fill, which owns the port.
  assign buffer_issue = feed_ready && (feed_rows != 3'd0) && feed_arrived && !fill_data && feed_room_ok
                        && !(token_q && (token_code == lsu_pkg::CODE_CONST));
  assign buffer_read = buffer_issue;
  assign buffer_read_row = entry_base[feed_ptr] + 6'(feed_sector);

  assign feed_step = direct_load || buffer_issue;
  assign feed_advance = hit_issue || null_load || (feed_step && feed_last);
  // line-beat places are reserved when the last token of a line is taken, and the line-beats are
  // announced when that token enters the decompressor. A token that gives both halves (a null
  // line or a constant) reaches the line-beat queue a cycle later than one that gives half 1
  // alone, behind the decompressor's output register, so its line-beats are announced a cycle
  // later.
  assign reserve = hit_issue || null_load || (feed_step && feed_last);
  assign reserve_beats = feed_beats;
  assign commit_now = (direct_load && feed_last && !feed_pair) || (token_q && token_last && !token_pair);
  assign commit_late = null_load || (direct_load && feed_last && feed_pair) || (token_q && token_last && token_pair);
  assign commit = hit_issue || commit_now || commit_late_q;
  assign commit_beats = commit_late_q ? commit_late_beats : token_q ? token_beats : feed_beats;
  assign release_valid = feed_step && feed_last;
  assign release_rows = feed_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_ptr <= '0;
      feed_count <= '0;
      feed_sector <= '0;
    end else begin
      if (feed_advance) begin
        feed_ptr <= step_index(feed_ptr);
        feed_sector <= '0;
      end else if (feed_step) begin
        feed_sector <= feed_sector + 2'd1;
      end
      feed_count <= feed_count + (EW + 1)'(look_take) - (EW + 1)'(feed_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_late_q <= 1'b0;
    end else begin
      commit_late_q <= commit_late;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_late) begin
      commit_late_beats <= token_q ? token_beats : feed_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_q <= 1'b0;
    end else begin
      token_q <= buffer_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_issue) begin
      token_sector <= feed_sector;
      token_code <= entry_code[feed_ptr];
      token_nonres <= entry_nonres[feed_ptr];
      token_slot <= entry_slot[feed_ptr];
      token_entry <= feed_ptr;
      token_last <= feed_last;
      token_pair <= feed_pair;
      token_beats <= feed_beats;
    end
  end

  // decompressor load
  assign dec_load = token_q || direct_load || null_load;
  assign dec_from_buffer = token_q;
  assign dec_load_null = null_load;
  assign dec_sector = token_q ? token_sector : feed_sector;
  assign dec_code = token_q ? token_code : entry_code[feed_ptr];
  assign dec_nonres = token_q ? token_nonres : entry_nonres[feed_ptr];
  assign dec_slot = token_q ? token_slot : entry_slot[feed_ptr];
  assign dec_entry = token_q ? token_entry : feed_ptr;

  // out-buffer reads of a hit, half 0 then half 1
  assign nonres_slot = entry_slot[feed_ptr];
  assign ob_read = hit_issue || second_q;
  assign ob_read_addr = second_q ? {second_slot, 1'b1} : {entry_slot[feed_ptr], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
      third_q <= 1'b0;
    end else begin
      second_q <= hit_issue;
      third_q <= second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_issue) begin
      second_slot <= entry_slot[feed_ptr];
      second_entry <= feed_ptr;
      second_nonres <= nonres_value;
    end
    if (second_q) begin
      third_entry <= second_entry;
      third_nonres <= second_nonres;
    end
  end

  assign read_first = second_q;
  assign read_second = third_q;
  assign read_entry = third_entry;
  assign read_nonres = third_nonres;

  // lanes of the line in the slot stage
  assign info_mask = entry_mask[info_entry];
  assign info_word = entry_word[info_entry];

`ifndef SYNTHESIS
  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  free_in_order: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(line_done && (info_entry != head))));
  fetch_ahead: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || (fetch_count <= feed_count)));
  lanes_present: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(head_take && (head_mask == '0))));
  one_feed_action: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1)
    || $onehot0({hit_issue, null_load, direct_load, buffer_issue})));
  lookup_in_order: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || look_backlog || (look_ptr == tail)));
  one_commit: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || $onehot0({hit_issue, commit_now, commit_late_q})));

  // fetches in flight, so that every fill can be matched to the fetch it answers
  logic [PENDING-1:0] meta_flight;
  logic [3:0]         data_flight [PENDING];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_flight <= '0;
      for (int e = 0; e < PENDING; e++) begin
        data_flight[e] <= '0;
      end
    end else begin
      if (meta_grant) begin
        meta_flight[meta_entry] <= 1'b1;
      end
      if (fill_meta) begin
        meta_flight[meta_fill_entry] <= 1'b0;
      end
      if (data_grant) begin
        data_flight[data_entry][data_sector] <= 1'b1;
      end
      if (fill_data) begin
        data_flight[fill_entry][fill_sector] <= 1'b0;
      end
    end
  end

  meta_fill_expected: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1)
    || ~fill_meta || (entry_valid[meta_fill_entry] && meta_flight[meta_fill_entry])));
  data_fill_expected: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1)
    || ~fill_data || (entry_valid[fill_entry] && data_flight[fill_entry][fill_sector])));
  data_fill_sector: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1)
    || ~fill_data || (~entry_hit[fill_entry] && ({1'b0, fill_sector} < entry_rows[fill_entry]))));
`endif

endmodule
