module lsu_reset #(
  parameter int UNITS = 5,
  parameter int STRETCH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0]       bank_rst_done,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [7:0]       bank_rst_n,
  output logic             quick_rst_n,
  output logic             all_done
);

  localparam int COUNT_W = $clog2(STRETCH);

  logic       sync_rst_n;
  logic       clocked_rst_n;
  logic [COUNT_W-1:0] stretch_count;
  logic       stretched_n;
  logic [lsu_floorplan::GROUPS-1:0] group_rst_q;
  logic       done_rst_q;
  logic [7:0] done_q;

  lsu_reset_sync u_reset_sync (
    .clk      (clk),
    .arst_n   (rst_n),
    .test_mode(test_mode),
    .rst_n    (sync_rst_n)
  );

  // The pin clears the synchronizer at once, so a pulse between two edges is not lost. Its output
  // is then taken on the clock again, so every flip-flop behind it sees the assertion at one edge.
  lsu_reset_clocked u_reset_clocked (
    .clk      (clk),
    .arst_n   (sync_rst_n),
    .test_mode(test_mode),
    .rst_n    (clocked_rst_n)
  );

  // The scan modes skip the stretch, but the pin reset still passes the registers below, so that
  // it reaches no unit or bank through logic that case analysis cannot cut.
  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      stretch_count <= '0;
      stretched_n <= 1'b0;
    end else begin
      if (stretch_count != COUNT_W'(STRETCH - 1)) begin
        stretch_count <= stretch_count + 1'b1;
      end
      stretched_n <= test_mode || (stretch_count == COUNT_W'(STRETCH - 1));
    end
  end

  // distribution, one register for each top unit and two for each bank
  always_ff @(posedge clk) begin
    unit_rst_n <= {UNITS{stretched_n}};
    done_rst_q <= stretched_n;
    group_rst_q <= {lsu_floorplan::GROUPS{stretched_n}};
    for (int b = 0; b < 8; b++) begin
      bank_rst_n[b] <= group_rst_q[lsu_floorplan::group_of(b)];
    end
  end

  // req_ready, ret_valid and l1_req_valid fall at the third edge after the pin asserts,
  // ahead of the stretch
  assign quick_rst_n = clocked_rst_n;

  // reset done from every bank
  always_ff @(posedge clk) begin
    if (!done_rst_q) begin
      done_q <= '0;
      all_done <= 1'b0;
    end else begin
      done_q <= bank_rst_done;
      all_done <= &done_q;
    end
  end

endmodule
