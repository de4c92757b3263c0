// Enqueue, dequeue and wait counters of one port.
module gpifo_stats
  import gpifo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic [$clog2(LINKS+1)-1:0] enq_accepted,   // entries taken from the links
  input  logic                       deq_transfer,
  input  logic                       waiting,
  output logic [STAT_W-1:0]          enq_count,
  output logic [STAT_W-1:0]          deq_count,
  output logic [STAT_W-1:0]          wait_count
);

  localparam int ACCEPTED_W = $clog2(LINKS + 1);

  logic [ACCEPTED_W-1:0] enq_step;
  logic                  deq_step;
  logic                  wait_step;

  // The events are registered first to keep the pins and the arbiter off the
  // 48-bit adders. The counters lag the events by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      enq_step <= '0;
      deq_step <= 1'b0;
      wait_step <= 1'b0;
    end else begin
      enq_step <= enq_accepted;
      deq_step <= deq_transfer;
      wait_step <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      enq_count <= '0;
      deq_count <= '0;
      wait_count <= '0;
    end else begin
      enq_count <= enq_count + STAT_W'(enq_step);
      deq_count <= deq_count + STAT_W'(deq_step);
      wait_count <= wait_count + STAT_W'(wait_step);
    end
  end

endmodule
