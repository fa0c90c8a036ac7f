module lsu_stage #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // wire registers need no reset, they refill from reset sources during the stretch
  logic [WIDTH-1:0] stage [DEPTH+1];

  assign stage[0] = d;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s+1] <= stage[s];
    end
  end

  assign q = stage[DEPTH];

endmodule
