source [file join [file dirname [info script]] setup.tcl]

kit_read_lefs
load_corners {slow fast}
stage_load route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook eco_start

# DETOURS
# On a crowded route the router took one SRAM read net 483 um round a
# 187 um span, and the routed repair found no place for a buffer on it, and
# an INVx2 drove 209 um of wire over a 73 um span into a macro channel, at
# 494 ps of slew against 320. Every net on a failing setup path, or at a
# pin near its slew limit or over its load limit, that runs far longer than
# its pins' bounding box is taken up and routed again.
set detour_ratio 1.5
set detour_extra 20.0   ;# um
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/eco.detour.spef
read_spef $build/eco.detour.spef
stage_read_sdc $sdc_file
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend candidates [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
# Sign-off's extraction read one net 2% over the limit where ours read it
# under (327 ps against 320, a 24 um span routed about 350 um), so pins are
# taken from the slew margin under the limit.
set slew_limit 320.0   ;# ps, the cells' max_transition
set_max_transition [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}] [current_design]
report_check_types -max_slew -max_capacitance -violators > $reports/eco.limits.rpt
set_max_transition $slew_limit [current_design]
set channel [open $reports/eco.limits.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $nets] > 0} {
      lappend candidates [get_full_name $nets]
    }
  }
}
close $channel
set detours {}
foreach name [lsort -unique $candidates] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
  set length [expr {[[$net getWire] getLength] / $microns}]
  if {$length > $detour_ratio * $span + $detour_extra} {
    puts [format "eco: %s routed %.1f um over a span of %.1f um" $name $length $span]
    dict set detours $name $net
  }
}
dict for {name net} $detours {
  odb::dbWire_destroy [$net getWire]
}
if {[dict size $detours] > 0} {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $reports/eco.detour.rpt
}
puts "eco: [dict size $detours] nets routed again"

# REPAIR AFTER THE REROUTE
# A rerouted net can come out no shorter, and on the layout of d3d2eb0 seven
# pins ended over the slew limit after the reroute. The routed repair of the
# route stage runs again on the new wires, with the fillers taken out so
# that its buffers find room.
remove_fillers
flow_hook eco_detoured
filler_placement $filler_cells
check_placement

# VT SWAPS
# After the reroute the flow read -1.1 ps at an SRAM write pin on the layout
# of d13b65a. LVT cells on the paths within swap_margin of a miss take their
# SLVT twins, which have the same footprint and pins, so no wire moves.
set swap_margin 3.0   ;# ps, against sign-off's own extraction
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/eco.detour.spef
read_spef $build/eco.detour.spef
stage_read_sdc $sdc_file
set swaps 0
foreach path [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells] == 0} {
      continue
    }
    set inst [$block findInst [get_full_name $cells]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [get_property $cells ref_name]
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> base] && [llength [get_lib_cells -quiet */${base}SL]] > 0} {
      replace_cell $cells [get_lib_cells */${base}SL]
      incr swaps
    }
  }
}
puts "eco: $swaps cells swapped to SLVT on paths within $swap_margin ps of a miss"
vt_limit_slvt_share $slvt_share_max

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
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
stage_read_sdc $sdc_file
stage_timing_report eco
