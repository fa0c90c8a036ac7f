// enabled cycles over every instance, for the testbench's access checks
longint unsigned fakeram7_64x28_enables = 0;

module fakeram7_64x28 (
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
  input [27:0] wd_in;
  output reg [27:0] rd_out;

  reg [27:0] mem [0:63];

  // testbench fault, off by default: +fault_macros lists instance paths from a partition down,
  // separated by commas, and in each instance that one names the cell at +fault_row and
  // +fault_bit reads as 1
  reg [$bits(wd_in)-1:0] fault_mask = 0;
  integer fault_row = -1;

  initial begin : fault_select
    string path;
    string list;
    string item;
    string head;
    string tail;
    integer below;
    integer start;
    integer bit_index;
    path = $sformatf("%m");
    if ($value$plusargs("fault_macros=%s", list) && $value$plusargs("fault_row=%d", fault_row) &&
        $value$plusargs("fault_bit=%d", bit_index)) begin
      start = 0;
      for (integer i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          item = list.substr(start, i - 1);
          start = i + 1;
          // the partition's name first, then the rest anywhere below it, since a flattened netlist
          // may prefix the names inside the partition
          head = item;
          tail = "";
          for (integer i = 0; i < item.len(); i++)
            if (item[i] == "." && tail.len() == 0 && head == item) begin
              head = item.substr(0, i - 1);
              tail = item.substr(i + 1, item.len() - 1);
            end
          below = -1;
          for (integer k = 0; head.len() > 0 && k + head.len() < path.len(); k++)
            if (below < 0 && path.substr(k, k + head.len()) == {head, "."})
              below = k + head.len() + 1;
          for (integer k = below; below >= 0 && tail.len() > 0 && k + tail.len() <= path.len(); k++)
            if (path.substr(k, k + tail.len() - 1) == tail && !fault_mask[bit_index]) begin
              fault_mask[bit_index] = 1'b1;
              $display("fault: bit %0d of row %0d reads as 1 in %s", bit_index, fault_row, path);
            end
        end
    end
  end

  // read data follows the edge that samples the address and holds otherwise
  always @(posedge clk) begin
    if (ce_in) begin
      fakeram7_64x28_enables = fakeram7_64x28_enables + 1;
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in] | ((addr_in == fault_row) ? fault_mask : 0);
    end
  end

endmodule
