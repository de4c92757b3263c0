source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners $place_corner
stage_load power
read_sdc $sdc_file
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook place_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# Without timing, to give the flops a place for the chains and the pins an
# order by their loads.
global_placement -density $place_density -skip_io

# EDGE PINS
# Enqueue links, clk and rst_n on the north edge over the spine, dequeue
# links and scan on the south edge. clk comes in at the middle of the spine,
# where its tree starts.
set spine_west [[[$block findInst u_part0] getBBox] xMax]
set spine_east [[[$block findInst u_part1] getBBox] xMin]
set spine_x0 [expr {$spine_west / double($dbu) + $row_halo_x}]
set spine_x1 [expr {$spine_east / double($dbu) - $row_halo_x}]
set spine_middle [expr {($spine_west + $spine_east) / 2.0 / $dbu}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

place_pin -pin_name clk -layer $edge_pin_layer -location [list $spine_middle $die_top] \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer $edge_pin_layer \
  -location [list [expr {$spine_middle + $grid_x}] $die_top] -force_to_die_boundary

set north {}
foreach port [get_ports $north_pins] {
  if {[get_name $port] ni {clk rst_n}} {
    lappend north [get_name $port]
  }
}
set south {}
foreach port [get_ports $south_pins] {
  lappend south [get_name $port]
}
set_io_pin_constraint -pin_names $north -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names $south -region bottom:$spine_x0-$spine_x1
place_pins -hor_layers $reserved_layer -ver_layers $edge_pin_layer \
  -min_distance 2 -min_distance_in_tracks

# SCAN CHAINS
scan_stitch_chains $scan_chains $lockup_master
global_connect

# TIMED PLACEMENT
global_placement -density $place_density -timing_driven

# PORT BUFFERS
# Each port gets a buffer of its own beside its pin. The ring pins lie over
# u_part2, so their buffers stand at the west edge of the spine on the pin's
# own track, which leaves the ring a straight run on M6 to them. Repair would
# take out a moved buffer, or buffer the long port net again near the loads,
# so the buffers and the nets from the pins are kept from it. The clock
# pins' nets are left to the tree builder.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set rows_y0 [[$block getDieArea] yMax]
set rows_y1 0
foreach row [$block getRows] {
  set rows_y0 [expr {min($rows_y0, [[$row getBBox] yMin])}]
  set rows_y1 [expr {max($rows_y1, [[$row getBBox] yMax])}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set clock [expr {$name in $partition_clock_pins}]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] != 1 || [llength [get_lib_cells -quiet -filter is_buffer [$master getName]]] == 0} {
    # buffer_ports leaves the clock inputs, and a few others such as ring_rst_n.
    if {[$bterm getIoType] ne "INPUT"} {
      puts "place: output $name has no buffer of its own"
      continue
    }
    insert_buffer -net [string map {[ {\[} ] {\]}} [$net getName]] \
      -buffer_cell [expr {$clock ? $clock_root_buffer : $port_buffer}]
    set iterms [$net getITerms]
  }
  set buffer [[lindex $iterms 0] getInst]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set box [$buffer getBBox]
  set x [expr {min(max($pin_x, round($spine_x0 * $dbu)), round($spine_x1 * $dbu) - [$box getDX])}]
  set y [expr {min(max($pin_y, $rows_y0), $rows_y1 - [$box getDY])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  if {!$clock} {
    $net setDoNotTouch 1
  }
  incr port_buffers
}
puts "place: $port_buffers port buffers beside their pins"

estimate_parasitics -placement
stage_read_sdc $sdc_file
repair_design
detailed_placement
flow_hook place_repair
repair_timing -setup -repair_tns 100
vt_limit_slvt_share $slvt_share_max
detailed_placement
optimize_mirroring
check_placement
flow_hook place_end

# REPORTS
estimate_parasitics -placement
stage_read_sdc $sdc_file
stage_timing_report place
report_spine_utilization
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_save place
