// Shift test of the routed partition netlist.
`timescale 1ns/1ps
module gpifo_part_scan_tb;

  logic       clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift #(.CHAINS(8)) shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The tester drives both clock pins in phase and holds the resets released.
  gpifo_part dut (
    .clk           (clock),
    .ring_clk      (clock),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .enq_valid     (1'b0),
    .enq_data      (32'd0),
    .enq_credit    (),
    .deq_valid     (),
    .deq_data      (),
    .deq_credit    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (50'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .part_id       (2'd0)
  );

endmodule
