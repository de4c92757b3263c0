# A cluster of spare gates for later metal changes, at the middle of the
# cells of the instance prefix, with either hierarchy separator. Their inputs are tied low and they
# are kept from repair, which would otherwise remove them as unloaded.
proc spares_place_cluster {name prefix masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$prefix\[./\]*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no placed cell under $prefix"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set spares [list $tie]

  set index 0
  dict for {master_name copies} $masters {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set spare [odb::dbInst_create $block $master ${name}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      lappend spares $spare
      incr index
    }
  }
  set_dont_touch [get_cells [lmap spare $spares {$spare getName}]]
  puts "spares: $name, $index gates at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
