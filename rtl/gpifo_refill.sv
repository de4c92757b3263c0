// Refill path: reads the lowest sublist into a sorted buffer, which then appends to the front.
module gpifo_refill
  import gpifo_pkg::*;
#(
  parameter int APPEND_MAX = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [6:0]              front_fill,
  output logic                    front_low,
  output logic                    front_short,
  output logic                    want,
  input  logic                    grant,
  input  logic [SUBLIST_ID_W-1:0] grant_id,
  input  logic [5:0]              grant_count,
  input  logic [RANK_W-1:0]       grant_pivot,

  output logic                    active,
  output logic [RANK_W-1:0]       kept_pivot,
  output logic                    appended_any,
  output logic [RANK_W-1:0]       last_rank,
  output logic                    room,
  input  logic                    join_candidate,
  input  logic                    join_hold,
  output logic [RANK_W-1:0]       append_bound,
  input  logic                    join_load,
  input  logic                    join_valid,
  input  entry_t                  join_entry,
  input  logic                    evict_valid,
  input  logic                    evict_join,        // an eviction asks to join
  input  entry_t                  evict_entry,
  input  logic                    join_wait,         // a join waits for room in the encode stage
  input  logic                    front_insert,
  output logic                    spill_load,
  output entry_t                  spill_entry,

  output logic [SUBLIST_ID_W-1:0] sublist_id,
  input  logic                    sublist_pending,
  output logic [7:0]              read_mask,
  output logic                    read_urgent,
  input  logic [7:0]              read_grant,
  input  logic [1:0]              read_kind [8],
  input  logic [127:0]            read_data [8],
  output logic                    release_valid,

  output logic                    append_allowed,
  output logic [5:0]              append_avail,
  output entry_t                  append_entries [APPEND_MAX],
  input  logic [2:0]              append_count
);

  localparam int B = REFILL_SLOTS;
  localparam logic [1:0] KIND_REFILL = 2'd3;

  logic [SUBLIST_ID_W-1:0] sublist_id_q;
  logic [5:0]              entry_count;
  logic                    draining;
  logic [7:0]              words_wanted;
  logic [5:0]              loaded;               // sublist entries placed in the buffer
  logic [5:0]              reserved;             // entries owed to the buffer and the front
  logic [5:0]              buffer_fill;
  logic                    released;

  // Start below 48. The 47 entries left cover the refill of a full sublist and most of a split
  // of a low sublist, which the engine claims ahead of a wait only from 56 entries up. They do
  // not cover a split claimed for a wait or short sublists refilled one after another. Reads go
  // above inserts only below 32, because full sublists of equal ranks need the whole refill
  // time to keep the front fed.
  assign front_low = front_fill < 7'd48;
  assign front_short = front_fill < 7'd56;
  assign want = !active && front_low;
  assign read_urgent = front_fill < 7'd32;
  assign room = reserved < 6'(B);
  assign sublist_id = sublist_id_q;

  function automatic logic [7:0] words_of(input logic [1:0] first_bank, input logic [5:0] count);
    logic [7:0] mask;
    logic [1:0] bank;
    mask = '0;
    for (int r = 0; r < ROWS_PER_SUBLIST; r++) begin
      bank = first_bank + 2'(r);
      if (32'(count) > 8 * r)
        mask[2 * bank] = 1'b1;
      if (32'(count) > 8 * r + 4)
        mask[2 * bank + 1] = 1'b1;
    end
    return mask;
  endfunction

  // WORD READS
  // Words are read one at a time into a three-word queue. Reads stay ahead of the queue by at
  // most its depth, so a word always finds a place when it arrives.
  logic [7:0]   read_pick;
  logic [7:0]   captured;
  logic [127:0] word_data [3];
  logic [2:0]   word_valid [3];               // entries of the word that belong to the sublist
  logic [1:0]   word_count;
  logic [1:0]   reads_out;
  logic         word_arrives;
  logic [127:0] arriving_data;
  logic [2:0]   arriving_valid;
  logic         take_word;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int m = 0; m < 8; m++) begin
      read_pick[m] = words_wanted[m] && !seen;
      seen = seen || words_wanted[m];
    end
  end

  // The read request depends on registers only, because it enters the macro arbitration.
  assign read_mask = (active && !draining && (3'(word_count) + 3'(reads_out)) <= 3'd2) ? read_pick : '0;

  always_comb begin
    logic [1:0] row;
    logic [5:0] first;
    row = '0;
    first = '0;
    arriving_data = read_data[0];
    arriving_valid = '0;
    for (int m = 0; m < 8; m++) begin
      captured[m] = reads_out != 2'd0 && read_kind[m] == KIND_REFILL;
      if (captured[m]) begin
        row = 2'(m / 2) - sublist_id_q[1:0];
        first = {1'b0, row, 1'(m % 2), 2'b00};
        arriving_data = read_data[m];
        arriving_valid = entry_count - first >= 6'd4 ? 3'd4 : 3'(entry_count - first);
      end
    end
    word_arrives = |captured;
  end

  // The word is sorted as it arrives, its unused lanes last. All six rank compares run side by
  // side and each lane goes straight to its place, which is shorter than a three-layer network.
  // Unused lanes may never have been written in the macro, so they are cleared and kept out of
  // the counts to keep unknowns out of the sorted word.
  logic [127:0] arriving_sorted;

  always_comb begin
    entry_t     lane [4];
    logic [3:0] lane_valid;
    logic [1:0] place [4];
    for (int k = 0; k < 4; k++) begin
      lane_valid[k] = 3'(k) < arriving_valid;
      lane[k] = lane_valid[k] ? arriving_data[32 * k +: 32] : '0;
    end
    for (int k = 0; k < 4; k++) begin
      place[k] = 2'(k);
      if (lane_valid[k]) begin
        place[k] = '0;
        for (int j = 0; j < 4; j++) begin
          if (j < k)
            place[k] += 2'(lane_valid[j] && arriving_data[32 * j + 16 +: 16] <= arriving_data[32 * k + 16 +: 16]);
          else if (j > k)
            place[k] += 2'(lane_valid[j] && arriving_data[32 * j + 16 +: 16] < arriving_data[32 * k + 16 +: 16]);
        end
      end
    end
    arriving_sorted = '0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++)
        arriving_sorted[32 * p +: 32] |= place[k] == 2'(p) ? lane[k] : '0;
    end
  end

  // GROUP
  // A join is registered and goes in alone. Otherwise the oldest word goes in whole, sorted.
  entry_t     group [4];
  logic [3:0] group_valid;
  logic       join_held;
  entry_t     join_held_entry;
  logic       evict_take;                     // the waiting eviction enters the join register

  assign take_word = !join_held && word_count != 2'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group[k] = join_held ? join_held_entry : word_data[0][32 * k +: 32];
      group_valid[k] = join_held ? k == 0 : (take_word && 3'(k) < word_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      join_held <= 1'b0;
    else
      join_held <= join_valid || evict_take;
    if (join_valid)
      join_held_entry <= join_entry;
    else if (evict_take)
      join_held_entry <= evict_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      reads_out <= '0;
    end else begin
      word_count <= word_count + 2'(word_arrives) - 2'(take_word);
      reads_out <= reads_out + 2'((read_mask & read_grant) != '0) - 2'(word_arrives);
    end
  end

  // The arriving word goes behind the words that stay in the queue.
  logic [1:0] staying;

  assign staying = word_count - 2'(take_word);

  always_ff @(posedge clk) begin
    if (take_word) begin
      word_data[0] <= word_data[1];
      word_valid[0] <= word_valid[1];
      word_data[1] <= word_data[2];
      word_valid[1] <= word_valid[2];
    end
    if (word_arrives && staying == 2'd0) begin
      word_data[0] <= arriving_sorted;
      word_valid[0] <= arriving_valid;
    end
    if (word_arrives && staying == 2'd1) begin
      word_data[1] <= arriving_sorted;
      word_valid[1] <= arriving_valid;
    end
    if (word_arrives && staying == 2'd2) begin
      word_data[2] <= arriving_sorted;
      word_valid[2] <= arriving_valid;
    end
  end

  // SORTED BUFFER
  // A sorted group of up to four entries goes in a cycle. Each buffer entry moves up by the
  // number of new entries below it, and new entry k lands k places after the last buffer entry
  // at or below it.
  entry_t           buffer [B];
  logic [B-1:0]     ahead [4];
  logic [2:0]       moved [B];
  entry_t           inserted [B];

  // The held join and the oldest word are compared with the buffer side by side, and join_held
  // picks the result, which keeps its fanout off the compares.
  logic [B-1:0] buffer_empty;
  logic [B-1:0] join_ahead;

  always_comb begin
    for (int j = 0; j < B; j++) begin
      buffer_empty[j] = 32'(buffer_fill) <= j;
      join_ahead[j] = buffer_empty[j] || join_held_entry.rank < buffer[j].rank;
    end
  end

  always_comb begin
    for (int j = 0; j < B; j++) begin
      moved[j] = '0;
      for (int k = 0; k < 4; k++) begin
        ahead[k][j] = join_held ? (k == 0 && join_ahead[j])
                                : (word_count != 2'd0 && 3'(k) < word_valid[0] && (buffer_empty[j] || word_data[0][32 * k + 16 +: 16] < buffer[j].rank));
        moved[j] = moved[j] + 3'(ahead[k][j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < B; i++) begin
      inserted[i] = buffer[i];
      for (int d = 1; d <= 4; d++) begin
        if (i >= d && moved[(i - d + B) % B] == 3'(d))
          inserted[i] = buffer[(i - d + B) % B];
      end
      for (int k = 0; k < 4; k++) begin
        if (i >= k && group_valid[k] && (i - k == 0 || !ahead[k][(i - k - 1 + B) % B]) && ahead[k][(i - k) % B])
          inserted[i] = group[k];
      end
    end
  end

  // APPEND
  // Appends start once the whole sublist is in the buffer. R2 and rule 3: an append waits in
  // any cycle in which a join is written, or in which a rank that may join waits in the encode
  // or route stage and is not above every entry that the append can take. A join above them
  // lands behind them in the buffer, so it cannot leave after a larger entry.
  logic inserting;
  logic appending;

  always_comb begin
    append_bound = buffer[APPEND_MAX - 1].rank;
    if (buffer_fill < 6'(APPEND_MAX))
      append_bound = buffer[2'(buffer_fill - 6'd1)].rank;
  end

  assign inserting = group_valid != '0;
  assign appending = append_count != 3'd0;
  assign append_allowed = active && !draining && loaded == entry_count && !inserting
                          && !(join_valid && join_entry.rank <= append_bound) && !join_hold;
  assign append_avail = buffer_fill;

  for (genvar k = 0; k < APPEND_MAX; k++) begin : g_append
    assign append_entries[k] = buffer[k];
  end

  logic buffer_clk;

  gpifo_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (inserting || appending),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < B; i++) begin
      if (inserting)
        buffer[i] <= inserted[i];
      else if (i + 32'(append_count) < B)
        buffer[i] <= buffer[(i + 32'(append_count)) % B];
    end
  end

  // OVERFLOW
  // The front and the buffer overflow as one sorted sequence. With the buffer full, a joining
  // eviction goes in and the buffer's largest entry takes the eviction register and leaves into
  // the pivot array, or the eviction itself leaves when it ranks above every buffer entry. A join
  // waiting in the encode stage spills the largest entry as well while the front has no room for
  // appends, once the eviction register and the front's insert are free. A spill waits until the
  // whole sublist and every owed join are in the buffer, so that it is the largest entry that the
  // refill will hold.
  logic whole;
  logic front_full;
  logic spill_self;
  logic buffer_spill;

  assign whole = active && !draining && loaded == entry_count && buffer_fill == 6'(B)
                 && !join_held && !join_valid;
  assign front_full = front_fill >= 7'(FRONT_SLOTS - 1);
  assign spill_self = evict_entry.rank > buffer[B-1].rank;
  assign evict_take = evict_join && (room || (whole && !spill_self));
  assign spill_load = whole && ((evict_join && !room)
                                || (join_wait && front_full && !evict_valid && !front_insert));
  assign spill_entry = (evict_join && spill_self) ? evict_entry : buffer[B-1];
  assign buffer_spill = spill_load && !(evict_join && spill_self);

  // CONTROL
  logic done;

  assign done = active && !draining && loaded == entry_count && buffer_fill == '0
                && !join_valid && !join_held && !join_candidate;
  assign release_valid = active && !draining && words_wanted == '0 && reads_out == '0 && !released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      words_wanted <= '0;
      loaded <= '0;
      buffer_fill <= '0;
      reserved <= '0;
      appended_any <= 1'b0;
      released <= 1'b0;
      sublist_id_q <= '0;
    end else begin
      if (grant) begin
        sublist_id_q <= grant_id;
        active <= 1'b1;
        draining <= 1'b1;
        words_wanted <= words_of(grant_id[1:0], grant_count);
        loaded <= '0;
        reserved <= grant_count + 6'(join_load);
        appended_any <= 1'b0;
        released <= 1'b0;
      end else begin
        if (draining && !sublist_pending)
          draining <= 1'b0;
        words_wanted <= words_wanted & ~(read_mask & read_grant);
        if (take_word)
          loaded <= loaded + 6'(word_valid[0]);
        if (release_valid)
          released <= 1'b1;
        if (appending)
          appended_any <= 1'b1;
        reserved <= reserved + 6'(join_load) + 6'(evict_take) - 6'(append_count) - 6'(buffer_spill);
        if (done)
          active <= 1'b0;
      end
      buffer_fill <= buffer_fill + 6'(group_valid[0]) + 6'(group_valid[1]) + 6'(group_valid[2])
                     + 6'(group_valid[3]) - 6'(append_count) - 6'(buffer_spill);
    end
  end

  // The front's last entry can join the buffer, so the join bound drops to every entry that
  // joins through the eviction register. A rank between it and the old bound would otherwise be
  // written into the front and leave ahead of it. Appends wait for such a join.
  always_ff @(posedge clk) begin
    if (grant) begin
      entry_count <= grant_count;
      kept_pivot <= grant_pivot;
    end else if (evict_take && evict_entry.rank < kept_pivot) begin
      kept_pivot <= evict_entry.rank;
    end
    if (appending)
      last_rank <= append_entries[2'(append_count - 3'd1)].rank;
    else if (evict_take && appended_any && evict_entry.rank < last_rank)
      last_rank <= evict_entry.rank;
  end

endmodule
