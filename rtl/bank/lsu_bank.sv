module lsu_bank #(
  parameter int PENDING = lsu_pkg::PENDING
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       lreq_valid,
  input  logic [lsu_pkg::LINE_W-1:0] lreq_line,
  input  logic [31:0]                lreq_mask,
  input  logic [159:0]               lreq_word,
  input  logic                       lreq_flush,
  output logic                       lreq_credit,
  output logic                       lreq_rst_done,
  output logic                       lbeat_ready,
  input  logic                       lbeat_pull,
  output logic                       lbeat_valid,
  output logic                       lbeat_half,
  output logic [511:0]               lbeat_data,
  output logic [15:0]                lbeat_mask,
  output logic [15:0]                lbeat_nonres,
  output logic                       fetch_valid,
  output logic [42:0]                fetch_addr,
  output logic [7:0]                 fetch_id,
  input  logic                       fetch_credit,
  input  logic                       fill_valid,
  input  logic [7:0]                 fill_id,
  input  logic [255:0]               fill_data,
  input  logic                       bist_en,
  input  logic                       bist_valid,
  input  logic                       bist_write,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_pattern,
  input  logic                       bist_clear,
  output logic [7:0]                 bist_fail,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out
);

  localparam int EW = $clog2(PENDING);

  // reset
  logic rst_n_q;
  logic reset_n;

  // port registers of the flush and the test bus
  logic       flush_q;
  logic       bist_en_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_pattern_q;
  logic       bist_clear_q;

  // lookup
  logic                       look_take;
  logic [lsu_pkg::LINE_W-1:0] look_line;
  logic [33:0]                b_region;

  // intake
  logic                       head_valid;
  logic [lsu_pkg::LINE_W-1:0] head_line;
  logic [31:0]                head_mask;
  logic [159:0]               head_word;
  logic                       head_take;
  logic                       retire;

  // out-buffer
  logic         ob_hit;
  logic [4:0]   ob_slot;
  logic         ob_victim_ok;
  logic [31:0]  pinned;
  logic         ob_read;
  logic [5:0]   ob_read_addr;
  logic [511:0] ob_rdata;
  logic [4:0]   nonres_slot;
  logic         nonres_value;

  // metadata cache
  logic                       look_valid;
  logic [EW-1:0]              look_entry;
  logic                       b_valid;
  logic [EW-1:0]              b_entry;
  logic                       b_hit;
  logic                       c_valid;
  logic [EW-1:0]              c_entry;
  logic [2:0]                 c_code;
  logic                       c_resident;
  logic [lsu_pkg::LINE_W-1:0] meta_fill_line;
  logic [lsu_pkg::LINE_W-1:0] owner_line;
  logic [EW-1:0]              meta_fill_entry;

  // fills
  logic          fill_meta;
  logic          fill_data_valid;
  logic [EW-1:0] fill_entry;
  logic [1:0]    fill_sector;
  logic [63:0]   fill_word;
  logic [255:0]  fill_sector_data;
  logic          fill_write;
  logic [5:0]    fill_row;

  // fetches
  logic                       meta_req;
  logic [EW-1:0]              meta_entry;
  logic [36:0]                meta_region;
  logic                       meta_grant;
  logic                       data_req;
  logic [EW-1:0]              data_entry;
  logic [lsu_pkg::LINE_W-1:0] data_line;
  logic [1:0]                 data_sector;
  logic                       data_grant;

  // in-buffer
  logic [2:0]   alloc_rows;
  logic         alloc;
  logic         alloc_ok;
  logic [5:0]   alloc_base;
  logic         release_valid;
  logic [2:0]   release_rows;
  logic         buffer_read;
  logic [5:0]   buffer_read_row;
  logic [255:0] buffer_rdata;

  // decompressor
  logic          dec_accept;
  logic          dec_idle;
  logic          dec_load;
  logic          dec_load_null;
  logic          dec_from_buffer;
  logic [1:0]    dec_sector;
  logic [2:0]    dec_code;
  logic          dec_nonres;
  logic [4:0]    dec_slot;
  logic [EW-1:0] dec_entry;
  logic          dec_out_valid;
  logic          dec_out_half;
  logic [4:0]    dec_out_slot;
  logic [EW-1:0] dec_out_entry;
  logic          dec_out_nonres;
  logic [511:0]  dec_out_data;

  // slot stage and line-beat queue
  logic          read_first;
  logic          read_second;
  logic [EW-1:0] read_entry;
  logic          read_nonres;
  logic [EW-1:0] info_entry;
  logic [31:0]   info_mask;
  logic [159:0]  info_word;
  logic          line_done;
  logic          room_one;
  logic          room_two;
  logic          reserve;
  logic [1:0]    reserve_beats;
  logic          commit;
  logic [1:0]    commit_beats;
  logic          beat_valid;
  logic          beat_half;
  logic          beat_last;
  logic [511:0]  beat_data;
  logic [15:0]   beat_mask;
  logic [15:0]   beat_nonres;

  // the reset is registered at the port like the other inputs, so its fan-out starts at a flop
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // scan modes take the reset from the pin
  assign reset_n = test_mode ? rst_n : rst_n_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_pattern_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      flush_q <= lreq_flush;
      bist_en_q <= bist_en;
      bist_valid_q <= bist_valid;
      bist_write_q <= bist_write;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_clear_q <= bist_clear;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

  lsu_bank_intake #(
    .PENDING(PENDING)
  ) u_intake (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .lreq_valid   (lreq_valid),
    .lreq_line    (lreq_line),
    .lreq_mask    (lreq_mask),
    .lreq_word    (lreq_word),
    .retire       (retire),
    .lreq_credit  (lreq_credit),
    .lreq_rst_done(lreq_rst_done),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_mask    (head_mask),
    .head_word    (head_word),
    .head_take    (head_take)
  );

  lsu_bank_miss_queue #(
    .PENDING(PENDING),
    .EW     (EW)
  ) u_miss_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_mask      (head_mask),
    .head_word      (head_word),
    .head_take      (head_take),
    .look_take      (look_take),
    .look_line      (look_line),
    .ob_hit         (ob_hit),
    .ob_slot        (ob_slot),
    .ob_victim_ok   (ob_victim_ok),
    .pinned         (pinned),
    .look_valid     (look_valid),
    .look_entry     (look_entry),
    .b_valid        (b_valid),
    .b_entry        (b_entry),
    .b_hit          (b_hit),
    .b_region       (b_region),
    .c_valid        (c_valid),
    .c_entry        (c_entry),
    .c_code         (c_code),
    .c_resident     (c_resident),
    .owner_line     (owner_line),
    .meta_fill_line (meta_fill_line),
    .meta_fill_entry(meta_fill_entry),
    .fill_meta      (fill_meta),
    .fill_data      (fill_data_valid),
    .fill_entry     (fill_entry),
    .fill_sector    (fill_sector),
    .fill_word      (fill_word),
    .fill_write     (fill_write),
    .fill_row       (fill_row),
    .meta_req       (meta_req),
    .meta_entry     (meta_entry),
    .meta_region    (meta_region),
    .meta_grant     (meta_grant),
    .data_req       (data_req),
    .data_entry     (data_entry),
    .data_line      (data_line),
    .data_sector    (data_sector),
    .data_grant     (data_grant),
    .alloc_rows     (alloc_rows),
    .alloc          (alloc),
    .alloc_ok       (alloc_ok),
    .alloc_base     (alloc_base),
    .release_valid  (release_valid),
    .release_rows   (release_rows),
    .buffer_read    (buffer_read),
    .buffer_read_row(buffer_read_row),
    .dec_accept     (dec_accept),
    .dec_idle       (dec_idle),
    .dec_load       (dec_load),
    .dec_load_null  (dec_load_null),
    .dec_from_buffer(dec_from_buffer),
    .dec_sector     (dec_sector),
    .dec_code       (dec_code),
    .dec_nonres     (dec_nonres),
    .dec_slot       (dec_slot),
    .dec_entry      (dec_entry),
    .ob_read        (ob_read),
    .ob_read_addr   (ob_read_addr),
    .nonres_slot    (nonres_slot),
    .nonres_value   (nonres_value),
    .read_first     (read_first),
    .read_second    (read_second),
    .read_entry     (read_entry),
    .read_nonres    (read_nonres),
    .room_one       (room_one),
    .room_two       (room_two),
    .reserve        (reserve),
    .reserve_beats  (reserve_beats),
    .commit         (commit),
    .commit_beats   (commit_beats),
    .info_entry     (info_entry),
    .info_mask      (info_mask),
    .info_word      (info_word),
    .line_done      (line_done)
  );

  lsu_bank_meta_cache #(
    .EW(EW)
  ) u_meta_cache (
    .clk         (clk),
    .rst_n       (reset_n),
    .flush       (flush_q),
    .look_valid  (look_valid),
    .look_line   (look_line),
    .look_entry  (look_entry),
    .b_valid     (b_valid),
    .b_entry     (b_entry),
    .b_hit       (b_hit),
    .b_region    (b_region),
    .c_valid     (c_valid),
    .c_entry     (c_entry),
    .c_code      (c_code),
    .c_resident  (c_resident),
    .fill_valid  (fill_meta),
    .fill_line   (meta_fill_line),
    .fill_word   (fill_word),
    .bist_en     (bist_en_q),
    .bist_valid  (bist_valid_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_pattern(bist_pattern_q),
    .bist_clear  (bist_clear_q),
    .bist_fail   (bist_fail[4:0])
  );

  lsu_bank_fetch #(
    .EW(EW)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (reset_n),
    .fetch_credit(fetch_credit),
    .meta_req    (meta_req),
    .meta_entry  (meta_entry),
    .meta_region (meta_region),
    .data_req    (data_req),
    .data_entry  (data_entry),
    .data_line   (data_line),
    .data_sector (data_sector),
    .meta_grant  (meta_grant),
    .data_grant  (data_grant),
    .fetch_valid (fetch_valid),
    .fetch_addr  (fetch_addr),
    .fetch_id    (fetch_id)
  );

  lsu_bank_fill #(
    .EW(EW)
  ) u_fill (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .fill_valid(fill_valid),
    .fill_id   (fill_id),
    .fill_data (fill_data),
    .data_valid(fill_data_valid),
    .entry     (fill_entry),
    .sector    (fill_sector),
    .data      (fill_sector_data),
    .owner_line(owner_line),
    .meta_valid(fill_meta),
    .meta_entry(meta_fill_entry),
    .meta_line (meta_fill_line),
    .meta_word (fill_word)
  );

  lsu_bank_in_buffer u_in_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .write        (fill_write),
    .write_row    (fill_row),
    .wdata        (fill_sector_data),
    .read         (buffer_read),
    .read_row     (buffer_read_row),
    .rdata        (buffer_rdata),
    .alloc_rows   (alloc_rows),
    .alloc        (alloc),
    .alloc_ok     (alloc_ok),
    .alloc_base   (alloc_base),
    .release_valid(release_valid),
    .release_rows (release_rows),
    .bist_en      (bist_en_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail[5])
  );

  lsu_bank_decomp #(
    .EW(EW)
  ) u_decomp (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .load       (dec_load),
    .load_null  (dec_load_null),
    .load_data  (dec_from_buffer ? buffer_rdata : fill_sector_data),
    .load_sector(dec_sector),
    .load_code  (dec_code),
    .load_nonres(dec_nonres),
    .load_slot  (dec_slot),
    .load_entry (dec_entry),
    .accept     (dec_accept),
    .idle       (dec_idle),
    .out_valid  (dec_out_valid),
    .out_half   (dec_out_half),
    .out_slot   (dec_out_slot),
    .out_entry  (dec_out_entry),
    .out_nonres (dec_out_nonres),
    .out_data   (dec_out_data)
  );

  lsu_bank_out_buffer u_out_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .flush            (flush_q),
    .look_line        (look_line),
    .look_hit         (ob_hit),
    .look_slot        (ob_slot),
    .victim_ok        (ob_victim_ok),
    .look_take        (look_take),
    .pinned           (pinned),
    .nonres_write     (dec_out_valid),
    .nonres_write_slot(dec_out_slot),
    .nonres_value     (dec_out_nonres),
    .nonres_read_slot (nonres_slot),
    .nonres_read      (nonres_value),
    .write            (dec_out_valid),
    .write_addr       ({dec_out_slot, dec_out_half}),
    .wdata            (dec_out_data),
    .read             (ob_read),
    .read_addr        (ob_read_addr),
    .rdata            (ob_rdata),
    .bist_en          (bist_en_q),
    .bist_valid       (bist_valid_q),
    .bist_write       (bist_write_q),
    .bist_addr        (bist_addr_q),
    .bist_pattern     (bist_pattern_q),
    .bist_clear       (bist_clear_q),
    .bist_fail        (bist_fail[7:6])
  );

  lsu_bank_slot #(
    .EW(EW)
  ) u_slot (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .dec_valid   (dec_out_valid),
    .dec_half    (dec_out_half),
    .dec_data    (dec_out_data),
    .dec_entry   (dec_out_entry),
    .dec_nonres  (dec_out_nonres),
    .read_first  (read_first),
    .read_second (read_second),
    .read_data   (ob_rdata),
    .read_entry  (read_entry),
    .read_nonres (read_nonres),
    .info_entry  (info_entry),
    .info_mask   (info_mask),
    .info_word   (info_word),
    .line_done   (line_done),
    .beat_valid  (beat_valid),
    .beat_half   (beat_half),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .beat_mask   (beat_mask),
    .beat_nonres (beat_nonres)
  );

  lsu_bank_beat_queue u_beat_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .beat_valid   (beat_valid),
    .beat_half    (beat_half),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .beat_nonres  (beat_nonres),
    .reserve      (reserve),
    .reserve_beats(reserve_beats),
    .room_one     (room_one),
    .room_two     (room_two),
    .commit       (commit),
    .commit_beats (commit_beats),
    .lbeat_pull   (lbeat_pull),
    .lbeat_ready  (lbeat_ready),
    .lbeat_valid  (lbeat_valid),
    .lbeat_half   (lbeat_half),
    .lbeat_data   (lbeat_data),
    .lbeat_mask   (lbeat_mask),
    .lbeat_nonres (lbeat_nonres),
    .retire       (retire)
  );

endmodule
