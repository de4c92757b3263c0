// Reset synchronizer that asserts at once and releases on the clock.
module gpifo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_sync_n <= first_stage;
    end
  end

endmodule
