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
# join a macro tree of their own, and are tapped afterwards from an ungated
# branch that reaches them about sram_clock_advance ahead of the flops.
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

proc tree_nets {root} {
  set nets [list $root]
  set front [list $root]
  while {[llength $front] > 0} {
    set further {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::clock_buffers} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    lappend nets {*}$further
    set front $further
  }
  return $nets
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max_rise]
    }
  }
  foreach bterm [$net getBTerms] {
    return 0.0
  }
  return ""
}

estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set flop_median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set tap_target [expr {$flop_median - $sram_clock_advance}]
puts "clock: flops at $flop_median ps (median), SRAM taps aimed at $tap_target ps"

dict for {inst root} $sram_clocks {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach net [tree_nets $root] {
    set arrival [net_arrival $net]
    if {$arrival eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / 1000.0}]
        set cost [expr {abs($arrival - $tap_target) + $tap_ps_per_um * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
  }
  [$inst findITerm clk] connect $best
  puts "clock: [$inst getName] tapped from [$best getName] ([net_arrival $best] ps)"
}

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

estimate_parasitics -placement
report_clock_latency -clock clk > $reports/clock.latency.rpt
stage_timing_report clock
stage_save clock
