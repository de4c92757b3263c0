proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_iterm_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Synchronizer wrappers are found by their first stage, and every register
# under the same instance is left out of the chains.
proc scan_synchronizers {block} {
  set prefixes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set at [string first first_stage $name]
    if {$at > 0 && [[$inst getMaster] isSequential]} {
      lappend prefixes [string range $name 0 [expr {$at - 1}]]
    }
  }
  return [lsort -unique $prefixes]
}

proc scan_is_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

proc scan_swap_flops {masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set prefixes [scan_synchronizers $block]

  set swap {}
  set kept {}
  set synchronizers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    if {[scan_is_synchronizer [$inst getName] $prefixes]} {
      incr synchronizers
    } elseif {[dict exists $masters [$master getName]]} {
      lappend swap $inst
    } elseif {[$master findMTerm SI] eq "NULL" && [$master findMTerm D] ne "NULL"} {
      lappend kept "[$inst getName] ([$master getName])"
    }
  }

  # The scan flop has two more pins than the plain one, so swapMaster
  # refuses it. Each flop is built again under its own name instead.
  foreach inst $swap {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $masters [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
  }

  puts "scan: [llength $swap] flops swapped, $synchronizers synchronizer flops kept out"
  puts "scan: [llength $kept] other flops and latches kept out"
  foreach name [lrange $kept 0 19] {
    puts "scan:   $name"
  }
}

# The clock domain of a flop is the port that its clock pin traces back to,
# through clock gates and buffers.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
    }
    set net [$input getNet]
  }
  return unknown
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The edge that a port lies on, by the nearest side of the die
proc scan_port_side {block name} {
  set bterm [$block findBTerm $name]
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      return [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    }
  }
  error "scan: port $name has no pin shape"
}

# Across runs parallel to the port edge, along away from it.
proc scan_axes {inst side} {
  set die [[ord::get_db_block] getDieArea]
  lassign [scan_center $inst] x y
  switch $side {
    east  {return [list $y [expr {[$die xMax] - $x}]]}
    west  {return [list $y [expr {$x - [$die xMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
    south {return [list $x [expr {$y - [$die yMin]}]]}
  }
}

proc scan_sort_across {flops side} {
  set keyed [lmap inst $flops {list [lindex [scan_axes $inst $side] 0] $inst}]
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

# A run of flops of one domain goes out from the port edge over its first
# half and comes back over its second, so that both ends of a chain lie by
# its scan ports. Without the turn a chain ended 139 um from scan_out, and
# its last flop missed the port budget by 36 ps.
proc scan_order {flops side} {
  set flops [scan_sort_across $flops $side]
  set half [expr {[llength $flops] / 2}]
  set ordered {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {-increasing -decreasing} {
    set keyed [lmap inst $part {list [lindex [scan_axes $inst $side] 1] $inst}]
    foreach item [lsort -real $direction -index 0 $keyed] {
      lappend ordered [lindex $item 1]
    }
  }
  return $ordered
}

proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_unloaded $input
  }
}

proc scan_stitch_chains {chains lockup_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
      dict lappend domains [scan_clock_root $inst] $inst
    }
  }
  # Each chain takes a strip parallel to the port edge. The core clock's
  # flops fill the strips, and the smaller domains sit in the middle of the
  # last chain between two lockup latches, so every chain starts and ends on
  # a clk flop. scan_in and scan_out are timed against clk, and a chain end
  # in ring_clk made them crossings in func mode.
  set side [scan_port_side $block "scan_in\[0\]"]
  set domain_of {}
  set order [lsort -command {apply {{a b} {
      upvar domains domains
      expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
    }}} [dict keys $domains]]
  set others {}
  foreach domain $order {
    set flops [dict get $domains $domain]
    puts "scan: domain $domain, [llength $flops] flops"
    foreach inst $flops {
      dict set domain_of $inst $domain
    }
    if {$domain eq [lindex $order 0]} {
      set base [scan_sort_across $flops $side]
    } else {
      lappend others {*}[scan_sort_across $flops $side]
    }
  }
  set total [expr {[llength $base] + [llength $others]}]
  set last_length [expr {$total / $chains}]
  if {[llength $others] >= $last_length - 1} {
    error "scan: [llength $others] flops outside the core clock do not fit inside one chain of $last_length"
  }
  set middle [expr {$total - $last_length + ($last_length - [llength $others]) / 2}]
  set sequence [concat [lrange $base 0 [expr {$middle - 1}]] $others [lrange $base $middle end]]

  set total [llength $sequence]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    set members {}
    set run {}
    foreach inst $strip {
      if {[llength $run] > 0 && [dict get $domain_of $inst] ne [dict get $domain_of [lindex $run 0]]} {
        lappend members {*}[scan_order $run $side]
        set run {}
      }
      lappend run $inst
    }
    lappend members {*}[scan_order $run $side]

    set net [scan_port_net $block "scan_in\[$chain\]"]
    set previous ""
    set latches 0
    foreach inst $members {
      if {$previous ne "" && [scan_clock_root $previous] ne [scan_clock_root $inst]} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[scan_center $inst]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $net
      set net [scan_iterm_net $block $inst QN]
      set previous $inst
    }

    # scan_out is tied low in the RTL until now. The tie goes if nothing
    # else uses it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      scan_remove_unloaded $tied
    }
    $port connect $net
    puts "scan: chain $chain, $length flops, $latches lockup latches, ends on [$previous getName]"
  }
}
