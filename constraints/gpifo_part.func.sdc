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

# The SRAM has a typical view only, so its arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS set, because a driver on the
# clock port would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
# The top registers its side of every port too, so each side gets half the period.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {enq_valid enq_data[*] deq_credit}]
set core_outputs [get_ports {enq_credit deq_valid deq_data[*]}]
set_input_delay {*}$core_clock -max 416 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 416 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN PORTS
# scan_in and scan_out run straight to the top's pins on the south edge with
# no register between, so the outside holds the top's own 416.5 ps pin budget
# and about 200 ps of wire to the north pair (300 um). The chains must start
# and end at flops beside these pins.
set_input_delay {*}$core_clock -max 616 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 616 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]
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

# PARTITION NUMBER
# part_id is tied at the top and never changes, so it has no clock. It reaches
# registers of both domains, and one core period bounds it into either.
set_max_delay 833 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]

# RESETS
# Both resets assert asynchronously and release through the synchronizers, so
# they have no clock. One core period bounds their spread to every synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing passes a two-flop
# synchronizer or a field held stable across the handshake, so one core period
# bounds it instead of a cut.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
