package lsu_tb_pkg;

  import lsu_model_pkg::*;

  typedef struct {
    addr_t       base;
    bit [1023:0] offset;
    bit [31:0]   mask;
    bit [7:0]    tag;
  } load_t;

  typedef struct {
    beat_t beat;
    int    load;
    bit    first;
  } expected_t;

  sparse_memory memory;

  // request driver
  load_t request_queue [$];
  int request_gap_max;
  int loads_accepted;
  int loads_dropped;
  longint accept_cycle [int];

  // scoreboard
  expected_t expected [$];
  int beats_seen;
  int beats_since_reset;
  int loads_done;
  longint first_beat_latency [int];
  longint last_progress_cycle;

  // l1 responder
  int l1_latency_min = 30;
  int l1_latency_max = 30;
  bit l1_in_order = 1'b1;
  bit l1_early_credits;
  bit l1_hold_credits;
  bit l1_credit_when_empty;
  bit l1_random_hold;
  bit l1_stale_responses;
  bit l1_hold_data;
  bit l1_meta_held [region_t];
  int l1_outstanding;
  int l1_credits_owed;
  int l1_data_requests;
  int l1_meta_requests;
  int l1_data_fetches [sector_t];
  int l1_meta_fetches [region_t];
  bit l1_seen_since_reset;

  // tck generator, stopped while tck_held and tck equals tck_held_level
  bit tck_held;
  bit tck_held_level;

  // errors
  int errors;
  int error_limit = 20;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (at %0t)", message, $realtime);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit [1023:0] contiguous_offsets(int start = 0);
    bit [1023:0] offset;
    for (int lane = 0; lane < 32; lane++)
      offset[32*lane +: 32] = 32'(start + 4 * lane);
    return offset;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("tag %02h half %0d mask %04h nonres %04h last %0d",
                     beat.tag, beat.half, beat.mask, beat.nonres, beat.last);
  endfunction

endpackage
