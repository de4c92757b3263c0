# The nets of a clock tree, from its root down through the tree's buffers
proc tap_tree_nets {root buffers} {
  set nets [list $root]
  set front [list $root]
  while {[llength $front] > 0} {
    set further {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffers} {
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

proc tap_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tap_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tap_net_arrival {net} {
  set driver [tap_net_driver $net]
  if {$driver ne ""} {
    return [get_property [get_pins [tap_pin_name $driver]] arrival_max_rise]
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0.0
  }
  return ""
}

# Arrivals come from the placement estimate unless a level sets
# tap_estimate to -global_routing after a global route.
set tap_estimate -placement

proc tap_pin_arrival {iterm} {
  estimate_parasitics $::tap_estimate
  return [get_property [get_pins [tap_pin_name $iterm]] arrival_max_rise]
}

# Hangs a sink pin on a buffer of its own at x y (dbu), fed from the tree
# net whose arrival at the pin comes nearest the target. The likeliest
# nets by a simple delay model are tried in turn, each timed with its wire.
# Other taps are no candidates, and a tree buffer left without loads goes.
proc tap_sink {iterm root name target options} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict with options {}

  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [tap_net_driver $old]
      if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $buffers} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set input [$buffer findITerm A]

  set ranked {}
  foreach candidate [tap_tree_nets $root $buffers] {
    set arrival [tap_net_arrival $candidate]
    set driver [tap_net_driver $candidate]
    if {$arrival eq "" || $driver eq "" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    set cost [expr {abs($arrival + $delay + $ps_per_um * $distance - $target)}]
    lappend ranked [list $cost $candidate]
  }

  set best ""
  set best_miss 1e30
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    set candidate [lindex $item 1]
    $input connect $candidate
    set miss [expr {abs([tap_pin_arrival $iterm] - $target)}]
    if {$miss < $best_miss} {
      set best $candidate
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "taps: no tree net for [tap_pin_name $iterm]"
  }
  $input connect $best
  set_dont_touch [get_cells [$buffer getName]]
  set arrival [tap_pin_arrival $iterm]
  puts [format "clock: %s tapped from %s, %.1f ps against %.1f ps" [tap_pin_name $iterm] [$best getName] $arrival $target]
  return $arrival
}

# Delays a sink pin that the tree brings in early, with up to two buffers
# (or the stages given) in front of it at x y (dbu), so that the tree's own
# nets keep their load.
# Each stage takes the buffer size that brings the pin nearest the target,
# and none stays that would leave the pin further off.
proc tap_delay_sink {iterm name target tolerance masters options} {
  set block [ord::get_db_block]
  set stages 2
  dict with options {}
  set arrival [tap_pin_arrival $iterm]
  for {set stage 0} {$stage < $stages && $arrival < $target - $tolerance} {incr stage} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] ${name}_delay_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_delay_$stage]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output

    set best ""
    set best_miss 1e30
    foreach master $masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set miss [expr {abs([tap_pin_arrival $iterm] - $target)}]
      if {$miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    if {$best_miss >= abs($arrival - $target)} {
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $iterm connect $net
      puts [format "clock: %s left at %.1f ps, which no buffer brings nearer %.1f ps" \
        [tap_pin_name $iterm] $arrival $target]
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    set_dont_touch [get_cells [$buffer getName]]
    set arrival [tap_pin_arrival $iterm]
    puts [format "clock: %s delayed by %s, %.1f ps against %.1f ps" [tap_pin_name $iterm] $best $arrival $target]
  }
  return $arrival
}

# The median clock arrival of a clock's registers, macros left out
proc tap_register_median {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Delays a whole clock tree at its root, with buffers between the port and
# the tree's first buffer, until its registers' median arrival meets the
# target.
proc tap_delay_clock {clock target tolerance masters stages} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set roots {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] != 1} {
    error "taps: $clock has [llength $roots] tree roots, expected one"
  }
  set root [lindex $roots 0]
  estimate_parasitics $::tap_estimate
  set median [tap_register_median $clock]
  set root_target [expr {[tap_pin_arrival $root] + $target - $median}]
  lassign [[$root getInst] getLocation] x y
  tap_delay_sink $root ${clock}_balance $root_target $tolerance $masters \
    [dict create x $x y $y stages $stages]
  estimate_parasitics $::tap_estimate
  set median [tap_register_median $clock]
  puts [format "clock: %s registers at %.1f ps (median) against %.1f ps" $clock $median $target]
  return $median
}
