source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners {slow fast}
stage_load clock
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook shift_start

# SHIFT HOLD
# The tester drives both clock pins in phase during shift, so the crossings
# between the two domains have hold checks there that func cuts. They are
# repaired here against the shift constraints alone, before the route stage
# repairs by func. The placement estimate gives the ring_clk pin's net over
# u_part2 1.08 ns of slew and 280 ps more delay than its extraction, which
# throws the two trees apart, so the repair works on global-route wires.
global_route
estimate_parasitics -global_routing
stage_read_sdc $shift_sdc_file

# The ring stop's crossings from clk into ring_clk read about 13 ps less
# hold at FF in flat timing than here, where the views stand in for the
# partitions' clock pins, and missed by 4 ps there. They are padded in the
# flow only. Sign-off keeps the plain uncertainty.
set_clock_uncertainty -hold $shift_crossing_hold_margin -from [get_clocks clk] -to [get_clocks ring_clk]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
flow_hook shift_end

estimate_parasitics -global_routing
stage_read_sdc $shift_sdc_file
stage_timing_report shift
stage_save shift
