source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners $place_corner
stage_load floorplan
flow_hook power_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 to M7 straps reach only the spine and the channel,
# because the partitions block M1 to M6 and have M7 straps of their own.
# M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.288
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.704
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch \
  -offset [expr {$mesh_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -pitch $mesh_strap_pitch \
  -offset [expr {$mesh_strap_pitch / 4}]

# Default V6 and V8 arrays break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION DROPS
# Each M7 strap over a partition drops onto every M6 supply pin of its net.
# The straps are twice as dense as in the spine, because those pins are
# minimum-width wires and carry the partition's whole current to the drops.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -halo [list $row_halo_x $row_halo_x $row_halo_x $row_halo_x]
add_pdn_stripe -grid partitions -layer M7 -width $m7_strap_width -pitch $drop_pitch \
  -offset [expr {$drop_pitch / 4}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# GRID CHECK
# The kit gives M8 and M9 no resistance, which stops the grid analysis. The
# values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
flow_hook power_end

# BUMPS
# The die is fed from a centred array of 16 um bumps at 34.56 um pitch, as
# many as fit in each direction, VDD where column and row add up to an even
# number and VSS elsewhere, so bumps of one net are about 49 um apart. Every
# M9 strap of the bump's net under its pad is one source point for the
# static IR analysis.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_columns [expr {int($die_width / $bump_pitch)}]
set bump_rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
puts "power: $bump_columns x $bump_rows bumps at $bump_pitch um pitch"
set top_supply [[ord::get_db_tech] findLayer [lindex $supply_layers end]]

set sources [open $build/power_sources.tsv w]
puts $sources "net\tlayer\tx_um\ty_um"
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_supply} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($strap_x - $x) <= $bump_size / 2} {
          puts $sources [format "%s\t%s\t%.3f\t%.3f" $net [$top_supply getName] $strap_x $y]
        }
      }
    }
  }
}
close $sources

stage_save power
