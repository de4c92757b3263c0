# CLOCKS
# The tester drives both clock pins in phase during shift, so paths between
# them, lockup latches included, are timed as one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# MODE
# The tester holds scan_en high and both resets released for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS set, because a driver on the
# clock port would otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {enq_valid enq_data[*] deq_credit scan_in[*]}]
set core_outputs [get_ports {enq_credit deq_valid deq_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# PARTITION NUMBER
# part_id is tied at the top and never changes, so it has no clock. It reaches
# registers of both domains, and one core period bounds it into either.
set_max_delay 833 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]
