if {![info exists ::env(LEVEL)]} {
  set ::env(LEVEL) gpifo_top
}
if {![info exists ::env(LEVEL_DIR)]} {
  set ::env(LEVEL_DIR) build/gpifo_top
}
source flow/gpifo_top/setup.tcl

set def_file $build/place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set routed_def $build/eco.def
if {[info exists ::env(ROUTED_DEF)]} {
  set routed_def $::env(ROUTED_DEF)
}
foreach file [list $partition_lef $def_file $routed_def] {
  if {![file exists $file]} {
    puts "check_top_floorplan: FAIL, $file is missing"
    exit 1
  }
}

kit_read_lefs
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set misses 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc figure {name value rule ok} {
  if {$ok} {
    puts [format "check_top_floorplan: %-28s %-12s %s" $name $value $rule]
  } else {
    puts [format "check_top_floorplan: %-28s %-12s %s  MISS" $name $value $rule]
    incr ::misses
  }
}

# PARTITIONS
set boxes {}
foreach {name column row orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition} {
    figure ${name}_orientation missing $orient 0
    continue
  }
  set placed [$inst getOrient]
  figure ${name}_orientation $placed $orient [expr {$placed eq $orient}]
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set on_grid [expr {[$box xMin] % round($grid_x * $dbu) == 0 && [$box yMin] % round($grid_y * $dbu) == 0}]
  figure ${name}_origin_um "[um [$box xMin]],[um [$box yMin]]" "on ${grid_x} x ${grid_y} grid" $on_grid

  set flush_x [expr {$column eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
  set flush_y [expr {$row eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
  figure ${name}_flush "[expr {$flush_x && $flush_y ? "yes" : "no"}]" "$column and $row die edges" \
    [expr {$flush_x && $flush_y}]
}
if {[dict size $boxes] != 4} {
  puts "check_top_floorplan: FAIL, partitions missing"
  exit 1
}

# MIRRORED PAIRS
foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
  lassign [dict get $boxes $west] wx0 wy0 wx1 wy1
  lassign [dict get $boxes $east] ex0 ey0 ex1 ey1
  set offset [um [expr {($ex0 - [$die xMin]) - ([$die xMax] - $wx1)}]]
  set ok [expr {$wy0 == $ey0 && $wy1 == $ey1 && $ex1 - $ex0 == $wx1 - $wx0 && $offset == 0}]
  figure ${west}_${east}_mirror_um $offset "0, same rows" $ok
}

# SPINE AND CHANNEL
set spine_x0 [lindex [dict get $boxes u_part0] 2]
set spine_x1 [lindex [dict get $boxes u_part1] 0]
set spine [um [expr {$spine_x1 - $spine_x0}]]
figure spine_width_um $spine "= $spine_width" [expr {abs($spine - $spine_width) < 1e-6}]
set channel [um [expr {[lindex [dict get $boxes u_part0] 1] - [lindex [dict get $boxes u_part2] 3]}]]
figure channel_height_um $channel "<= $channel_limit" [expr {$channel > 0 && $channel <= $channel_limit}]

set outside 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
    incr outside
  }
}
figure cells_outside_spine $outside "0 of $cells" [expr {$outside == 0}]

# ROUTING OVER THE PARTITIONS
# M1 to M5 must be closed over each partition but for a strip along its pin
# edge, and M6 must be closed on some tracks and open on every reserved one.
set m6 [$tech findLayer $reserved_layer]
set m6_pitch [$m6 getPitch]
set m6_first [lindex [[$block findTrackGrid $m6] getGridPatternY 0] 0]
set strip_limit [expr {round(2.0 * $dbu)}]
foreach {name column row orient} $partitions {
  lassign [dict get $boxes $name] px0 py0 px1 py1
  set closed {}
  set m6_closed 0
  set m6_on_reserved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] < $px0 || [$box xMax] > $px1 || [$box yMin] < $py0 || [$box yMax] > $py1} {
      continue
    }
    if {$layer eq $reserved_layer} {
      incr m6_closed
      set track [expr {(([$box yMin] + [$box yMax]) / 2 - $py0 - $m6_first) / double($m6_pitch)}]
      if {$track == round($track) && round($track) % $reserved_track_period == 0} {
        incr m6_on_reserved
      }
    } elseif {[$box yMin] == $py0 && [$box yMax] == $py1
              && ($px1 - $px0) - ([$box xMax] - [$box xMin]) <= $strip_limit} {
      lappend closed $layer
    }
  }
  set closed [lsort -unique $closed]
  figure ${name}_closed_layers [join $closed ,] "M1 to M5" [expr {$closed eq {M1 M2 M3 M4 M5}}]
  figure ${name}_m6_closed_tracks $m6_closed "> 0, none reserved" \
    [expr {$m6_closed > 0 && $m6_on_reserved == 0}]
}

# PIN SIDES
proc pin_box {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  return $box
}

set ring_origin [lindex [dict get $boxes u_part2] 1]
set ring_limit [expr {$ring_origin + ([lindex [dict get $boxes u_part2] 3] - $ring_origin) / 4}]

set sides [dict create north 0 south 0 ring 0]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set side ""
  foreach {group patterns} [list north $north_pins south $south_pins ring $ring_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $group
      }
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_spine [expr {$x > $spine_x0 && $x < $spine_x1}]
  switch $side {
    north {
      set ok [expr {$in_spine && [$box yMax] == [$die yMax]}]
    }
    south {
      set ok [expr {$in_spine && [$box yMin] == [$die yMin]}]
    }
    ring {
      set track [expr {($y - $ring_origin - $m6_first) / double($m6_pitch)}]
      set reserved [expr {$track == round($track) && round($track) % $reserved_track_period == 0}]
      set ok [expr {[$box xMin] == [$die xMin] && $y < $ring_limit && $reserved
                    && [[$box getTechLayer] getName] eq $reserved_layer}]
    }
    default {
      set ok 0
    }
  }
  if {$ok} {
    dict incr sides $side
  } else {
    lappend wrong $name
  }
}
dict for {side count} $sides {
  figure pins_$side $count "on its edge" [expr {$count > 0}]
}
figure pins_misplaced [llength $wrong] "0" [expr {[llength $wrong] == 0}]
foreach name [lrange $wrong 0 9] {
  puts "check_top_floorplan:   $name"
}

# ROUTING LAYERS
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
figure signal_top_layer [lindex [split $signal_layers -] end] "= $top_layer" \
  [expr {[lindex [split $signal_layers -] end] eq $top_layer}]
figure supply_layers $supply_layers "= M8 M9" [expr {$supply_layers eq {M8 M9}}]

set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set box [pin_box $bterm]
    if {$box ne "" && [[$box getTechLayer] getRoutingLevel] > $top_routing} {
      incr high_signal
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_signal
      }
    }
  }
}

# Routed signal wires are counted from the NETS section of the routed DEF,
# since the placed one has none.
set segments 0
set in_nets 0
set file [open $routed_def]
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer_name]} {
    incr segments
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
      incr high_signal
    }
  }
}
close $file
figure signal_shapes_above_top $high_signal "0 above $top_layer of $segments" \
  [expr {$segments > 0 && $high_signal == 0}]

foreach layer_name $supply_layers {
  set layer [$tech findLayer $layer_name]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          incr count
        }
      }
    }
  }
  figure ${layer_name}_supply_straps $count "> 0" [expr {$count > 0}]
}

if {$misses} {
  puts "check_top_floorplan: FAIL, $misses misses in $def_file and $routed_def"
  exit 1
}
puts "check_top_floorplan: PASS, $def_file and $routed_def"
