// Pivot array and two-stage search that route each entry to the front, a sublist or the refill buffer.
module gpifo_enq
  import gpifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    head_valid,
  input  entry_t                  head_entry,
  output logic                    head_pop,

  output logic                    route_valid,
  output entry_t                  route_entry,
  output logic [1:0]              route_dest,
  output logic [SUBLIST_ID_W-1:0] route_id,
  output logic [5:0]              route_pos,
  input  logic                    route_taken,

  input  logic                    evict_valid,
  input  logic [RANK_W-1:0]       evict_rank,
  input  logic                    evict_redirect,
  input  logic                    evict_spill,
  input  logic                    evict_allow,
  output logic                    evict_accept,
  output logic [SUBLIST_ID_W-1:0] evict_id,
  output logic [4:0]              evict_pos,
  output logic                    evict_join,

  input  logic                    refill_want,
  output logic                    refill_grant,
  output logic [SUBLIST_ID_W-1:0] refill_id,
  output logic [5:0]              refill_count,
  output logic [RANK_W-1:0]       refill_pivot,
  input  logic                    refill_active,
  input  logic [RANK_W-1:0]       refill_kept_pivot,
  input  logic                    refill_appended_any,
  input  logic [RANK_W-1:0]       refill_last_rank,
  input  logic                    refill_room,
  input  logic                    refill_front_low,
  input  logic                    refill_front_short,
  input  logic [RANK_W-1:0]       refill_append_bound,
  output logic                    join_candidate,
  output logic                    join_hold,
  output logic                    join_load,
  output logic                    join_wait,

  input  logic                    split_idle,
  input  logic                    split_busy,
  input  logic [SUBLIST_ID_W-1:0] split_low_id,
  input  logic [SUBLIST_ID_W-1:0] split_high_id,
  input  logic                    split_back_busy,
  input  logic [SUBLIST_ID_W-1:0] split_back_low_id,
  input  logic [SUBLIST_ID_W-1:0] split_back_high_id,
  output logic                    split_claim,
  output logic [SUBLIST_ID_W-1:0] split_claim_id,
  output logic [5:0]              split_claim_count,
  output logic [SUBLIST_ID_W-1:0] split_claim_new_id,
  output logic [1:0]              split_claim_mode,
  output logic [5:0]              split_claim_neighbour_count,
  output logic                    split_claim_wait,
  output logic                    split_claim_chain,
  output logic                    split_claim_fill,
  input  logic                    split_pivot_valid,
  input  logic [RANK_W-1:0]       split_pivot,
  input  logic [5:0]              split_low_count,
  input  logic [5:0]              split_high_count,
  input  logic [1:0]              split_pivot_mode,
  output logic                    split_pivot_accept,
  output logic                    split_move_fit,
  output logic [5:0]              split_move_base,

  input  logic                    release_valid,
  input  logic [SUBLIST_ID_W-1:0] release_id,

  output logic                    pivot0_valid,
  output logic [RANK_W-1:0]       pivot0,
  output logic [8:0]              free_count,
  input  logic                    near_full,
  input  logic                    front_pop,
  output logic                    lost_slot
);

  localparam int N = SUBLISTS;
  localparam logic [1:0] DEST_FRONT = 2'd0;
  localparam logic [1:0] DEST_SUBLIST = 2'd1;
  localparam logic [1:0] DEST_BUFFER = 2'd2;
  localparam logic [1:0] MODE_SPLIT = 2'd0;
  localparam logic [1:0] MODE_UP = 2'd1;
  localparam logic [1:0] MODE_DOWN = 2'd2;

  // PIVOT ARRAY
  logic [N-1:0]              slot_valid;
  logic [RANK_W-1:0]         slot_pivot [N];
  logic [SUBLIST_ID_W-1:0]   slot_id [N];
  logic [5:0]                slot_count [N];
  logic [RANK_W-1:0]         top_max;           // upper bound of the ranks in the highest sublist
  logic                      op_drop0;
  logic                      route_to_sublist;  // routed into a sublist this cycle
  logic [N-1:0]              insert_hit;        // slot that such an insert joins
  logic [N-1:0]              chosen;            // registered split candidate

  // FREE LIST
  // The lowest free ID is kept in a register. Its successor is found from the map ahead of
  // time, so an allocation only picks between two IDs.
  logic [N-1:0]              free_map;
  logic                      free_any;
  logic [SUBLIST_ID_W-1:0]   free_id;
  logic [SUBLIST_ID_W-1:0]   second_id;
  logic                      second_any;
  logic                      two_free;          // another ID is free besides free_id
  logic                      reserve_open;      // the last free ID may be taken by a wait
  logic                      free_wait;         // an ID may be taken for a wait or an opening
  logic                      free_ahead;        // an ID may be taken for a split ahead of any wait

  function automatic logic [N-1:0] lowest_of(input logic [N-1:0] vec);
    logic [N-1:0] below;
    below = vec;
    for (int d = 1; d < N; d = 2 * d) begin
      for (int i = N - 1; i >= d; i--)
        below[i] = below[i] || below[i-d];
    end
    return vec & ~{below[N-2:0], 1'b0};
  endfunction

  function automatic logic [SUBLIST_ID_W-1:0] id_of(input logic [N-1:0] onehot_vec);
    logic [SUBLIST_ID_W-1:0] id;
    id = '0;
    for (int i = 0; i < N; i++)
      id |= onehot_vec[i] ? SUBLIST_ID_W'(i) : '0;
    return id;
  endfunction

  logic [N-1:0] second_free;

  assign second_free = lowest_of(free_map & ~lowest_of(free_map));
  assign second_id = id_of(second_free);
  assign second_any = second_free != '0;

  // SEARCH STAGES
  logic                      match_valid;
  entry_t                    match_entry;
  logic [N-1:0]              match_vec;
  logic [N-1:0]              compare_vec;

  // COMPARE STAGE
  always_comb begin
    for (int i = 0; i < N; i++)
      compare_vec[i] = slot_valid[i] && slot_pivot[i] <= head_entry.rank;
  end

  // ENCODE STAGE
  logic [N-1:0]            onehot;
  logic [N-1:0]            top_mask;
  logic                    any_match;
  logic [SUBLIST_ID_W-1:0] sel_id;
  logic [5:0]              sel_count;
  logic                    sel_top;
  logic                    sel_slot0;
  logic                    sel_full;
  logic                    drop0_fills;
  logic                    evict1_fills;
  logic                    op_evict1;

  // A count of 32 has bit 5 set, so the full test needs no compare after the select.
  always_comb begin
    sel_id = '0;
    sel_count = '0;
    sel_top = 1'b0;
    sel_full = 1'b0;
    for (int i = 0; i < N; i++) begin
      onehot[i] = match_vec[i] && (i == N - 1 || !match_vec[(i + 1) % N]);
      top_mask[i] = slot_valid[i] && (i == N - 1 || !slot_valid[(i + 1) % N]);
      sel_id |= onehot[i] ? slot_id[i] : '0;
      sel_count |= onehot[i] ? slot_count[i] : '0;
      sel_top |= onehot[i] && top_mask[i];
      if (i == 0)
        sel_full |= onehot[0] && (slot_count[0][5] || drop0_fills);
      else if (i == 1)
        sel_full |= onehot[1] && (slot_count[1][5] || evict1_fills);
      else
        sel_full |= onehot[i] && slot_count[i][5];
    end
  end

  assign drop0_fills = op_drop0 && slot_count[0] == 6'd31;
  assign evict1_fills = op_evict1 && slot_count[1] == 6'd31;

  assign any_match = match_vec[0];
  assign sel_slot0 = onehot[0];

  // ARRAY OPERATIONS
  // One change a cycle, evictions first because their rank is already the lowest pivot.
  logic op_open_bottom;
  logic op_remove;
  logic op_pivot;
  logic op_split;
  logic op_move_up;
  logic op_move_down;
  logic op_open_top;
  logic drop0_ok;
  logic [N-1:0] split_hit;
  logic [N-1:0] split_keep;                      // slots at or below the split sublist
  logic [N-1:0] split_new;                       // slot that takes the new pivot
  logic [N-1:0] split_below;
  logic [N-1:0] move_neighbour;
  logic [5:0]   neighbour_count;
  logic [5:0]   neighbour_seen;                  // its count a cycle ago
  logic         move_fit;
  logic [N-1:0] top_new;

  // Rule 2: an accepted eviction lowers the lowest pivot to its rank in the next cycle, before
  // its write reaches the banks. R6: a full lowest sublist, or none, opens a free ID for it.
  assign drop0_ok = slot_valid[0] && slot_count[0] < 6'd32;
  // During a refill an eviction below the lowest pivot joins the refill buffer instead, because
  // the next sublist is refilled later and the eviction would then leave behind the refilled
  // entries. This covers a full front's eviction and one that a grant leaves behind. A spill from
  // a full buffer is the exception and goes into the array.
  logic evict_low;

  assign evict_low = evict_valid && refill_active && !evict_spill
                     && (!slot_valid[0] || evict_rank < slot_pivot[0]);
  assign evict_join = evict_low && !(route_valid && route_dest == DEST_BUFFER);

  // An entry evicted because it ranks above the lowest pivot can find a new lowest sublist below
  // it, opened for the eviction just before. It then belongs to the second sublist and is
  // inserted there, because the new lowest one ends below its rank.
  logic evict_second;

  assign evict_second = evict_redirect && slot_valid[1] && evict_rank >= slot_pivot[1];
  assign evict_accept = evict_valid && !evict_low && evict_allow
                        && (evict_second ? !slot_count[1][5] : (drop0_ok || (!evict_redirect && free_wait)));
  assign op_drop0 = evict_accept && !evict_second && drop0_ok;
  assign op_evict1 = evict_accept && evict_second;
  assign op_open_bottom = evict_accept && !evict_second && !drop0_ok;
  assign evict_id = evict_second ? slot_id[1] : (drop0_ok ? slot_id[0] : free_id);
  assign evict_pos = evict_second ? slot_count[1][4:0] : (drop0_ok ? slot_count[0][4:0] : 5'd0);

  // R4: a refill never takes a sublist that the split engine holds. The ID test and the search
  // for the split sublist are registered, so both operations wait for a cycle without changes.
  // A claim that moves entries down into the lowest sublist holds that sublist as well.
  logic         slot0_claimed;
  logic [N-1:0] split_hit_next;
  logic [N-1:0] split_keep_next;
  logic         open_top_wanted;
  logic         array_changed;

  assign op_remove = !evict_accept && refill_want && slot_valid[0] && !array_changed && !slot0_claimed;
  assign refill_grant = op_remove;
  assign refill_id = slot_id[0];
  assign refill_count = slot_count[0];
  assign refill_pivot = (evict_valid && evict_rank < slot_pivot[0]) ? evict_rank : slot_pivot[0];

  // Rule 1: with no free ID, part of a full sublist moves into a neighbour, whose count the move
  // takes at once. The neighbour's count is registered, so a move waits for a cycle in which the
  // neighbour took no entry. The move goes ahead only if it still fits with a margin; else the
  // sublist keeps its entries.
  logic neighbour_touched;
  logic neighbour_settled;                       // no change to the array or the neighbour for two cycles
  logic array_changed_before;
  logic fit_seen;                                // the move fits, by the counts of the last cycle
  logic fit_full;                                // and leaves its neighbour full
  logic move_fill;                               // the claimed move may fill its neighbour

  assign neighbour_settled = !neighbour_touched && !array_changed_before;
  assign op_pivot = !evict_accept && !op_remove && split_pivot_valid && !array_changed
                    && (split_pivot_mode == MODE_SPLIT || neighbour_settled);
  assign op_split = op_pivot && split_pivot_mode == MODE_SPLIT;
  assign move_fit = fit_seen;
  assign op_move_up = op_pivot && split_pivot_mode == MODE_UP && move_fit;
  assign op_move_down = op_pivot && split_pivot_mode == MODE_DOWN && move_fit;
  assign split_pivot_accept = op_pivot;
  assign split_move_fit = move_fit;
  assign split_move_base = neighbour_seen;

  always_comb begin
    neighbour_count = '0;
    for (int i = 0; i < N; i++)
      neighbour_count |= move_neighbour[i] ? slot_count[i] : '0;
  end

  always_ff @(posedge clk) begin
    neighbour_seen <= neighbour_count;
    fit_seen <= 7'(neighbour_count) + 7'(split_pivot_mode == MODE_UP ? split_high_count : split_low_count)
                <= 7'd31 + 7'(move_fill);
    if (!rst_n) begin
      neighbour_touched <= 1'b1;
      array_changed_before <= 1'b1;
    end else begin
      neighbour_touched <= (route_to_sublist && |(insert_hit & move_neighbour)) || (op_drop0 && move_neighbour[0])
                           || (op_evict1 && move_neighbour[1]);
      array_changed_before <= array_changed;
    end
  end

  // A move that fills its neighbour leaves no place for an insert redirected into it, which
  // then waits on the full neighbour.
  if (CHAIN_FILL == SUBLIST_ENTRIES) begin : g_fill
    always_ff @(posedge clk) begin
      if (split_claim)
        move_fill <= split_claim_fill;
      fit_full <= 7'(neighbour_count) + 7'(split_pivot_mode == MODE_UP ? split_high_count : split_low_count)
                  == 7'(SUBLIST_ENTRIES);
    end
  end else begin : g_room
    assign move_fill = 1'b0;
    assign fit_full = 1'b0;
  end

  always_comb begin
    for (int i = 0; i < N; i++)
      split_hit_next[i] = slot_valid[i] && slot_id[i] == split_low_id;
    for (int i = 0; i < N; i++)
      split_keep_next[i] = |(split_hit_next >> i);
    split_new[0] = 1'b0;
    for (int i = 1; i < N; i++)
      split_new[i] = split_hit[i-1];
    split_below = {1'b0, split_hit[N-1:1]};
    move_neighbour = split_pivot_mode == MODE_UP ? split_new : split_below;
    top_new[0] = !slot_valid[0];
    for (int i = 1; i < N; i++)
      top_new[i] = slot_valid[i-1] && !slot_valid[i];
  end

  // ROUTE DECISION
  logic       route_free;
  logic       split_redirect;
  logic       redirect_high;
  logic       move_redirect;
  logic       to_neighbour;
  logic [4:0] sel_count_eff;
  logic       decide_join;
  logic       want_open_top;
  logic       can_go;
  logic       route_load;
  logic [1:0] next_dest;
  logic [SUBLIST_ID_W-1:0] next_id;
  logic [5:0] next_pos;

  assign route_free = !route_valid || route_taken;
  assign sel_count_eff = sel_count[4:0] + 5'(sel_slot0 && op_drop0) + 5'(onehot[1] && op_evict1);

  // R1: a route decided on the old array follows a split written in this cycle.
  assign split_redirect = op_split && match_valid && any_match && |(onehot & split_hit);
  assign redirect_high = match_entry.rank >= split_pivot;
  assign move_redirect = (op_move_up || op_move_down) && match_valid && any_match
                         && |(onehot & (split_hit | move_neighbour));
  assign to_neighbour = |(onehot & move_neighbour) || (|(onehot & split_hit) && (op_move_up == redirect_high));

  // R2: ranks at or above the refilled pivot and above the last appended entry join the buffer.
  // A spill waiting in the eviction register stands in for the lowest pivot, so a rank at or
  // above it goes to the front and the write-time check sends it after the spill.
  logic below_spill;
  logic may_join;

  assign below_spill = !(evict_valid && evict_spill) || match_entry.rank < evict_rank;
  assign may_join = refill_active && !any_match && below_spill && match_entry.rank >= refill_kept_pivot
                    && (!refill_appended_any || match_entry.rank > refill_last_rank);
  assign decide_join = may_join || (any_match && sel_slot0 && op_remove);
  logic match_join;

  // A rank that may join counts as the refill's candidate, and holds the appends, only in a cycle
  // in which it loads into the route register. Behind a route register that waits, for the
  // eviction register and so for room that only the split engine makes, it would otherwise
  // hold every append and keep the refill from ending while the front runs dry. While it waits
  // the appends go on; one that passes its rank makes it a plain insert, and a refill that ends
  // lets it go by the lowest pivot.
  assign match_join = match_valid && refill_room && may_join;
  assign join_wait = match_valid && !refill_room && may_join;
  assign join_candidate = (match_join && route_free) || evict_low;
  assign join_hold = (match_join && route_free && match_entry.rank <= refill_append_bound) || evict_low;

  // R6: a full highest sublist takes a rank at or above its largest entry by opening a new ID.
  // The new ID is opened a cycle after the wait is seen, while the array has not changed since.
  // Its pivot is one above the largest entry of the old top rather than the waiting rank, so a
  // rank that the lanes deliver late still finds room above the full sublist. The pivot is a
  // register, which keeps the fanout to the pivot array off the search register.
  logic [RANK_W-1:0] open_top_rank;
  logic              preopen;
  logic              open_top_fits;

  assign want_open_top = any_match && !decide_join && !split_redirect && !move_redirect && sel_full && sel_top
                         && match_entry.rank >= top_max;
  assign op_open_top = match_valid && open_top_wanted && !array_changed && free_wait && route_free
                       && !evict_accept && !op_remove && !op_pivot && open_top_fits;

  // A rising or equal rank that fills the highest sublist opens the next one in the following
  // cycle, with its own rank as the pivot, so the next such rank finds room without a wait. The
  // opening goes ahead only if the entry then in the route stage belongs above that pivot.
  assign preopen = any_match && !decide_join && !split_redirect && !move_redirect && sel_top && !sel_full
                   && sel_count[4:0] == 5'd31 && top_rising && match_entry.rank >= top_max;
  assign open_top_fits = |(match_vec & top_mask) && match_entry.rank >= open_top_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_top_wanted <= 1'b0;
      array_changed <= 1'b0;
    end else begin
      open_top_wanted <= match_valid && ((want_open_top && !route_load) || (preopen && route_load));
      array_changed <= evict_accept || op_remove || op_split || op_move_up || op_move_down || op_open_top;
    end
  end

  always_ff @(posedge clk) begin
    open_top_rank <= (match_entry.rank > top_max && !preopen) ? top_max + 1'b1 : match_entry.rank;
    split_hit <= split_hit_next;
    split_keep <= split_keep_next;
    if (!rst_n)
      slot0_claimed <= 1'b0;
    else
      slot0_claimed <= (split_busy && (slot_id[0] == split_low_id || slot_id[0] == split_high_id))
                       || (split_back_busy && (slot_id[0] == split_back_low_id || slot_id[0] == split_back_high_id))
                       || (split_claim && (chosen[0] || (split_claim_mode == MODE_DOWN && chosen[1])));
  end

  // OVERFLOW INTO A SPLIT
  // A full sublist that the split engine has claimed for a split, and not yet divided, takes up
  // to SPLIT_EXTRA more inserts, which the engine keeps beside its store and counts with the
  // halves. An insert then does not wait for the split to finish. The slot of the claimed
  // sublist is taken from the choice in the cycle of the claim, so it is known a cycle earlier
  // than by its ID.
  localparam int SPLIT_EXTRA = 4;

  logic [N-1:0] extra_hit;
  logic         extra_ok;

  always_ff @(posedge clk) begin
    if (split_claim)
      extra_hit <= op_remove ? {1'b0, chosen[N-1:1]} : chosen;
    else
      extra_hit <= split_hit_next;
  end

  assign extra_ok = split_busy && split_pivot_mode == MODE_SPLIT && !array_changed && !evict_accept
                    && |(onehot & extra_hit) && sel_count < 6'(SUBLIST_ENTRIES + SPLIT_EXTRA);

  // TIED SUBLISTS
  // A sublist whose pivot equals the next one's holds entries of that rank alone, so any sublist
  // of a group with one pivot can take an insert of exactly that rank. An insert of the pivot rank
  // that waits for the highest of the group goes into the nearest one below it with room instead.
  // The group and the rank test are registered, so the insert goes a cycle after its wait starts,
  // and only while the array keeps its order.
  logic [N-1:0]            tie_link;           // slot i has the pivot of slot i + 1
  logic [N-1:0]            tie_pick;
  logic [RANK_W-1:0]       tie_pivot;
  logic [SUBLIST_ID_W-1:0] tie_pick_id;
  logic [5:0]              tie_pick_count;
  logic                    tie_next;           // the held insert can join its group in the next cycle
  logic [N-1:0]            tie_target;
  logic [SUBLIST_ID_W-1:0] tie_id;
  logic [5:0]              tie_count;
  logic                    tie_rank;
  logic                    tie_fresh;          // the insert and the array are as a cycle ago
  logic                    tie_go;
  logic                    tie_use;

  always_comb begin
    logic [N-1:0] reach;
    logic [N-1:0] span;
    logic [N-1:0] room;
    reach = onehot;
    span = tie_link;
    for (int d = 1; d < N; d = 2 * d) begin
      for (int i = 0; i < N - d; i++) begin
        reach[i] = reach[i] || (span[i] && reach[i+d]);
        span[i] = span[i] && span[i+d];
      end
    end
    for (int i = 0; i < N; i++)
      room[i] = reach[i] && !onehot[i] && !slot_count[i][5];
    tie_pick = highest_of(room);
    tie_pivot = '0;
    tie_pick_id = '0;
    tie_pick_count = '0;
    for (int i = 0; i < N; i++) begin
      tie_pivot |= onehot[i] ? slot_pivot[i] : '0;
      tie_pick_id |= tie_pick[i] ? slot_id[i] : '0;
      tie_pick_count |= tie_pick[i] ? slot_count[i] : '0;
    end
    tie_next = match_entry.rank == tie_pivot && tie_pick != '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++)
      tie_link[i] <= i < N - 1 && slot_valid[i] && slot_valid[(i + 1) % N] && slot_pivot[i] == slot_pivot[(i + 1) % N];
    tie_target <= tie_pick;
    tie_id <= tie_pick_id;
    tie_count <= tie_pick_count;
    tie_rank <= tie_next;
    if (!rst_n)
      tie_fresh <= 1'b0;
    else
      tie_fresh <= match_valid && !route_load && !array_changed && !evict_accept && !op_remove && !op_pivot && !op_open_top;
  end

  assign tie_go = tie_fresh && tie_rank && !evict_accept && !op_remove && !op_pivot && !op_open_top;
  assign tie_use = tie_go && any_match && !decide_join && sel_full && !extra_ok;
  assign insert_hit = tie_use ? tie_target : onehot;

  always_comb begin
    next_dest = DEST_FRONT;
    next_id = sel_id;
    next_pos = {1'b0, sel_count_eff};
    can_go = 1'b1;
    if (decide_join) begin
      next_dest = DEST_BUFFER;
      can_go = (refill_room || op_remove) && !evict_low;
    end else if (any_match) begin
      next_dest = DEST_SUBLIST;
      if (split_redirect) begin
        // A half may be full when the split took extra inserts.
        next_id = redirect_high ? split_high_id : split_low_id;
        next_pos = redirect_high ? split_high_count : split_low_count;
        can_go = !(redirect_high ? split_high_count[5] : split_low_count[5]);
      end else if (move_redirect) begin
        next_id = to_neighbour ? split_high_id : split_low_id;
        can_go = !(to_neighbour && fit_full);
        if (to_neighbour)
          next_pos = {1'b0, neighbour_seen[4:0] + (op_move_up ? split_high_count[4:0] : split_low_count[4:0])};
        else
          next_pos = {1'b0, op_move_up ? split_low_count[4:0] : split_high_count[4:0]};
      end else if (op_open_top) begin
        next_id = free_id;
        next_pos = '0;
      end else if (tie_use) begin
        next_id = tie_id;
        next_pos = tie_count;
      end else if (sel_full) begin
        next_pos = sel_count;
        can_go = extra_ok;
      end
    end
  end

  assign route_load = match_valid && can_go && route_free;
  assign join_load = route_load && next_dest == DEST_BUFFER;
  assign head_pop = head_valid && (!match_valid || route_load);

  // R5: an insert to a full sublist waits and counts as a lost slot, a cycle later.
  logic waiting_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lost_slot <= 1'b0;
    else
      lost_slot <= waiting_full;
  end

  assign waiting_full = match_valid && any_match && !decide_join && !split_redirect && !move_redirect && sel_full
                     && !op_open_top && !extra_ok && !tie_use;

  // SEARCH CORRECTION
  // R1: both search stages compare their ranks with a pivot written in this cycle, and the
  // match vector shifts with the array.
  logic [RANK_W-1:0] new_pivot;
  logic              head_new_match;
  logic              held_new_match;
  logic [N-1:0]      compare_fixed;
  logic [N-1:0]      held_fixed;

  assign new_pivot = evict_accept ? evict_rank : (op_pivot ? split_pivot : open_top_rank);
  assign head_new_match = new_pivot <= head_entry.rank;
  assign held_new_match = new_pivot <= match_entry.rank;

  always_comb begin
    compare_fixed = compare_vec;
    held_fixed = match_vec;
    if (op_drop0) begin
      compare_fixed[0] = compare_vec[0] || head_new_match;
      held_fixed[0] = match_vec[0] || held_new_match;
    end else if (op_open_bottom) begin
      compare_fixed = {compare_vec[N-2:0], head_new_match};
      held_fixed = {match_vec[N-2:0], held_new_match};
    end else if (op_remove) begin
      compare_fixed = {1'b0, compare_vec[N-1:1]};
      held_fixed = {1'b0, match_vec[N-1:1]};
    end else if (op_split) begin
      for (int i = 0; i < N; i++) begin
        compare_fixed[i] = split_keep[i] ? compare_vec[i] : (split_new[i] ? head_new_match : compare_vec[(i + N - 1) % N]);
        held_fixed[i] = split_keep[i] ? match_vec[i] : (split_new[i] ? held_new_match : match_vec[(i + N - 1) % N]);
      end
    end else if (op_move_up) begin
      for (int i = 0; i < N; i++) begin
        compare_fixed[i] = compare_vec[i] || (move_neighbour[i] && head_new_match);
        held_fixed[i] = match_vec[i] || (move_neighbour[i] && held_new_match);
      end
    end else if (op_move_down) begin
      for (int i = 0; i < N; i++) begin
        compare_fixed[i] = split_hit[i] ? head_new_match : compare_vec[i];
        held_fixed[i] = split_hit[i] ? held_new_match : match_vec[i];
      end
    end else if (op_open_top) begin
      for (int i = 0; i < N; i++) begin
        compare_fixed[i] = top_new[i] ? head_new_match : compare_vec[i];
        held_fixed[i] = top_new[i] ? held_new_match : match_vec[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      match_valid <= 1'b0;
    else if (head_pop)
      match_valid <= 1'b1;
    else if (route_load)
      match_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      match_vec <= compare_fixed;
      match_entry <= head_entry;
    end else begin
      match_vec <= held_fixed;
    end
  end

  // ROUTE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      route_valid <= 1'b0;
    else if (route_free)
      route_valid <= route_load;
  end

  always_ff @(posedge clk) begin
    if (route_load) begin
      route_entry <= match_entry;
      route_dest <= next_dest;
      route_id <= next_id;
      route_pos <= next_pos;
    end
  end

  // ARRAY UPDATE
  logic [5:0]        base_count [N];
  logic [RANK_W-1:0] base_pivot0;

  assign route_to_sublist = route_load && next_dest == DEST_SUBLIST && !op_open_top && !split_redirect
                            && !move_redirect;

  always_comb begin
    for (int i = 0; i < N; i++)
      base_count[i] = slot_count[i] + 6'(route_to_sublist && insert_hit[i]) + 6'(i == 0 && op_drop0) + 6'(i == 1 && op_evict1);
    base_pivot0 = (op_drop0 && evict_rank < slot_pivot[0]) ? evict_rank : slot_pivot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (op_remove) begin
      slot_valid <= {1'b0, slot_valid[N-1:1]};
    end else if (op_open_bottom || op_split || op_open_top) begin
      slot_valid <= {slot_valid[N-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (op_open_bottom) begin
        if (i == 0) begin
          slot_pivot[i] <= evict_rank;
          slot_id[i] <= free_id;
          slot_count[i] <= 6'd1;
        end else begin
          slot_pivot[i] <= slot_pivot[i-1];
          slot_id[i] <= slot_id[i-1];
          slot_count[i] <= base_count[i-1];
        end
      end else if (op_remove) begin
        if (i < N - 1) begin
          slot_pivot[i] <= slot_pivot[(i + 1) % N];
          slot_id[i] <= slot_id[(i + 1) % N];
          slot_count[i] <= base_count[(i + 1) % N];
        end
      end else if (op_split) begin
        if (split_hit[i]) begin
          slot_count[i] <= split_low_count + 6'(split_redirect && route_load && !redirect_high);
        end else if (split_new[i]) begin
          slot_pivot[i] <= split_pivot;
          slot_id[i] <= split_high_id;
          slot_count[i] <= split_high_count + 6'(split_redirect && route_load && redirect_high);
        end else if (!split_keep[i]) begin
          slot_pivot[i] <= slot_pivot[(i + N - 1) % N];
          slot_id[i] <= slot_id[(i + N - 1) % N];
          slot_count[i] <= base_count[(i + N - 1) % N];
        end else begin
          slot_count[i] <= base_count[i];
        end
      end else if (op_move_up && split_hit[i]) begin
        slot_count[i] <= split_low_count + 6'(move_redirect && route_load && !to_neighbour);
      end else if (op_move_up && move_neighbour[i]) begin
        slot_pivot[i] <= split_pivot;
        slot_count[i] <= neighbour_seen + split_high_count + 6'(move_redirect && route_load && to_neighbour);
      end else if (op_move_down && split_hit[i]) begin
        slot_pivot[i] <= split_pivot;
        slot_count[i] <= split_high_count + 6'(move_redirect && route_load && !to_neighbour);
      end else if (op_move_down && move_neighbour[i]) begin
        slot_count[i] <= neighbour_seen + split_low_count + 6'(move_redirect && route_load && to_neighbour);
      end else if (op_open_top && top_new[i]) begin
        slot_pivot[i] <= open_top_rank;
        slot_id[i] <= free_id;
        slot_count[i] <= 6'd1;
      end else begin
        slot_count[i] <= base_count[i];
        if (i == 0)
          slot_pivot[i] <= base_pivot0;
      end
    end
  end

  // A redirected eviction into a lowest sublist that is also the highest can raise the bound.
  always_ff @(posedge clk) begin
    if (op_open_top)
      top_max <= match_entry.rank;
    else if (op_open_bottom && !slot_valid[0])
      top_max <= evict_rank;
    else if (op_drop0 && !slot_valid[1] && evict_rank > top_max)
      top_max <= evict_rank;
    else if (op_evict1 && !slot_valid[2] && evict_rank > top_max)
      top_max <= evict_rank;
    else if (route_load && next_dest == DEST_SUBLIST && sel_top && match_entry.rank > top_max)
      top_max <= match_entry.rank;
  end

  // R6: a highest sublist opened for a rising rank, while it takes only rising ranks, and a
  // lowest one opened for an eviction, while it takes only evictions, fill to 32 and then open
  // a new ID, so they are not split at the threshold. The four lanes reorder a rising sequence
  // slightly, so the highest one stops counting as rising only when a rank lands in the lower
  // half of its range, or more than RISE_REORDER below its largest entry.
  localparam int RISE_REORDER = 64;

  logic              top_rising;
  logic              bottom_falling;
  logic [RANK_W-1:0] top_low;                    // pivot of the highest sublist when it opened
  logic [RANK_W-1:0] top_middle;

  always_ff @(posedge clk) begin
    if (op_open_top) begin
      top_low <= open_top_rank;
      top_middle <= open_top_rank;
    end else if (op_open_bottom && !slot_valid[0]) begin
      top_low <= evict_rank;
      top_middle <= evict_rank;
    end else if (top_max >= RANK_W'(2 * RISE_REORDER) + top_low) begin
      top_middle <= top_max - RANK_W'(RISE_REORDER);
    end else begin
      top_middle <= RANK_W'(({1'b0, top_low} + {1'b0, top_max}) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_rising <= 1'b0;
      bottom_falling <= 1'b0;
    end else begin
      if (op_open_top || (op_open_bottom && !slot_valid[0]))
        top_rising <= 1'b1;
      else if (route_load && next_dest == DEST_SUBLIST && sel_top && match_entry.rank < top_middle)
        top_rising <= 1'b0;
      if (op_open_bottom)
        bottom_falling <= 1'b1;
      else if (op_remove || (route_to_sublist && insert_hit[0]) || (op_drop0 && evict_redirect))
        bottom_falling <= 1'b0;
    end
  end

  // SPLIT CANDIDATE
  // The full sublist that holds up the search is split first, then the candidates nearest to
  // full, highest first. The highest sublist counts four entries fuller than it is, because it
  // takes the most inserts. Every slot from the split threshold up to 31 stays a candidate, so
  // a split request never gets lost. A full sublist is split only when an insert waits for it,
  // because one that was closed by a new ID may never take another entry.
  logic [N-1:0]            candidate_vec;
  logic [N-1:0]            candidate_onehot;
  logic                    candidate_any;
  logic [SUBLIST_ID_W-1:0] candidate_id;
  logic [5:0]              candidate_count;
  logic                    waited;
  logic                    evict_waited;        // an eviction waits for a full lowest sublist
  logic                    evict_waited_second; // or for a full second one
  logic [N-1:0]            wait_target;

  // Rule 1: when the waiting sublist has no free ID and no neighbour with room, the sublist next
  // to the nearest one with room moves first, so entries pass along towards it. The search is
  // registered over two cycles while the insert waits.
  logic [N-1:0] room_vec;
  logic [N-1:0] chain_vec;
  logic [N-1:0] chain_up;                        // mover below the nearest room above the wait
  logic [N-1:0] chain_down;                      // mover above the nearest room below it
  logic [N-1:0] chain_pick;
  logic         direct_room;

  function automatic logic [N-1:0] highest_of(input logic [N-1:0] vec);
    logic [N-1:0] above;
    above = vec;
    for (int d = 1; d < N; d = 2 * d) begin
      for (int i = 0; i < N - d; i++)
        above[i] = above[i] || above[i+d];
    end
    return vec & ~{1'b0, above[N-1:1]};
  endfunction

  // A move for a waiting insert may fill its neighbour to 31, while a move ahead of any wait
  // needs a neighbour of 27 or fewer. The waiting case must reach every free place, or a port
  // stops short of capacity once every sublist holds 28 or more. While some sublist holds 24 or
  // fewer, a chain runs only towards such a sublist, so that each step carries several entries
  // instead of one. Above FRONT_SLOTS sublists the front no longer covers the place that a fill
  // to 31 leaves in every sublist, so a chain step there fills its neighbour to 32 and a wait
  // may move exactly one entry into a neighbour of 31.
  localparam int ROOM_WAIT = CHAIN_FILL - 1;
  localparam int ROOM_AHEAD = SUBLIST_ENTRIES - 5;
  localparam int ROOM_WIDE = SUBLIST_ENTRIES - 8;

  logic       wide_room;
  logic [5:0] chain_limit;

  always_ff @(posedge clk) begin
    logic [N-1:0] wide_vec;
    for (int i = 0; i < N; i++)
      wide_vec[i] = slot_valid[i] && slot_count[i] <= 6'(ROOM_WIDE);
    wide_room <= wide_vec != '0;
  end

  assign chain_limit = wide_room ? 6'(ROOM_WIDE) : 6'(ROOM_WAIT);

  always_comb begin
    wait_target = '0;
    if (waited)
      wait_target = onehot & slot_valid;
    else if (evict_waited && evict_waited_second)
      wait_target[1] = slot_valid[1];
    else if (evict_waited)
      wait_target[0] = slot_valid[0];
    for (int i = 0; i < N; i++) begin
      room_vec[i] = slot_valid[i] && slot_count[i] <= 6'(ROOM_WAIT);
      chain_vec[i] = slot_valid[i] && slot_count[i] <= chain_limit;
    end
  end

  // Rule 1: the lowest sublist has taken at least 16 of a full front's evictions and no insert
  // since its last refill, as under falling or equal ranks. Its waits then pull room from the
  // farthest sublist with room, which a rising highest sublist does as well.
  logic [4:0] low_evictions;
  logic       bottom_stream;

  always_ff @(posedge clk) begin
    if (!rst_n)
      low_evictions <= '0;
    else if (op_remove || (route_to_sublist && insert_hit[0]))
      low_evictions <= '0;
    else if (evict_accept && !evict_redirect && low_evictions != '1)
      low_evictions <= low_evictions + 5'd1;
  end

  assign bottom_stream = low_evictions[4];

  // Rule 1: the front has handed out nothing for 64 cycles, so the egress stands still.
  logic [5:0] pop_idle;
  logic       egress_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_idle <= '0;
      egress_idle <= 1'b0;
    end else begin
      if (front_pop)
        pop_idle <= '0;
      else if (pop_idle != '1)
        pop_idle <= pop_idle + 6'd1;
      egress_idle <= !front_pop && pop_idle == '1;
    end
  end

  // Whether the waiting sublist can split or move at once is known a cycle late, which a wait of
  // many cycles does not notice.
  always_ff @(posedge clk) begin
    direct_room <= ((({wait_target[N-2:0], 1'b0} | {1'b0, wait_target[N-1:1]}) & room_vec) != '0) || free_wait;
  end

  logic [N-1:0] up_room;
  logic [N-1:0] down_room;

  // A chain that fills each sublist to 32 carries every place that it passes, so under the
  // farthest rule it reaches no more than FAR_SPAN sublists beyond the nearest room, about a
  // sublist's worth of places once the array is nearly full. From the far end of the array it
  // gathered more places than a step can move, and then shuffled entries among the emptied
  // sublists.
  localparam int FAR_SPAN = SUBLIST_ENTRIES;

  always_comb begin
    logic [N-1:0] above_wait;
    logic [N-1:0] below_wait;
    logic [N-1:0] up_span;
    logic [N-1:0] down_span;
    above_wait = wait_target;
    below_wait = wait_target;
    for (int d = 1; d < N; d = 2 * d) begin
      for (int i = N - 1; i >= d; i--)
        above_wait[i] = above_wait[i] || above_wait[i-d];
      for (int i = 0; i < N - d; i++)
        below_wait[i] = below_wait[i] || below_wait[i+d];
    end
    up_span = '1;
    down_span = '1;
    if (CHAIN_FILL == SUBLIST_ENTRIES) begin
      up_span = chain_vec & above_wait & ~wait_target;
      down_span = chain_vec & below_wait & ~wait_target;
      for (int d = 1; d < N; d = 2 * d) begin
        for (int i = N - 1; i >= d; i--)
          up_span[i] = up_span[i] || up_span[i-d];
        for (int i = 0; i < N - d; i++)
          down_span[i] = down_span[i] || down_span[i+d];
      end
      up_span = up_span & ~(up_span << FAR_SPAN);
      down_span = down_span & ~(down_span >> FAR_SPAN);
    end
    // A chain runs towards the nearest sublist with room. Once no sublist holds 24 or fewer, a
    // wait at the lowest sublist under a stream of evictions, or at a rising highest sublist,
    // pulls from the farthest one instead: each step then carries the room of every sublist
    // that the chain has passed, where nearest-first chains crossed the same sublists again for
    // every few places.
    if (wide_room || !((wait_target[0] && bottom_stream) || ((wait_target & top_mask) != '0 && top_rising))) begin
      up_room = lowest_of(chain_vec & above_wait & ~wait_target);
      down_room = highest_of(chain_vec & below_wait & ~wait_target);
    end else begin
      up_room = highest_of(chain_vec & above_wait & ~wait_target & up_span);
      down_room = lowest_of(chain_vec & below_wait & ~wait_target & down_span);
    end
  end

  always_ff @(posedge clk) begin
    chain_up <= up_room >> 1;
    chain_down <= down_room << 1;
  end

  logic [SUBLIST_ID_W-1:0] wait_at;
  logic                    chain_pick_up;          // the chain's room lies above the wait
  logic                    chain_stuck;            // a wait finds neither room nor a free ID

  always_ff @(posedge clk) begin
    logic [SUBLIST_ID_W-1:0] up_at;
    logic [SUBLIST_ID_W-1:0] down_at;
    up_at = id_of(chain_up);
    down_at = id_of(chain_down);
    wait_at <= id_of(wait_target);
    if (chain_down == '0 || (chain_up != '0 && up_at - wait_at <= wait_at - down_at)) begin
      chain_pick <= chain_up;
      chain_pick_up <= 1'b1;
    end else begin
      chain_pick <= chain_down;
      chain_pick_up <= 1'b0;
    end
    chain_stuck <= wait_target != '0 && (room_vec & ~wait_target) == '0;
  end

  // The highest sublist is asked to split at 20 rather than 28. Under a rising window of ranks
  // it takes the most inserts of all, and four or eight places did not cover the split engine's
  // queue.
  localparam int TOP_THRESHOLD = SPLIT_THRESHOLD - 8;

  always_comb begin
    logic [N-1:0] tier1;
    logic [N-1:0] tier2;
    logic [N-1:0] tier3;
    logic [6:0]   urgency;
    for (int i = 0; i < N; i++) begin
      candidate_vec[i] = slot_valid[i] && !slot_count[i][5]
                         && slot_count[i] >= (top_mask[i] ? 6'(TOP_THRESHOLD) : 6'(SPLIT_THRESHOLD))
                         && !(top_mask[i] && top_rising) && !(i == 0 && bottom_falling);
      urgency = 7'(slot_count[i]) + (top_mask[i] ? 7'd4 : 7'd0);
      tier1[i] = candidate_vec[i] && urgency >= 7'd31;
      tier2[i] = candidate_vec[i] && urgency >= 7'd30;
      tier3[i] = candidate_vec[i] && urgency >= 7'd29;
    end
    if (wait_target != '0 && direct_room)
      candidate_onehot = wait_target;
    else if (wait_target != '0 && chain_pick != '0)
      candidate_onehot = chain_pick;
    else if (tier1 != '0)
      candidate_onehot = highest_of(tier1);
    else if (tier2 != '0)
      candidate_onehot = highest_of(tier2);
    else if (tier3 != '0)
      candidate_onehot = highest_of(tier3);
    else
      candidate_onehot = highest_of(candidate_vec);
  end

  // The choice is registered and taken up only while the array keeps its order, so the count
  // read at the claim is current. A split written in the cycle of the choice shifts it with the
  // array, so the engine can claim again in the cycle after a split.

  logic chosen_wait;                             // the choice serves a waiting insert or eviction
  logic chosen_chain;                            // a step of a chain towards room
  logic chosen_chain_up;                         // that step moves entries upwards
  logic after_chain;                             // moves for waits since a chain step
  logic chosen_aside;                            // an insert or eviction waits elsewhere
  logic chosen_evict;                            // the choice serves a waiting eviction

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (op_split && !split_keep[i])
        chosen[i] <= !split_new[i] && candidate_onehot[(i + N - 1) % N];
      else
        chosen[i] <= candidate_onehot[i];
    end
    chosen_wait <= wait_target != '0 && (direct_room || chain_pick != '0);
    chosen_chain <= wait_target != '0 && !direct_room && chain_pick != '0;
    chosen_chain_up <= chain_pick_up;
    chosen_aside <= wait_target != '0 && !direct_room;
    chosen_evict <= !waited && evict_waited && (direct_room || chain_pick != '0);
    if (!rst_n)
      after_chain <= 1'b0;
    else if (split_claim)
      after_chain <= chosen_chain || (after_chain && chosen_wait && split_claim_mode != MODE_SPLIT);
    if (!rst_n)
      candidate_any <= 1'b0;
    else
      candidate_any <= candidate_vec != '0 || wait_target != '0;
  end

  // A claim needs a full first row, because the pivot sample is taken from it.
  logic candidate_rows;

  always_comb begin
    candidate_rows = 1'b0;
    for (int i = 0; i < N; i++)
      candidate_rows |= chosen[i] && slot_count[i] >= 6'(ROW_ENTRIES);
  end

  always_comb begin
    candidate_id = '0;
    candidate_count = '0;
    for (int i = 0; i < N; i++) begin
      candidate_id |= chosen[i] ? slot_id[i] : '0;
      candidate_count |= chosen[i] ? slot_count[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= 1'b0;
      evict_waited <= 1'b0;
      evict_waited_second <= 1'b0;
    end else begin
      // A full highest sublist with no ID free for a new one is split or moved like any other.
      // A chain step that fills its neighbour can fill the sublist of an insert held behind a
      // full route register. The insert's own move then undid the step, so while the register
      // is held the other wait, usually the eviction that holds it, is served instead.
      waited <= waiting_full && !(want_open_top && free_wait) && (CHAIN_FILL != SUBLIST_ENTRIES || route_free) && !tie_next;
      // An eviction that ranks above the lowest pivot cannot open a new lowest sublist, so it
      // asks for a split of the full one even while IDs are free. Without this it waited forever.
      evict_waited <= evict_valid && !evict_accept && !evict_low
                      && (evict_second ? slot_count[1][5]
                                       : (slot_valid[0] && slot_count[0][5] && (!free_wait || evict_redirect)));
      evict_waited_second <= evict_second;
    end
  end

  // Rule 1: with no free ID the claim names the neighbour with more room instead, and it is made
  // only once such a neighbour exists. A sublist whose halves are still being written is not
  // claimed again to be split. It may be the neighbour of the next move, whose pivot waits for the
  // back half anyway, so a chain of moves overlaps one step with the next.
  logic [N-1:0]            up_vec;
  logic [N-1:0]            down_vec;
  logic [5:0]              up_count;
  logic [5:0]              down_count;
  logic [SUBLIST_ID_W-1:0] up_id;
  logic [SUBLIST_ID_W-1:0] down_id;
  logic                    up_ok;
  logic                    down_ok;
  logic [SUBLIST_ID_W-1:0] neighbour_id;
  logic                    claim_ok;
  logic [5:0]              room_limit;

  // A move ahead of any wait evens out the two sublists, so it needs four entries of difference
  // and never sends them back.
  assign room_limit = chosen_wait ? 6'(ROOM_WAIT) : 6'(ROOM_AHEAD);

  always_comb begin
    up_vec = {chosen[N-2:0], 1'b0} & slot_valid;
    down_vec = {1'b0, chosen[N-1:1]};
    up_count = '0;
    down_count = '0;
    up_id = '0;
    down_id = '0;
    for (int i = 0; i < N; i++) begin
      up_count |= up_vec[i] ? slot_count[i] : '0;
      up_id |= up_vec[i] ? slot_id[i] : '0;
      down_count |= down_vec[i] ? slot_count[i] : '0;
      down_id |= down_vec[i] ? slot_id[i] : '0;
    end
    // A chain step moves only towards the chain's room, never to the other neighbour.
    up_ok = up_vec != '0 && up_count <= room_limit && (chosen_wait || up_count + 6'd4 <= candidate_count)
            && !(chosen_chain && !chosen_chain_up);
    down_ok = down_vec != '0 && down_count <= room_limit && (chosen_wait || down_count + 6'd4 <= candidate_count)
              && !(down_vec[0] && op_remove) && !(chosen_chain && chosen_chain_up);
    if (chosen_wait ? free_wait : free_ahead) begin
      split_claim_mode = MODE_SPLIT;
      neighbour_id = free_id;
      split_claim_neighbour_count = '0;
      claim_ok = 1'b1;
    end else if (up_ok && (!down_ok || up_count <= down_count)) begin
      split_claim_mode = MODE_UP;
      neighbour_id = up_id;
      split_claim_neighbour_count = up_count;
      claim_ok = 1'b1;
    end else begin
      split_claim_mode = MODE_DOWN;
      neighbour_id = down_id;
      split_claim_neighbour_count = down_count;
      claim_ok = down_ok;
    end
  end

  logic split_changed;                           // the last change was a split, which the choice follows
  logic bottom_claim;                            // the claim holds slot 0 or 1, or moves into slot 1

  always_ff @(posedge clk) begin
    if (!rst_n)
      split_changed <= 1'b0;
    else
      split_changed <= op_split;
  end

  // R4: while the front holds fewer than 48 entries, the lowest two sublists stay out of the
  // engine. A refill waits for any split that holds the lowest sublist, and slot 1 is the
  // lowest one as soon as the refill is granted. Below 56 they are claimed only for a wait, so
  // that a split claimed ahead of the refill's request has ended before the front runs dry.
  // An eviction that waits during a refill is served below 48 as well, with every chain step
  // that brings it room. The refill already holds its own sublist and cannot end while the
  // eviction register is taken, so the bar would stop the port for good.
  logic bottom_barred;

  assign bottom_claim = chosen[0] || chosen[1] || (split_claim_mode == MODE_DOWN && chosen[2]);
  assign bottom_barred = (refill_front_low && bottom_claim && !(chosen_evict && refill_active))
                         || (refill_front_short && bottom_claim && !chosen_wait);

  // direct_room sees a new free ID a cycle late, so a choice made before it, such as a chain
  // step, would spend that ID on a split of some other sublist while the wait goes on. Such a
  // claim waits for the next choice, which names the waiting sublist.
  assign split_claim = split_idle && candidate_any && candidate_rows && claim_ok && (!array_changed || split_changed) && !op_open_bottom
                       && !(chosen_aside && free_wait)
                       && !op_open_top && !(chosen[0] && op_remove) && !(split_back_busy && (candidate_id == split_back_low_id || candidate_id == split_back_high_id))
                       && !bottom_barred;
  assign split_claim_id = candidate_id;
  assign split_claim_count = candidate_count;
  assign split_claim_new_id = neighbour_id;
  assign split_claim_wait = chosen_wait;
  // Moves for waits that follow a chain step, including the last one into the room that the
  // chain brought, are sized like its steps until a split or a move ahead of any wait.
  assign split_claim_chain = chosen_chain || (chosen_wait && after_chain);
  assign split_claim_fill = CHAIN_FILL == SUBLIST_ENTRIES && split_claim_mode != MODE_SPLIT
                            && (chosen_chain || split_claim_neighbour_count == 6'(SUBLIST_ENTRIES - 1));

  // FREE LIST UPDATE
  logic allocate;

  assign allocate = op_open_bottom || op_open_top || (split_claim && split_claim_mode == MODE_SPLIT);

  // Rule 1: while the egress stands still, the last free ID is kept back. It is taken only by a
  // wait or an opening, once the partition holds CAPACITY - RESERVE_TAIL entries or a wait finds
  // no room at all, so that the last entries of capacity, which a resuming egress would
  // otherwise overtake, find a sublist of room without a chain of moves.
  assign free_wait = free_any && (two_free || !egress_idle || reserve_open);
  assign free_ahead = free_any && (two_free || !egress_idle);

  logic [SUBLIST_ID_W-1:0] next_free_id;
  logic                    next_free_any;

  always_comb begin
    next_free_id = allocate ? second_id : free_id;
    next_free_any = allocate ? second_any : free_any;
    if (release_valid && (!next_free_any || release_id < next_free_id)) begin
      next_free_id = release_id;
      next_free_any = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 9'(N);
      free_id <= '0;
      free_any <= 1'b1;
      two_free <= 1'b1;
      reserve_open <= 1'b0;
    end else begin
      free_id <= next_free_id;
      free_any <= next_free_any;
      for (int i = 0; i < N; i++) begin
        if (allocate && free_id == SUBLIST_ID_W'(i))
          free_map[i] <= 1'b0;
        if (release_valid && release_id == SUBLIST_ID_W'(i))
          free_map[i] <= 1'b1;
      end
      free_count <= free_count - 9'(allocate) + 9'(release_valid);
      two_free <= free_count - 9'(allocate) + 9'(release_valid) >= 9'd2;
      reserve_open <= near_full || chain_stuck;
    end
  end

  assign pivot0_valid = slot_valid[0];
  assign pivot0 = slot_pivot[0];

endmodule
