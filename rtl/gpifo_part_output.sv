// Dequeue register of the partition and its credit count toward the output FIFO.
module gpifo_part_output
  import gpifo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        deq_credit,
  output logic        deq_valid,
  output logic [31:0] deq_data,
  output logic        pop_ready,
  input  logic        pop,
  input  entry_t      pop_entry
);

  logic       credit_in;
  logic [3:0] credits;

  assign pop_ready = credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
      deq_valid <= 1'b0;
    end else begin
      credit_in <= deq_credit;
      credits <= credits + 4'(credit_in) - 4'(pop);
      deq_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      deq_data <= pop_entry;
  end

endmodule
