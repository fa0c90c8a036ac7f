// enabled cycles over every instance, for the testbench's access checks
longint unsigned fakeram7_64x256_enables = 0;

module fakeram7_64x256 (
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
  input [5:0] addr_in;
  input [255:0] wd_in;
  output reg [255:0] rd_out;

  reg [255:0] mem [0:63];

  // read data follows the edge that samples the address and holds otherwise
  always @(posedge clk) begin
    if (ce_in) begin
      fakeram7_64x256_enables = fakeram7_64x256_enables + 1;
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
