source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
load_corners {slow fast}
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
# ring_clk tree is far shorter than the core's. They are repaired here against
# the shift constraints alone, before the route stage repairs by func.
estimate_parasitics -placement
stage_read_sdc $shift_sdc_file

# At the top the two clocks come down long trees that share no path, and
# flat timing read ring_clk 100 ps behind clk at the partitions' ring
# registers, by the derates and the corners' differing wire delays alone.
# Padded by 100 ps, these crossings still missed hold by 8 ps at FF in flat
# timing, so they are padded by 130 ps here, in the flow only. Sign-off
# keeps the plain uncertainty.
set_clock_uncertainty -hold $shift_crossing_hold_margin -from [get_clocks clk] -to [get_clocks ring_clk]
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $shift_hold_margin

# The route stage repairs by func alone, where these paths are cut or far
# from critical, so its setup repair could take out or shrink the buffers
# placed here. They stay as placed.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added] > 0} {
  set_dont_touch [get_cells $added]
}
puts "shift: [llength $added] hold buffers kept"
detailed_placement
check_placement
flow_hook shift_end

estimate_parasitics -placement
stage_timing_report shift
stage_save shift
