# Runs the router's checker over the whole block and returns its markers,
# each as a list of the rule, the nets named and the box in microns.
proc eco_check {report} {
  drt::check_drc -output_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set rule ""
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> rule]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list "$rule $layer" $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  return $markers
}

# Signal nets with wire within reach of a marker. Supply nets are never
# taken up, because the router does not draw them again.
proc eco_nets_near {box reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set reach [expr {round($reach * $dbu)}]
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]
  set nets {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Takes up the wires of the nets at each marker and routes them again, from
# the guides of the first global route. A round that leaves markers takes up
# the nets within reach of them as well, with a new seed.
proc eco_route_markers {reports rounds reach} {
  set block [ord::get_db_block]
  set markers [eco_check $reports/eco.before.rpt]
  set first [llength $markers]
  puts "eco: $first router violations before"
  for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
    set nets {}
    foreach marker $markers {
      lassign $marker rule marker_nets box
      puts "eco: round $round, $rule at $box, nets $marker_nets"
      lappend nets {*}$marker_nets
      if {$round > 1} {
        lappend nets {*}[eco_nets_near $box $reach]
      }
    }
    set taken 0
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco: round $round, $taken nets taken up"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $reports/eco.route.rpt -or_seed $round
    set markers [eco_check $reports/eco.drc.rpt]
    puts "eco: round $round, [llength $markers] router violations left"
  }
  if {$first == 0} {
    file copy -force $reports/eco.before.rpt $reports/eco.drc.rpt
  }
  return [llength $markers]
}
