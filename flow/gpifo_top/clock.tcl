source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners {slow fast}
stage_load place
read_sdc $sdc_file
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook clock_start

# TREE
# The tree builder balances each partition clock pin against the partition's
# own tree, which the view gives as max_clock_tree_path, so the partition's
# registers and the spine's see the edge together.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
flow_hook clock_built

# POST-TREE TIMING
# Port delays count from the tree's mean arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
vt_limit_slvt_share $slvt_share_max
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
flow_hook clock_end

# BALANCE REPORT
proc view_insertion {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0 || ($next > 0 && $arc > $next)} {
    return 0.0
  }
  regexp -start $arc {values\s*\(\s*"([^"]*)"} $text -> values
  set values [split $values ,]
  return [lindex $values [expr {min($::insertion_slew_index, [llength $values] - 1)}]]
}

estimate_parasitics -placement
report_clock_latency -clock clk > $reports/clock.latency.rpt
set view $partition_views/${partition}_$place_corner.lib
foreach clock $partition_clock_pins {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set insertion [view_insertion $view $clock]
  puts [format "clock: %s spine flops %.1f ps (median), partition tree %.1f ps" $clock $median $insertion]
  foreach {name column row orient} $partitions {
    set arrival [get_property [get_pins $name/$clock] arrival_max_rise]
    puts [format "clock: %s/%s pin %.1f ps, registers %.1f ps, %+.1f ps from the spine" \
      $name $clock $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $median}]]
  }
}
stage_timing_report clock
report_spine_utilization
stage_save clock
