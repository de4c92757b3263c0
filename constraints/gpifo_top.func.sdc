# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS set, because a driver on the
# clock port would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ENQUEUE LINKS
set enqueue_inputs [get_ports {enq*_valid enq*_data[*]}]
set_input_delay {*}$core_clock -max 375 $enqueue_inputs
set_input_delay {*}$core_clock -min 0 $enqueue_inputs
set_output_delay {*}$core_clock -max 375 [get_ports {enq*_credit[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {enq*_credit[*]}]

# DEQUEUE LINKS
set_input_delay {*}$core_clock -max 330 [get_ports {deq*_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {deq*_ready}]
set dequeue_outputs [get_ports {deq*_valid deq*_data[*]}]
set_output_delay {*}$core_clock -max 330 $dequeue_outputs
set_output_delay {*}$core_clock -min 0 $dequeue_outputs

# SCAN PORTS
set_input_delay {*}$core_clock -max 416.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 416.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 2500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN ENABLE
# scan_en is low for the whole of functional operation and changes only with
# the clocks stopped or slowed for test, so it has no clock here. It reaches
# clock gates and scan flops of both domains, and one core period bounds it.
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# RESETS
# Both resets assert asynchronously and release through the synchronizers of
# each level, so they have no clock. One core period bounds their spread.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The top's ring stop crosses through
# two-flop synchronizers and fields held across the handshake, so one core
# period bounds each crossing instead of a cut.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
