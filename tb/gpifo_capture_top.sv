`timescale 1ns/1ps
// Testbench top that runs gpifo_tb with the ring stops' flops held and read from outside it.
module gpifo_capture_top;

  localparam logic [1:0] STOP_REQUEST = 2'd1;   // stop_state_t encoding

  gpifo_tb tb ();

  initial tb.capture_top = 1'b1;

  // Each hold forces one flop of stop INDEX while its bit in gpifo_tb is set.
  `define GPIFO_CAPTURE_STOP(INDEX, STOP) \
    always_comb tb.stop_request_seen[INDEX] = STOP.request; \
    always_comb tb.stop_state_seen[INDEX] = STOP.state; \
    always @(posedge tb.hold_request[INDEX]) force STOP.request = 1'b1; \
    always @(negedge tb.hold_request[INDEX]) release STOP.request; \
    always @(posedge tb.hold_state[INDEX]) force STOP.state = type(STOP.state)'(STOP_REQUEST); \
    always @(negedge tb.hold_state[INDEX]) release STOP.state; \
    always @(posedge tb.hold_reset_sync[INDEX]) force STOP.u_core_reset_sync.first_stage = 1'b1; \
    always @(negedge tb.hold_reset_sync[INDEX]) release STOP.u_core_reset_sync.first_stage; \
    always @(posedge tb.hold_request_sync[INDEX]) force STOP.u_request_sync.first_stage = 1'b1; \
    always @(negedge tb.hold_request_sync[INDEX]) release STOP.u_request_sync.first_stage;

  // STOPS BY NUMBER
  `GPIFO_CAPTURE_STOP(0, tb.dut.u_ring_stop)
  `GPIFO_CAPTURE_STOP(1, tb.dut.u_part0.u_ring_stop)
  `GPIFO_CAPTURE_STOP(2, tb.dut.u_part1.u_ring_stop)
  `GPIFO_CAPTURE_STOP(3, tb.dut.u_part2.u_ring_stop)
  `GPIFO_CAPTURE_STOP(4, tb.dut.u_part3.u_ring_stop)

  `undef GPIFO_CAPTURE_STOP

endmodule
