// One SRAM bank: a low and a high macro, each with its read register.
module gpifo_bank (
  input  logic         clk,
  input  logic [1:0]   enable,
  input  logic [1:0]   write,
  input  logic [7:0]   addr [2],
  input  logic [127:0] wdata [2],
  input  logic [1:0]   capture,
  output logic [127:0] rdata [2]
);

  logic [127:0] macro_out [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    gpifo_sram u_sram (
      .clk    (clk),
      .enable (enable[h]),
      .write  (write[h]),
      .addr   (addr[h]),
      .wdata  (wdata[h]),
      .rdata  (macro_out[h])
    );

    always_ff @(posedge clk) begin
      if (capture[h])
        rdata[h] <= macro_out[h];
    end
  end

endmodule
