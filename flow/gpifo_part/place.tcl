source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
load_corners $place_corner
stage_load power
read_sdc $sdc_file
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook place_start

# FIRST PLACEMENT
# A quick placement without timing gives the flops a place, so that the
# chains can be stitched by location.
global_placement -density $place_density

# SCAN CHAINS
scan_stitch_chains $scan_chains $lockup_master

# TIMED PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# The channel caps steer global placement only. The channels' taps lie under
# them, which check_placement refuses, and repair may use the room.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
# PORT BUFFERS
# Each port gets a buffer of its own beside its pin, so that the top sees one
# known load and the block's paths start and end there.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
flow_hook place_repair
repair_timing -setup -repair_tns 100
vt_limit_slvt_share $slvt_share_max

# Each chain starts at a flop beside its scan_in pin, which misses hold by
# up to 9 ps under ideal clocks. These few port paths are the only hold
# misses here, and the clock stage repairs hold again on the built tree.
repair_timing -hold

# SPARES
foreach {name prefix} $spare_clusters {
  spares_place_cluster $name $prefix $spare_gates
}
detailed_placement
optimize_mirroring
check_placement
flow_hook place_end

# REPORTS
estimate_parasitics -placement
stage_timing_report place
report_design_area
stage_save place
