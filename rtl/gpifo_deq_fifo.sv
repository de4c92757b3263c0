// Eight-entry output FIFO whose head register drives the dequeue link.
module gpifo_deq_fifo
  import gpifo_pkg::*;
(
  input  logic   clk,
  input  logic   rst_sync_n,
  input  logic   push,
  input  entry_t push_entry,
  output logic   deq_valid,
  output entry_t deq_data,
  input  logic   deq_ready,
  output logic   pop
);

  localparam int BODY_DEPTH = DEQ_FIFO_DEPTH - 1;
  localparam int PTR_W = $clog2(BODY_DEPTH);
  localparam int COUNT_W = $clog2(BODY_DEPTH + 1);

  entry_t              body [BODY_DEPTH];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [COUNT_W-1:0]  body_count;

  entry_t              body_head;
  logic                head_free;
  logic                body_empty;
  logic                body_to_head;
  logic                push_to_head;
  logic                push_to_body;

  // Credits bound the FIFO to eight entries, one in the head and seven behind it.
  assign pop = deq_valid && deq_ready;
  assign head_free = !deq_valid || deq_ready;
  assign body_empty = body_count == '0;
  assign body_to_head = head_free && !body_empty;

  // An entry goes straight to the head only when the FIFO is empty. Behind a
  // head that is leaving it takes one cycle through the body, which keeps
  // deq_ready off the body write enables.
  assign push_to_head = push && !deq_valid && body_empty;
  assign push_to_body = push && !push_to_head;

  // HEAD
  always_comb begin
    body_head = body[0];
    for (int slot = 1; slot < BODY_DEPTH; slot++) begin
      if (read_ptr == PTR_W'(slot)) begin
        body_head = body[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      deq_valid <= 1'b0;
    end else if (head_free) begin
      deq_valid <= !body_empty || push_to_head;
    end
  end

  always_ff @(posedge clk) begin
    if (body_to_head || push_to_head) begin
      deq_data <= body_empty ? push_entry : body_head;
    end
  end

  // BODY
  always_ff @(posedge clk) begin
    if (push_to_body) begin
      body[write_ptr] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      body_count <= '0;
    end else begin
      if (push_to_body) begin
        write_ptr <= write_ptr == PTR_W'(BODY_DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (body_to_head) begin
        read_ptr <= read_ptr == PTR_W'(BODY_DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      body_count <= body_count + COUNT_W'(push_to_body) - COUNT_W'(body_to_head);
    end
  end

endmodule
