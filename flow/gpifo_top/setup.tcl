set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {kit corners rc stage scan} {
  source $flow_dir/common/$library.tcl
}

set design gpifo_top
set sdc_file constraints/gpifo_top.func.sdc

# PARTITION VIEWS
set partition gpifo_part
set partition_views build/gpifo_part/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef $partition_views/$partition.lef
set partition_lib_pattern $partition_views/$partition.%s.lib

# OUTLINE
# The die follows the partition outline, read from its LEF.
set spine_width 34.56     ;# 20 x 1.728 um
set channel_height 8.64   ;# one M6 reservation period of 135 tracks
set channel_limit 12.0
set grid_x 1.728          ;# sites, M5 and M7 tracks
set grid_y 8.64           ;# rows and M6 tracks

# PARTITIONS
# name, column, row, orientation. Pins face the spine in both columns.
set partitions {
  u_part0 west north R0
  u_part1 east north MY
  u_part2 west south R0
  u_part3 east south MY
}

# ROWS
set row_halo_x 0.864      ;# 16 sites between the spine rows and a partition

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set supply_layers {M8 M9}

# Over a partition the top has M7 and the M6 tracks 0, 3, 6 ... counted from
# the partition's origin.
set reserved_layer M6
set reserved_track_period 3

# PINS
set north_pins {enq* clk rst_n}
set south_pins {deq* scan_*}
set ring_pins {ring_*}
set edge_pin_layer M5
set ring_first_track 69   ;# 4.4 um above the die corner

# TAPS
set tap_distance 25

# POWER
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.368  ;# one VDD and one VSS drop per pitch on every partition pin
set mesh_strap_width 1.6
set mesh_strap_pitch 8.64
set bump_columns 11
set bump_rows 11
set bump_pitch 34.56
set bump_size 16.0

# PLACEMENT
set place_corner slow
set place_density 0.6

proc top_read_views {corner} {
  global partition_lef partition_lib_pattern
  kit_read_lefs
  read_lef $partition_lef
  load_corners $corner
  read_liberty [format $partition_lib_pattern $corner]
}
