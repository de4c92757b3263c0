// One Gironde-PIFO partition: a push-in first-out queue for one egress port.
module gpifo_part
  import gpifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic                    enq_valid,
  input  logic [ENTRY_W-1:0]      enq_data,
  output logic                    enq_credit,

  output logic                    deq_valid,
  output logic [ENTRY_W-1:0]      deq_data,
  input  logic                    deq_credit,

  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,
  input  logic [1:0]              part_id,

  input  logic                    scan_en,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out
);

  localparam logic [1:0] DEST_FRONT = 2'd0;
  localparam logic [1:0] DEST_SUBLIST = 2'd1;
  localparam logic [1:0] DEST_BUFFER = 2'd2;

  // RESETS
  logic rst_sync_n;
  logic ring_rst_sync_n;

  gpifo_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  gpifo_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_sync_n (ring_rst_sync_n)
  );

  assign scan_out = '0;

  // INPUT BUFFER
  logic        head_valid;
  entry_t      head_entry;
  logic        head_pop;
  logic [12:0] occupancy;
  logic        near_full;

  // From CAPACITY - RESERVE_TAIL entries on, the pivot array may take its last free ID while the
  // egress stands still (see Capacity).
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      near_full <= 1'b0;
    else
      near_full <= 32'(occupancy) >= CAPACITY - RESERVE_TAIL;
  end
  logic        entry_seen;

  gpifo_part_input u_input (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .enq_valid  (enq_valid),
    .enq_data   (enq_data),
    .enq_credit (enq_credit),
    .entry_seen (entry_seen),
    .occupancy  (occupancy),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop)
  );

  // ENQUEUE STAGE
  logic                    route_valid;
  entry_t                  route_entry;
  logic [1:0]              route_dest;
  logic [SUBLIST_ID_W-1:0] route_id;
  logic [5:0]              route_pos;          // 32 and up only for the split engine's extra entries
  logic                    route_taken;
  logic                    evict_accept;
  logic                    evict_join;
  logic [SUBLIST_ID_W-1:0] evict_id;
  logic [4:0]              evict_pos;
  logic                    evict_allow;
  logic                    refill_want;
  logic                    refill_grant;
  logic [SUBLIST_ID_W-1:0] refill_id;
  logic [5:0]              refill_count;
  logic [RANK_W-1:0]       refill_pivot;
  logic                    refill_active;
  logic [RANK_W-1:0]       refill_kept_pivot;
  logic                    refill_appended_any;
  logic [RANK_W-1:0]       refill_last_rank;
  logic                    refill_room;
  logic                    refill_front_low;
  logic                    refill_front_short;
  logic [RANK_W-1:0]       refill_append_bound;
  logic                    refill_spill_load;
  entry_t                  refill_spill_entry;
  logic                    join_candidate;
  logic                    join_hold;
  logic                    join_load;
  logic                    join_wait;
  logic                    split_idle;
  logic                    split_busy;
  logic [SUBLIST_ID_W-1:0] split_low_id;
  logic [SUBLIST_ID_W-1:0] split_high_id;
  logic                    split_back_busy;
  logic [SUBLIST_ID_W-1:0] split_back_low_id;
  logic [SUBLIST_ID_W-1:0] split_back_high_id;
  logic                    split_claim;
  logic [SUBLIST_ID_W-1:0] split_claim_id;
  logic [5:0]              split_claim_count;
  logic [SUBLIST_ID_W-1:0] split_claim_new_id;
  logic [1:0]              split_claim_mode;
  logic [5:0]              split_claim_neighbour_count;
  logic                    split_claim_wait;
  logic                    split_claim_chain;
  logic                    split_claim_fill;
  logic [1:0]              split_pivot_mode;
  logic                    split_move_fit;
  logic [5:0]              split_move_base;
  logic                    split_pivot_valid;
  logic [RANK_W-1:0]       split_pivot;
  logic [5:0]              split_low_count;
  logic [5:0]              split_high_count;
  logic                    split_pivot_accept;
  logic                    release_valid;
  logic [SUBLIST_ID_W-1:0] refill_sublist;
  logic                    pivot0_valid;
  logic [RANK_W-1:0]       pivot0;
  logic [8:0]              free_count;
  logic                    lost_slot;
  logic                    evict_valid;
  entry_t                  evict_entry;
  logic                    evict_redirect;
  logic                    evict_spill;

  gpifo_enq u_enq (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .head_valid          (head_valid),
    .head_entry          (head_entry),
    .head_pop            (head_pop),
    .route_valid         (route_valid),
    .route_entry         (route_entry),
    .route_dest          (route_dest),
    .route_id            (route_id),
    .route_pos           (route_pos),
    .route_taken         (route_taken),
    .evict_valid         (evict_valid),
    .evict_rank          (evict_entry.rank),
    .evict_redirect      (evict_redirect),
    .evict_spill         (evict_spill),
    .evict_allow         (evict_allow),
    .evict_accept        (evict_accept),
    .evict_id            (evict_id),
    .evict_pos           (evict_pos),
    .evict_join          (evict_join),
    .refill_want         (refill_want),
    .refill_grant        (refill_grant),
    .refill_id           (refill_id),
    .refill_count        (refill_count),
    .refill_pivot        (refill_pivot),
    .refill_active       (refill_active),
    .refill_kept_pivot   (refill_kept_pivot),
    .refill_appended_any (refill_appended_any),
    .refill_last_rank    (refill_last_rank),
    .refill_room         (refill_room),
    .refill_front_low    (refill_front_low),
    .refill_front_short  (refill_front_short),
    .refill_append_bound (refill_append_bound),
    .join_candidate      (join_candidate),
    .join_hold           (join_hold),
    .join_load           (join_load),
    .join_wait           (join_wait),
    .split_idle          (split_idle),
    .split_busy          (split_busy),
    .split_low_id        (split_low_id),
    .split_high_id       (split_high_id),
    .split_back_busy     (split_back_busy),
    .split_back_low_id   (split_back_low_id),
    .split_back_high_id  (split_back_high_id),
    .split_claim         (split_claim),
    .split_claim_id      (split_claim_id),
    .split_claim_count   (split_claim_count),
    .split_claim_new_id  (split_claim_new_id),
    .split_claim_mode    (split_claim_mode),
    .split_claim_neighbour_count (split_claim_neighbour_count),
    .split_claim_wait    (split_claim_wait),
    .split_claim_chain   (split_claim_chain),
    .split_claim_fill    (split_claim_fill),
    .split_pivot_valid   (split_pivot_valid),
    .split_pivot         (split_pivot),
    .split_low_count     (split_low_count),
    .split_high_count    (split_high_count),
    .split_pivot_mode    (split_pivot_mode),
    .split_pivot_accept  (split_pivot_accept),
    .split_move_fit      (split_move_fit),
    .split_move_base     (split_move_base),
    .release_valid       (release_valid),
    .release_id          (refill_sublist),
    .pivot0_valid        (pivot0_valid),
    .pivot0              (pivot0),
    .free_count          (free_count),
    .near_full           (near_full),
    .front_pop           (pop),
    .lost_slot           (lost_slot)
  );

  // FRONT
  logic       insert_taken;
  logic       pop_ready;
  logic       pop;
  entry_t     pop_entry;
  logic       append_allowed;
  logic [5:0] append_avail;
  entry_t     append_entries [4];
  logic [2:0] append_count;
  logic [6:0] front_fill;
  logic       front_join_hold;

  gpifo_front u_front (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .insert_valid   (route_valid && route_dest == DEST_FRONT),
    .insert_entry   (route_entry),
    .insert_taken   (insert_taken),
    .pivot0_valid   (pivot0_valid),
    .pivot0         (pivot0),
    .refill_busy    (refill_active),
    .join_pivot     (refill_kept_pivot),
    .join_appended  (refill_appended_any),
    .join_last_rank (refill_last_rank),
    .join_hold      (front_join_hold),
    .evict_valid    (evict_valid),
    .evict_entry    (evict_entry),
    .evict_redirect (evict_redirect),
    .evict_spill    (evict_spill),
    .evict_accept   (evict_accept || (evict_join && refill_room)),
    .spill_load     (refill_spill_load),
    .spill_entry    (refill_spill_entry),
    .pop_ready      (pop_ready),
    .pop            (pop),
    .pop_entry      (pop_entry),
    .append_allowed (append_allowed),
    .append_avail   (append_avail),
    .append_entries (append_entries),
    .append_count   (append_count),
    .fill           (front_fill)
  );

  // EVICTION PUSH
  // An accepted eviction enters the insert queue a cycle later, after its count is taken.
  logic                    evict_push_valid;
  logic [SUBLIST_ID_W-1:0] evict_push_id;
  logic [4:0]              evict_push_pos;
  entry_t                  evict_push_entry;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      evict_push_valid <= 1'b0;
    else
      evict_push_valid <= evict_accept;
  end

  always_ff @(posedge clk) begin
    if (evict_accept) begin
      evict_push_id <= evict_id;
      evict_push_pos <= evict_pos;
      evict_push_entry <= evict_entry;
    end
  end

  // SPLIT ENGINE
  logic                    split_low_pending;
  logic                    split_low_outside;
  logic [7:0]              split_read_mask;
  logic [7:0]              split_read_grant;
  logic [1:0]              read_kind [8];
  logic [127:0]            read_data [8];
  logic                    divert_route;
  logic                    split_route_ready;
  logic                    divert_evict;
  logic [3:0]              hold_count;
  logic [3:0]              split_write_valid;
  logic [2:0]              split_write_macro [4];
  logic [SUBLIST_ID_W-1:0] split_write_addr [4];
  logic [127:0]            split_write_data [4];
  logic [3:0]              split_write_grant;
  logic                    split_release_valid;
  logic [SUBLIST_ID_W-1:0] split_release_id;
  logic [4:0]              split_release_pos;
  entry_t                  split_release_entry;
  logic                    split_release_ready;
  logic                    split_done;
  logic                    route_to_sublist;

  logic       split_claim_pending;
  logic       split_query_pending;
  logic [7:0] split_pending_macros;

  // While the engine is idle the banks are asked about the sublist it may claim, so a claim
  // with nothing queued, in flight or being pushed for it goes straight to its reads.
  assign route_to_sublist = route_valid && route_dest == DEST_SUBLIST;
  assign split_claim_pending = split_query_pending
                               || (route_to_sublist && route_id == split_claim_id)
                               || (evict_push_valid && evict_push_id == split_claim_id);
  assign split_low_pending = split_query_pending;
  assign split_low_outside = (route_to_sublist && route_id == split_low_id)
                             || (evict_push_valid && evict_push_id == split_low_id);

  gpifo_split u_split (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .idle          (split_idle),
    .busy          (split_busy),
    .low_id        (split_low_id),
    .high_id       (split_high_id),
    .back_busy     (split_back_busy),
    .back_low_id   (split_back_low_id),
    .back_high_id  (split_back_high_id),
    .claim         (split_claim),
    .claim_id      (split_claim_id),
    .claim_count   (split_claim_count),
    .claim_new_id  (split_claim_new_id),
    .claim_mode    (split_claim_mode),
    .claim_neighbour_count (split_claim_neighbour_count),
    .claim_wait    (split_claim_wait),
    .claim_chain   (split_claim_chain),
    .claim_fill    (split_claim_fill),
    .low_pending   (split_low_pending),
    .claim_pending (split_claim_pending),
    .pending_macros (split_pending_macros),
    .low_outside   (split_low_outside),
    .read_mask     (split_read_mask),
    .read_grant    (split_read_grant),
    .read_kind     (read_kind),
    .read_data     (read_data),
    .pivot_valid   (split_pivot_valid),
    .pivot         (split_pivot),
    .low_count     (split_low_count),
    .high_count    (split_high_count),
    .pivot_mode    (split_pivot_mode),
    .pivot_accept  (split_pivot_accept),
    .move_fit      (split_move_fit),
    .move_base     (split_move_base),
    .route_valid   (route_to_sublist),
    .route_id      (route_id),
    .route_pos     (route_pos),
    .route_entry   (route_entry),
    .divert_route  (divert_route),
    .route_ready   (split_route_ready),
    .evict_valid   (evict_push_valid),
    .evict_id      (evict_push_id),
    .evict_pos     (evict_push_pos),
    .evict_entry   (evict_push_entry),
    .divert_evict  (divert_evict),
    .hold_count    (hold_count),
    .write_valid   (split_write_valid),
    .write_macro   (split_write_macro),
    .write_addr    (split_write_addr),
    .write_data    (split_write_data),
    .write_grant   (split_write_grant),
    .release_valid (split_release_valid),
    .release_id    (split_release_id),
    .release_pos   (split_release_pos),
    .release_entry (split_release_entry),
    .release_ready (split_release_ready),
    .done          (split_done)
  );

  // SUBLIST STORE
  logic                    queue_route_ready;
  logic [4:0]              queue_count;
  logic                    refill_id_pending;
  logic                    refill_pending;
  logic [7:0]              refill_read_mask;
  logic                    refill_urgent;
  logic [7:0]              refill_read_grant;

  gpifo_sublist_ctl u_sublist_ctl (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .push_route_valid   (route_to_sublist && !divert_route),
    .push_route_id      (route_id),
    .push_route_pos     (route_pos[4:0]),
    .push_route_entry   (route_entry),
    .push_route_ready   (queue_route_ready),
    .push_evict_valid   (evict_push_valid && !divert_evict),
    .push_evict_id      (evict_push_id),
    .push_evict_pos     (evict_push_pos),
    .push_evict_entry   (evict_push_entry),
    .push_release_valid (split_release_valid),
    .push_release_id    (split_release_id),
    .push_release_pos   (split_release_pos),
    .push_release_entry (split_release_entry),
    .push_release_ready (split_release_ready),
    .queue_count        (queue_count),
    .query_split_id     (split_idle ? split_claim_id : split_low_id),
    .split_id_pending   (split_query_pending),
    .split_pending_macros (split_pending_macros),
    .query_refill_id    (refill_sublist),
    .refill_id_pending  (refill_id_pending),
    .refill_read_mask   (refill_read_mask),
    .refill_read_addr   (refill_sublist),
    .refill_urgent      (refill_urgent),
    .refill_read_grant  (refill_read_grant),
    .split_read_mask    (split_read_mask),
    .split_read_addr    (split_low_id),
    .split_read_grant   (split_read_grant),
    .split_write_valid  (split_write_valid),
    .split_write_macro  (split_write_macro),
    .split_write_addr   (split_write_addr),
    .split_write_data   (split_write_data),
    .split_write_grant  (split_write_grant),
    .read_kind          (read_kind),
    .read_data          (read_data)
  );

  // An eviction is accepted only while the queue and the split hold queue have room for its push.
  assign evict_allow = queue_count <= 5'd10 && hold_count <= 4'd4;

  always_comb begin
    case (route_dest)
      DEST_FRONT:   route_taken = insert_taken;
      DEST_SUBLIST: route_taken = divert_route ? split_route_ready : queue_route_ready;
      default:      route_taken = 1'b1;
    endcase
  end

  // REFILL PATH
  assign refill_pending = refill_id_pending
                          || (route_to_sublist && route_id == refill_sublist)
                          || (evict_push_valid && evict_push_id == refill_sublist);

  gpifo_refill u_refill (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .front_fill      (front_fill),
    .front_low       (refill_front_low),
    .front_short     (refill_front_short),
    .want            (refill_want),
    .grant           (refill_grant),
    .grant_id        (refill_id),
    .grant_count     (refill_count),
    .grant_pivot     (refill_pivot),
    .active          (refill_active),
    .kept_pivot      (refill_kept_pivot),
    .appended_any    (refill_appended_any),
    .last_rank       (refill_last_rank),
    .room            (refill_room),
    .join_candidate  (join_candidate || front_join_hold),
    .join_hold       (join_hold || front_join_hold),
    .append_bound    (refill_append_bound),
    .join_load       (join_load),
    .join_valid      (route_valid && route_dest == DEST_BUFFER),
    .join_entry      (route_entry),
    .evict_valid     (evict_valid),
    .evict_join      (evict_join),
    .evict_entry     (evict_entry),
    .join_wait       (join_wait),
    .front_insert    (route_valid && route_dest == DEST_FRONT),
    .spill_load      (refill_spill_load),
    .spill_entry     (refill_spill_entry),
    .sublist_id      (refill_sublist),
    .sublist_pending (refill_pending),
    .read_mask       (refill_read_mask),
    .read_urgent     (refill_urgent),
    .read_grant      (refill_read_grant),
    .read_kind       (read_kind),
    .read_data       (read_data),
    .release_valid   (release_valid),
    .append_allowed  (append_allowed),
    .append_avail    (append_avail),
    .append_entries  (append_entries),
    .append_count    (append_count)
  );

  // OUTPUT
  gpifo_part_output u_output (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .deq_credit (deq_credit),
    .deq_valid  (deq_valid),
    .deq_data   (deq_data),
    .pop_ready  (pop_ready),
    .pop        (pop),
    .pop_entry  (pop_entry)
  );

  // REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  gpifo_part_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .part_id      (part_id),
    .entry_in     (entry_seen),
    .entry_out    (deq_valid),
    .free_count   (free_count),
    .split_done   (split_done),
    .refill_start (refill_grant),
    .lost_slot    (lost_slot),
    .occupancy    (occupancy),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  gpifo_ring_stop u_ring_stop (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .core_rst_n      (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .stop_id         (4'd1 + {2'b00, part_id}),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

endmodule
