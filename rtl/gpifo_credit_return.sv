// Owed-credit counter that returns one credit a cycle, initial credits included.
module gpifo_credit_return #(
  parameter int INITIAL = 8
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic start,      // one cycle, CREDIT_START_DELAY after reset release
  input  logic returned,   // an entry left the receiving buffer
  output logic credit
);

  localparam int COUNT_W = $clog2(INITIAL + 1);

  logic [COUNT_W-1:0] owed;
  logic               issue;

  // A credit owed, returned or starting this cycle goes out at once, the rest wait.
  assign issue = owed != '0 || returned || start;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed + COUNT_W'(returned) + (start ? COUNT_W'(INITIAL) : '0) - COUNT_W'(issue);
      credit <= issue;
    end
  end

endmodule
