module lsu_sram_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [5:0]   write_addr,
  input  logic [27:0]   wdata,
  input  logic         read,
  input  logic [5:0]   read_addr,
  output logic [27:0]   rdata,
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         in_range;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [27:0]   macro_wdata;
  logic         check_q;
  logic         expect_q;
  logic         mismatch;

  // test bus takes the port
  assign in_range = (bist_addr[7:6] == 2'b00);
  assign macro_ce = bist_en ? (bist_valid && in_range) : (write || read);
  assign macro_we = bist_en ? bist_write : write;
  assign macro_addr = bist_en ? bist_addr[5:0] : (write ? write_addr : read_addr);
  assign macro_wdata = bist_en ? {28{bist_pattern}} : wdata;

  fakeram7_64x28 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (rdata)
  );

  // compare read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q <= bist_en && bist_valid && in_range && !bist_write;
      expect_q <= bist_pattern;
    end
  end

  assign mismatch = |(rdata ^ {28{expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Checks begin at the eighth edge, because a gate-level run starts from any state and the pin reset
  // needs seven edges (the top's synchronizer and its clocked copy, stretch and two wire registers,
  // then the bank's port register) to reach the bank's units.
  one_access: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(write && read)));
  idle_under_test: assert property (@(posedge clk) ##7 ((rst_n !== 1'b1) || ~(bist_en && (write || read))));
`endif

endmodule
