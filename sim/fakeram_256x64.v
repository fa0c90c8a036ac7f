// enabled cycles over every instance, for the testbench's access checks
longint unsigned fakeram_256x64_enables = 0;

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] mem [0:255];

  // read data follows the edge that samples the address and holds otherwise
  always @(posedge clk) begin
    if (ce_in) begin
      fakeram_256x64_enables = fakeram_256x64_enables + 1;
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
