`timescale 1ns/1ps
// Four-state check that no control output of gpifo_top is unknown once both resets have acted.
module gpifo_xcheck_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [3:0]  enq_valid = '0;
  logic [33:0] enq_data [4] = '{default: '0};
  wire  [3:0]  enq_credit [4];
  wire  [3:0]  deq_valid;
  wire  [31:0] deq_data [4];
  logic [3:0]  deq_ready = '0;
  logic        ring_in_valid = 1'b0;
  logic [49:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [49:0] ring_out_data;
  wire  [35:0] scan_out;
  int          errors = 0;
  bit          judged = 1'b0;

  always #0.4165 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  gpifo_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enq0_valid     (enq_valid[0]),
    .enq0_data      (enq_data[0]),
    .enq0_credit    (enq_credit[0]),
    .enq1_valid     (enq_valid[1]),
    .enq1_data      (enq_data[1]),
    .enq1_credit    (enq_credit[1]),
    .enq2_valid     (enq_valid[2]),
    .enq2_data      (enq_data[2]),
    .enq2_credit    (enq_credit[2]),
    .enq3_valid     (enq_valid[3]),
    .enq3_data      (enq_data[3]),
    .enq3_credit    (enq_credit[3]),
    .deq0_valid     (deq_valid[0]),
    .deq0_data      (deq_data[0]),
    .deq0_ready     (deq_ready[0]),
    .deq1_valid     (deq_valid[1]),
    .deq1_data      (deq_data[1]),
    .deq1_ready     (deq_ready[1]),
    .deq2_valid     (deq_valid[2]),
    .deq2_data      (deq_data[2]),
    .deq2_ready     (deq_ready[2]),
    .deq3_valid     (deq_valid[3]),
    .deq3_data      (deq_data[3]),
    .deq3_ready     (deq_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (36'h0),
    .scan_out       (scan_out)
  );

  // CREDITS OF LANE (i, i)
  int credits [4] = '{default: 0};
  int sent [4] = '{default: 0};

  always @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (enq_credit[i][i] === 1'b1)
        credits[i]++;

  // CORE OUTPUTS
  always @(posedge clk)
    if (judged) begin
      for (int i = 0; i < 4; i++)
        if ($isunknown(enq_credit[i])) begin
          errors++;
          $error("enq%0d_credit is %b at %0t", i, enq_credit[i], $time);
        end
      for (int p = 0; p < 4; p++)
        if ($isunknown(deq_valid[p]) || (deq_valid[p] && $isunknown(deq_data[p]))) begin
          errors++;
          $error("deq%0d_valid %b data %h at %0t", p, deq_valid[p], deq_data[p], $time);
        end
    end

  // RING OUTPUTS
  always @(posedge ring_clk)
    if (judged && ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))) begin
      errors++;
      $error("ring_out_valid %b data %h at %0t", ring_out_valid, ring_out_data, $time);
    end

  // Both resets fall after time zero so that asynchronous clears see an edge.
  initial begin
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30.0;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    judged = 1'b1;

    // 80 entries a port with the egress stalled, then a drain, so that data is seen while valid
    repeat (40) @(posedge clk);
    while (sent[0] < 80 || sent[1] < 80 || sent[2] < 80 || sent[3] < 80) begin
      @(negedge clk);
      for (int i = 0; i < 4; i++) begin
        enq_valid[i] = credits[i] > 0 && sent[i] < 80;
        enq_data[i] = {2'(i), 16'(1000 - 7 * sent[i]), 16'(sent[i])};
        if (enq_valid[i]) begin
          credits[i]--;
          sent[i]++;
        end
      end
    end
    @(negedge clk);
    enq_valid = '0;
    repeat (200) @(posedge clk);
    deq_ready = '1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 16'h0000, 32'h0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (100) @(posedge ring_clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
