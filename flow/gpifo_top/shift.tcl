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
# between the two domains have hold checks there that func cuts, and the
# ring_clk tree ends later than the core's. They are repaired here against
# the shift constraints alone, before the route stage repairs by func.
estimate_parasitics -placement
read_constraints $shift_sdc_file
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
flow_hook shift_end

estimate_parasitics -placement
read_constraints $shift_sdc_file
stage_timing_report shift
stage_save shift
