package lsu_pkg;

  // sizing
`ifdef LSU_PENDING
  parameter int PENDING = `LSU_PENDING;
`else
  parameter int PENDING = 16;
`endif
  parameter int INTAKE = (16 - PENDING > 2) ? 16 - PENDING : 2;
  parameter int BANK_CREDITS = PENDING + INTAKE;
  parameter int L1_CREDITS = 64;
  parameter int FETCH_CREDITS = 4;
  parameter int SCHEDULE_DEPTH = 64;

  // widths
  parameter int LANES = 32;
  parameter int ADDR_W = 48;
  parameter int LINE_W = 41;
  parameter int REGION_W = 37;
  parameter int SECTOR_W = 43;
  parameter int TAG_W = 8;
  parameter int FETCH_ID_W = 8;
  parameter int L1_ID_W = 11;
  parameter int RING_W = 48;

  // compression codes
  parameter logic [2:0] CODE_ZERO = 3'd0;
  parameter logic [2:0] CODE_CONST = 3'd1;
  parameter logic [2:0] CODE_DELTA8 = 3'd2;
  parameter logic [2:0] CODE_DELTA16 = 3'd3;
  parameter logic [2:0] CODE_RAW = 3'd4;

  // bank of a line address A[47:7]
  function automatic logic [2:0] bank_of(input logic [LINE_W-1:0] line);
    bank_of = line[6:4] + line[9:7];
  endfunction

endpackage
