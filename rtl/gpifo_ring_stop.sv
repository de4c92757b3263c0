// Register ring stop that carries one request at a time into the core clock domain.
module gpifo_ring_stop
  import gpifo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_sync_n,
  input  logic [3:0]            stop_id,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  output logic                  reg_req,
  output logic                  reg_write,
  output logic [REG_ADDR_W-1:0] reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_error
);

  typedef enum logic [1:0] {
    STOP_IDLE,
    STOP_REQUEST,
    STOP_RELEASE,
    STOP_RESPOND
  } stop_state_t;

  stop_state_t             state;
  logic                    request;           // crosses to clk
  logic                    abort;             // core reset seen during the handshake
  logic                    core_ready;        // rst_n high, synchronized to ring_clk
  logic                    acknowledge_seen;
  logic                    field_write;
  logic [REG_ADDR_W-1:0]   field_addr;
  logic [31:0]             field_wdata;

  logic                    request_seen;
  logic                    idle_seen;         // request seen low since the core reset
  logic                    acknowledge;       // crosses to ring_clk
  logic [31:0]             result_data;
  logic                    result_error;

  // INCOMING FLIT
  logic [1:0]              in_op;
  logic [3:0]              in_stop;
  logic                    for_this_stop;
  logic                    accept;
  logic                    refuse;
  logic                    respond;

  assign in_op = ring_in_data[RING_W-1 -: 2];
  assign in_stop = ring_in_data[RING_DATA_W+REG_ADDR_W +: 4];
  assign for_this_stop = ring_in_valid && !in_op[1] && in_stop == stop_id;

  // A request is taken only when the last handshake has fully closed, and is
  // refused at once while core_ready is low. Any other flit passes.
  assign accept = ring_rst_sync_n && for_this_stop && state == STOP_IDLE && core_ready && !acknowledge_seen;
  assign refuse = for_this_stop && state == STOP_IDLE && !core_ready;
  assign respond = state == STOP_RESPOND && !ring_in_valid;

  // RESET AND ACKNOWLEDGE IN RING_CLK
  // rst_n enters as data through a plain two-flop synchronizer. A reset
  // synchronizer here would clear core_ready at the fall of rst_n, and the
  // ring_clk flops that read it, which rst_n does not reset, could then take
  // that edge unevenly.
  gpifo_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  gpifo_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // REQUEST FIELDS
  // These have no reset and load only when a handshake starts, so a reset of
  // either domain cannot change what the core side is reading.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      field_write <= in_op[0];
      field_addr <= ring_in_data[RING_DATA_W +: REG_ADDR_W];
      field_wdata <= ring_in_data[RING_DATA_W-1:0];
    end
  end

  // HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      state <= STOP_IDLE;
      request <= 1'b0;
      abort <= 1'b0;
    end else begin
      case (state)
        STOP_IDLE: begin
          if (accept) begin
            state <= STOP_REQUEST;
            request <= 1'b1;
            abort <= 1'b0;
          end
        end
        STOP_REQUEST: begin
          if (!core_ready || acknowledge_seen) begin
            state <= STOP_RELEASE;
            request <= 1'b0;
            abort <= !core_ready;
          end
        end
        // A core reset seen after the acknowledge still makes the response an
        // error, because the edge at which rst_n falls can raise a one-cycle
        // acknowledge over a partly loaded result.
        STOP_RELEASE: begin
          if (!core_ready) begin
            abort <= 1'b1;
          end
          if (!acknowledge_seen) begin
            state <= STOP_RESPOND;
          end
        end
        default: begin
          if (!core_ready) begin
            abort <= 1'b1;
          end
          if (respond) begin
            state <= STOP_IDLE;
          end
        end
      endcase
    end
  end

  // OUTGOING FLIT
  logic                    response_error;
  logic [RING_W-1:0]       response;

  assign response_error = abort || result_error;
  assign response[RING_W-1 -: 2] = response_error ? RING_OP_ERROR : RING_OP_ACK;
  assign response[RING_DATA_W +: RING_ADDR_W] = {stop_id, field_addr};
  assign response[RING_DATA_W-1:0] = response_error ? '0 : field_write ? field_wdata : result_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !accept) || respond;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      ring_out_data <= {RING_OP_ERROR, ring_in_data[RING_DATA_W +: RING_ADDR_W], {RING_DATA_W{1'b0}}};
    end else if (respond) begin
      ring_out_data <= response;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // CORE SIDE
  gpifo_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request still raised when the core leaves reset was withdrawn by the ring
  // side, which may not have lowered it yet. The core acts on a request only
  // after it has seen the line low once since its reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      idle_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      idle_seen <= idle_seen || !request_seen;
      acknowledge <= request_seen && idle_seen;
    end
  end

  assign reg_req = rst_sync_n && idle_seen && request_seen && !acknowledge;
  assign reg_write = field_write;
  assign reg_addr = field_addr;
  assign reg_wdata = field_wdata;

  // Loaded only in the cycle of the access, without reset, for the same
  // reason as the request fields.
  always_ff @(posedge clk) begin
    if (reg_req) begin
      result_data <= reg_rdata;
      result_error <= reg_error;
    end
  end

endmodule
