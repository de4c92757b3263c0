source flow/$::env(LEVEL)/setup.tcl

kit_read_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# PENDING ROWS
# A miss listed in signoff/pending as LEVEL_NAME is reported and not counted,
# and a listed item that passes fails, so that its row is taken out.
set listed {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    lappend listed [lindex [split $line "\t "] 0]
  }
  close $channel
}

proc judge {name value pass limit} {
  set key "$::env(LEVEL)_$name"
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {$key in $::listed} {
    set verdict [expr {$pass ? "FAIL" : "listed"}]
  }
  puts [format "check_floorplan: %-6s %-28s %-14s %s" $verdict $name $value $limit]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match TAPCELL* [$master getName]]}]
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
judge outline_width_um $width [on_grid $width $outline_grid_x] "multiple of $outline_grid_x"
judge outline_height_um $height [on_grid $height $outline_grid_y] "multiple of $outline_grid_y"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {![physical_only $master]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization_pct [format %.1f $utilization] \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  "$utilization_target +- $utilization_tolerance"

# VT MIX
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
judge slvt_share_pct [format %.1f $slvt_share] [expr {$slvt_share <= $slvt_share_max}] \
  "at most $slvt_share_max"

# MACROS
# A macro's pin edge is the side where its signal pins lie. The strip in
# front of it, one channel wide, must hold no other macro and stay in the
# core, so that every pin edge faces a channel or the logic region.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set total [expr {$total + $x}]
        incr count
      }
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$total / $count < $middle ? "west" : "east"}]
}

proc overlaps {a_low a_high b_low b_high} {
  return [expr {$a_low < $b_high && $b_low < $a_high}]
}

judge macro_count [llength $macros] [expr {[llength $macros] == 8}] 8
set channels {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set edge [pin_edge $inst]
  judge "orient $name" $orient [expr {$orient in {R0 MY}}] "R0 or MY"

  set reach [expr {round(($channel_width - $channel_tolerance) * $dbu)}]
  if {$edge eq "west"} {
    set strip_low [expr {[$box xMin] - $reach}]
    set strip_high [$box xMin]
  } else {
    set strip_low [$box xMax]
    set strip_high [expr {[$box xMax] + $reach}]
  }
  set clear [expr {$strip_low >= [$core xMin] && $strip_high <= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [overlaps $strip_low $strip_high [$other_box xMin] [$other_box xMax]]
        && [overlaps [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
      set clear 0
    }
    if {$other ne $inst && $edge eq "east" && [pin_edge $other] eq "west"
        && [$other_box xMin] > [$box xMax]
        && [overlaps [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      set where "[$box yMin] [$box xMax]"
      if {![dict exists $channels $where] || $gap < [dict get $channels $where]} {
        dict set channels $where $gap
      }
    }
  }
  judge "pin edge $name" $edge $clear "faces a channel or logic"
}

# CHANNELS
judge channel_count [dict size $channels] [expr {[dict size $channels] == 4}] 4
dict for {where gap} $channels {
  judge "channel at [um [lindex $where 1]] [um [lindex $where 0]]" [format %.3f $gap] \
    [expr {abs($gap - $channel_width) <= $channel_tolerance}] "$channel_width +- $channel_tolerance"
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[overlaps [$box xMin] [$box xMax] [expr {[$keepout xMin] - $halo}] [expr {[$keepout xMax] + $halo}]]
        && [overlaps [$box yMin] [$box yMax] [expr {[$keepout yMin] - $halo}] [expr {[$keepout yMax] + $halo}]]} {
      incr intruders
    }
  }
}
judge cells_in_macro_halos $intruders [expr {$intruders == 0}] 0

# PINS
# Every signal pin is on the east edge on the pin layer, enqueue pins in the
# upper third, dequeue pins in the lower third and the rest in the middle.
set misplaced {}
set pins 0
set third [expr {[$die dy] / 3.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match $enqueue_pins $name]} {
    set band {2 3}
  } elseif {[string match $dequeue_pins $name]} {
    set band {0 1}
  } else {
    set band {1 2}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ne $pin_layer
          || $y < [lindex $band 0] * $third || $y > [lindex $band 1] * $third} {
        lappend misplaced $name
      }
    }
  }
}
judge signal_pins $pins [expr {$pins > 0}] "placed"
judge pins_off_their_side [llength $misplaced] [expr {[llength $misplaced] == 0}] \
  "0 (east edge, $pin_layer, by third)"
foreach name [lrange $misplaced 0 9] {
  puts "check_floorplan:      $name"
}

# LAYERS
judge top_signal_layer [lindex [split $signal_layers -] 1] \
  [expr {[lindex [split $signal_layers -] 1] eq $top_layer}] $top_layer
judge top_clock_layer [lindex [split $clock_layers -] 1] \
  [expr {[lindex [split $clock_layers -] 1] eq $top_layer}] $top_layer

# RESERVED M6 TRACKS
# Track k of the reserved layer, counted from the kit's first track at the
# partition's origin, belongs to the top when k is a multiple of the period.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set pitch [$layer getPitch]
set origin [expr {round($reserved_track_offset * $dbu)}]
set grid [$block findTrackGrid $layer]
set taken 0
set free 0
for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
  lassign [$grid getGridPatternY $pattern] start count step
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {($start + $index * $step - $origin) / double($pitch)}]
    if {abs($track - round($track)) > 1e-6 || round($track) % $reserved_track_period == 0} {
      incr taken
    } else {
      incr free
    }
  }
}
judge reserved_tracks_used $taken [expr {$taken == 0 && $free > 0}] "0 of $free"

set straps 0
set straps_off 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      incr straps
      set track [expr {(([$box yMin] + [$box yMax]) / 2.0 - $origin) / $pitch}]
      if {[$box getDY] > [$layer getWidth] || abs($track - round($track)) > 1e-6
          || round($track) % $reserved_track_period == 0} {
        incr straps_off
      }
    }
  }
}
judge "$reserved_layer straps off free tracks" $straps_off [expr {$straps > 0 && $straps_off == 0}] \
  "0 of $straps"

# ROUTED WIRES
# Signal wires are read from the NETS section of the routed DEF, since the
# placed one has none. No wire may run above the top layer, and every point
# of a wire on the reserved layer must lie on a free track, as must every
# track that a jog on that layer crosses.
proc reserved_crossed {low high} {
  set first [expr {int(ceil(($low - $::origin) / double($::pitch) - 1e-6))}]
  set last [expr {int(floor(($high - $::origin) / double($::pitch) + 1e-6))}]
  for {set track $first} {$track <= $last} {incr track} {
    if {$track % $::reserved_track_period == 0} {
      return 1
    }
  }
  return 0
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
set segments 0
set wires 0
set wires_off 0
set in_nets 0
set routed_def $::env(ROUTED_DEF)
set def [open $routed_def]
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {![regexp {(?:ROUTED|NEW) (\S+)(.*)} $line -> layer_name rest]} {
    continue
  }
  incr segments
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
    incr high_wires
  }
  if {$layer_name ne $reserved_layer} {
    continue
  }
  incr wires
  set points [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)} $rest]
  set previous ""
  set off 0
  foreach {match x y} $points {
    if {$y eq "*"} {
      set y $previous
    }
    if {$previous ne "" && $y != $previous} {
      set off [expr {$off || [reserved_crossed [expr {min($y, $previous)}] [expr {max($y, $previous)}]]}]
    }
    set track [expr {($y - $origin) / double($pitch)}]
    if {abs($track - round($track)) > 1e-6 || round($track) % $reserved_track_period == 0} {
      set off 1
    }
    set previous $y
  }
  incr wires_off $off
}
close $def
judge nets_above_top_layer $high_wires [expr {$segments > 0 && $high_wires == 0}] "0 of $segments"
judge "$reserved_layer wires off free tracks" $wires_off [expr {$wires_off == 0}] "0 of $wires"
puts "check_floorplan: wires from $routed_def"

# SCAN CHAINS
# Each chain is followed from scan_in[c] through SI and QN, lockup latches
# and any repeaters, to scan_out[c].
proc repeater_output {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[[$inst getMaster] isSequential] || $inputs != 1 || [llength $outputs] != 1} {
    return NULL
  }
  return [lindex $outputs 0]
}

# A scan input or lockup latch on the net comes first. Repair may have put
# buffers between two flops, so the search goes on through single-input
# cells, nearest first.
proc next_in_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 32 && [llength $front] > 0} {incr depth} {
    set further {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst [[$inst findITerm QN] getNet]]
        }
        if {$pin eq "D" && [string match scan_lockup* [$inst getName]]} {
          return [list latch $inst [[$inst findITerm Q] getNet]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set output [repeater_output [$iterm getInst]]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set front $further
  }
  return {}
}

proc reaches_port {net port_net} {
  set front [list $net]
  for {set depth 0} {$depth < 32 && [llength $front] > 0} {incr depth} {
    if {$port_net in $front} {
      return 1
    }
    set further {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set output [repeater_output [$iterm getInst]]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set front $further
  }
  return 0
}

set lengths {}
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    judge "chain $chain" missing 0 "scan_in to scan_out"
    continue
  }
  set net [$port getNet]
  set flops 0
  set last ""
  set reached 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    if {[reaches_port $net [$out getNet]]} {
      set reached 1
      break
    }
    set next [next_in_chain $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind inst net
    if {$kind eq "flop"} {
      incr flops
      set last [$inst getName]
    }
  }
  set ends_on_first_stage [expr {[string first first_stage $last] >= 0}]
  judge "chain $chain" "$flops flops" [expr {$reached && $flops > 0 && !$ends_on_first_stage}] \
    "scan_in to scan_out"
  if {$reached} {
    incr chains
    lappend lengths $flops
  }
}
judge scan_chains $chains [expr {$chains == $scan_chains}] $scan_chains
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge chain_length_spread $spread [expr {$spread <= 1}] "at most 1"
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
