source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
load_corners $place_corner
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file
set_dont_use_cells
flow_hook floorplan_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# OUTLINE
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# TRACKS
source $kit_dir/openRoad/make_tracks.tcl

# Every third M6 track stays free for the top, so M6 takes two patterns of
# three times the pitch, offset by one and two tracks from the kit's grid.
set m6 [[ord::get_db_tech] findLayer $reserved_layer]
set m6_grid [$block findTrackGrid $m6]
set m6_offset [expr {round($reserved_track_offset * $dbu)}]
set m6_pitch [lindex [$m6_grid getGridPatternY 0] 2]
if {[lindex [$m6_grid getGridPatternY 0] 0] != $m6_offset} {
  error "floorplan: the kit's first $reserved_layer track has moved"
}
set m6_x [$m6_grid getGridPatternX 0]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}$m6_x
set pattern_pitch [expr {$reserved_track_period * $m6_pitch}]
for {set track 1} {$track < $reserved_track_period} {incr track} {
  set start [expr {$m6_offset + $track * $m6_pitch}]
  set count [expr {int(($die_height * $dbu - $start) / $pattern_pitch) + 1}]
  $m6_grid addGridPatternY $start $count $pattern_pitch
}

# MACROS
# Four columns of two on the west side. The pins of fakeram_256x128 lie on
# its west edge in R0, so columns one and three are mirrored (MY) and face
# columns two and four across the two logic channels. Each bank's pair of
# macros sits at one height, either side of its channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 macros, found [llength $macros]"
}
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

set column_x {}
set x [snap_up $core_margin $macro_grid_x]
foreach gap [list $channel_width $column_gap $channel_width] {
  lappend column_x $x
  set x [snap_up [expr {$x + $macro_width + $gap}] $macro_grid_x]
}
lappend column_x $x
set column_orient {MY R0 MY R0}

# The two rows of macros leave a street between them, through which the
# channels reach the east half on the lower layers.
set stack_height [expr {2 * $macro_height + $macro_street}]
set lower_y [snap_near [expr {$core_margin + ($core_top - $core_margin - $stack_height) / 2}] $macro_grid_y]
set upper_y [snap_up [expr {$lower_y + $macro_height + $macro_street}] $macro_grid_y]

set index 0
foreach channel {0 1} {
  foreach row_y [list $upper_y $lower_y] {
    foreach side {0 1} {
      set column [expr {2 * $channel + $side}]
      set name [lindex $macros $index]
      place_macro -macro_name $name -location [list [lindex $column_x $column] $row_y] \
        -orientation [lindex $column_orient $column]
      puts [format "floorplan: %s, column %d at %.3f %.3f um" $name $column [lindex $column_x $column] $row_y]
      incr index
    }
  }
}

# CHANNELS
# The channels are for the bank logic, the read registers and the hold
# buffers of the macro inputs. Without a cap the placer fills them, and the
# rows above, below and between the macros, with other logic, whose nets
# then need more tracks across the macro block than it has. These caps steer
# global placement only.
foreach channel {0 1} {
  set left [expr {[lindex $column_x [expr {2 * $channel}]] + $macro_width}]
  set right [lindex $column_x [expr {2 * $channel + 1}]]
  create_blockage -region [list $left $lower_y $right [expr {$upper_y + $macro_height}]] \
    -max_density $channel_density
}
set block_right [expr {[lindex $column_x 3] + $macro_width + $macro_halo}]
set stack_bottom [expr {$lower_y - $macro_halo}]
set stack_top [expr {$upper_y + $macro_height + $macro_halo}]
create_blockage -region [list $core_margin $core_margin $block_right $stack_bottom]
create_blockage -region [list $core_margin [expr {$lower_y + $macro_height}] $block_right $upper_y]
create_blockage -region [list $core_margin $stack_top $block_right $core_top]

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# All pins are on the east edge, which faces the spine, and on M4, whose
# tracks keep their place when the top mirrors the partition. Each group is
# spread evenly over its third of the edge, bus bits in order, so that the
# placer draws the pivot array up to the enqueue pins and the front down to
# the dequeue pins.
set third [expr {$die_height / 3.0}]
set groups [dict create enqueue {} middle {} dequeue {}]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_property $port name}]] {
  if {[string match $enqueue_pins $port]} {
    dict lappend groups enqueue $port
  } elseif {[string match $dequeue_pins $port]} {
    dict lappend groups dequeue $port
  } else {
    dict lappend groups middle $port
  }
}

set m4 [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {[$m4 getPitch] / double($dbu)}]
set track_offset [expr {[lindex [[$block findTrackGrid $m4] getGridPatternY 0] 0] / double($dbu)}]
set pin_size [list [expr {3.5 * [$m4 getWidth] / double($dbu)}] [expr {[$m4 getWidth] / double($dbu)}]]
foreach {group bottom} [list enqueue [expr {2 * $third}] middle $third dequeue 0.0] {
  set ports [dict get $groups $group]
  set step [expr {($third - 2 * $pin_margin) / [llength $ports]}]
  set index 0
  foreach port [lreverse $ports] {
    set y [expr {$bottom + $pin_margin + ($index + 0.5) * $step}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $die_width $y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $ports] $group pins, [format %.2f $step] um apart"
}

# SCAN
scan_swap_flops $scan_masters
flow_hook floorplan_end

stage_save floorplan
