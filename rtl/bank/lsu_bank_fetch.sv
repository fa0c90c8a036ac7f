module lsu_bank_fetch #(
  parameter int EW = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fetch_credit,
  input  logic                       meta_req,
  input  logic [EW-1:0]              meta_entry,
  input  logic [36:0]                meta_region,
  input  logic                       data_req,
  input  logic [EW-1:0]              data_entry,
  input  logic [lsu_pkg::LINE_W-1:0] data_line,
  input  logic [1:0]                 data_sector,
  output logic                       meta_grant,
  output logic                       data_grant,
  output logic                       fetch_valid,
  output logic [42:0]                fetch_addr,
  output logic [7:0]                 fetch_id
);

  localparam int CW = $clog2(lsu_pkg::FETCH_CREDITS + 1);

  logic          credit_q;
  logic [CW-1:0] credits;
  logic          issue;

  // metadata first, since data fetches wait on it
  assign issue = (meta_req || data_req) && (credits != '0);
  assign meta_grant = issue && meta_req;
  assign data_grant = issue && !meta_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= CW'(lsu_pkg::FETCH_CREDITS);
      fetch_valid <= 1'b0;
    end else begin
      credit_q <= fetch_credit;
      credits <= credits - CW'(issue) + CW'(credit_q);
      fetch_valid <= issue;
    end
  end

  // reset too, so that no output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_addr <= '0;
      fetch_id <= '0;
    end else if (meta_grant) begin
      fetch_addr <= {6'd0, meta_region};
      fetch_id <= {5'(meta_entry), 2'd0, 1'b1};
    end else if (data_grant) begin
      fetch_addr <= {data_line, data_sector};
      fetch_id <= {5'(data_entry), data_sector, 1'b0};
    end
  end

endmodule
