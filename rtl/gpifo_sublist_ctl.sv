// Insert queue and macro scheduling for the sublist store, with the read-modify-write of each insert.
module gpifo_sublist_ctl
  import gpifo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    push_route_valid,
  input  logic [SUBLIST_ID_W-1:0] push_route_id,
  input  logic [4:0]              push_route_pos,
  input  entry_t                  push_route_entry,
  output logic                    push_route_ready,
  input  logic                    push_evict_valid,
  input  logic [SUBLIST_ID_W-1:0] push_evict_id,
  input  logic [4:0]              push_evict_pos,
  input  entry_t                  push_evict_entry,
  input  logic                    push_release_valid,
  input  logic [SUBLIST_ID_W-1:0] push_release_id,
  input  logic [4:0]              push_release_pos,
  input  entry_t                  push_release_entry,
  output logic                    push_release_ready,
  output logic [4:0]              queue_count,

  input  logic [SUBLIST_ID_W-1:0] query_split_id,
  output logic                    split_id_pending,
  output logic [7:0]              split_pending_macros,
  input  logic [SUBLIST_ID_W-1:0] query_refill_id,
  output logic                    refill_id_pending,

  input  logic [7:0]              refill_read_mask,
  input  logic [SUBLIST_ID_W-1:0] refill_read_addr,
  input  logic                    refill_urgent,
  output logic [7:0]              refill_read_grant,
  input  logic [7:0]              split_read_mask,
  input  logic [SUBLIST_ID_W-1:0] split_read_addr,
  output logic [7:0]              split_read_grant,
  input  logic [3:0]              split_write_valid,
  input  logic [2:0]              split_write_macro [4],
  input  logic [SUBLIST_ID_W-1:0] split_write_addr [4],
  input  logic [127:0]            split_write_data [4],
  output logic [3:0]              split_write_grant,

  output logic [1:0]              read_kind [8],
  output logic [127:0]            read_data [8]
);

  localparam int DEPTH = 16;
  localparam int MACROS = 2 * BANKS;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_SPLIT = 2'd2;
  localparam logic [1:0] KIND_REFILL = 2'd3;

  function automatic logic [2:0] macro_of(input logic [1:0] first_bank, input logic [2:0] word);
    logic [1:0] bank;
    bank = first_bank + word[2:1];
    return {bank, word[0]};
  endfunction

  // INSERT QUEUE
  logic [SUBLIST_ID_W-1:0] queue_id [DEPTH];
  logic [4:0]              queue_pos [DEPTH];
  entry_t                  queue_entry [DEPTH];

  assign push_route_ready = queue_count <= 5'(DEPTH - 3);
  assign push_release_ready = queue_count <= 5'(DEPTH - 3);

  // MACRO SCHEDULE
  // Each insert reads its word, and two cycles later the merged word is written back. That
  // write owns its cycle. The refill read is raised above inserts only when the front runs low.
  logic [1:0]              kind_read [MACROS];
  logic [1:0]              kind_held [MACROS];
  logic [SUBLIST_ID_W-1:0] insert_addr_read [MACROS];
  logic [SUBLIST_ID_W-1:0] insert_addr_held [MACROS];
  logic [1:0]              insert_lane_read [MACROS];
  logic [1:0]              insert_lane_held [MACROS];
  entry_t                  insert_entry_read [MACROS];
  entry_t                  insert_entry_held [MACROS];
  logic [MACROS-1:0]       last_valid;
  logic [SUBLIST_ID_W-1:0] last_addr [MACROS];
  logic [127:0]            last_data [MACROS];

  logic [MACROS-1:0] write_back;
  logic [MACROS-1:0] refill_first;
  logic [MACROS-1:0] busy_insert;
  logic [2:0]        macro0;
  logic [2:0]        macro1;
  logic              issue0;
  logic              issue1;
  logic [MACROS-1:0] insert_read;
  logic [MACROS-1:0] busy_split_write;
  logic [MACROS-1:0] split_write_onehot [4];
  logic [MACROS-1:0] split_write_any;
  logic [MACROS-1:0] busy_split_read;

  // The split engine goes ahead of insert reads while the queue is short, so that a split is not
  // starved by a steady stream of inserts. A queued insert loses at most a cycle to it. The
  // macros that the split engine asks for are reserved from its registered requests, so the
  // insert issue does not wait for the split grants.
  logic              split_first;
  logic [MACROS-1:0] split_wanted;
  logic [MACROS-1:0] busy_before_insert;

  assign split_first = queue_count < 5'd6;

  // An insert to the word that the previous cycle's insert read needs no read of its own. Its
  // write-back follows that insert's and takes the word from the forwarding register, so a run
  // of inserts into one word issues one a cycle instead of one in two.
  logic                    chain0;
  logic [MACROS-1:0]       chain_blocked;
  logic [1:0]              issued_valid;         // inserts issued in the last cycle
  logic [SUBLIST_ID_W-1:0] issued_id [2];
  logic [2:0]              issued_word [2];

  // The test compares the queue head with the registered IDs and words of the last issues, so it
  // waits for no macro decode.
  assign chain0 = (issued_valid[0] && issued_id[0] == queue_id[0] && issued_word[0] == queue_pos[0][4:2])
                  || (issued_valid[1] && issued_id[1] == queue_id[0] && issued_word[1] == queue_pos[0][4:2]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      issued_valid <= '0;
    else
      issued_valid <= {issue1, issue0};
    issued_id[0] <= queue_id[0];
    issued_word[0] <= queue_pos[0][4:2];
    issued_id[1] <= queue_id[1];
    issued_word[1] <= queue_pos[1][4:2];
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      write_back[m] = kind_held[m] == KIND_INSERT;
    refill_first = refill_urgent ? (refill_read_mask & ~write_back) : '0;
    busy_insert = write_back | refill_first;

    split_wanted = split_read_mask;
    for (int c = 0; c < 4; c++) begin
      if (split_write_valid[c])
        split_wanted[split_write_macro[c]] = 1'b1;
    end
    busy_before_insert = split_first ? (busy_insert | split_wanted) : busy_insert;
    chain_blocked = split_first ? (refill_first | split_wanted) : refill_first;

    macro0 = macro_of(queue_id[0][1:0], queue_pos[0][4:2]);
    macro1 = macro_of(queue_id[1][1:0], queue_pos[1][4:2]);
    issue0 = queue_count != 5'd0 && (!busy_before_insert[macro0] || (chain0 && !chain_blocked[macro0]));
    issue1 = queue_count > 5'd1 && !busy_before_insert[macro1] && !(issue0 && macro1 == macro0);
    insert_read = '0;
    if (issue0)
      insert_read[macro0] = 1'b1;
    if (issue1)
      insert_read[macro1] = 1'b1;

    split_write_grant = '0;
    split_write_any = '0;
    for (int c = 0; c < 4; c++)
      split_write_onehot[c] = '0;
    busy_split_write = busy_insert | insert_read;
    for (int c = 0; c < 4; c++) begin
      if (split_write_valid[c] && !busy_split_write[split_write_macro[c]]) begin
        split_write_grant[c] = 1'b1;
        split_write_onehot[c][split_write_macro[c]] = 1'b1;
        split_write_any[split_write_macro[c]] = 1'b1;
        busy_split_write[split_write_macro[c]] = 1'b1;
      end
    end
    split_read_grant = split_read_mask & ~busy_split_write;

    busy_split_read = busy_split_write | split_read_grant;
    refill_read_grant = refill_first | (refill_urgent ? '0 : (refill_read_mask & ~busy_split_read));
  end

  // MACRO PORTS
  logic [1:0]   bank_enable [BANKS];
  logic [1:0]   bank_write [BANKS];
  logic [7:0]   bank_addr [BANKS][2];
  logic [127:0] bank_wdata [BANKS][2];
  logic [1:0]   bank_capture [BANKS];
  logic [127:0] bank_rdata [BANKS][2];
  logic [127:0] merged [MACROS];
  logic [127:0] write_data [MACROS];
  logic [7:0]   macro_addr [MACROS];
  logic [SUBLIST_ID_W-1:0] write_addr [MACROS];    // kept apart from the read address, off the issue path
  logic [MACROS-1:0] macro_write;
  logic              split_data_seen;
  logic [1:0]   kind_next [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      // Forward the last word written to this macro, which is newer than a read taken before it.
      merged[m] = (last_valid[m] && last_addr[m] == insert_addr_held[m]) ? last_data[m] : read_data[m];
      // Each lane has its own compare. A part-select at a variable offset reaches the mutant
      // netlist as a select that starts below bit 0, which the simulator reads from bit 0 instead.
      for (int lane = 0; lane < 4; lane++) begin
        if (insert_lane_held[m] == 2'(lane))
          merged[m][32 * lane +: 32] = insert_entry_held[m];
      end

      // The write data is chosen from registers alone, off the grant chain. A split write that
      // wins a macro is the first valid one for it, and none wins a macro that writes back.
      split_data_seen = 1'b0;
      write_data[m] = merged[m];
      for (int c = 0; c < 4; c++) begin
        if (!write_back[m] && !split_data_seen && split_write_valid[c] && split_write_macro[c] == 3'(m)) begin
          write_data[m] = split_write_data[c];
          split_data_seen = 1'b1;
        end
      end

      macro_write[m] = write_back[m] || split_write_any[m];
      write_addr[m] = insert_addr_held[m];
      macro_addr[m] = 8'(split_read_addr);
      for (int c = 0; c < 4; c++) begin
        if (split_write_onehot[c][m]) begin
          macro_addr[m] = 8'(split_write_addr[c]);
          if (!write_back[m])
            write_addr[m] = split_write_addr[c];
        end
      end
      kind_next[m] = KIND_NONE;
      if (write_back[m]) begin
        macro_addr[m] = 8'(insert_addr_held[m]);
        if (insert_read[m])
          kind_next[m] = KIND_INSERT;
      end else if (refill_read_grant[m]) begin
        macro_addr[m] = 8'(refill_read_addr);
        kind_next[m] = KIND_REFILL;
      end else if (insert_read[m]) begin
        macro_addr[m] = 8'((issue0 && macro0 == 3'(m)) ? queue_id[0] : queue_id[1]);
        kind_next[m] = KIND_INSERT;
      end else if (split_read_grant[m] && !split_write_any[m]) begin
        macro_addr[m] = 8'(split_read_addr);
        kind_next[m] = KIND_SPLIT;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      for (int h = 0; h < 2; h++) begin
        bank_enable[b][h] = macro_write[2*b+h] || kind_next[2*b+h] != KIND_NONE;
        bank_write[b][h] = macro_write[2*b+h];
        bank_addr[b][h] = macro_addr[2*b+h];
        bank_wdata[b][h] = write_data[2*b+h];
        bank_capture[b][h] = kind_read[2*b+h] != KIND_NONE;
        read_data[2*b+h] = bank_rdata[b][h];
      end
    end

    gpifo_bank u_bank (
      .clk     (clk),
      .enable  (bank_enable[b]),
      .write   (bank_write[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata[b]),
      .capture (bank_capture[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < MACROS; m++) begin
        kind_read[m] <= KIND_NONE;
        kind_held[m] <= KIND_NONE;
      end
      last_valid <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        kind_read[m] <= kind_next[m];
        kind_held[m] <= kind_read[m];
        if (macro_write[m])
          last_valid[m] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (insert_read[m]) begin
        if (issue0 && macro0 == 3'(m)) begin
          insert_addr_read[m] <= queue_id[0];
          insert_lane_read[m] <= queue_pos[0][1:0];
          insert_entry_read[m] <= queue_entry[0];
        end else begin
          insert_addr_read[m] <= queue_id[1];
          insert_lane_read[m] <= queue_pos[1][1:0];
          insert_entry_read[m] <= queue_entry[1];
        end
      end
      if (kind_read[m] == KIND_INSERT) begin
        insert_addr_held[m] <= insert_addr_read[m];
        insert_lane_held[m] <= insert_lane_read[m];
        insert_entry_held[m] <= insert_entry_read[m];
      end
      if (macro_write[m]) begin
        last_addr[m] <= write_addr[m];
        last_data[m] <= write_data[m];
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_kind
    assign read_kind[m] = kind_held[m];
  end

  // QUEUE UPDATE
  logic [4:0] remaining;
  logic [4:0] route_slot;
  logic [4:0] evict_slot;
  logic [4:0] release_slot;
  logic       take_route;
  logic       take_release;

  assign take_route = push_route_valid && push_route_ready;
  assign take_release = push_release_valid && push_release_ready;
  assign remaining = queue_count - 5'(issue0) - 5'(issue1);
  assign route_slot = remaining;
  assign evict_slot = remaining + 5'(take_route);
  assign release_slot = evict_slot + 5'(push_evict_valid);

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (take_route && route_slot == 5'(j)) begin
        queue_id[j] <= push_route_id;
        queue_pos[j] <= push_route_pos;
        queue_entry[j] <= push_route_entry;
      end else if (push_evict_valid && evict_slot == 5'(j)) begin
        queue_id[j] <= push_evict_id;
        queue_pos[j] <= push_evict_pos;
        queue_entry[j] <= push_evict_entry;
      end else if (take_release && release_slot == 5'(j)) begin
        queue_id[j] <= push_release_id;
        queue_pos[j] <= push_release_pos;
        queue_entry[j] <= push_release_entry;
      end else if (issue0 && issue1) begin
        queue_id[j] <= queue_id[(j + 2) % DEPTH];
        queue_pos[j] <= queue_pos[(j + 2) % DEPTH];
        queue_entry[j] <= queue_entry[(j + 2) % DEPTH];
      end else if (issue0 || (issue1 && j >= 1)) begin
        queue_id[j] <= queue_id[(j + 1) % DEPTH];
        queue_pos[j] <= queue_pos[(j + 1) % DEPTH];
        queue_entry[j] <= queue_entry[(j + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= remaining + 5'(take_route) + 5'(push_evict_valid) + 5'(take_release);
  end

  // PENDING INSERTS BY ID
  always_comb begin
    split_id_pending = 1'b0;
    refill_id_pending = 1'b0;
    split_pending_macros = '0;
    for (int j = 0; j < DEPTH; j++) begin
      split_id_pending |= 5'(j) < queue_count && queue_id[j] == query_split_id;
      refill_id_pending |= 5'(j) < queue_count && queue_id[j] == query_refill_id;
      if (5'(j) < queue_count && queue_id[j] == query_split_id)
        split_pending_macros[macro_of(queue_id[j][1:0], queue_pos[j][4:2])] = 1'b1;
    end
    for (int m = 0; m < MACROS; m++) begin
      split_id_pending |= (kind_read[m] == KIND_INSERT && insert_addr_read[m] == query_split_id)
                          || (kind_held[m] == KIND_INSERT && insert_addr_held[m] == query_split_id);
      split_pending_macros[m] |= (kind_read[m] == KIND_INSERT && insert_addr_read[m] == query_split_id)
                                 || (kind_held[m] == KIND_INSERT && insert_addr_held[m] == query_split_id);
      refill_id_pending |= (kind_read[m] == KIND_INSERT && insert_addr_read[m] == query_refill_id)
                           || (kind_held[m] == KIND_INSERT && insert_addr_held[m] == query_refill_id);
    end
  end

endmodule
