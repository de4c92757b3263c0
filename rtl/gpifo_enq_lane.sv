// Eight-entry FIFO holding the entries of one link for one port.
module gpifo_enq_lane
  import gpifo_pkg::*;
(
  input  logic   clk,
  input  logic   rst_sync_n,
  input  logic   push,
  input  entry_t push_entry,
  input  logic   pop,
  output logic   head_valid,
  output entry_t head_entry
);

  localparam int PTR_W = $clog2(LANE_DEPTH);

  entry_t           slots [LANE_DEPTH];
  logic [PTR_W:0]   write_ptr;           // top bit tells full from empty
  logic [PTR_W:0]   read_ptr;
  logic [PTR_W:0]   write_next;
  logic [PTR_W:0]   read_next;

  // The sender spends a credit for every push, so the lane never overflows.
  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_ptr[PTR_W-1:0]] <= push_entry;
    end
  end

  assign write_next = write_ptr + (PTR_W+1)'(push);
  assign read_next = read_ptr + (PTR_W+1)'(pop);

  // The empty flag is registered because the arbiter's grant starts from it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      head_valid <= 1'b0;
    end else begin
      write_ptr <= write_next;
      read_ptr <= read_next;
      head_valid <= write_next != read_next;
    end
  end

  assign head_entry = slots[read_ptr[PTR_W-1:0]];

endmodule
