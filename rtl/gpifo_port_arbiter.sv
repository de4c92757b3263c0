// Round-robin arbiter that sends the four lanes of one port to its partition against credits.
module gpifo_port_arbiter
  import gpifo_pkg::*;
(
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic [LINKS-1:0]   head_valid,
  input  entry_t             head_entry [LINKS],
  output logic [LINKS-1:0]   pop,
  output logic               waiting,       // an entry waits and no credit is held
  input  logic               slow,          // keep all but SLOW_BUFFER partition credits unused
  output logic               part_enq_valid,
  output entry_t             part_enq_data,
  input  logic               part_enq_credit
);

  localparam int LANE_W = $clog2(LINKS);
  localparam int CREDIT_W = $clog2(PART_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic                credit_in;           // top side of the partition's credit output
  logic [LANE_W-1:0]   last_lane;
  logic [LANE_W-1:0]   grant_lane;
  logic                grant;
  logic                send;

  // ROUND ROBIN
  // Search from the lane after the last one served.
  always_comb begin
    grant = 1'b0;
    grant_lane = '0;
    for (int offset = LINKS; offset >= 1; offset--) begin
      logic [LANE_W-1:0] lane;
      lane = last_lane + LANE_W'(offset);
      if (head_valid[lane]) begin
        grant = 1'b1;
        grant_lane = lane;
      end
    end
  end

  // A slow partition gets at most SLOW_BUFFER entries ahead of its search, so that an entry
  // sent to it reaches the sorted order within the order window.
  localparam int SLOW_BUFFER = 2;

  assign send = grant && (slow ? credits > CREDIT_W'(PART_CREDITS - SLOW_BUFFER) : credits != '0);
  assign waiting = grant && credits == '0;

  always_comb begin
    pop = '0;
    pop[grant_lane] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_lane <= LANE_W'(LINKS - 1);
    end else if (send) begin
      last_lane <= grant_lane;
    end
  end

  // PARTITION CREDITS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= part_enq_credit;
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      part_enq_valid <= 1'b0;
    end else begin
      part_enq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      part_enq_data <= head_entry[grant_lane];
    end
  end

endmodule
