// Shift test of the routed top netlist with the routed partition netlist in its four places.
`timescale 1ns/1ps
module gpifo_top_scan_tb;

  logic        clock;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  scan_shift #(.CHAINS(36)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The tester drives both clock pins in phase and holds the resets released.
  gpifo_top dut (
    .clk           (clock),
    .ring_clk      (clock),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .enq0_valid    (1'b0),
    .enq0_data     (34'd0),
    .enq0_credit   (),
    .enq1_valid    (1'b0),
    .enq1_data     (34'd0),
    .enq1_credit   (),
    .enq2_valid    (1'b0),
    .enq2_data     (34'd0),
    .enq2_credit   (),
    .enq3_valid    (1'b0),
    .enq3_data     (34'd0),
    .enq3_credit   (),
    .deq0_valid    (),
    .deq0_data     (),
    .deq0_ready    (1'b0),
    .deq1_valid    (),
    .deq1_data     (),
    .deq1_ready    (1'b0),
    .deq2_valid    (),
    .deq2_data     (),
    .deq2_ready    (1'b0),
    .deq3_valid    (),
    .deq3_data     (),
    .deq3_ready    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (50'd0),
    .ring_out_valid(),
    .ring_out_data ()
  );

endmodule
