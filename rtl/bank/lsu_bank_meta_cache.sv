module lsu_bank_meta_cache #(
  parameter int EW = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       look_valid,
  input  logic [lsu_pkg::LINE_W-1:0] look_line,
  input  logic [EW-1:0]              look_entry,
  output logic                       b_valid,
  output logic [EW-1:0]              b_entry,
  output logic                       b_hit,
  output logic [33:0]                b_region,
  output logic                       c_valid,
  output logic [EW-1:0]              c_entry,
  output logic [2:0]                 c_code,
  output logic                       c_resident,
  input  logic                       fill_valid,
  input  logic [lsu_pkg::LINE_W-1:0] fill_line,
  input  logic [63:0]                fill_word,
  input  logic                       bist_en,
  input  logic                       bist_valid,
  input  logic                       bist_write,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_pattern,
  input  logic                       bist_clear,
  output logic [4:0]                 bist_fail
);

  logic [3:0]    valid [64];
  logic [2:0]    lru [64];
  logic [5:0]    b_set;
  logic [27:0]   b_tag;
  logic [3:0]    b_index;
  logic [27:0]   tag_rdata [4];
  logic [3:0]    hit_way;
  logic [1:0]    hit_index;
  logic [5:0]    fill_set;
  logic [27:0]   fill_tag;
  logic [3:0]    fill_valid_ways;
  logic [2:0]    fill_lru;
  logic [1:0]    fill_way;
  logic          data_fill_q;
  logic [7:0]    data_fill_addr_q;
  logic [63:0]   data_fill_word_q;
  logic [3:0]    c_index;
  logic [63:0]   data_rdata;

  // tree bits: 0 picks the pair, 1 and 2 the way within ways 0-1 and 2-3
  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    if (way[1]) begin
      result[0] = 1'b0;
      result[2] = !way[0];
    end else begin
      result[0] = 1'b1;
      result[1] = !way[0];
    end
    return result;
  endfunction

  // fill victim
  assign fill_set = fill_line[12:7];
  assign fill_tag = fill_line[40:13];
  assign fill_valid_ways = valid[fill_set];
  assign fill_lru = lru[fill_set];

  always_comb begin
    if (!fill_valid_ways[0]) begin
      fill_way = 2'd0;
    end else if (!fill_valid_ways[1]) begin
      fill_way = 2'd1;
    end else if (!fill_valid_ways[2]) begin
      fill_way = 2'd2;
    end else if (!fill_valid_ways[3]) begin
      fill_way = 2'd3;
    end else if (!fill_lru[0]) begin
      fill_way = fill_lru[1] ? 2'd1 : 2'd0;
    end else begin
      fill_way = fill_lru[2] ? 2'd3 : 2'd2;
    end
  end

  // tag macros, one per way
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic write_way;

    assign write_way = fill_valid && (fill_way == 2'(w));

    lsu_sram_tag u_tag (
      .clk         (clk),
      .rst_n       (rst_n),
      .write       (write_way),
      .write_addr  (fill_set),
      .wdata       (fill_tag),
      .read        (look_valid),
      .read_addr   (look_line[12:7]),
      .rdata       (tag_rdata[w]),
      .bist_en     (bist_en),
      .bist_valid  (bist_valid),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_pattern(bist_pattern),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[w])
    );
  end

  // stage b, compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      b_entry <= look_entry;
      b_set <= look_line[12:7];
      b_tag <= look_line[40:13];
      b_index <= look_line[3:0];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = valid[b_set][w] && (tag_rdata[w] == b_tag);
    end
  end

  assign hit_index = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};
  assign b_hit = b_valid && (hit_way != 4'b0000);
  assign b_region = {b_tag, b_set};

  // valid bits and tree LRU
  // a fill and a hit on one set in one cycle keep the fill's update only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid[s] <= 4'b0000;
        lru[s] <= 3'b000;
      end
    end else begin
      if (b_hit) begin
        lru[b_set] <= touch(lru[b_set], hit_index);
      end
      if (fill_valid) begin
        lru[fill_set] <= touch(fill_lru, fill_way);
        valid[fill_set][fill_way] <= 1'b1;
      end
      if (flush) begin
        for (int s = 0; s < 64; s++) begin
          valid[s] <= 4'b0000;
        end
      end
    end
  end

  // data macro, read after a hit and written one cycle after the tags on a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_fill_q <= 1'b0;
    end else begin
      data_fill_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      data_fill_addr_q <= {fill_set, fill_way};
      data_fill_word_q <= fill_word;
    end
  end

  lsu_sram_meta u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (data_fill_q),
    .write_addr  (data_fill_addr_q),
    .wdata       (data_fill_word_q),
    .read        (b_hit),
    .read_addr   ({b_set, hit_index}),
    .rdata       (data_rdata),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  // stage c, code of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (b_hit) begin
      c_entry <= b_entry;
      c_index <= b_index;
    end
  end

  assign c_code = data_rdata[3 * c_index +: 3];
  assign c_resident = data_rdata[48];

endmodule
