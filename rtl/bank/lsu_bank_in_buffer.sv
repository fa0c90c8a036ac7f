module lsu_bank_in_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [5:0]   write_row,
  input  logic [255:0] wdata,
  input  logic         read,
  input  logic [5:0]   read_row,
  output logic [255:0] rdata,
  input  logic [2:0]   alloc_rows,
  input  logic         alloc,
  output logic         alloc_ok,
  output logic [5:0]   alloc_base,
  input  logic         release_valid,
  input  logic [2:0]   release_rows,
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic [5:0] next_row;
  logic [6:0] free_rows;

  // rows form a ring taken and given back in entry order
  assign alloc_ok = free_rows >= {4'd0, alloc_rows};
  assign alloc_base = next_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= '0;
      free_rows <= 7'd64;
    end else begin
      if (alloc) begin
        next_row <= next_row + {3'd0, alloc_rows};
      end
      free_rows <= free_rows - (alloc ? {4'd0, alloc_rows} : 7'd0)
                             + (release_valid ? {4'd0, release_rows} : 7'd0);
    end
  end

  lsu_sram_line u_macro (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (write),
    .write_addr  (write_row),
    .wdata       (wdata),
    .read        (read),
    .read_addr   (read_row),
    .rdata       (rdata),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

`ifndef SYNTHESIS
  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  no_overdraw: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(alloc && ~alloc_ok)));
`endif

endmodule
