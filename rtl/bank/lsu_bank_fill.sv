module lsu_bank_fill #(
  parameter int EW = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       fill_valid,
  input  logic [7:0]                 fill_id,
  input  logic [255:0]               fill_data,
  output logic                       data_valid,
  output logic [EW-1:0]              entry,
  output logic [1:0]                 sector,
  output logic [255:0]               data,
  input  logic [lsu_pkg::LINE_W-1:0] owner_line,
  output logic                       meta_valid,
  output logic [EW-1:0]              meta_entry,
  output logic [lsu_pkg::LINE_W-1:0] meta_line,
  output logic [63:0]                meta_word
);

  logic       valid_q;
  logic [7:0] id_q;
  logic       data_clk;
  logic       meta_arrive;

  // port register
  lsu_clock_gate u_gate (
    .clk      (clk),
    .enable   (fill_valid),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    id_q <= fill_id;
    data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fill_valid;
    end
  end

  // id is {entry, field, kind}
  assign meta_arrive = valid_q && id_q[0];
  assign data_valid = valid_q && !id_q[0];
  assign entry = id_q[EW+2:3];
  assign sector = id_q[2:1];

  // a metadata fill is registered once more with its word and its owner's line, so that the
  // cache write and the broadcast start from flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= meta_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_arrive) begin
      meta_entry <= entry;
      meta_line <= owner_line;
      meta_word <= data[64 * id_q[2:1] +: 64];
    end
  end

endmodule
