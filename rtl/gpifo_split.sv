// Split engine: divides a sublist around a new pivot, or moves part of it into a neighbour when no ID is free.
module gpifo_split
  import gpifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic                    idle,
  output logic                    busy,
  output logic [SUBLIST_ID_W-1:0] low_id,
  output logic [SUBLIST_ID_W-1:0] high_id,
  output logic                    back_busy,
  output logic [SUBLIST_ID_W-1:0] back_low_id,
  output logic [SUBLIST_ID_W-1:0] back_high_id,
  input  logic                    claim,
  input  logic [SUBLIST_ID_W-1:0] claim_id,
  input  logic [5:0]              claim_count,
  input  logic [SUBLIST_ID_W-1:0] claim_new_id,
  input  logic [1:0]              claim_mode,
  input  logic [5:0]              claim_neighbour_count,
  input  logic                    claim_wait,
  input  logic                    claim_chain,
  input  logic                    claim_fill,
  input  logic                    low_pending,
  input  logic                    claim_pending,
  input  logic [7:0]              pending_macros,
  input  logic                    low_outside,

  output logic [7:0]              read_mask,
  input  logic [7:0]              read_grant,
  input  logic [1:0]              read_kind [8],
  input  logic [127:0]            read_data [8],

  output logic                    pivot_valid,
  output logic [RANK_W-1:0]       pivot,
  output logic [5:0]              low_count,
  output logic [5:0]              high_count,
  output logic [1:0]              pivot_mode,
  input  logic                    pivot_accept,
  input  logic                    move_fit,
  input  logic [5:0]              move_base,

  input  logic                    route_valid,
  input  logic [SUBLIST_ID_W-1:0] route_id,
  input  logic [5:0]              route_pos,
  input  entry_t                  route_entry,
  output logic                    divert_route,
  output logic                    route_ready,
  input  logic                    evict_valid,
  input  logic [SUBLIST_ID_W-1:0] evict_id,
  input  logic [4:0]              evict_pos,
  input  entry_t                  evict_entry,
  output logic                    divert_evict,
  output logic [3:0]              hold_count,

  output logic [3:0]              write_valid,
  output logic [2:0]              write_macro [4],
  output logic [SUBLIST_ID_W-1:0] write_addr [4],
  output logic [127:0]            write_data [4],
  input  logic [3:0]              write_grant,

  output logic                    release_valid,
  output logic [SUBLIST_ID_W-1:0] release_id,
  output logic [4:0]              release_pos,
  output entry_t                  release_entry,
  input  logic                    release_ready,
  output logic                    done
);

  localparam int E = SUBLIST_ENTRIES;
  localparam int HOLD = 8;
  localparam int EXTRA = 4;                    // inserts taken beyond a full store
  localparam logic [1:0] KIND_SPLIT = 2'd2;
  localparam logic [1:0] MODE_SPLIT = 2'd0;
  localparam logic [1:0] MODE_UP = 2'd1;      // the entries above the pivot go to the next sublist up
  localparam logic [1:0] MODE_DOWN = 2'd2;    // the entries below it go to the next sublist down

  // The engine works on two splits at once. The front half claims a sublist, reads it, picks
  // the pivot and counts the halves. At the pivot write it hands the words to the back half,
  // which writes the two halves and then releases the inserts held for them.
  typedef enum logic [1:0] {
    FRONT_IDLE, FRONT_DRAIN, FRONT_READ, FRONT_COUNT
  } front_state_t;

  typedef enum logic [1:0] {
    BACK_IDLE, BACK_DIST, BACK_FLUSH, BACK_RELEASE
  } back_state_t;

  front_state_t front;
  back_state_t  back;
  logic [1:0]   front_mode;
  logic [2:0]   sample_index;                // which entry of the sorted sample is the pivot
  logic         extreme_used;
  logic [5:0]   first_count;                 // entries counted when the sublist was claimed
  logic [5:0]   total;                       // entries including inserts held since the claim
  logic [7:0]   words_wanted;
  logic [7:0]   words_due;

  assign idle = front == FRONT_IDLE;
  assign pivot_mode = front_mode;
  assign busy = front != FRONT_IDLE;
  assign back_busy = back != BACK_IDLE;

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

  function automatic logic [2:0] macro_of(input logic [1:0] first_bank, input logic [2:0] word);
    logic [1:0] bank;
    bank = first_bank + word[2:1];
    return {bank, word[0]};
  endfunction

  // INTAKE
  // Until the new pivot is in, inserts for the sublist are kept at their positions in the word
  // store. After it, inserts for either half wait in the hold queue until the halves are written.
  logic before_pivot;
  logic after_pivot;
  logic store_route;
  logic store_evict;
  logic hold_route;
  logic hold_evict;

  assign before_pivot = front != FRONT_IDLE;
  assign after_pivot = back inside {BACK_DIST, BACK_FLUSH};
  assign store_route = before_pivot && route_valid && route_id == low_id;
  assign store_evict = before_pivot && evict_valid && evict_id == low_id;
  assign hold_route = after_pivot && route_valid && (route_id == back_low_id || route_id == back_high_id);
  assign hold_evict = after_pivot && evict_valid && (evict_id == back_low_id || evict_id == back_high_id);
  assign divert_route = store_route || hold_route;
  assign divert_evict = store_evict || hold_evict;
  assign route_ready = store_route || hold_count <= 4'(HOLD - 2);

  // WORD STORE
  entry_t       store [E];
  logic [E-1:0] filled;
  logic [E-1:0] capture_slot;
  logic [7:0]   captured;
  entry_t       capture_entry [E];
  logic         store_write;
  logic         store_clk;
  logic         store_extra;
  entry_t       extra [EXTRA];
  logic [5:0]   store_total;                 // entries in the store itself

  always_comb begin
    logic [1:0] row;
    logic [4:0] slot;
    row = '0;
    slot = '0;
    capture_slot = '0;
    for (int m = 0; m < 8; m++)
      captured[m] = words_due[m] && read_kind[m] == KIND_SPLIT;
    for (int i = 0; i < E; i++)
      capture_entry[i] = store[i];
    for (int m = 0; m < 8; m++) begin
      if (captured[m]) begin
        row = 2'(m / 2) - low_id[1:0];
        for (int l = 0; l < 4; l++) begin
          slot = {row, 1'(m % 2), 2'(l)};
          if (6'(slot) < first_count) begin
            if (!filled[slot])
              capture_slot[slot] = 1'b1;
            capture_entry[slot] = read_data[m][32 * l +: 32];
          end
        end
      end
    end
  end

  assign store_write = |capture_slot || store_route || store_evict;
  assign store_extra = store_route && route_pos[5];
  assign store_total = total[5] ? 6'(E) : total;

  logic [5:0] total_next;

  always_comb begin
    total_next = total;
    if (store_route && 6'(route_pos) >= total_next)
      total_next = 6'(route_pos) + 6'd1;
    if (store_evict && 6'(evict_pos) >= total_next)
      total_next = 6'(evict_pos) + 6'd1;
  end

  gpifo_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int k = 0; k < EXTRA; k++) begin
      if (store_extra && route_pos[1:0] == 2'(k))
        extra[k] <= route_entry;
    end
    for (int i = 0; i < E; i++) begin
      if (store_route && route_pos == 6'(i))
        store[i] <= route_entry;
      else if (store_evict && evict_pos == 5'(i))
        store[i] <= evict_entry;
      else if (capture_slot[i])
        store[i] <= capture_entry[i];
    end
  end

  // PIVOT SAMPLE
  // The middle of the first sorted row is taken as the new pivot of a split. A move takes an
  // entry nearer the end that leaves, the nearer the less room the neighbour has. The row is
  // sorted as soon as it is in the store, while the other words may still be out.

  // A move for a waiting insert fills the neighbour up to 31, or to 32 when it may fill it. A
  // move ahead of any wait takes at most half the difference, so the two sublists end level.
  logic [5:0] claim_room;
  logic [5:0] claim_limit;
  logic [2:0] move_depth;
  logic       move_wait;
  logic       move_fill;

  if (CHAIN_FILL == E) begin : g_fill
    always_ff @(posedge clk)
      if (idle && claim)
        move_fill <= claim_fill;
  end else begin : g_room
    assign move_fill = 1'b0;
  end

  always_comb begin
    claim_limit = CHAIN_FILL == E && claim_fill ? 6'(E) : 6'(E - 1);
    if (claim_wait)
      claim_room = claim_neighbour_count <= claim_limit ? claim_limit - claim_neighbour_count : 6'd0;
    else
      claim_room = claim_count > claim_neighbour_count ? (claim_count - claim_neighbour_count) >> 1 : 6'd0;
    // A chain step, or a move for a wait after one, starts further in, one sample for every
    // four places of room. Falling or rising ranks leave their sublists in rank order, so a
    // sample then cuts off four entries and the usual choice moved half the room or less. A
    // step that takes too many is trimmed by the fine select.
    if (claim_chain) begin
      if (claim_room >= 6'd21)
        move_depth = 3'd5;
      else if (claim_room >= 6'd17)
        move_depth = 3'd4;
      else if (claim_room >= 6'd13)
        move_depth = 3'd3;
      else if (claim_room >= 6'd9)
        move_depth = 3'd2;
      else if (claim_room >= 6'd2)
        move_depth = 3'd1;
      else
        move_depth = 3'd0;
    end else if (claim_room >= 6'd22)
      move_depth = 3'd5;
    else if (claim_room >= 6'd18)
      move_depth = 3'd4;
    else if (claim_room >= 6'd15)
      move_depth = 3'd3;
    else if (claim_room >= 6'd11)
      move_depth = 3'd2;
    else if (claim_room >= 6'd7)
      move_depth = 3'd1;
    else
      move_depth = 3'd0;
  end

  // When too many entries would move, the largest (or smallest) entry becomes the pivot. It comes
  // from a two-stage tree over the store.
  logic [RANK_W-1:0] group_extreme [8];
  logic [RANK_W-1:0] pair_extreme [2];
  logic [RANK_W-1:0] store_extreme;
  logic [7:0]        group_used;
  logic              upper_used;                 // slots 16 and up hold entries

  function automatic logic [RANK_W-1:0] pick(input logic [RANK_W-1:0] a, input logic [RANK_W-1:0] b,
                                             input logic up);
    return (up ? (b > a) : (b < a)) ? b : a;
  endfunction

  logic [RANK_W-1:0] slot_rank [E];
  logic [RANK_W-1:0] group_next [8];
  logic [RANK_W-1:0] pair_next [2];

  // Unused slots repeat the first slot of their group, so they never win.
  always_comb begin
    for (int i = 0; i < E; i++)
      slot_rank[i] = 6'(i) < total ? store[i].rank : store[i & ~3].rank;
    for (int g = 0; g < 8; g++)
      group_next[g] = pick(pick(slot_rank[4*g], slot_rank[4*g+1], front_mode == MODE_UP),
                           pick(slot_rank[4*g+2], slot_rank[4*g+3], front_mode == MODE_UP), front_mode == MODE_UP);
    for (int p = 0; p < 2; p++) begin
      pair_next[p] = group_extreme[4*p];
      for (int g = 1; g < 4; g++) begin
        if (group_used[4*p+g])
          pair_next[p] = pick(pair_next[p], group_extreme[4*p+g], front_mode == MODE_UP);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_extreme[g] <= group_next[g];
      group_used[g] <= 6'(4*g) < total;
    end
    for (int p = 0; p < 2; p++)
      pair_extreme[p] <= pair_next[p];
    upper_used <= group_used[4];
    store_extreme <= upper_used ? pick(pair_extreme[0], pair_extreme[1], front_mode == MODE_UP) : pair_extreme[0];
  end

  logic [RANK_W-1:0] sample_in [ROW_ENTRIES];
  logic [RANK_W-1:0] sample_out [ROW_ENTRIES];
  logic [1:0]        sample_stage;
  logic              sample_start;

  // A sublist of 28 or more is sampled once in each word up to slot 27 rather than in its first
  // row. The first row holds the oldest entries, which sit low in a range that is still rising,
  // so its middle split such sublists far off their median.
  localparam int SPREAD_COUNT = 28;
  localparam int SPREAD_MIN = 25;

  // A move out of a sublist of 25 to 27 entries, which a chain of moves leaves behind, is sampled
  // the same way, with its last entry in place of slot 27.
  logic       spread;
  logic [1:0] spread_last;                       // last sample at slot 24 to 27
  logic sample_filled;

  always_comb begin
    logic [4:0] slot;
    sample_filled = 1'b1;
    for (int k = 0; k < ROW_ENTRIES; k++) begin
      slot = k == ROW_ENTRIES - 1 ? {3'b110, spread_last} : 5'(4 * k);
      sample_in[k] = fine_stage != 2'd0 ? fine_word[k] : (spread ? store[slot].rank : store[k].rank);
      sample_filled &= spread ? filled[slot] : filled[k];
    end
  end

  assign sample_start = front == FRONT_READ && sample_stage == 2'd0 && sample_filled;

  // FINE SELECT
  // When a move for a wait would carry too many entries and at most eight of them leave, the
  // leaving entries are sorted once more and the pivot is taken among them, so the move fills
  // the neighbour's room exactly. Past the last sample such a move used to take one entry, and
  // near capacity a chain then passed one entry a step. Unused inputs sort to the end that stays.
  logic [1:0]        fine_stage;
  logic              fine_used;
  logic [2:0]        fine_index;
  logic              fine_start;
  localparam int GATHER = 11;                    // slots gathered a cycle, in three groups
  logic              gather_valid;
  logic [1:0]        gather_group;
  logic [4:0]        fine_taken;
  logic [RANK_W-1:0] fine_word [ROW_ENTRIES];
  logic [RANK_W-1:0] gather_rank [GATHER];
  logic [GATHER-1:0] gather_leaving;
  logic [4:0]        gather_before [GATHER];     // leaving entries gathered ahead of each slot
  logic [4:0]        gather_upto [GATHER];
  logic [1:0]        narrow;                     // gather cycle of a new split sample
  logic [E-1:0]      bound_low;                  // at or below the last split pivot with too many high
  logic [E-1:0]      bound_high;                 // below the last split pivot with too many low

  // The leaving entries are gathered over the last two cycles of the settle count and the
  // cycle of the start, eleven slots at a time. The sides are final from two cycles before
  // the count settles, so the gather is ready when a fine select starts. A gather over all 32
  // slots in one cycle cost about 3,700 cells, and one that began at the start lost the cycle
  // that the bottom run needs.
  assign gather_valid = front == FRONT_COUNT
                        && (narrow != 2'd0
                            || (front_mode != MODE_SPLIT && move_wait && !fine_used
                                && (settle == 3'd2 || settle == 3'd1 || fine_start)));
  assign gather_group = narrow != 2'd0 ? narrow - 2'd1 : (settle == 3'd2 ? 2'd0 : (settle == 3'd1 ? 2'd1 : 2'd2));

  always_comb begin
    logic [5:0] slot;
    for (int j = 0; j < GATHER; j++) begin
      slot = 6'(GATHER * 32'(gather_group) + j);
      gather_rank[j] = store[slot[4:0]].rank;
      if (front_mode == MODE_SPLIT)
        gather_leaving[j] = slot < total && !slot[5] && filled[slot[4:0]]
                            && bound_high[slot[4:0]] && !bound_low[slot[4:0]];
      else
        gather_leaving[j] = slot < total && !slot[5]
                            && (front_mode == MODE_UP ? !goes_low[slot[4:0]] : goes_low[slot[4:0]]);
      gather_upto[j] = 5'(gather_leaving[j]);
    end
    for (int d = 1; d < GATHER; d = 2 * d) begin
      for (int j = GATHER - 1; j >= d; j--)
        gather_upto[j] = gather_upto[j] + gather_upto[j-d];
    end
    for (int j = 0; j < GATHER; j++)
      gather_before[j] = (gather_group == 2'd0 ? 5'd0 : fine_taken) + gather_upto[j] - 5'(gather_leaving[j]);
  end

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      fine_taken <= (gather_group == 2'd0 ? 5'd0 : fine_taken) + gather_upto[GATHER-1];
      for (int k = 0; k < ROW_ENTRIES; k++) begin
        if (gather_group == 2'd0)
          fine_word[k] <= front_mode == MODE_UP ? '0 : '1;
        for (int j = 0; j < GATHER; j++) begin
          if (gather_leaving[j] && gather_before[j] == 5'(k))
            fine_word[k] <= gather_rank[j];
        end
      end
    end
  end

  gpifo_sort8 #(.WIDTH(RANK_W), .KEY_W(RANK_W)) u_sample (
    .clk       (clk),
    .advance   (sample_start || sample_stage == 2'd1 || fine_stage == 2'd1 || fine_stage == 2'd2),
    .in_words  (sample_in),
    .out_words (sample_out)
  );

  // SIDE COUNTS
  // In a split, entries that tie with the pivot go low and high by turns, the first one low, so a
  // sublist of equal ranks still splits and neither half is ever empty. In a move they leave
  // with the pivot, so that every move takes at least one entry. A move at the largest or the
  // smallest entry takes exactly one copy of it, so that it fits whenever the neighbour has any
  // room at all. An insert that reaches the store after that pivot was taken can rank beyond it,
  // and it leaves with the copy.
  logic [E-1:0] below;
  logic [E-1:0] equal;
  logic [E-1:0] goes_low;
  logic [E-1:0] sides;
  logic [2:0]   settle;
  logic [5:0]   low_sum;

  logic [E-1:0] first_tie;

  always_comb begin
    logic [E-1:0] parity;
    logic [E-1:0] tie_seen;
    parity = equal;
    tie_seen = equal;
    for (int d = 1; d < E; d = 2 * d) begin
      for (int i = E - 1; i >= d; i--) begin
        parity[i] = parity[i] ^ parity[i-d];
        tie_seen[i] = tie_seen[i] || tie_seen[i-d];
      end
    end
    first_tie = equal & ~{tie_seen[E-2:0], 1'b0};
    case (front_mode)
      MODE_UP:   sides = extreme_used ? (below | (equal & ~first_tie)) : below;
      MODE_DOWN: sides = extreme_used ? (below | first_tie) : (below | equal);
      default:   sides = below | (equal & ~{parity[E-2:0], 1'b0});
    endcase
    low_sum = '0;
    for (int i = 0; i < E; i++)
      low_sum += 6'(goes_low[i] && 6'(i) < total);
  end

  // Extra entries that tie with the pivot go high, which is always in range.
  logic [EXTRA-1:0] extra_below;
  logic [EXTRA-1:0] extra_low;
  logic [2:0]       extra_low_sum;

  always_comb begin
    extra_low_sum = '0;
    for (int k = 0; k < EXTRA; k++)
      extra_low_sum += 3'(extra_low[k]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < E; i++) begin
      below[i] <= store[i].rank < pivot;
      equal[i] <= store[i].rank == pivot && 6'(i) < total;
    end
    for (int k = 0; k < EXTRA; k++)
      extra_below[k] <= extra[k].rank < pivot && total > 6'(E + k);
    goes_low <= sides;
    extra_low <= extra_below;
    low_count <= low_sum + 6'(extra_low_sum);
    high_count <= total - low_sum - 6'(extra_low_sum);
  end

  // Too many entries to fit the neighbour, by its count of the cycle before. The pivot then
  // steps one sample towards the leaving end and the sides are counted again. Past the last
  // sample the extreme entry is taken.
  logic       too_many;
  logic [5:0] live_room;
  logic [2:0] next_index;
  logic       last_sample;
  logic [5:0] moving;

  assign moving = front_mode == MODE_UP ? high_count : low_count;
  assign live_room = move_base <= 6'(E - 1) + 6'(move_fill) ? 6'(E - 1) + 6'(move_fill) - move_base : 6'd0;
  // A split with extra entries can leave more than 32 on one side, and the pivot then steps one
  // sample towards that side. The inserts taken since the claim can all lie between two
  // neighbouring samples, so a step that turns back (or passes the end) gathers the entries
  // between the two failed pivots as a new sample. The store median lies there and always fits.
  logic split_over;
  logic step_up;
  logic stepped;
  logic last_up;
  logic turned;
  logic narrow_start;

  assign split_over = low_count > 6'(E) || high_count > 6'(E);
  assign step_up = front_mode == MODE_UP || (front_mode == MODE_SPLIT && high_count > 6'(E));
  assign too_many = front == FRONT_COUNT && settle == 3'd0 && !extreme_used
                    && (front_mode == MODE_SPLIT ? split_over
                        : (moving > live_room || (!move_wait && 7'(moving) + 7'(moving) + 7'(move_base) > 7'(total))));
  assign last_sample = step_up ? sample_index == 3'(ROW_ENTRIES - 1) : sample_index == 3'd0;
  assign fine_start = too_many && front_mode != MODE_SPLIT && move_wait && !fine_used
                      && moving <= 6'(ROW_ENTRIES) && live_room != '0;
  assign next_index = step_up ? sample_index + 3'd1 : sample_index - 3'd1;
  assign turned = stepped && step_up != last_up;
  assign narrow_start = too_many && front_mode == MODE_SPLIT && (turned || last_sample);

  always_ff @(posedge clk) begin
    if (idle) begin
      narrow <= '0;
      bound_low <= '0;
      bound_high <= '1;
    end else begin
      if (narrow_start)
        narrow <= 2'd1;
      else if (narrow != 2'd0)
        narrow <= narrow + 2'd1;
      if (too_many && front_mode == MODE_SPLIT && step_up)
        bound_low <= below | equal;
      if (too_many && front_mode == MODE_SPLIT && !step_up)
        bound_high <= below;
    end
  end
  assign pivot_valid = front == FRONT_COUNT && settle == 3'd0 && back == BACK_IDLE && !low_outside
                       && !store_route && !store_evict && !too_many;

  // FRONT CONTROL
  // While inserts for the sublist are still written, the words that they do not touch are
  // read already. The mask of touched words is a cycle old, which is safe because no new insert
  // for the sublist reaches the banks after the claim.
  logic [7:0] pending_seen;
  logic       drain_seen;

  always_ff @(posedge clk) begin
    pending_seen <= pending_macros;
    drain_seen <= front == FRONT_DRAIN;
  end

  always_comb begin
    if (front == FRONT_READ)
      read_mask = words_wanted;
    else if (front == FRONT_DRAIN && drain_seen)
      read_mask = words_wanted & ~pending_seen;
    else
      read_mask = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= FRONT_IDLE;
      filled <= '0;
      words_wanted <= '0;
      words_due <= '0;
    end else begin
      words_due <= (words_due & ~captured) | (read_mask & read_grant);
      filled <= filled | capture_slot;
      if (store_route && !route_pos[5])
        filled[route_pos[4:0]] <= 1'b1;
      if (store_evict)
        filled[evict_pos] <= 1'b1;
      case (front)
        FRONT_IDLE: begin
          if (claim) begin
            front <= claim_pending ? FRONT_DRAIN : FRONT_READ;
            filled <= '0;
            words_wanted <= words_of(claim_id[1:0], claim_count);
          end
        end
        FRONT_DRAIN: begin
          words_wanted <= words_wanted & ~read_grant;
          if (!low_pending)
            front <= FRONT_READ;
        end
        FRONT_READ: begin
          words_wanted <= words_wanted & ~read_grant;
          if (words_wanted == '0 && words_due == '0 && sample_stage >= 2'd2)
            front <= FRONT_COUNT;
        end
        default: begin
          if (pivot_accept)
            front <= FRONT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_id <= '0;
      high_id <= '0;
    end else if (idle && claim) begin
      low_id <= claim_id;
      high_id <= claim_new_id;
    end
  end

  always_ff @(posedge clk) begin
    if (idle && claim) begin
      front_mode <= claim_mode;
      move_wait <= claim_wait;
      case (claim_mode)
        MODE_UP:   sample_index <= 3'(ROW_ENTRIES - 1) - move_depth;
        MODE_DOWN: sample_index <= move_depth;
        default:   sample_index <= 3'(ROW_ENTRIES / 2);
      endcase
      first_count <= claim_count;
      total <= claim_count;
      spread <= claim_count >= 6'(SPREAD_MIN);
      spread_last <= claim_count >= 6'(SPREAD_COUNT) ? 2'd3 : 2'(claim_count - 6'd1);
    end else begin
      total <= total_next;
    end

    if (idle)
      sample_stage <= '0;
    else if (sample_start || sample_stage == 2'd1)
      sample_stage <= sample_stage + 2'd1;
    else if (sample_stage == 2'd2) begin
      sample_stage <= 2'd3;
      pivot <= sample_out[sample_index];
    end
    if (idle) begin
      extreme_used <= 1'b0;
      fine_used <= 1'b0;
      fine_stage <= '0;
      stepped <= 1'b0;
    end else if (fine_start) begin
      fine_used <= 1'b1;
      fine_stage <= 2'd1;
      fine_index <= front_mode == MODE_UP ? 3'(6'(ROW_ENTRIES) - live_room) : 3'(live_room - 6'd1);
    end else if (narrow_start) begin
      stepped <= 1'b0;
    end else if (narrow == 2'd3) begin
      fine_stage <= 2'd1;
    end else if (fine_stage == 2'd1) begin
      fine_stage <= 2'd2;
      if (front_mode == MODE_SPLIT)
        fine_index <= fine_taken > 5'd7 ? 3'd4 : 3'(fine_taken >> 1);
    end else if (fine_stage == 2'd2) begin
      fine_stage <= 2'd3;
    end else if (fine_stage == 2'd3) begin
      fine_stage <= '0;
      pivot <= sample_out[fine_index];
      if (front_mode == MODE_SPLIT)
        sample_index <= fine_index;
    end else if (too_many && !last_sample && !fine_used) begin
      stepped <= 1'b1;
      last_up <= step_up;
      sample_index <= next_index;
      pivot <= sample_out[next_index];
    end else if (too_many && front_mode != MODE_SPLIT) begin
      extreme_used <= 1'b1;
      pivot <= store_extreme;
    end

    // A change to the store takes three cycles to reach the counts. A move waits one more, for
    // the fit test of the pivot array, which reads the counts of the cycle before.
    if (front != FRONT_COUNT || store_write || too_many || fine_stage != 2'd0 || narrow != 2'd0)
      settle <= front_mode == MODE_SPLIT ? 3'd3 : 3'd4;
    else if (settle != 3'd0)
      settle <= settle - 3'd1;
  end

  // HANDOVER
  // The back half writes the side that stays as words. In a move the other side goes to the
  // neighbour as single inserts after its last entry. A move that no longer fits the neighbour
  // keeps every entry in place.
  entry_t       back_store [E];
  logic [E-1:0] back_low;
  logic [5:0]   back_total;
  logic         back_clk;
  logic [1:0]   back_mode;
  logic [5:0]   back_base;
  logic         move_kept;

  assign move_kept = front_mode != MODE_SPLIT && !move_fit;

  gpifo_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (pivot_accept),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_store <= store;
    back_low <= move_kept ? '1 : goes_low;
    back_total <= store_total;
    back_low_id <= low_id;
    back_high_id <= high_id;
    back_mode <= move_kept ? MODE_SPLIT : front_mode;
    back_base <= move_base;
  end

  // Entries that move to the neighbour, one insert a cycle.
  logic [E-1:0] push_left;
  logic [E-1:0] push_pick;
  logic [4:0]   push_slot;
  logic [5:0]   pushed;
  logic         push_valid;

  always_comb begin
    logic seen;
    seen = 1'b0;
    push_slot = '0;
    for (int i = 0; i < E; i++) begin
      push_pick[i] = push_left[i] && !seen;
      if (push_pick[i])
        push_slot = 5'(i);
      seen = seen || push_left[i];
    end
    push_valid = seen;
  end

  // DISTRIBUTION
  // Eight entries a cycle are packed into the words of the low and the high half. Each half
  // keeps up to three entries for its next word, and sends up to two full words a cycle.
  logic [1:0]   step;
  entry_t       low_buf [3];
  logic [1:0]   low_fill;
  logic [2:0]   low_word;
  entry_t       high_buf [3];
  logic [1:0]   high_fill;
  logic [2:0]   high_word;
  entry_t       cat_low [16];
  entry_t       cat_high [16];
  logic [3:0]   cat_low_n;
  logic [3:0]   cat_high_n;
  logic         last_step;
  logic [7:0]   step_used;                   // entries of the current step that exist
  logic [7:0]   step_low;                    // and that go to the low half
  logic [1:0]   low_words;                   // words sent by each half this cycle
  logic [1:0]   high_words;
  logic         advance;
  logic [3:0]   pend_valid;
  logic [3:0]   needed;

  always_comb begin
    logic [4:0] slot;
    for (int i = 0; i < 16; i++) begin
      cat_low[i] = low_buf[0];
      cat_high[i] = high_buf[0];
    end
    for (int i = 0; i < 3; i++) begin
      cat_low[i] = low_buf[i];
      cat_high[i] = high_buf[i];
    end
    cat_low_n = 4'(low_fill);
    cat_high_n = 4'(high_fill);
    slot = '0;
    for (int k = 0; k < ROW_ENTRIES; k++) begin
      slot = {step, 3'(k)};
      if (step_used[k]) begin
        if (step_low[k]) begin
          cat_low[cat_low_n] = back_store[slot];
          cat_low_n = cat_low_n + 4'd1;
        end else begin
          cat_high[cat_high_n] = back_store[slot];
          cat_high_n = cat_high_n + 4'd1;
        end
      end
    end
    low_words = '0;
    high_words = '0;
    // The last step also sends a partly filled word when a channel is left for it.
    if (back == BACK_DIST && last_step) begin
      low_words = cat_low_n > 4'd4 ? 2'd2 : 2'(cat_low_n != 4'd0);
      high_words = cat_high_n > 4'd4 ? 2'd2 : 2'(cat_high_n != 4'd0);
    end else if (back == BACK_DIST) begin
      low_words = cat_low_n >= 4'd8 ? 2'd2 : (cat_low_n >= 4'd4 ? 2'd1 : 2'd0);
      high_words = cat_high_n >= 4'd8 ? 2'd2 : (cat_high_n >= 4'd4 ? 2'd1 : 2'd0);
    end else if (back == BACK_FLUSH) begin
      low_words = 2'(low_fill != 2'd0);
      high_words = 2'(high_fill != 2'd0);
    end
    if (back_mode == MODE_DOWN)
      low_words = '0;
    if (back_mode == MODE_UP)
      high_words = '0;
    needed = {high_words == 2'd2, high_words != 2'd0, low_words == 2'd2, low_words != 2'd0};
    advance = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (needed[c] && pend_valid[c] && !write_grant[c])
        advance = 1'b0;
    end
  end

  assign write_valid = pend_valid;

  always_ff @(posedge clk) begin
    if (back == BACK_DIST && advance) begin
      for (int i = 0; i < 3; i++) begin
        low_buf[i] <= cat_low[4 * 32'(low_words) + i];
        high_buf[i] <= cat_high[4 * 32'(high_words) + i];
      end
    end
    if (advance) begin
      for (int w = 0; w < 2; w++) begin
        if (needed[w]) begin
          write_addr[w] <= back_low_id;
          write_macro[w] <= macro_of(back_low_id[1:0], low_word + 3'(w));
          write_data[w] <= {cat_low[4*w+3], cat_low[4*w+2], cat_low[4*w+1], cat_low[4*w]};
        end
        if (needed[2+w]) begin
          write_addr[2+w] <= back_mode == MODE_DOWN ? back_low_id : back_high_id;
          write_macro[2+w] <= macro_of(back_mode == MODE_DOWN ? back_low_id[1:0] : back_high_id[1:0], high_word + 3'(w));
          write_data[2+w] <= {cat_high[4*w+3], cat_high[4*w+2], cat_high[4*w+1], cat_high[4*w]};
        end
      end
    end
  end

  // HOLD QUEUE
  logic [SUBLIST_ID_W-1:0] hold_id [HOLD];
  logic [4:0]              hold_pos [HOLD];
  entry_t                  hold_entry [HOLD];
  logic                    take_hold_route;
  logic [3:0]              hold_base;

  logic hold_release;

  // The extra entries of a split wait in the hold queue, behind the words of their halves.
  logic [SUBLIST_ID_W-1:0] extra_id [EXTRA];
  logic [4:0]              extra_pos [EXTRA];
  logic [3:0]              extra_count;

  always_comb begin
    logic [4:0] low_next;
    logic [4:0] high_next;
    low_next = 5'(low_sum);
    high_next = 5'(store_total - low_sum);
    extra_count = '0;
    for (int k = 0; k < EXTRA; k++) begin
      extra_id[k] = extra_low[k] ? low_id : high_id;
      extra_pos[k] = extra_low[k] ? low_next : high_next;
      if (total > 6'(E + k)) begin
        extra_count = extra_count + 4'd1;
        if (extra_low[k])
          low_next = low_next + 5'd1;
        else
          high_next = high_next + 5'd1;
      end
    end
  end

  assign take_hold_route = hold_route && route_ready;
  assign hold_release = back == BACK_RELEASE && !push_valid && hold_count != 4'd0;
  assign release_valid = (back != BACK_IDLE && push_valid) || hold_release;
  assign release_id = push_valid ? back_high_id : hold_id[0];
  assign release_pos = push_valid ? 5'(back_base + pushed) : hold_pos[0];
  assign release_entry = push_valid ? back_store[push_slot] : hold_entry[0];
  assign hold_base = hold_count - 4'(hold_release && release_ready);

  always_ff @(posedge clk) begin
    for (int j = 0; j < HOLD; j++) begin
      if (pivot_accept && j < EXTRA) begin
        hold_id[j] <= extra_id[j % EXTRA];
        hold_pos[j] <= extra_pos[j % EXTRA];
        hold_entry[j] <= extra[j % EXTRA];
      end else if (take_hold_route && hold_base == 4'(j)) begin
        hold_id[j] <= route_id;
        hold_pos[j] <= route_pos[4:0];
        hold_entry[j] <= route_entry;
      end else if (hold_evict && hold_base + 4'(take_hold_route) == 4'(j)) begin
        hold_id[j] <= evict_id;
        hold_pos[j] <= evict_pos;
        hold_entry[j] <= evict_entry;
      end else if (hold_release && release_ready && j < HOLD - 1) begin
        hold_id[j] <= hold_id[j+1];
        hold_pos[j] <= hold_pos[j+1];
        hold_entry[j] <= hold_entry[j+1];
      end
    end
  end

  // BACK CONTROL
  assign done = back == BACK_RELEASE && hold_count == 4'd0 && !push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back <= BACK_IDLE;
      pend_valid <= '0;
      hold_count <= '0;
    end else begin
      if (pivot_accept)
        hold_count <= front_mode == MODE_SPLIT ? extra_count : 4'd0;
      else
        hold_count <= hold_base + 4'(take_hold_route) + 4'(hold_evict);
      for (int c = 0; c < 4; c++) begin
        if (write_grant[c])
          pend_valid[c] <= 1'b0;
        if (needed[c] && advance)
          pend_valid[c] <= 1'b1;
      end
      case (back)
        BACK_IDLE: begin
          if (pivot_accept)
            back <= BACK_DIST;
        end
        BACK_DIST: begin
          if (advance && last_step)
            back <= BACK_FLUSH;
        end
        BACK_FLUSH: begin
          if (advance && pend_valid == '0 && needed == '0)
            back <= BACK_RELEASE;
        end
        default: begin
          if (done)
            back <= BACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_left <= '0;
    end else if (pivot_accept) begin
      for (int i = 0; i < E; i++) begin
        push_left[i] <= !move_kept && 6'(i) < total
                        && ((front_mode == MODE_UP && !goes_low[i]) || (front_mode == MODE_DOWN && goes_low[i]));
      end
    end else if (release_ready && push_valid && back != BACK_IDLE) begin
      push_left <= push_left & ~push_pick;
    end
    if (pivot_accept)
      pushed <= '0;
    else if (release_ready && push_valid && back != BACK_IDLE)
      pushed <= pushed + 6'd1;
  end

  // The sides and the last-step flag of each step are registered with the step, which keeps the
  // step count off the packing logic.
  always_ff @(posedge clk) begin
    if (pivot_accept) begin
      for (int k = 0; k < ROW_ENTRIES; k++) begin
        step_used[k] <= 6'(k) < total;
        step_low[k] <= move_kept || goes_low[k];
      end
      last_step <= 5'd7 >= 5'(store_total - 6'd1);
    end else if (advance && back inside {BACK_DIST, BACK_FLUSH}) begin
      for (int k = 0; k < ROW_ENTRIES; k++) begin
        step_used[k] <= 6'({step + 2'd1, 3'(k)}) < back_total;
        step_low[k] <= back_low[{step + 2'd1, 3'(k)}];
      end
      last_step <= {step + 2'd1, 3'b111} >= 5'(back_total - 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_accept) begin
      step <= '0;
      low_fill <= '0;
      high_fill <= '0;
      low_word <= '0;
      high_word <= '0;
    end else if (advance && back inside {BACK_DIST, BACK_FLUSH}) begin
      step <= step + 2'd1;
      low_fill <= (back == BACK_DIST && cat_low_n > 4'd4 * 4'(low_words)) ? 2'(cat_low_n - 4'd4 * 4'(low_words)) : 2'd0;
      high_fill <= (back == BACK_DIST && cat_high_n > 4'd4 * 4'(high_words)) ? 2'(cat_high_n - 4'd4 * 4'(high_words)) : 2'd0;
      low_word <= low_word + 3'(low_words);
      high_word <= high_word + 3'(high_words);
    end
  end

endmodule
