set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach library {kit corners rc stage scan vt spares eco taps} {
  source $flow_dir/common/$library.tcl
}

set design gpifo_part
set sdc_file constraints/gpifo_part.func.sdc
set shift_sdc_file constraints/gpifo_part.shift.sdc

# OUTLINE
set outline_grid_x 1.728
set outline_grid_y 8.64
# The trial outline holds the placed partition at 61% of the core. At
# SUBLISTS = 32 the scan cells, taps and macros take 25,570 um2 and placement
# adds about 1,140 um2 of buffers and larger cells, so 26,712 um2 go on a
# 43,880 um2 core. The outline is fixed at RTL freeze.
set die_width 216.0       ;# 125 x 1.728 um
set die_height 207.36     ;# 24 x 8.64 um
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) die_width die_height
}
set core_margin 1.08      ;# four rows

# MACROS
set macro_halo 1.08
set channel_width 12.96   ;# pin edge to pin edge
set column_gap 2.16       ;# between the backs of two columns
set macro_street 10.8     ;# between the two rows of macros
set channel_tolerance 0.5
set channel_density 40     ;# percent of a channel that cells may take
set macro_grid_x 0.432    ;# sites and M5 tracks
set macro_grid_y 2.16     ;# rows and M4 tracks

# PINS
set pin_layer M4
set pin_margin 2.0         ;# from the ends of each third
set pin_edge_depth 0.5     ;# beyond the pins, as the top leaves open beside them
set enqueue_pins {enq_*}
set dequeue_pins {deq_*}

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# The top routes its spine buses on M6 tracks 0, 3, 6 ... counted from the
# partition's origin, so the partition keeps the other two of every three.
set reserved_layer M6
set reserved_track_period 3
set reserved_track_offset 0.016   ;# the kit's first M6 track

# TAPS
set tap_distance 25

# SCAN
set scan_chains 8
set scan_masters {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_master DLLx1_ASAP7_75t_L

# STAGES
set clock_tree_stages {clock shift route eco}
set routed_stages {route eco}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_stray_distance 16.0   ;# um from a register to its leaf buffer
set sram_clock_advance 50.0   ;# ps ahead of the flops
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_buffer_delay 35.0    ;# ps of that buffer into a macro clock pin at SS
set tap_ps_per_um 0.3         ;# ps of tap wire, both estimated on the placed design
set tap_trials 4
set ring_clock_tolerance 10.0   ;# ps
set ring_delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set ring_delay_stages 16
set hold_margin 5.0
set slew_margin 10          ;# percent under the limit; sign-off's extraction reads slews up to 3% above ours
set shift_crossing_hold_margin 130.0   ;# ps of hold uncertainty from clk into ring_clk in shift
set shift_hold_margin 15.0   ;# the route stage's func repairs move these paths

# PLACEMENT
set place_corner slow
set place_density 0.65
set utilization_target 61.0
set utilization_tolerance 2.0

# SPARES
set spare_clusters {
  spare_front u_front
  spare_ring u_ring_stop
}
set spare_gates {
  NAND2x1_ASAP7_75t_L 6
  NOR2x1_ASAP7_75t_L 6
  INVx1_ASAP7_75t_L 6
  AO22x1_ASAP7_75t_L 4
  XOR2x2_ASAP7_75t_L 4
  BUFx2_ASAP7_75t_L 4
}
set slvt_share_max 32.0

# ROUTING
# M2 keeps more in hand than the layers above, where the channels' nets
# leave between the macros.
set routing_adjustments {M2 0.25 M3 0.1 M4 0.1 M5 0.1 M6 0.1}
set eco_rounds 3
set eco_reach 1.0          ;# um around a marker taken up after the first round

set filler_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
