module lsu_bank_decomp #(
  parameter int EW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          load,
  input  logic          load_null,
  input  logic [255:0]  load_data,
  input  logic [1:0]    load_sector,
  input  logic [2:0]    load_code,
  input  logic          load_nonres,
  input  logic [4:0]    load_slot,
  input  logic [EW-1:0] load_entry,
  output logic          accept,
  output logic          idle,
  output logic          out_valid,
  output logic          out_half,
  output logic [4:0]    out_slot,
  output logic [EW-1:0] out_entry,
  output logic          out_nonres,
  output logic [511:0]  out_data
);

  logic          token_valid;
  logic          token_null;
  logic [1:0]    token_sector;
  logic [2:0]    token_code;
  logic          token_phase;
  logic          token_nonres;
  logic [4:0]    token_slot;
  logic [EW-1:0] token_entry;
  logic          form_const;
  logic          form_delta8;
  logic          form_delta16;
  logic          form_raw;
  logic          delta8_upper;
  logic [255:0]  current_q;
  logic [255:0]  previous_q;
  logic [31:0]   base_q;
  logic          sector_clk;
  logic          base_clk;
  logic          gives_half0;
  logic          gives_half1;
  logic          two_halves;
  logic          done;
  logic [511:0]  window;
  logic [31:0]   delta [16];
  logic          half_valid;
  logic          half_index;
  logic [511:0]  half_data;
  logic          out_clk;

  // sectors of one line pass a two-sector window
  lsu_clock_gate u_sector_gate (
    .clk      (clk),
    .enable   (load && !load_null),
    .test_mode(test_mode),
    .gated_clk(sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    current_q <= load_data;
    previous_q <= current_q;
  end

  lsu_clock_gate u_base_gate (
    .clk      (clk),
    .enable   (load && !load_null && (load_sector == 2'd0)),
    .test_mode(test_mode),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_q <= load_data[31:0];
  end

  // token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_phase <= 1'b0;
    end else if (load) begin
      token_valid <= 1'b1;
      token_phase <= 1'b0;
    end else if (done) begin
      token_valid <= 1'b0;
    end else if (token_valid) begin
      token_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      token_null <= load_null;
      token_sector <= load_sector;
      token_code <= load_code;
      form_const <= !load_null && (load_code == lsu_pkg::CODE_CONST);
      form_delta8 <= !load_null && (load_code == lsu_pkg::CODE_DELTA8);
      form_delta16 <= !load_null && (load_code == lsu_pkg::CODE_DELTA16);
      form_raw <= !load_null && (load_code == lsu_pkg::CODE_RAW);
      delta8_upper <= load_sector == 2'd1;
      token_nonres <= load_nonres;
      token_slot <= load_slot;
      token_entry <= load_entry;
    end
  end

  // sector after which each half can be formed
  always_comb begin
    if (token_null) begin
      gives_half0 = 1'b1;
      gives_half1 = 1'b1;
    end else begin
      case (token_code)
        lsu_pkg::CODE_CONST: begin
          gives_half0 = 1'b1;
          gives_half1 = 1'b1;
        end
        lsu_pkg::CODE_DELTA8: begin
          gives_half0 = token_sector == 2'd0;
          gives_half1 = token_sector == 2'd1;
        end
        lsu_pkg::CODE_DELTA16: begin
          gives_half0 = token_sector == 2'd1;
          gives_half1 = token_sector == 2'd2;
        end
        default: begin
          gives_half0 = token_sector == 2'd1;
          gives_half1 = token_sector == 2'd3;
        end
      endcase
    end
  end

  assign two_halves = gives_half0 && gives_half1;
  assign done = token_valid && (!two_halves || token_phase);
  assign accept = !token_valid || done;
  assign half_valid = token_valid && (gives_half0 || gives_half1);
  assign half_index = two_halves ? token_phase : gives_half1;

  // half-line
  // the window holds the previous sector in bytes 0-31 and the current one in bytes 32-63.
  // both delta forms then read fixed places: 16-bit deltas at halfwords 2 to 17, and 8-bit
  // deltas at bytes 36 to 51 for half 0 (sector 0 alone) and 20 to 35 for half 1. The form
  // is decoded at load to keep the code off the path into the output register.
  assign window = {current_q, previous_q};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (form_delta8) begin
        delta[i] = delta8_upper ? {{24{window[8 * (20 + i) + 7]}}, window[8 * (20 + i) +: 8]}
                                : {{24{window[8 * (36 + i) + 7]}}, window[8 * (36 + i) +: 8]};
      end else begin
        delta[i] = {{16{window[16 * (2 + i) + 15]}}, window[16 * (2 + i) +: 16]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (form_raw) begin
        half_data[32 * i +: 32] = window[32 * i +: 32];
      end else if (form_const) begin
        half_data[32 * i +: 32] = base_q;
      end else if (form_delta8 || form_delta16) begin
        half_data[32 * i +: 32] = base_q + delta[i];
      end else begin
        half_data[32 * i +: 32] = '0;
      end
    end
  end

  // output register
  // the half-line is registered before the out-buffer write and the slot stage, because the
  // adders and the wire to the out-buffer pins do not fit one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      out_half <= half_index;
      out_nonres <= token_nonres;
      out_slot <= token_slot;
      out_entry <= token_entry;
    end
  end

  lsu_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (half_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= half_data;
  end

  // busy until the last half-line has left the output register
  assign idle = !token_valid && !out_valid;

endmodule
