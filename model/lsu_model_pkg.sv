package lsu_model_pkg;

  typedef bit [47:0] addr_t;
  typedef bit [40:0] line_t;
  typedef bit [36:0] region_t;
  typedef bit [42:0] sector_t;

  typedef struct packed {
    bit [7:0]   tag;
    bit         half;
    bit [511:0] data;
    bit [15:0]  mask;
    bit [15:0]  nonres;
    bit         last;
  } beat_t;

  function automatic bit [2:0] bank_of(line_t line);
    return line[6:4] + line[9:7];
  endfunction

  function automatic bit [2:0] region_bank(region_t region);
    return region[2:0] + region[5:3];
  endfunction

  // sectors per code
  function automatic int sectors_of(bit [2:0] code);
    case (code)
      3'd1: return 1;
      3'd2: return 2;
      3'd3: return 3;
      3'd4: return 4;
      default: return 0;
    endcase
  endfunction

  class sparse_memory;

    bit [255:0] sectors [sector_t];
    addr_t meta_base;

    // unwritten sectors read as a fixed pattern of their address
    function bit [255:0] filler(sector_t sector);
      bit [31:0] seed;
      bit [255:0] value;
      seed = sector[31:0] ^ {21'd0, sector[42:32]} * 32'h9e37_79b9;
      for (int i = 0; i < 8; i++) begin
        seed = seed * 32'h0019_660d + 32'h3c6e_f35f;
        value[32*i +: 32] = seed;
      end
      return value;
    endfunction

    function bit [255:0] read_sector(sector_t sector);
      if (sectors.exists(sector))
        return sectors[sector];
      return filler(sector);
    endfunction

    function void write_sector(sector_t sector, bit [255:0] value);
      sectors[sector] = value;
    endfunction

    function bit [7:0] read_byte(addr_t address);
      bit [255:0] value;
      value = read_sector(address[47:5]);
      return value[8*address[4:0] +: 8];
    endfunction

    function void write_byte(addr_t address, bit [7:0] value);
      bit [255:0] sector;
      sector = read_sector(address[47:5]);
      sector[8*address[4:0] +: 8] = value;
      sectors[address[47:5]] = sector;
    endfunction

    function bit [63:0] read_dword(addr_t address);
      bit [63:0] value;
      for (int k = 0; k < 8; k++)
        value[8*k +: 8] = read_byte(address + addr_t'(k));
      return value;
    endfunction

    function void write_dword(addr_t address, bit [63:0] value);
      for (int k = 0; k < 8; k++)
        write_byte(address + addr_t'(k), value[8*k +: 8]);
    endfunction

    // metadata
    function addr_t meta_address(region_t region);
      return meta_base + {8'd0, region, 3'd0};
    endfunction

    function bit [63:0] read_meta(region_t region);
      return read_dword(meta_address(region));
    endfunction

    function void write_meta(region_t region, bit [63:0] word);
      write_dword(meta_address(region), word);
    endfunction

    function bit [2:0] code_of(line_t line);
      bit [63:0] word;
      word = read_meta(line[40:4]);
      return word[3*line[3:0] +: 3];
    endfunction

    function bit resident_of(line_t line);
      bit [63:0] word;
      word = read_meta(line[40:4]);
      return word[48];
    endfunction

    // empty region
    function void clear_region(region_t region, bit resident, bit [14:0] reserved = '0);
      write_meta(region, {reserved, resident, 48'd0});
    endfunction

    function void set_code(line_t line, bit [2:0] code);
      bit [63:0] word;
      word = read_meta(line[40:4]);
      word[3*line[3:0] +: 3] = code;
      write_meta(line[40:4], word);
    endfunction

    // tile residency
    function void set_tile(bit [31:0] tile, bit resident);
      region_t region;
      bit [63:0] word;
      for (int r = 0; r < 32; r++) begin
        region = {tile, r[4:0]};
        word = read_meta(region);
        word[48] = resident;
        write_meta(region, word);
      end
    endfunction

    // compressed line from a seed
    function void store_line(line_t line, bit [2:0] code, int unsigned seed);
      addr_t start;
      bit [31:0] state;
      start = {line, 7'd0};
      state = seed ^ 32'h2545_f491;
      for (int k = 0; k < 128; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (k < 32 * sectors_of(code))
          write_byte(start + addr_t'(k), state[7:0]);
      end
      set_code(line, code);
    endfunction

    // raw line
    function void store_raw(line_t line, bit [31:0] words [32]);
      addr_t start;
      start = {line, 7'd0};
      for (int i = 0; i < 32; i++)
        for (int k = 0; k < 4; k++)
          write_byte(start + addr_t'(4 * i + k), words[i][8*k +: 8]);
      set_code(line, 3'd4);
    endfunction

  endclass

  class load_model;

    // one lane
    static function bit [31:0] lane_word(sparse_memory memory, addr_t address, output bit nonres);
      line_t line;
      bit [63:0] meta;
      bit [2:0] code;
      bit [4:0] w;
      addr_t start;
      bit [31:0] base;
      bit [31:0] word;
      bit [7:0] delta8;
      bit [15:0] delta16;
      line = address[47:7];
      w = address[6:2];
      meta = memory.read_meta(line[40:4]);
      code = meta[3*line[3:0] +: 3];
      nonres = 1'b0;
      if (!meta[48] || code > 3'd4) begin
        nonres = 1'b1;
        return 32'd0;
      end
      start = {line, 7'd0};
      for (int k = 0; k < 4; k++)
        base[8*k +: 8] = memory.read_byte(start + addr_t'(k));
      case (code)
        3'd0: word = 32'd0;
        3'd1: word = base;
        3'd2: begin
          delta8 = memory.read_byte(start + addr_t'(4 + w));
          word = base + {{24{delta8[7]}}, delta8};
        end
        3'd3: begin
          delta16 = {memory.read_byte(start + addr_t'(5 + 2 * w)), memory.read_byte(start + addr_t'(4 + 2 * w))};
          word = base + {{16{delta16[15]}}, delta16};
        end
        default: begin
          for (int k = 0; k < 4; k++)
            word[8*k +: 8] = memory.read_byte(start + addr_t'(4 * w + k));
        end
      endcase
      return word;
    endfunction

    // beats of one load
    static function void predict(sparse_memory memory, addr_t base, bit [1023:0] offset,
                                 bit [31:0] mask, bit [7:0] tag, ref beat_t beats [$]);
      beat_t beat [2];
      bit nonres;
      addr_t address;
      for (int h = 0; h < 2; h++) begin
        beat[h] = '0;
        beat[h].tag = tag;
        beat[h].half = h[0];
        beat[h].mask = mask[16*h +: 16];
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (mask[lane]) begin
          address = base + {16'd0, offset[32*lane +: 32]};
          beat[lane / 16].data[32*(lane % 16) +: 32] = lane_word(memory, address, nonres);
          beat[lane / 16].nonres[lane % 16] = nonres;
        end
      end
      if (mask == 0) begin
        beat[0].last = 1'b1;
        beats.push_back(beat[0]);
        return;
      end
      if (mask[31:16] == 0)
        beat[0].last = 1'b1;
      else
        beat[1].last = 1'b1;
      for (int h = 0; h < 2; h++)
        if (beat[h].mask != 0)
          beats.push_back(beat[h]);
    endfunction

  endclass

endpackage
