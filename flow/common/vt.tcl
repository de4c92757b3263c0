proc vt_is_slvt {master_name} {
  return [string match *_SL $master_name]
}

proc vt_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"
        && ![string match TAPCELL* [$master getName]]
        && ![string match FILLER* [$master getName]]
        && ![string match DECAP* [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc vt_slvt_share {} {
  set cells [vt_logic_cells]
  set slvt 0
  foreach inst $cells {
    if {[vt_is_slvt [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt [llength $cells]]
}

# SLVT cells with the most slack go back to LVT until the share is at most
# max_pct of the cells.
proc vt_limit_slvt_share {max_pct} {
  lassign [vt_slvt_share] slvt cells
  set allowed [expr {int(floor($max_pct * $cells / 100.0))}]
  puts [format "vt: %d SLVT of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {$slvt <= $allowed} {
    return
  }

  set ranked {}
  foreach inst [vt_logic_cells] {
    set name [[$inst getMaster] getName]
    if {![vt_is_slvt $name]} {
      continue
    }
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $inst "[string range $name 0 end-2]L"]
  }

  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$slvt - $swapped <= $allowed} {
      break
    }
    lassign $item slack inst lvt_name
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$lvt_name]
    incr swapped
  }
  puts "vt: $swapped SLVT cells swapped to LVT"
}
