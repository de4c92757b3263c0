source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
file mkdir $build/views
kit_read_lefs

# ABSTRACT
if {$view eq "lef"} {
  stage_load $::env(ABSTRACT_FROM)
  write_abstract_lef $build/views/$level.lef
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
