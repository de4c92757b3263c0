source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
load_corners {slow fast}
stage_load place
read_sdc $sdc_file
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook clock_start

set block [ord::get_db_block]

# SRAM CLOCKS
# The macros' clock pins stay off the tree while it is built, so they do not
# join a macro tree of their own, and get their own buffers afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
flow_hook clock_built

# STRAY REGISTERS
# The tree builder can leave a register far from the buffer of its cluster.
# One placed 20 um from its BUFx12f, with the cluster's other 27 registers
# within 6 um, read 90 ps of clock slew at TT after routing, against the
# limit of 60. A register that far from its leaf buffer moves to the nearest
# leaf buffer of the same clock net, before the tree is timed.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> root]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        dict lappend leaves $root [list [$term getNet] $x $y]
      }
    }
  }
}
set limit [expr {round($clock_stray_distance * [$block getDbUnitsPerMicron])}]
set moved 0
dict for {root drivers} $leaves {
  foreach driver $drivers {
    lassign $driver net x y
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      lassign [$term getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $limit} {
        continue
      }
      set best $net
      set best_distance $distance
      foreach other $drivers {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne $net} {
        $term disconnect
        $term connect $best
        incr moved
      }
    }
  }
}
puts "clock: $moved registers moved to a nearer leaf buffer"

estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $kit_macros} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set flop_median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set tap_target [expr {$flop_median - $sram_clock_advance}]
puts [format "clock: flops at %.1f ps (median), SRAM clock pins aimed at %.1f ps" $flop_median $tap_target]

# SRAM TAPS
# Each macro gets a buffer of its own beside its clock pin, so that no tree
# net carries the macro's 25 fF. The net that it hangs on is often three or
# four levels up the tree and 70 um away.
set dbu [$block getDbUnitsPerMicron]
set options [dict create buffers $clock_buffers master $sram_clock_buffer \
  delay $sram_buffer_delay ps_per_um $tap_ps_per_um trials $tap_trials]
set index 0
dict for {inst root} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    dict set options x [expr {[$box xMin] - $gap - round(1.0 * $dbu)}]
  } else {
    dict set options x [expr {[$box xMax] + $gap}]
  }
  dict set options y $pin_y
  tap_sink $pin $root sram_clock_$index $tap_target $options
  incr index
}

# RING CLOCK
# In shift both clock pins are driven in phase, and every crossing between
# the domains is timed as one clock. The ring_clk tree, about 100 registers,
# ends over 200 ps ahead of the core's, which left hold misses of that size
# on every crossing. Delay at its root brings its registers to the core's
# median. In func the domains are asynchronous, so the delay costs nothing.
tap_delay_clock ring_clk $flop_median $ring_clock_tolerance $ring_delay_buffers $ring_delay_stages

# POST-TREE TIMING
# Port delays count from the tree's mean arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
stage_read_sdc $sdc_file
repair_timing -setup -repair_tns 100
vt_limit_slvt_share $slvt_share_max
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
flow_hook clock_end

estimate_parasitics -placement
report_clock_latency -clock clk > $reports/clock.latency.rpt
stage_timing_report clock
stage_save clock
