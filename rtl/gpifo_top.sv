// Gironde-PIFO top: enqueue lanes, port arbiters, four partitions, output FIFOs and the ring.
module gpifo_top
  import gpifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic                    enq0_valid,
  input  logic [ENQ_LINK_W-1:0]   enq0_data,
  output logic [PORTS-1:0]        enq0_credit,
  input  logic                    enq1_valid,
  input  logic [ENQ_LINK_W-1:0]   enq1_data,
  output logic [PORTS-1:0]        enq1_credit,
  input  logic                    enq2_valid,
  input  logic [ENQ_LINK_W-1:0]   enq2_data,
  output logic [PORTS-1:0]        enq2_credit,
  input  logic                    enq3_valid,
  input  logic [ENQ_LINK_W-1:0]   enq3_data,
  output logic [PORTS-1:0]        enq3_credit,

  output logic                    deq0_valid,
  output logic [ENTRY_W-1:0]      deq0_data,
  input  logic                    deq0_ready,
  output logic                    deq1_valid,
  output logic [ENTRY_W-1:0]      deq1_data,
  input  logic                    deq1_ready,
  output logic                    deq2_valid,
  output logic [ENTRY_W-1:0]      deq2_data,
  input  logic                    deq2_ready,
  output logic                    deq3_valid,
  output logic [ENTRY_W-1:0]      deq3_data,
  input  logic                    deq3_ready,

  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,

  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ALL_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ALL_CHAINS-1:0]   scan_out
);

  // RESETS
  logic rst_sync_n;
  logic ring_rst_sync_n;

  gpifo_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  gpifo_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  // CREDIT START
  localparam int START_W = $clog2(CREDIT_START_DELAY + 1);

  logic [START_W-1:0] start_count;
  logic               credit_start;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_count <= '0;
    end else if (start_count != START_W'(CREDIT_START_DELAY)) begin
      start_count <= start_count + 1'b1;
    end
  end

  // Started one cycle early, because the credit leaves through a register and
  // reaches the pins CREDIT_START_DELAY edges after release.
  assign credit_start = start_count == START_W'(CREDIT_START_DELAY - 1);

  // LINK PINS
  logic                  link_valid [LINKS];
  logic [ENQ_LINK_W-1:0] link_data [LINKS];
  logic [PORTS-1:0]      link_credit [LINKS];

  assign link_valid[0] = enq0_valid;
  assign link_valid[1] = enq1_valid;
  assign link_valid[2] = enq2_valid;
  assign link_valid[3] = enq3_valid;
  assign link_data[0] = enq0_data;
  assign link_data[1] = enq1_data;
  assign link_data[2] = enq2_data;
  assign link_data[3] = enq3_data;
  assign enq0_credit = link_credit[0];
  assign enq1_credit = link_credit[1];
  assign enq2_credit = link_credit[2];
  assign enq3_credit = link_credit[3];

  logic                  deq_valid [PORTS];
  entry_t                deq_data [PORTS];
  logic                  deq_ready [PORTS];

  assign deq0_valid = deq_valid[0];
  assign deq1_valid = deq_valid[1];
  assign deq2_valid = deq_valid[2];
  assign deq3_valid = deq_valid[3];
  assign deq0_data = deq_data[0];
  assign deq1_data = deq_data[1];
  assign deq2_data = deq_data[2];
  assign deq3_data = deq_data[3];
  assign deq_ready[0] = deq0_ready;
  assign deq_ready[1] = deq1_ready;
  assign deq_ready[2] = deq2_ready;
  assign deq_ready[3] = deq3_ready;

  // INPUT REGISTERS, NORTH EDGE
  logic                  in_valid [LINKS];
  logic [ENQ_LINK_W-1:0] in_data [LINKS];

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    gpifo_pipe_reg #(
      .WIDTH (ENQ_LINK_W)
    ) u_input (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .in_valid   (link_valid[i]),
      .in_data    (link_data[i]),
      .out_valid  (in_valid[i]),
      .out_data   (in_data[i])
    );
  end

  // PORTS
  // Above the occupancy up to which the throughput limit applies (60% of
  // capacity, 614 entries at 32 sublists), a partition can take inserts more
  // slowly than one a cycle. From 5/8 of capacity on, each lane of the port
  // keeps half its credits owed, so at most four entries and credits a lane
  // wait outside the partition's sorted order. Four a lane still carry one
  // entry a cycle to the port whenever the credit loop is shorter than 16 cycles.
  localparam int FILL_W = $clog2(CAPACITY + PART_CREDITS + 1);
  localparam int HOLD_BACK_FILL = CAPACITY * 5 / 8;
  localparam int LANE_RESERVE = LANE_DEPTH / 2;
  localparam int SLOW_SCORE_W = 5;
  localparam int SLOW_SEND_FILL = CAPACITY - 2 * PART_CREDITS;

  logic                  part_enq_valid [PORTS];
  entry_t                part_enq_data [PORTS];
  logic                  part_enq_credit [PORTS];
  logic                  part_deq_valid [PORTS];
  entry_t                part_deq_data [PORTS];
  logic                  part_deq_credit [PORTS];
  logic [STAT_W-1:0]     enq_count [PORTS];
  logic [STAT_W-1:0]     deq_count [PORTS];
  logic [STAT_W-1:0]     wait_count [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [LINKS-1:0]          push;
    logic [LINKS-1:0]          head_valid;
    entry_t                    head_entry [LINKS];
    logic [LINKS-1:0]          pop;
    logic                      waiting;
    logic [$clog2(LINKS+1)-1:0] accepted;
    logic                      station_valid;
    entry_t                    station_data;
    logic                      fifo_pop;
    logic [FILL_W-1:0]         part_fill;
    logic                      hold_back;
    logic                      slow;
    logic                      slow_send;

    // Entries sent to the partition and not yet sent back by it
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        part_fill <= '0;
        hold_back <= 1'b0;
        slow_send <= 1'b0;
      end else begin
        part_fill <= part_fill + FILL_W'(part_enq_valid[p]) - FILL_W'(part_deq_valid[p]);
        hold_back <= part_fill >= FILL_W'(HOLD_BACK_FILL);
        slow_send <= slow && part_fill < FILL_W'(SLOW_SEND_FILL);
      end
    end

    // Slow partition intake
    // Near capacity a partition can take inserts far below one a cycle, with waits of 30 to 100
    // cycles for a move between short bursts. Once entries have been held up at the arbiter in
    // 31 cycles that lie less than eight apart, the lanes take turns to hold one credit and the
    // arbiter sends at most two entries ahead of the partition's search, so that entries wait at
    // the sender, before the enqueue pins and outside the order window. The state lasts until
    // the partition holds less than 5/8 of capacity, because a burst of fast inserts does not
    // show that the next wait will be short. The arbiter's limit is lifted for the last 16
    // entries of capacity, where the partition keeps its credits back and the arbiter would
    // never again hold the seven that a send needs.
    logic [SLOW_SCORE_W-1:0] slow_score;
    logic [2:0]              quiet;
    logic                    held_up;

    assign held_up = |head_valid && !(|pop);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slow_score <= '0;
        quiet <= '0;
        slow <= 1'b0;
      end else begin
        quiet <= held_up ? '0 : quiet + 1'b1;
        if (held_up && slow_score != '1)
          slow_score <= slow_score + 1'b1;
        else if (quiet == '1 && slow_score != '0)
          slow_score <= slow_score - 1'b1;
        if (!hold_back)
          slow <= 1'b0;
        else if (slow_score == '1)
          slow <= 1'b1;
      end
    end

    // The turn passes on when the lane's entry leaves it, or after 16 cycles in case its sender
    // has nothing for the port. A credit that the sender still holds then stays out.
    logic [$clog2(LINKS)-1:0] turn;
    logic [3:0]               turn_age;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        turn <= '0;
        turn_age <= '0;
      end else if (!slow) begin
        turn_age <= '0;
      end else if (pop[turn] || turn_age == '1) begin
        turn <= turn + 1'b1;
        turn_age <= '0;
      end else begin
        turn_age <= turn_age + 1'b1;
      end
    end

    // Lanes of this port, one per link
    for (genvar i = 0; i < LINKS; i++) begin : g_lane
      assign push[i] = in_valid[i] && in_data[i][ENQ_LINK_W-1 -: 2] == 2'(p);

      gpifo_enq_lane u_lane (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .push       (push[i]),
        .push_entry (in_data[i][ENTRY_W-1:0]),
        .pop        (pop[i]),
        .head_valid (head_valid[i]),
        .head_entry (head_entry[i])
      );

      gpifo_credit_return #(
        .INITIAL      (LANE_DEPTH),
        .RESERVE      (LANE_RESERVE),
        .DEEP_RESERVE (LANE_DEPTH - 1)
      ) u_lane_credit (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .start      (credit_start),
        .returned   (pop[i]),
        .hold_back  (hold_back),
        .hold_deep  (slow),
        .hold_all   (slow && (turn != i || pop[i])),
        .credit     (link_credit[i][p])
      );
    end

    gpifo_port_arbiter u_arbiter (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .head_valid      (head_valid),
      .head_entry      (head_entry),
      .pop             (pop),
      .waiting         (waiting),
      .slow            (slow_send),
      .part_enq_valid  (part_enq_valid[p]),
      .part_enq_data   (part_enq_data[p]),
      .part_enq_credit (part_enq_credit[p])
    );

    // Spine station between the partition and the south edge
    gpifo_pipe_reg #(
      .WIDTH (ENTRY_W)
    ) u_station (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .in_valid   (part_deq_valid[p]),
      .in_data    (part_deq_data[p]),
      .out_valid  (station_valid),
      .out_data   (station_data)
    );

    gpifo_deq_fifo u_deq_fifo (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .push       (station_valid),
      .push_entry (station_data),
      .deq_valid  (deq_valid[p]),
      .deq_data   (deq_data[p]),
      .deq_ready  (deq_ready[p]),
      .pop        (fifo_pop)
    );

    gpifo_credit_return #(
      .INITIAL (DEQ_FIFO_DEPTH)
    ) u_deq_credit (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .start      (credit_start),
      .returned   (fifo_pop),
      .hold_back  (1'b0),
      .hold_deep  (1'b0),
      .hold_all   (1'b0),
      .credit     (part_deq_credit[p])
    );

    // Statistics
    always_comb begin
      accepted = '0;
      for (int i = 0; i < LINKS; i++) begin
        accepted = accepted + ($clog2(LINKS+1))'(push[i]);
      end
    end

    gpifo_stats u_stats (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .enq_accepted (accepted),
      .deq_transfer (fifo_pop),
      .waiting      (waiting),
      .enq_count    (enq_count[p]),
      .deq_count    (deq_count[p]),
      .wait_count   (wait_count[p])
    );
  end

  // RING ENTRY
  // The flit waits as many edges as the ring reset takes through its
  // synchronizer. The top stop then drops exactly the flits that entered while
  // ring_rst_n was low, and takes one in the first cycle after it rises. These
  // registers have no reset for that reason.
  logic                  entry_valid [2];
  logic [RING_W-1:0]     entry_data [2];

  always_ff @(posedge ring_clk) begin
    entry_valid[0] <= ring_in_valid;
    entry_valid[1] <= entry_valid[0];
    entry_data[0] <= ring_in_data;
    entry_data[1] <= entry_data[0];
  end

  // RING STOP AND REGISTERS
  logic                  reg_req;
  logic                  reg_write;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic                  reg_error;

  logic                  ring_valid [PORTS+1];   // hop h leaves the h-th stop
  logic [RING_W-1:0]     ring_data [PORTS+1];

  gpifo_ring_stop u_ring_stop (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .core_rst_n      (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .stop_id         (TOP_STOP),
    .ring_in_valid   (entry_valid[1]),
    .ring_in_data    (entry_data[1]),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  gpifo_top_regs u_regs (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .enq_count  (enq_count),
    .deq_count  (deq_count),
    .wait_count (wait_count)
  );

  // PARTITIONS IN RING ORDER
  gpifo_part u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enq_valid      (part_enq_valid[2]),
    .enq_data       (part_enq_data[2]),
    .enq_credit     (part_enq_credit[2]),
    .deq_valid      (part_deq_valid[2]),
    .deq_data       (part_deq_data[2]),
    .deq_credit     (part_deq_credit[2]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .part_id        (2'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS])
  );

  gpifo_part u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enq_valid      (part_enq_valid[0]),
    .enq_data       (part_enq_data[0]),
    .enq_credit     (part_enq_credit[0]),
    .deq_valid      (part_deq_valid[0]),
    .deq_data       (part_deq_data[0]),
    .deq_credit     (part_deq_credit[0]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .part_id        (2'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS])
  );

  gpifo_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enq_valid      (part_enq_valid[1]),
    .enq_data       (part_enq_data[1]),
    .enq_credit     (part_enq_credit[1]),
    .deq_valid      (part_deq_valid[1]),
    .deq_data       (part_deq_data[1]),
    .deq_credit     (part_deq_credit[1]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .part_id        (2'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS])
  );

  gpifo_part u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enq_valid      (part_enq_valid[3]),
    .enq_data       (part_enq_data[3]),
    .enq_credit     (part_enq_credit[3]),
    .deq_valid      (part_deq_valid[3]),
    .deq_data       (part_deq_data[3]),
    .deq_credit     (part_deq_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .part_id        (2'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS])
  );

  assign ring_out_valid = ring_valid[PORTS];
  assign ring_out_data = ring_data[PORTS];

  // SCAN
  // The top's own chains are stitched at scan insertion, so their inputs are
  // unread and their outputs are held low until then.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
