source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners $place_corner
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file
set_dont_use_cells
flow_hook floorplan_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# OUTLINE
# Rows and the M5 to M7 tracks repeat every 1.728 um in x and 8.64 um in y.
# Off that grid a mirrored partition leaves its rows, and its reserved M6
# tracks miss the top's.
set part_master [[ord::get_db] findMaster $partition]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
if {[$part_master getWidth] % round($grid_x * $dbu) || [$part_master getHeight] % round($grid_y * $dbu)} {
  error "floorplan: $partition is $part_width x $part_height um, off the $grid_x x $grid_y um grid"
}
set die_width [expr {2 * $part_width + $spine_width}]
set die_height [expr {2 * $part_height + $channel_height}]
puts "floorplan: die $die_width x $die_height um, partition $part_width x $part_height um"

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Flush with the die edges, west column in R0 and east column in MY, so
# that every partition's pin edge faces the spine.
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend found [$inst getName]
  }
}
set expected {}
foreach {name column row orient} $partitions {
  lappend expected $name
}
if {[lsort $found] ne [lsort $expected]} {
  error "floorplan: expected partitions $expected, found $found"
}
set column_x [dict create west 0 east [expr {$part_width + $spine_width}]]
set row_y [dict create south 0 north [expr {$part_height + $channel_height}]]
foreach {name column row orient} $partitions {
  set location [list [dict get $column_x $column] [dict get $row_y $row]]
  place_macro -macro_name $name -location $location -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# The rows along the north and south edges go, because their outer rails
# would lie half outside the die.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($die_height * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# The y halo is half the channel, so the channel between the north and south
# pair loses its rows and only the spine keeps any.
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $row_halo_x -halo_width_y [expr {$channel_height / 2}]

# ROUTING OVER THE PARTITIONS
# Obstructions cover M1 to M5 and the unreserved M6 tracks of each partition,
# so the top routes over it only on M7 and the reserved tracks. A strip along
# the pin edge stays open for the wires into the partition pins.
set m6 [$tech findLayer $reserved_layer]
set m6_grid [$block findTrackGrid $m6]
set m6_first [lindex [$m6_grid getGridPatternY 0] 0]
set m6_pitch [lindex [$m6_grid getGridPatternY 0] 2]
set m6_half [expr {[$m6 getWidth] / 2}]
set m6_reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]

set pin_depth 0
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_depth [expr {max($pin_depth, [$part_master getWidth] - [$box xMin])}]
    }
  }
}
set edge_strip [expr {$pin_depth + round(0.5 * $dbu)}]

# An obstruction over an M6 pin of the partition would short it, so the
# tracks near its pins stay open along the pins and are closed beyond their
# ends. The partition's other M6 shapes are obstructions already.
set m6_end_clearance [expr {round(0.1 * $dbu)}]
set m6_pins {}
foreach mterm [$part_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6} {
        lappend m6_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set obstructions 0
foreach {name column row orient} $partitions {
  set box [[$block findInst $name] getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  if {$column eq "west"} {
    set x1 [expr {$x1 - $edge_strip}]
  } else {
    set x0 [expr {$x0 + $edge_strip}]
  }

  foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 [$box yMax]
    incr obstructions
  }

  # The partition counts its tracks from its own origin, which lies on the
  # top's track grid because its height is a whole number of periods.
  set tracks [expr {[$part_master getHeight] / $m6_pitch}]
  for {set track 0} {$track < $tracks} {incr track} {
    if {$track % $reserved_track_period == 0} {
      continue
    }
    set y [expr {$m6_first + $track * $m6_pitch}]
    set open {}
    foreach pin $m6_pins {
      lassign $pin low_x low_y high_x high_y
      if {$low_y < $y + $m6_reach && $high_y > $y - $m6_reach} {
        if {$orient eq "MY"} {
          lassign [list [expr {[$box xMax] - $high_x}] [expr {[$box xMax] - $low_x}]] low_x high_x
        } else {
          lassign [list [expr {[$box xMin] + $low_x}] [expr {[$box xMin] + $high_x}]] low_x high_x
        }
        lappend open [list [expr {$low_x - $m6_end_clearance}] [expr {$high_x + $m6_end_clearance}]]
      }
    }
    set start $x0
    foreach span [lsort -integer -index 0 $open] {
      lassign $span low_x high_x
      if {$low_x > $start} {
        odb::dbObstruction_create $block $m6 $start [expr {$y0 + $y - $m6_half}] \
          [expr {min($low_x, $x1)}] [expr {$y0 + $y + $m6_half}]
        incr obstructions
      }
      set start [expr {max($start, $high_x)}]
    }
    if {$start < $x1} {
      odb::dbObstruction_create $block $m6 $start [expr {$y0 + $y - $m6_half}] \
        $x1 [expr {$y0 + $y + $m6_half}]
      incr obstructions
    }
  }
}
puts "floorplan: $obstructions routing obstructions over the partitions"

# RING PINS
# The ring enters and leaves at the southwest corner and runs east to the
# spine over u_part2 on reserved M6 tracks. Its pins take every second
# reserved track, because on successive ones the global router found no
# room for the straight runs and sent a quarter of the ring nets up to
# 140 um round, past the slew limit.
set ring_ports {}
foreach port [get_ports $ring_pins] {
  lappend ring_ports [get_name $port]
}
set south_west [[$block findInst u_part2] getBBox]
set track $ring_first_track
foreach name [lsort -dictionary $ring_ports] {
  set y [expr {([$south_west yMin] + $m6_first + $track * $m6_pitch) / double($dbu)}]
  place_pin -pin_name $name -layer $reserved_layer -location [list 0.2 $y] -pin_size {0.4 0.032}
  incr track $ring_track_step
}

# SCAN
scan_swap_flops $scan_masters
flow_hook floorplan_end

stage_save floorplan
