source flow/gpifo_top/setup.tcl

kit_read_lefs
read_def $::env(POWER_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(POWER_OUT)
file mkdir $out

proc toml_points {file net layer points} {
  set items [lmap {x y} $points {format {["%s", %.3f, %.3f]} $layer $x $y}]
  puts $file "sources.$net = \["
  for {set first 0} {$first < [llength $items]} {incr first 4} {
    puts $file "  [join [lrange $items $first [expr {$first + 3}]] {, }],"
  }
  puts $file "\]"
}

# BUMPS
# The power stage lists a source on every M9 strap under each bump.
set bumps [dict create VDD {} VSS {}]
set table [open $::env(LEVEL_DIR)/power_sources.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] net layer x y
  dict lappend bumps $net $x $y
}
close $table
set file [open $out/gpifo_top.sources.toml w]
foreach net {VDD VSS} {
  toml_points $file $net M9 [dict get $bumps $net]
  puts "power_sources: gpifo_top $net [expr {[llength [dict get $bumps $net]] / 2}] points on M9"
}
close $file

# PARTITION DROPS
# Each via from a top M7 strap down to a partition's M6 pin is one source of
# the partition's own analysis, in the partition's coordinates. Mirrored
# copies are folded back about their own vertical axis.
set drops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $reserved_layer} {
          continue
        }
        lassign [$sbox getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set local_x [expr {$mirrored ? [$box xMax] - $x : $x - [$box xMin]}]
        lappend points [list [expr {$local_x / $dbu}] [expr {($y - [$box yMin]) / $dbu}]]
      }
    }
    set points [lsort -real -index 1 [lsort -real -index 0 $points]]
    dict set drops [$inst getName] $net $points
    puts "power_sources: [$inst getName] ([$inst getOrient]) $net [llength $points] drops"
  }
}

# The R0 copy gives the partition's sources. A mirrored copy whose drops
# differ is reported, since the partition is analysed once for all four.
set reference [lindex [lsort [dict keys $drops]] 0]
foreach name [dict keys $drops] {
  foreach net {VDD VSS} {
    if {[dict get $drops $name $net] ne [dict get $drops $reference $net]} {
      puts "power_sources: $name $net drops differ from $reference"
    }
  }
}
set file [open $out/gpifo_part.sources.toml w]
foreach net {VDD VSS} {
  toml_points $file $net $reserved_layer [concat {*}[dict get $drops $reference $net]]
}
close $file
