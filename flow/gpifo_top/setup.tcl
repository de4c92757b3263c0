set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {kit corners rc stage scan vt eco taps} {
  source $flow_dir/common/$library.tcl
}

set design gpifo_top
set sdc_file constraints/gpifo_top.func.sdc
set shift_sdc_file constraints/gpifo_top.shift.sdc

# PARTITION VIEWS
set partition gpifo_part
set partition_views [file join [file dirname $build] $partition views]
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef $partition_views/$partition.lef

# The partition abstract is read with the kit's LEFs, so that the library's
# picture and view scripts see it too.
if {[info procs kit_read_cell_lefs] ne ""} {
  rename kit_read_cell_lefs ""
}
rename kit_read_lefs kit_read_cell_lefs
proc kit_read_lefs {} {
  kit_read_cell_lefs
  read_lef $::partition_lef
}

proc top_load_corners {corners} {
  load_corners $corners
  foreach corner $corners {
    set view $::partition_views/${::partition}_$corner.lib
    if {[llength $corners] == 1} {
      read_liberty $view
    } else {
      read_liberty -corner $corner $view
    }
  }
}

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
set ring_track_step 6      ;# every second reserved track

# TAPS
set tap_distance 25

# SCAN
# Chains 0 to 3 of scan_in and scan_out are the top's own. The partitions'
# chains pass straight through to their pins.
set scan_chains 4
set scan_masters {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_master DLLx1_ASAP7_75t_L

# STAGES
set clock_tree_stages {clock shift route eco}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set partition_clock_pins {clk ring_clk}
set insertion_slew_index 3    ;# 20 ps on the slew axis of the partition view
set partition_clock_tolerance 5.0   ;# ps
# The clk pins are aimed so that the partitions' median clk flops lie near
# the spine's in flat timing, where the port budgets count from the register
# nearest the flat mean. The view's max_clock_tree_path stood about 44 ps
# after the partition's median flop in round thirteen, and about 18 ps after
# it in round fourteen, where the pins aimed 18 ps late put the partitions'
# median flops 21 to 26 ps after the spine's and the top's scan_out missed
# hold in flat timing at SS by 8 ps. The pins are now aimed 2 ps early, 20 ps
# before that. The partition's ring_clk flops lie within 2 ps of each other,
# but the estimate puts its ring_clk pins about 24 ps earlier against the
# spine than extraction does. The clock report's flat rows show the result.
set partition_clock_offset {clk -2.0 ring_clk -24.0}
set clock_phase_tolerance 10.0   ;# ps
set clock_phase_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_phase_stages 16
set partition_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set hold_margin 5.0
set shift_crossing_hold_margin 30.0   ;# ps of hold uncertainty from clk into ring_clk in shift
set slew_margin 10          ;# percent under the limit; sign-off's extraction reads slews up to 3% above ours

# POWER
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.368
set drop_pitch 5.184      ;# M7 over the partitions, one VDD and one VSS strap per pitch
set mesh_strap_width 1.6
set mesh_strap_pitch 8.64
set bump_pitch 34.56
set bump_size 16.0

# PLACEMENT
set place_corner slow
set place_density 0.6
set port_buffer BUFx3_ASAP7_75t_SL
set slvt_share_max 32.0

# ROUTING
set eco_rounds 3
set eco_reach 1.0          ;# um around a marker taken up after the first round

# Each Vt has its own implant, so each gets fillers of its own.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# All standard cells stand in the spine, so utilization is counted over its
# rows alone.
proc report_spine_utilization {} {
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]
        && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu2 [expr {pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  puts [format "flow: spine rows %.0f um2, cells and taps %.0f um2, utilization %.1f%%" \
    [expr {$row_area / $dbu2}] [expr {$cell_area / $dbu2}] [expr {100.0 * $cell_area / $row_area}]]
}

