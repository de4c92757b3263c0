// Eight-entry input buffer of the partition with its enqueue credit return.
module gpifo_part_input
  import gpifo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enq_valid,
  input  logic [31:0]  enq_data,
  output logic         enq_credit,
  output logic         entry_seen,
  input  logic [12:0]  occupancy,
  output logic         head_valid,
  output entry_t       head_entry,
  input  logic         head_pop
);

  localparam int PTR_W = $clog2(PART_CREDITS);
  localparam int DELAY_W = $clog2(CREDIT_START_DELAY + 1);

  entry_t             slots [PART_CREDITS];
  logic [PART_CREDITS-1:0] write_slot;       // one-hot, so the pin valid only gates each slot
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     fill;
  logic [DELAY_W-1:0] start_delay;
  logic               started;
  logic [4:0]         owed;                  // credits earned but not yet returned
  logic [3:0]         sender_credits;        // credits the arbiter holds
  logic               credit_now;

  // BUFFER
  // The slots load straight from the pins, so they are the boundary register.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PART_CREDITS; i++) begin
      if (enq_valid && write_slot[i])
        slots[i] <= enq_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= PART_CREDITS'(1);
      read_ptr <= '0;
      fill <= '0;
    end else begin
      if (enq_valid)
        write_slot <= {write_slot[PART_CREDITS-2:0], write_slot[PART_CREDITS-1]};
      if (head_pop)
        read_ptr <= read_ptr + 1'b1;
      fill <= fill + (PTR_W+1)'(enq_valid) - (PTR_W+1)'(head_pop);
    end
  end

  assign head_valid = fill != '0;
  assign head_entry = slots[read_ptr];

  // CREDITS
  // A credit goes out only while the entries held and the credits at the sender stay within capacity.
  // Both counts take an arriving entry from its registered valid, a cycle after the pin.
  assign credit_now = owed != '0 && (32'(occupancy) + 32'(sender_credits)) < CAPACITY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      started <= 1'b0;
      owed <= '0;
      sender_credits <= '0;
      enq_credit <= 1'b0;
      entry_seen <= 1'b0;
    end else begin
      entry_seen <= enq_valid;
      if (!started)
        start_delay <= start_delay + 1'b1;
      if (!started && start_delay == DELAY_W'(CREDIT_START_DELAY - 1))
        started <= 1'b1;
      owed <= owed + 5'(head_pop) + ((!started && start_delay == DELAY_W'(CREDIT_START_DELAY - 1)) ? 5'(PART_CREDITS) : 5'd0)
            - 5'(credit_now);
      sender_credits <= sender_credits + 4'(credit_now) - 4'(entry_seen);
      enq_credit <= credit_now;
    end
  end

endmodule
