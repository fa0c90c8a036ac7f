module lsu_ring #(
  parameter int RING_NODE = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  logic        ring_sync_rst_n;
  logic        ring_clocked_rst_n;
  state_t      state;
  logic        take;
  logic        forward;
  logic        request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic        response_pending;
  logic [47:0] response;
  logic        ack_sync;

  logic        request_sync;
  logic        ack;
  logic [31:0] read_data;

  lsu_reset_sync u_reset_sync (
    .clk      (ring_clk),
    .arst_n   (ring_rst_n),
    .test_mode(test_mode),
    .rst_n    (ring_sync_rst_n)
  );

  // taken on the clock again, as the core reset is, so the node sees it at one edge
  lsu_reset_clocked u_reset_clocked (
    .clk      (ring_clk),
    .arst_n   (ring_sync_rst_n),
    .test_mode(test_mode),
    .rst_n    (ring_clocked_rst_n)
  );

  // ring node
  assign take = ring_in_valid && !ring_in_data[47] && (ring_in_data[45:40] == RING_NODE[5:0])
                && (state == IDLE) && !ack_sync && !response_pending;
  assign forward = ring_in_valid && !take;

  always_ff @(posedge ring_clk) begin
    if (!ring_clocked_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      response_pending <= 1'b0;
      state <= IDLE;
      request <= 1'b0;
    end else begin
      ring_out_valid <= forward || response_pending;
      if (forward) begin
        ring_out_data <= ring_in_data;
      end else if (response_pending) begin
        ring_out_data <= response;
      end
      if (!forward) begin
        response_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= RELEASE;
            request <= 1'b0;
            response_pending <= 1'b1;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= ring_in_data[46];
      held_addr <= ring_in_data[39:32];
      held_data <= ring_in_data[31:0];
    end
    if (state == REQUEST && ack_sync) begin
      response <= {1'b1, held_write, RING_NODE[5:0], held_addr, held_write ? held_data : read_data};
    end
  end

  lsu_sync u_ack_sync (
    .clk     (ring_clk),
    .rst_n   (ring_clocked_rst_n),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // core side of the handshake
  // the held fields stay still while the request is high, so they cross without synchronizers
  lsu_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign access = request_sync && !ack;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= access_rdata;
    end
  end

endmodule
