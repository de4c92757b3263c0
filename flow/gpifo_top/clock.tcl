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

# CLOCKS IN PHASE
# In shift both clock pins are driven in phase, and each partition holds
# its two trees in step at its pins. The spine's two trees must therefore
# end together too, or every crossing inside the partitions sees the gap.
# The earlier tree is delayed at its root to the later one's median.
# The placement estimate puts ring_clk's run from its corner pin over
# u_part2 about 300 ps later than extraction does, so the trees are
# measured, here and in the partition balance below, on global routes.
global_route
set tap_estimate -global_routing
estimate_parasitics -global_routing
set medians {}
foreach clock {clk ring_clk} {
  dict set medians $clock [tap_register_median $clock]
}
lassign [lsort -stride 2 -index 1 -real $medians] early early_median late late_median
puts [format "clock: %s registers at %.1f ps, %s at %.1f ps" $early $early_median $late $late_median]
tap_delay_clock $early $late_median $clock_phase_tolerance $clock_phase_buffers $clock_phase_stages

# PARTITION BALANCE
# The partition's registers see the edge at its clock pin plus the view's
# clock tree path, less the offset for its median flop. Where the builder
# brings a pin in earlier than that target, by more than the tolerance,
# buffers in front of the pin make up the difference.
proc view_insertion {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0 || ($next > 0 && $arc > $next)} {
    error "clock: $view has no clock tree path for $pin"
  }
  regexp -start $arc {values\s*\(\s*"([^"]*)"} $text -> values
  set values [split $values ,]
  return [lindex $values [expr {min($::insertion_slew_index, [llength $values] - 1)}]]
}

proc spine_median {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# A delay buffer moves a pin by 20 ps or more. A pin left further off its
# target than the tolerance is trimmed by resizing the buffers that drive it
# alone, from the pin up to the first shared net.
proc trim_pin_drivers {iterm target tolerance masters} {
  set arrival [tap_pin_arrival $iterm]
  set sink $iterm
  while {abs($arrival - $target) > $tolerance} {
    set net [$sink getNet]
    set driver [tap_net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set best $original
    if {$best ni $masters} {
      break
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best_miss [expr {abs($arrival - $target)}]
    foreach master $masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set miss [expr {abs([tap_pin_arrival $iterm] - $target)}]
      if {$miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    $inst setDoNotTouch $kept
    set arrival [tap_pin_arrival $iterm]
    if {$best ne $original} {
      puts [format "clock: %s trimmed at %s (%s), %.1f ps against %.1f ps" \
        [tap_pin_name $iterm] [$inst getName] $best $arrival $target]
    }
    set sink [$inst findITerm A]
  }
  return $arrival
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set view $partition_views/${partition}_$place_corner.lib
set trim_buffers [lsort -unique [concat $partition_delay_buffers $clock_buffers]]
estimate_parasitics $tap_estimate
foreach clock $partition_clock_pins {
  set median [spine_median $clock]
  set insertion [view_insertion $view $clock]
  set offset [dict get $partition_clock_offset $clock]
  set target [expr {$median - $insertion + $offset}]
  foreach {name column row orient} $partitions {
    set pin [[$block findInst $name] findITerm $clock]
    puts [format "clock: %s/%s at %.1f ps, aimed at %.1f ps (spine %.1f ps, view %.1f ps, offset %.1f ps)" \
      $name $clock [tap_pin_arrival $pin] $target $median $insertion $offset]
    lassign [$pin getAvgXY] found pin_x pin_y
    set reach [expr {round(($row_halo_x + 1.0) * $dbu)}]
    set x [expr {$column eq "west" ? $pin_x + $reach : $pin_x - $reach - round(1.0 * $dbu)}]
    tap_delay_sink $pin ${name}_$clock $target $partition_clock_tolerance $partition_delay_buffers \
      [dict create x $x y $pin_y]
  }

  # Pins that share a parent net move when a sibling's driver is resized,
  # so the trim runs twice.
  foreach pass {1 2} {
    foreach {name column row orient} $partitions {
      set pin [[$block findInst $name] findITerm $clock]
      trim_pin_drivers $pin $target $partition_clock_tolerance $trim_buffers
    }
  }
}

# POST-TREE TIMING
# Port delays count from the tree's mean arrival once the tree is built, so
# the constraints are read again, after the estimate of its wires.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_read_sdc $sdc_file
repair_timing -setup -repair_tns 100
vt_limit_slvt_share $slvt_share_max
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
flow_hook clock_end

# BALANCE REPORT
estimate_parasitics -placement
stage_read_sdc $sdc_file
report_clock_latency -clock clk > $reports/clock.latency.rpt
foreach clock $partition_clock_pins {
  set median [spine_median $clock]
  set insertion [expr {[view_insertion $view $clock] - [dict get $partition_clock_offset $clock]}]
  puts [format "clock: %s spine flops %.1f ps (median), partition tree %.1f ps to its median flop" \
    $clock $median $insertion]
  foreach {name column row orient} $partitions {
    set arrival [get_property [get_pins $name/$clock] arrival_max_rise]
    puts [format "clock: %s/%s pin %.1f ps, registers %.1f ps, %+.1f ps from the spine" \
      $name $clock $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $median}]]
  }
}
stage_timing_report clock
report_spine_utilization
stage_save clock
