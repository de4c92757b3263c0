source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
file mkdir $build/views
kit_read_lefs

# RESERVED TRACKS
# The abstract's bloated obstructions merge across the tracks that the level
# leaves free for the level above. The reserved layer is obstructed track by
# track instead, on every track of the level's own grid, which never holds a
# reserved one, so the top can route over the partition on those tracks.
proc abstract_open_reserved_tracks {lef_file layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set x_min [expr {[$die xMin] / double($dbu)}]
  set x_max [expr {[$die xMax] / double($dbu)}]
  set rects {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" $x_min [expr {($y - $half) / double($dbu)}] $x_max [expr {($y + $half) / double($dbu)}]]
  }
  if {[llength $rects] == 0} {
    error "views: no $layer_name tracks to obstruct"
  }

  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obs 0
  set skipping 0
  set replaced 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$in_obs && $word eq "END"} {
      lappend out "    LAYER $layer_name ;" {*}$rects
      set in_obs 0
      set skipping 0
      set replaced 1
    } elseif {$in_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex $line 1] eq $layer_name}]
      if {$skipping} {
        continue
      }
    } elseif {$word eq "OBS"} {
      set in_obs 1
    }
    if {!$skipping} {
      lappend out $line
    }
  }
  if {!$replaced} {
    error "views: no OBS section in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
}

# ABSTRACT
if {$view eq "lef"} {
  stage_load $::env(ABSTRACT_FROM)
  write_abstract_lef $build/views/$level.lef.tmp
  if {[info exists reserved_layer]} {
    abstract_open_reserved_tracks $build/views/$level.lef.tmp $reserved_layer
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
