// Owed-credit counter that returns one credit a cycle, initial credits included.
// While hold_back is high it keeps RESERVE credits owed, so the sender and the
// receiving buffer together hold at most INITIAL - RESERVE entries and credits.
module gpifo_credit_return #(
  parameter int INITIAL = 8,
  parameter int RESERVE = 0,
  parameter int DEEP_RESERVE = 0
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic start,      // one cycle, CREDIT_START_DELAY after reset release
  input  logic returned,   // an entry left the receiving buffer
  input  logic hold_back,  // keep RESERVE credits owed
  input  logic hold_deep,  // keep DEEP_RESERVE credits owed, with hold_back
  input  logic hold_all,   // keep every credit owed
  output logic credit
);

  localparam int COUNT_W = $clog2(INITIAL + 1);

  logic [COUNT_W-1:0] owed;
  logic [COUNT_W-1:0] owed_now;
  logic               issue;

  // A credit owed, returned or starting this cycle goes out at once, the rest wait.
  assign owed_now = owed + COUNT_W'(returned) + (start ? COUNT_W'(INITIAL) : '0);
  assign issue = !hold_all && (hold_back ? owed_now > (hold_deep ? COUNT_W'(DEEP_RESERVE) : COUNT_W'(RESERVE))
                                          : owed_now != '0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owed <= '0;
      credit <= 1'b0;
    end else begin
      owed <= owed_now - COUNT_W'(issue);
      credit <= issue;
    end
  end

endmodule
