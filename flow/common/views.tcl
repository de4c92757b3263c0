source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
file mkdir $build/views
kit_read_lefs

# OBSTRUCTION EDITS
# Rewrites the OBS rectangles of one layer in a written abstract. Each one
# is passed to the clip command, which returns the rectangles to keep, and
# the extra rectangles are added at the end.
proc abstract_edit_layer {lef_file layer_name clip extra} {
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obs 0
  set on_layer 0
  set edited 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$in_obs && $word eq "END"} {
      if {[llength $extra] > 0} {
        lappend out "    LAYER $layer_name ;"
        foreach rect $extra {
          lappend out [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
      }
      set in_obs 0
      set on_layer 0
      set edited 1
    } elseif {$in_obs && $word eq "LAYER"} {
      set on_layer [expr {[lindex $line 1] eq $layer_name}]
    } elseif {$in_obs && $on_layer && $word eq "RECT"} {
      foreach rect [{*}$clip [lrange $line 1 4]] {
        lappend out [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      continue
    } elseif {$word eq "OBS"} {
      set in_obs 1
    }
    lappend out $line
  }
  if {!$edited} {
    error "views: no OBS section in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# RESERVED TRACKS
# The abstract's bloated obstructions merge across the tracks that the level
# leaves free for the level above. The reserved layer is obstructed track by
# track instead, on every track of the level's own grid, which never holds a
# reserved one, so the top can route over the partition on those tracks.
proc abstract_open_reserved_tracks {lef_file layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    lappend tracks [list [microns [$die xMin]] [microns [expr {$y - $half}]] \
      [microns [$die xMax]] [microns [expr {$y + $half}]]]
  }
  if {[llength $tracks] == 0} {
    error "views: no $layer_name tracks to obstruct"
  }
  abstract_edit_layer $lef_file $layer_name {apply {{rect} {return {}}}} $tracks
}

# PIN EDGE
# The bloated obstructions wrap the pin column and stop one spacing short of
# each pin. Being wide, they ask the top's wires for the wide-metal spacing
# (72 nm on M4), so a via that the top drops onto a pin from the mirrored
# side broke it. Along every edge that holds pins, the pin layer is
# obstructed by the level's own wires and vias instead, shape by shape,
# as deep as the top leaves open beside its pins.
proc abstract_pin_edge_strips {layer depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strips {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set gaps [dict create \
          west [expr {[$box xMax] - [$die xMin]}] east [expr {[$die xMax] - [$box xMin]}] \
          south [expr {[$box yMax] - [$die yMin]}] north [expr {[$die yMax] - [$box yMin]}]]
        lassign [lsort -stride 2 -index 1 -integer $gaps] edge reach
        if {![dict exists $strips $edge] || [dict get $strips $edge] < $reach} {
          dict set strips $edge $reach
        }
      }
    }
  }
  set rects {}
  dict for {edge reach} $strips {
    set reach [expr {$reach + $depth}]
    switch $edge {
      west  {lappend rects [list [$die xMin] [$die yMin] [expr {[$die xMin] + $reach}] [$die yMax]]}
      east  {lappend rects [list [expr {[$die xMax] - $reach}] [$die yMin] [$die xMax] [$die yMax]]}
      south {lappend rects [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $reach}]]}
      north {lappend rects [list [$die xMin] [expr {[$die yMax] - $reach}] [$die xMax] [$die yMax]]}
    }
  }
  return $rects
}

proc clip_to_box {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  set x0 [expr {max($x0, $bx0)}]
  set y0 [expr {max($y0, $by0)}]
  set x1 [expr {min($x1, $bx1)}]
  set y1 [expr {min($y1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Each strip spans a whole edge, so a rectangle keeps one piece at most.
proc clip_out_of_strips {strips rect} {
  lassign $rect x0 y0 x1 y1
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$x0 >= $sx1 || $x1 <= $sx0 || $y0 >= $sy1 || $y1 <= $sy0} {
      continue
    }
    if {$sy0 <= $y0 && $sy1 >= $y1} {
      if {$sx0 > $x0} {
        set x1 $sx0
      } else {
        set x0 $sx1
      }
    } else {
      if {$sy0 > $y0} {
        set y1 $sy0
      } else {
        set y0 $sy1
      }
    }
    if {$x0 >= $x1 || $y0 >= $y1} {
      return {}
    }
  }
  return [list [list $x0 $y0 $x1 $y1]]
}

proc abstract_exact_pin_edges {lef_file layer_name depth} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set strips [abstract_pin_edge_strips $layer [expr {round($depth * [$block getDbUnitsPerMicron])}]]
  if {[llength $strips] == 0} {
    error "views: no $layer_name pins"
  }

  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set exact {}
  foreach box $boxes {
    foreach strip $strips {
      set piece [clip_to_box $box $strip]
      if {[llength $piece] > 0} {
        lappend exact [lmap value $piece {microns $value}]
      }
    }
  }

  # The level's own wire on a pin ends at the pin's inner end, so a top wire
  # that stops on the pin puts its end inside that shape's end-of-line
  # keep-out, which the router does not check across the abstract. Each pin's
  # own track is obstructed across the whole strip instead.
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        foreach strip $strips {
          lassign $strip x0 y0 x1 y1
          if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
          }
          if {$y0 == [$die yMin] && $y1 == [$die yMax]} {
            set track [list $x0 [$box yMin] $x1 [$box yMax]]
          } else {
            set track [list [$box xMin] $y0 [$box xMax] $y1]
          }
          lappend exact [lmap value $track {microns $value}]
        }
      }
    }
  }

  set strips_um [lmap strip $strips {lmap value $strip {microns $value}}]
  abstract_edit_layer $lef_file $layer_name [list clip_out_of_strips $strips_um] [lsort -unique $exact]
  puts "views: $layer_name obstructed by [llength $exact] shapes along [llength $strips] pin edges"
}

# PIN EDGE CUTS
# The level's own wire can leave a pin through a via on the pin itself, and
# the top's via onto the same pin then stood 24 nm from that cut, under the
# 33 nm that V4 needs. The cuts just below and above the pin layer along
# every pin edge are written as obstructions of their cut layers.
proc abstract_pin_edge_cuts {lef_file layer_name depth} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set strips [abstract_pin_edge_strips $layer [expr {round($depth * [$block getDbUnitsPerMicron])}]]
  set cut_layers [list [$layer getLowerLayer] [$layer getUpperLayer]]
  set cuts [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        continue
      }
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      foreach box [$via getBoxes] {
        set cut_layer [$box getTechLayer]
        if {$cut_layer ni $cut_layers} {
          continue
        }
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        foreach strip $strips {
          if {[llength [clip_to_box $rect $strip]] > 0} {
            dict lappend cuts [$cut_layer getName] [lmap value $rect {microns $value}]
            break
          }
        }
      }
    }
  }
  dict for {cut_name rects} $cuts {
    abstract_edit_layer $lef_file $cut_name {apply {{rect} {return [list $rect]}}} [lsort -unique $rects]
    puts "views: $cut_name obstructed by [llength [lsort -unique $rects]] cuts along the pin edges"
  }
}

# SUPPLY PIN SEGMENTS
# A level above draws a block's supply current at the middle of each pin
# shape. Written whole, a 214 um M6 pin of minimum width would carry its
# whole share from that one point to the nearest drops, although the block
# draws it through the cuts down to its own straps, and its own analysis
# counts the pin from the drops inward. Each supply pin is written as
# abutting ports instead, split midway between those cuts, so that each
# port's middle lies near its cut.
proc supply_pin_cuts {layer_name} {
  set block [ord::get_db_block]
  set cuts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq $layer_name} {
          lappend cuts [lmap value [$box getViaXY] {microns $value}]
        }
      }
    }
  }
  return $cuts
}

proc abstract_split_supply_pins {lef_file layer_name} {
  set cuts [supply_pin_cuts $layer_name]
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set supply 0
  set on_layer 0
  set pins 0
  set ports 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word in {PIN OBS} || ($word eq "END" && [llength $line] > 1)} {
      set supply 0
    } elseif {$word eq "USE" && [lindex $line 1] in {POWER GROUND}} {
      set supply 1
    } elseif {$word eq "LAYER"} {
      set on_layer [expr {[lindex $line 1] eq $layer_name}]
    } elseif {$supply && $on_layer && $word eq "RECT"} {
      lassign [lrange $line 1 4] x0 y0 x1 y1
      if {$x1 - $x0 < $y1 - $y0} {
        error "views: supply pin $line is not along x"
      }
      set along {}
      foreach cut $cuts {
        lassign $cut x y
        if {$y >= $y0 && $y <= $y1 && $x > $x0 && $x < $x1} {
          lappend along $x
        }
      }
      set along [lsort -real -unique $along]
      if {[llength $along] == 0} {
        error "views: no cut under supply pin $line"
      }
      set edges [list $x0]
      foreach left [lrange $along 0 end-1] right [lrange $along 1 end] {
        lappend edges [expr {round(($left + $right) / 2.0 * 1000) / 1000.0}]
      }
      lappend edges $x1
      foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        if {$low != $x0} {
          lappend out "    END" "    PORT" "      LAYER $layer_name ;"
        }
        lappend out [format "        RECT  %.3f %.3f %.3f %.3f ;" $low $y0 $high $y1]
        incr ports
      }
      incr pins
      continue
    }
    lappend out $line
  }
  if {$pins == 0} {
    error "views: no supply pins on $layer_name in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "views: $pins supply pins on $layer_name written as $ports ports"
}

# ABSTRACT
if {$view eq "lef"} {
  stage_load $::env(ABSTRACT_FROM)
  write_abstract_lef $build/views/$level.lef.tmp
  if {[info exists reserved_layer]} {
    abstract_open_reserved_tracks $build/views/$level.lef.tmp $reserved_layer
  }
  if {[info exists pin_layer]} {
    abstract_exact_pin_edges $build/views/$level.lef.tmp $pin_layer $pin_edge_depth
    abstract_pin_edge_cuts $build/views/$level.lef.tmp $pin_layer $pin_edge_depth
  }
  if {[info exists reserved_layer]} {
    abstract_split_supply_pins $build/views/$level.lef.tmp $reserved_layer
  }
  file rename -force $build/views/$level.lef.tmp $build/views/$level.lef
  exit
}

# TIMING VIEW
# One corner a session, and no driving cell on the inputs, which the model
# would otherwise count into every arc from the clock port.
load_corners $view
stage_load $::env(ABSTRACT_FROM)
set ::env(SDC_NO_DRIVERS) 1
read_sdc $sdc_file
set_layer_parasitics
if {$::env(ABSTRACT_FROM) in $clock_tree_stages} {
  set_propagated_clock [all_clocks]
}
if {$::env(ABSTRACT_FROM) in $routed_stages} {
  extract_parasitics -ext_model_file $kit_rc_rules
  write_spef $build/views/${level}_$view.spef
  read_spef $build/views/${level}_$view.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view $build/views/${level}_$view.lib
