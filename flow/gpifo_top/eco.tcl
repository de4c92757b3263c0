source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
top_load_corners {slow fast}
stage_load route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook eco_start

# ROUTER ECO
eco_route_markers $reports $eco_rounds $eco_reach
flow_hook eco_end

# NET NAMES
# The clock delay buffers and their output nets share names, which a
# Verilog reader refuses, so such a net takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
stage_save eco
write_verilog $build/eco.v

# REPORTS
# The SPEF is read again after the constraints, whose output loads are
# timed wrongly until then.
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
stage_read_sdc $sdc_file
read_spef $build/eco.spef
stage_timing_report eco
