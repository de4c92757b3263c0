set level $::env(LEVEL)
set build $::env(LEVEL_DIR)
set reports $build/reports
file mkdir $reports

proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc stage_load {stage} {
  read_db $::build/$stage.odb
}

# The DEF goes beside every database, since the open tools cannot read the
# router's own .odb.
proc stage_save {stage} {
  write_db $::build/$stage.odb.tmp
  write_def $::build/$stage.def.tmp
  file rename -force $::build/$stage.def.tmp $::build/$stage.def
  file rename -force $::build/$stage.odb.tmp $::build/$stage.odb
}

# Port budgets count from the register nearest the tree's mean arrival,
# which the constraints choose from the arrivals at the time they are read.
# Each stage reads them again once its wires are estimated or extracted, so
# that repairs and reports go by the register that sign-off chooses.
proc stage_read_sdc {file} {
  read_sdc $file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc stage_timing_report {stage} {
  set file $::reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  puts "flow: $stage timing"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
