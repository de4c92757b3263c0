// Behavioural reference of gpifo_top at its pins, cycle by cycle.
module gpifo_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        enq0_valid,
  input  logic [33:0] enq0_data,
  output logic [3:0]  enq0_credit,
  input  logic        enq1_valid,
  input  logic [33:0] enq1_data,
  output logic [3:0]  enq1_credit,
  input  logic        enq2_valid,
  input  logic [33:0] enq2_data,
  output logic [3:0]  enq2_credit,
  input  logic        enq3_valid,
  input  logic [33:0] enq3_data,
  output logic [3:0]  enq3_credit,

  output logic        deq0_valid,
  output logic [31:0] deq0_data,
  input  logic        deq0_ready,
  output logic        deq1_valid,
  output logic [31:0] deq1_data,
  input  logic        deq1_ready,
  output logic        deq2_valid,
  output logic [31:0] deq2_data,
  input  logic        deq2_ready,
  output logic        deq3_valid,
  output logic [31:0] deq3_data,
  input  logic        deq3_ready,

  input  logic        ring_in_valid,
  input  logic [49:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [49:0] ring_out_data,

  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // SIZES
  localparam int SUBLISTS = gpifo_pkg::SUBLISTS;
  localparam int CAPACITY = SUBLISTS * 32;
  localparam int FRONT_SLOTS = 64;
  localparam int SPLIT_THRESHOLD = 28;
  localparam int LANE_DEPTH = 8;
  localparam int OUT_DEPTH = 8;
  localparam int CREDIT_START_DELAY = 16;
  localparam int HOLD_BACK_FILL = CAPACITY * 5 / 8;   // from here on a lane keeps credits owed
  localparam int LANE_RESERVE = LANE_DEPTH / 2;       // credits a lane keeps owed above that fill
  localparam int PART_STAGES = 4;          // arbiter output, partition input, pivot compare, encode and route
  localparam int HANDSHAKE_CYCLES = 4;     // ring cycles from request capture to response

  assign scan_out = '0;

  // CORE RESET SYNCHRONIZER
  logic core_first_stage;
  logic core_rst_sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_first_stage <= 1'b0;
      core_rst_sync_n <= 1'b0;
    end else begin
      core_first_stage <= 1'b1;
      core_rst_sync_n <= core_first_stage;
    end
  end

  // PIN VECTORS
  logic [3:0]        enq_valid_pin;
  logic [3:0][33:0]  enq_data_pin;
  logic [3:0]        deq_ready_pin;
  logic [3:0][3:0]   credit_q;
  logic [3:0]        out_valid_q;
  logic [3:0][31:0]  out_data_q;
  logic [3:0][3:0]   credit_pin;
  logic [3:0]        out_valid_pin;
  logic [3:0][31:0]  out_data_pin;

  assign enq_valid_pin = {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
  assign enq_data_pin = {enq3_data, enq2_data, enq1_data, enq0_data};
  assign deq_ready_pin = {deq3_ready, deq2_ready, deq1_ready, deq0_ready};

  assign enq0_credit = credit_pin[0];
  assign enq1_credit = credit_pin[1];
  assign enq2_credit = credit_pin[2];
  assign enq3_credit = credit_pin[3];
  assign deq0_valid = out_valid_pin[0];
  assign deq1_valid = out_valid_pin[1];
  assign deq2_valid = out_valid_pin[2];
  assign deq3_valid = out_valid_pin[3];
  assign deq0_data = out_data_pin[0];
  assign deq1_data = out_data_pin[1];
  assign deq2_data = out_data_pin[2];
  assign deq3_data = out_data_pin[3];

  // CORE STATE
  logic [3:0]       in_valid;
  logic [3:0][33:0] in_data;
  logic [31:0]      lane [4][4][$];            // [link][port]
  int               owed [4][4];
  int               start_count;
  logic [1:0]       arbiter_next [4];
  logic             part_valid [4][PART_STAGES];
  logic [31:0]      part_data [4][PART_STAGES];
  logic [31:0]      store [4][$];              // sorted by rank, front and sublists together
  logic             deq_reg_valid [4];
  logic [31:0]      deq_reg_data [4];
  logic             spine_valid [4];
  logic [31:0]      spine_data [4];
  logic [31:0]      out_fifo [4][$];
  int               out_credits [4];
  logic             out_credit_return [4];
  logic [47:0]      enq_count [4];
  logic [47:0]      deq_count [4];
  logic [47:0]      wait_count [4];
  logic [31:0]      split_count [4];
  logic [31:0]      refill_count [4];
  logic [31:0]      lost_slots [4];
  int               sublist_fill [4];
  int               refill_pops [4];
  logic [31:0]      top_scratch;
  logic [31:0]      part_scratch [4];
  logic [15:0]      latched_high [12];

  function automatic int held_in_partition(int p);
    int count = store[p].size();
    for (int s = 0; s < PART_STAGES; s++)
      count += int'(part_valid[p][s]);
    count += int'(deq_reg_valid[p]);
    return count;
  endfunction

  function automatic void insert_sorted(int p, logic [31:0] entry);
    int position = store[p].size();
    while (position > 0 && store[p][position-1][31:16] > entry[31:16])
      position--;
    store[p].insert(position, entry);
  endfunction

  // Splits and refills are estimated from the entries that pass behind the front: one split
  // for every 14 inserts there, one refill for every 24 entries that come back.
  function automatic void count_sublists(int p, bit insert, logic [15:0] rank);
    bit behind = store[p].size() > FRONT_SLOTS && rank > store[p][FRONT_SLOTS-1][31:16];
    if (insert && behind) begin
      sublist_fill[p]++;
      if (sublist_fill[p] % (SPLIT_THRESHOLD / 2) == 0)
        split_count[p]++;
    end
    if (!insert && store[p].size() >= FRONT_SLOTS) begin
      refill_pops[p]++;
      if (refill_pops[p] % 24 == 0)
        refill_count[p]++;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid = '0;
      credit_q = '0;
      out_valid_q = '0;
      start_count = 0;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) begin
          lane[i][p].delete();
          owed[i][p] = 0;
        end
        arbiter_next[p] = '0;
        for (int s = 0; s < PART_STAGES; s++)
          part_valid[p][s] = 1'b0;
        store[p].delete();
        deq_reg_valid[p] = 1'b0;
        spine_valid[p] = 1'b0;
        out_fifo[p].delete();
        out_credits[p] = OUT_DEPTH;
        out_credit_return[p] = 1'b0;
        enq_count[p] = '0;
        deq_count[p] = '0;
        wait_count[p] = '0;
        split_count[p] = '0;
        refill_count[p] = '0;
        lost_slots[p] = '0;
        sublist_fill[p] = 0;
        refill_pops[p] = 0;
        part_scratch[p] = '0;
      end
      top_scratch = '0;
    end else if (core_rst_sync_n) begin
      for (int p = 0; p < 4; p++) begin
        // output FIFO
        if (out_valid_q[p] && deq_ready_pin[p]) begin
          void'(out_fifo[p].pop_front());
          deq_count[p]++;
        end
        if (out_credit_return[p])
          out_credits[p]++;
        out_credit_return[p] = out_valid_q[p] && deq_ready_pin[p];
        if (spine_valid[p])
          out_fifo[p].push_back(spine_data[p]);

        // spine station and dequeue register; an entry leaves the store only
        // against one of the eight output credits, so at most eight are past it
        spine_valid[p] = 1'b0;
        if (deq_reg_valid[p]) begin
          spine_valid[p] = 1'b1;
          spine_data[p] = deq_reg_data[p];
          deq_reg_valid[p] = 1'b0;
        end
        if (!deq_reg_valid[p] && store[p].size() > 0 && out_credits[p] > 0) begin
          out_credits[p]--;
          count_sublists(p, 1'b0, '0);
          deq_reg_valid[p] = 1'b1;
          deq_reg_data[p] = store[p].pop_front();
        end

        // partition pipeline into the sorted store
        if (part_valid[p][PART_STAGES-1]) begin
          count_sublists(p, 1'b1, part_data[p][PART_STAGES-1][31:16]);
          insert_sorted(p, part_data[p][PART_STAGES-1]);
        end
        for (int s = PART_STAGES - 1; s > 0; s--) begin
          part_valid[p][s] = part_valid[p][s-1];
          part_data[p][s] = part_data[p][s-1];
        end
        part_valid[p][0] = 1'b0;

        // port arbiter
        begin
          bit waiting;
          bit sent;
          waiting = 1'b0;
          sent = 1'b0;
          for (int k = 0; k < 4; k++) begin
            int i;
            i = (int'(arbiter_next[p]) + k) % 4;
            if (lane[i][p].size() > 0) begin
              waiting = 1'b1;
              if (!sent && held_in_partition(p) < CAPACITY) begin
                part_valid[p][0] = 1'b1;
                part_data[p][0] = lane[i][p].pop_front();
                owed[i][p]++;
                arbiter_next[p] = 2'(i + 1);
                sent = 1'b1;
              end
            end
          end
          if (waiting && !sent) begin
            wait_count[p]++;
            lost_slots[p]++;
          end
        end
      end

      // input registers into the lanes
      for (int i = 0; i < 4; i++) begin
        if (in_valid[i]) begin
          lane[i][in_data[i][33:32]].push_back(in_data[i][31:0]);
          enq_count[in_data[i][33:32]]++;
        end
        in_valid[i] = enq_valid_pin[i];
        in_data[i] = enq_data_pin[i];
      end

      // credit return, initial credits after the start delay
      if (start_count <= CREDIT_START_DELAY) begin
        if (start_count == CREDIT_START_DELAY - 1)
          for (int i = 0; i < 4; i++)
            for (int p = 0; p < 4; p++)
              owed[i][p] += LANE_DEPTH;
        start_count++;
      end
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < 4; p++) begin
          credit_q[i][p] = owed[i][p] > (held_in_partition(p) >= HOLD_BACK_FILL ? LANE_RESERVE : 0);
          if (credit_q[i][p])
            owed[i][p]--;
        end

      for (int p = 0; p < 4; p++) begin
        out_valid_q[p] = out_fifo[p].size() > 0;
        out_data_q[p] = out_valid_q[p] ? out_fifo[p][0] : '0;
      end
    end

    // Pins load through nonblocking assignments, as flops do. The state above changes with
    // blocking ones, and a bench that samples on the same edge would otherwise race with it.
    credit_pin <= credit_q;
    out_valid_pin <= out_valid_q;
    out_data_pin <= out_data_q;
  end

  // CORE RESET SEEN FROM THE RING
  logic core_seen_first;
  logic core_seen_n;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen_first <= 1'b0;
      core_seen_n <= 1'b0;
    end else begin
      core_seen_first <= 1'b1;
      core_seen_n <= core_seen_first;
    end
  end

  // REGISTER ACCESS
  function automatic logic [32:0] access(int stop, logic write, logic [11:0] register, logic [31:0] data);
    logic [31:0] value;
    if (stop == 0) begin
      if (register == 12'h000)
        return write ? 33'h1_0000_0000 : {1'b0, 20'd0, 4'd4, 8'(SUBLISTS)};
      if (register == 12'h001) begin
        if (write)
          top_scratch = data;
        return {1'b0, write ? data : top_scratch};
      end
      if (register >= 12'h010 && register < 12'h030 && register[2:0] < 3'd6) begin
        int p = int'(register[5:3]) - 2;
        int index = p * 3 + int'(register[2:1]);
        logic [47:0] counter;
        if (write)
          return 33'h1_0000_0000;
        case (register[2:1])
          2'd0: counter = enq_count[p];
          2'd1: counter = deq_count[p];
          default: counter = wait_count[p];
        endcase
        if (!register[0]) begin
          latched_high[index] = counter[47:32];
          return {1'b0, counter[31:0]};
        end
        return {1'b0, 16'd0, latched_high[index]};
      end
      return 33'h1_0000_0000;
    end

    if (register == 12'h006) begin
      if (write)
        part_scratch[stop-1] = data;
      return {1'b0, write ? data : part_scratch[stop-1]};
    end
    if (write || register > 12'h007)
      return 33'h1_0000_0000;
    case (register)
      12'h000: value = {22'd0, 2'(stop - 1), 8'(SUBLISTS)};
      12'h001: value = 32'(held_in_partition(stop - 1));
      12'h002: value = 32'(SUBLISTS - (store[stop-1].size() > FRONT_SLOTS ? (store[stop-1].size() - FRONT_SLOTS + 31) / 32 : 0));
      12'h003: value = split_count[stop-1];
      12'h004: value = refill_count[stop-1];
      12'h005: value = lost_slots[stop-1];
      default: value = '0;
    endcase
    return {1'b0, value};
  endfunction

  // RING STOPS
  localparam int STOPS = 5;
  localparam int STOP_ORDER [STOPS] = '{0, 3, 1, 2, 4};   // top, u_part2, u_part0, u_part1, u_part3

  logic        ring_in_q_valid [2];             // two entry registers ahead of the top's stop
  logic [49:0] ring_in_q_data [2];
  logic        ring_out_valid_pin;
  logic [49:0] ring_out_data_pin;
  logic        stop_valid [STOPS];
  logic [49:0] stop_data [STOPS];
  logic        stop_busy [STOPS];
  logic [49:0] stop_request [STOPS];
  int          stop_timer [STOPS];

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_in_q_valid = '{default: 1'b0};
      for (int k = 0; k < STOPS; k++) begin
        stop_valid[k] = 1'b0;
        stop_busy[k] = 1'b0;
      end
    end else begin
      for (int k = STOPS - 1; k >= 0; k--) begin
        logic        flit_valid;
        logic [49:0] flit;
        int          stop;
        logic        mine;

        flit_valid = k == 0 ? ring_in_q_valid[1] : stop_valid[k-1];
        flit = k == 0 ? ring_in_q_data[1] : stop_data[k-1];
        stop = STOP_ORDER[k];
        mine = flit_valid && !flit[49] && int'(flit[47:44]) == stop;

        stop_valid[k] = flit_valid;
        stop_data[k] = flit;
        if (mine && !stop_busy[k]) begin
          stop_valid[k] = 1'b0;
          if (!core_seen_n) begin
            stop_valid[k] = 1'b1;
            stop_data[k] = {2'b11, flit[47:32], 32'd0};
          end else begin
            stop_busy[k] = 1'b1;
            stop_request[k] = flit;
            stop_timer[k] = HANDSHAKE_CYCLES;
          end
        end else if (stop_busy[k] && !flit_valid) begin
          if (stop_timer[k] > 0) begin
            stop_timer[k]--;
          end else begin
            logic [32:0] result;
            if (core_seen_n)
              result = access(stop, stop_request[k][48], stop_request[k][43:32], stop_request[k][31:0]);
            else
              result = 33'h1_0000_0000;
            stop_valid[k] = 1'b1;
            stop_data[k] = {result[32] ? 2'b11 : 2'b10, stop_request[k][47:32], result[31:0]};
            stop_busy[k] = 1'b0;
          end
        end
      end
      ring_in_q_valid[1] = ring_in_q_valid[0];
      ring_in_q_data[1] = ring_in_q_data[0];
      ring_in_q_valid[0] = ring_in_valid;
      ring_in_q_data[0] = ring_in_data;
    end
    // ring pins
    ring_out_valid_pin <= stop_valid[STOPS-1];
    ring_out_data_pin <= stop_data[STOPS-1];
  end

  assign ring_out_valid = ring_out_valid_pin;
  assign ring_out_data = ring_out_data_pin;

endmodule
