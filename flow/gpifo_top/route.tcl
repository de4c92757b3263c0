source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners {slow fast}
stage_load shift
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook route_start

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
stage_read_sdc $sdc_file
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
vt_limit_slvt_share $slvt_share_max
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
flow_hook route_global

# DETAILED ROUTE
detailed_route -output_drc $reports/route.drc.rpt
flow_hook route_detailed
filler_placement $fill_cells
global_connect
check_placement
flow_hook route_end

# REPORTS
# Timing reads the extraction back from SPEF, which also goes to the
# hand-off views. The output loads that the constraints set after a SPEF
# are timed wrongly until it is read again, so it is read once more.
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/route.spef
read_spef $build/route.spef
stage_read_sdc $sdc_file
read_spef $build/route.spef
stage_timing_report route
report_spine_utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_save route
