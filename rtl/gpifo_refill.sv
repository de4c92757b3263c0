// Refill path: reads the lowest sublist, sorts each row and merges it into the sorted refill buffer.
module gpifo_refill
  import gpifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [6:0]              front_fill,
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
  input  logic                    join_load,
  input  logic                    join_valid,
  input  entry_t                  join_entry,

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
  output entry_t                  append_entries [ROW_ENTRIES],
  input  logic [3:0]              append_count
);

  localparam int B = REFILL_SLOTS;
  localparam int KEY_W = RANK_W + 1;
  localparam int WORD_W = KEY_W + FLOW_W;
  localparam logic [1:0] KIND_REFILL = 2'd3;

  // CLAIM
  logic [5:0] entry_count;
  logic       draining;
  logic [7:0] words_wanted;                  // macros still to be read
  logic [7:0] words_due;                     // macros read and not yet captured
  logic [2:0] rows_total;
  logic [2:0] rows_merged;
  logic [5:0] reserved;                      // entries owed to the buffer and the front
  logic [5:0] buffer_fill;

  // Start when the front runs low, and raise the reads above inserts when it is nearly empty.
  assign want = !active && front_fill < 7'd32;
  assign read_urgent = front_fill < 7'd16;
  assign read_mask = (active && !draining) ? words_wanted : '0;
  assign room = reserved < 6'(B);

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

  // ROW GATHER
  logic [127:0] row_words [ROWS_PER_SUBLIST][2];
  logic [ROWS_PER_SUBLIST-1:0] row_ready;
  logic [ROWS_PER_SUBLIST-1:0] row_sent;
  logic [7:0] captured;

  always_comb begin
    for (int m = 0; m < 8; m++)
      captured[m] = words_due[m] && read_kind[m] == KIND_REFILL;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (captured[m])
        row_words[2'(m / 2) - sublist_id[1:0]][m % 2] <= read_data[m];
    end
  end

  always_comb begin
    logic [1:0] bank;
    for (int r = 0; r < ROWS_PER_SUBLIST; r++) begin
      bank = sublist_id[1:0] + 2'(r);
      row_ready[r] = r < 32'(rows_total) && !row_sent[r] && !words_wanted[2 * bank] && !words_wanted[2 * bank + 1]
                     && !words_due[2 * bank] && !words_due[2 * bank + 1];
    end
  end

  // SORT
  logic             merge_row;
  logic             sort_advance;
  logic [1:0]       sort_row;
  logic             sort_take;
  logic [WORD_W-1:0] sort_in [ROW_ENTRIES];
  logic [WORD_W-1:0] sorted [ROW_ENTRIES];
  logic [1:0]       sort_stage_valid;

  always_comb begin
    sort_take = 1'b0;
    sort_row = '0;
    for (int r = ROWS_PER_SUBLIST - 1; r >= 0; r--) begin
      if (row_ready[r]) begin
        sort_take = 1'b1;
        sort_row = 2'(r);
      end
    end
    for (int k = 0; k < ROW_ENTRIES; k++) begin
      sort_in[k] = {32'(entry_count) <= 8 * 32'(sort_row) + k,
                    row_words[sort_row][k / 4][32 * (k % 4) +: ENTRY_W]};
    end
  end

  // A join uses the merge in its cycle, so the sorter holds its rows until the merge is free.
  assign merge_row = sort_stage_valid[1] && !join_valid;
  assign sort_advance = !sort_stage_valid[1] || merge_row;

  gpifo_sort8 #(.WIDTH(WORD_W), .KEY_W(KEY_W)) u_sort8 (
    .clk       (clk),
    .advance   (sort_advance),
    .in_words  (sort_in),
    .out_words (sorted)
  );

  // MERGE
  // Rows and joins merge by counting, for each entry, the entries of the other list that rank
  // below it. Buffer entries go first among equal keys.
  logic [WORD_W-1:0] buffer [B];
  logic [WORD_W-1:0] group [ROW_ENTRIES];
  logic [KEY_W-1:0]  buffer_key [B];
  logic [KEY_W-1:0]  group_key [ROW_ENTRIES];
  logic [ROW_ENTRIES-1:0] group_below [B];
  logic [3:0]        group_valid_count;
  logic [WORD_W-1:0] merged [B];

  always_comb begin
    for (int k = 0; k < ROW_ENTRIES; k++) begin
      if (join_valid)
        group[k] = k == 0 ? {1'b0, join_entry} : '1;
      else
        group[k] = sorted[k];
      group_key[k] = group[k][WORD_W-1 -: KEY_W];
    end
    group_valid_count = '0;
    for (int k = 0; k < ROW_ENTRIES; k++)
      group_valid_count += 4'(!group[k][WORD_W-1]);
    for (int j = 0; j < B; j++) begin
      buffer_key[j] = {32'(buffer_fill) <= j, buffer[j][WORD_W-2 -: RANK_W]};
      for (int k = 0; k < ROW_ENTRIES; k++)
        group_below[j][k] = group_key[k] < buffer_key[j];
    end
  end

  always_comb begin
    for (int i = 0; i < B; i++) begin
      merged[i] = '1;
      for (int d = 0; d <= ROW_ENTRIES; d++) begin
        if (i >= d) begin
          if (d == 0 ? !group_below[i][0]
                     : (group_below[i-d][d-1] && (d == ROW_ENTRIES || !group_below[i-d][d % ROW_ENTRIES])))
            merged[i] = buffer[i-d];
        end
      end
      for (int k = 0; k < ROW_ENTRIES; k++) begin
        if (i >= k) begin
          if ((i - k == 0 ? 1'b1 : !group_below[i-k-1][k]) && (i - k == B ? 1'b1 : group_below[(i - k) % B][k]))
            merged[i] = group[k];
        end
      end
    end
  end

  // APPEND
  // Appends start once every row is merged. R2 and rule 3: an append waits in any cycle in which
  // a join is written or a rank that may join waits in the route stage.
  logic merging;
  logic appending;

  assign merging = join_valid || merge_row;
  assign append_allowed = active && rows_merged == rows_total && !draining && !join_valid && !join_candidate;
  assign append_avail = buffer_fill;
  assign appending = append_count != 4'd0;

  for (genvar k = 0; k < ROW_ENTRIES; k++) begin : g_append
    assign append_entries[k] = buffer[k][ENTRY_W-1:0];
  end

  // BUFFER
  logic buffer_clk;

  gpifo_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (merging || appending),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < B; i++) begin
      if (merging)
        buffer[i] <= merged[i];
      else
        buffer[i] <= (i + 32'(append_count) < B) ? buffer[(i + 32'(append_count)) % B] : buffer[i];
    end
  end

  // CONTROL
  logic done;

  assign done = active && !draining && rows_merged == rows_total && words_wanted == '0 && words_due == '0
                && buffer_fill == '0 && !join_valid && !join_candidate && !sort_stage_valid[0] && !sort_stage_valid[1];
  logic [SUBLIST_ID_W-1:0] sublist_id_q;
  logic                    released;

  assign release_valid = active && words_wanted == '0 && words_due == '0 && !draining && !released;
  assign sublist_id = sublist_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      words_wanted <= '0;
      words_due <= '0;
      rows_total <= '0;
      rows_merged <= '0;
      row_sent <= '0;
      sort_stage_valid <= '0;
      buffer_fill <= '0;
      reserved <= '0;
      appended_any <= 1'b0;
      released <= 1'b0;
    end else begin
      if (grant) begin
        active <= 1'b1;
        draining <= 1'b1;
        words_wanted <= words_of(grant_id[1:0], grant_count);
        rows_total <= 3'((grant_count + 6'd7) >> 3);
        rows_merged <= '0;
        row_sent <= '0;
        reserved <= grant_count + 6'(join_load);
        appended_any <= 1'b0;
        released <= 1'b0;
      end else begin
        if (draining && !sublist_pending)
          draining <= 1'b0;
        words_wanted <= words_wanted & ~read_grant;
        if (sort_take && sort_advance)
          row_sent[sort_row] <= 1'b1;
        if (merge_row)
          rows_merged <= rows_merged + 3'd1;
        if (release_valid)
          released <= 1'b1;
        if (appending)
          appended_any <= 1'b1;
        reserved <= reserved + 6'(join_load) - 6'(append_count);
        if (done)
          active <= 1'b0;
      end
      words_due <= (words_due & ~captured) | (read_mask & read_grant);
      if (sort_advance)
        sort_stage_valid <= {sort_stage_valid[0], sort_take};
      if (merging)
        buffer_fill <= buffer_fill + 6'(group_valid_count);
      else
        buffer_fill <= buffer_fill - 6'(append_count);
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      sublist_id_q <= grant_id;
      entry_count <= grant_count;
      kept_pivot <= grant_pivot;
    end
    if (appending)
      last_rank <= buffer[6'(3'(append_count - 4'd1))][ENTRY_W-1 -: RANK_W];
  end

endmodule
