set scope $::env(CLOCK_SCOPE)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set from [expr {[info exists ::env(REPORT_FROM)] ? $::env(REPORT_FROM) : "eco"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set part_dir $build_root/gpifo_part
set top_dir $build_root/gpifo_top
set scopes {part top flat}
set clocks {clk ring_clk}

proc report_file {scope} {
  set level [expr {$scope eq "part" ? "gpifo_part" : "gpifo_top"}]
  return $::build_root/$level/reports/clock.$scope.tsv
}

proc require {path} {
  if {![file exists $path]} {
    puts "clock_report: FAIL $path is missing"
    exit 1
  }
}

# TABLE
# Each scope writes its rows in a session of its own. The table reads them
# all back and fails when one is missing or has no row for a clock. The last
# column is how far a group's median runs ahead of its reference: the
# level's flops for the SRAMs, the spine's for a partition.
if {$scope eq "table"} {
  set rows {}
  foreach name $scopes {
    set path [report_file $name]
    require $path
    set channel [open $path]
    set lines [lrange [split [string trim [read $channel]] "\n"] 1 end]
    close $channel
    foreach clock $clocks {
      if {[lsearch -glob $lines "$name\t$clock\t*"] < 0} {
        puts "clock_report: FAIL $path has no row for $clock"
        exit 1
      }
    }
    lappend rows {*}$lines
  }
  set format "%-5s %-9s %-18s %7s %8s %8s %8s %8s %8s"
  puts [format $format scope clock group sinks min median max skew ahead]
  foreach line $rows {
    puts [format $format {*}[lrange [split $line "\t"] 0 8]]
  }
  puts "clock_report: ps, late arrival at [lindex [split [lindex $rows 0] "\t"] end] with derates"
  exit 0
}

# LOAD
set ::env(LEVEL) [expr {$scope eq "part" ? "gpifo_part" : "gpifo_top"}]
set ::env(LEVEL_DIR) [expr {$scope eq "part" ? $part_dir : $top_dir}]
if {$scope eq "flat"} {
  source flow/common/kit.tcl
  source flow/common/corners.tcl
  source flow/common/stage.tcl
  set sdc_file constraints/gpifo_top.func.sdc
  set partitions {u_part0 u_part1 u_part2 u_part3}
  foreach path [list $top_dir/$from.v $part_dir/$from.v $top_dir/$from.spef $part_dir/$from.spef] {
    require $path
  }
  kit_read_lefs
  load_corners $corner
  read_verilog $top_dir/$from.v
  read_verilog $part_dir/$from.v
  link_design -hier gpifo_top
} else {
  source flow/$::env(LEVEL)/setup.tcl
  require $build/$from.odb
  require $build/$from.spef
  kit_read_lefs
  if {$scope eq "top"} {
    top_load_corners $corner
  } else {
    load_corners $corner
  }
  stage_load $from
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$scope eq "flat"} {
  read_spef $top_dir/$from.spef
  foreach instance $partitions {
    read_spef -path $instance $part_dir/$from.spef
  }
} else {
  read_spef $build/$from.spef
}

# SINKS
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc summary {values} {
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [median $values] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# The SRAMs count among the registers but not as macros, so they are told
# apart by their cell name.
proc sinks {clock} {
  set flops {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {$arrival ne "" && ![get_property $cell is_macro] && [get_property $cell ref_name] ni $::kit_macros} {
      dict lappend flops [get_full_name $pin] $arrival
    }
  }
  set macros {}
  foreach macro $::kit_macros {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
      set pin [get_pins -quiet [get_full_name $cell]/clk]
      if {$pin eq ""} {
        continue
      }
      set clock_names [lmap item [get_property $pin clocks] {get_name $item}]
      set arrival [get_property $pin arrival_max_rise]
      if {$clock in $clock_names && $arrival ne ""} {
        dict lappend macros [get_full_name $pin] $arrival
      }
    }
  }
  return [list $flops $macros]
}

# Reads one arc of the view's table, at the slew index that the top's
# balance uses.
proc view_insertion {view pin index} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0 || ($next > 0 && $arc > $next)} {
    return ""
  }
  regexp -start $arc {values\s*\(\s*"([^"]*)"} $text -> values
  set values [split $values ,]
  return [lindex $values [expr {min($index, [llength $values] - 1)}]]
}

set rows {}
proc row {clock group values {ahead ""}} {
  if {[llength $values] == 0} {
    puts "clock_report: FAIL no $group sinks on $clock"
    exit 1
  }
  lassign [summary $values] count low middle high spread
  set ahead [expr {$ahead eq "" ? "-" : [format %.1f $ahead]}]
  lappend ::rows [join [list $::scope $clock $group $count [format %.1f $low] [format %.1f $middle] \
    [format %.1f $high] [format %.1f $spread] $ahead] "\t"]
}

foreach clock $clocks {
  lassign [sinks $clock] flops macros
  set flop_arrivals [concat {*}[dict values $flops]]
  if {$scope eq "flat"} {
    set spine {}
    set groups {}
    dict for {name arrival} $flops {
      set instance [lindex [split $name /] 0]
      if {$instance in $partitions} {
        dict lappend groups $instance {*}$arrival
      } else {
        lappend spine {*}$arrival
      }
    }
    row $clock all $flop_arrivals
    row $clock spine $spine
    set spine_median [median $spine]
    foreach instance $partitions {
      set arrivals [dict get $groups $instance]
      row $clock $instance $arrivals [expr {$spine_median - [median $arrivals]}]
      set sram {}
      dict for {name arrival} $macros {
        if {[string match $instance/* $name]} {
          lappend sram {*}$arrival
        }
      }
      if {[llength $sram] > 0} {
        row $clock "$instance SRAM" $sram [expr {[median $arrivals] - [median $sram]}]
      }
    }
  } elseif {$scope eq "top"} {
    row $clock spine $flop_arrivals
    set spine_median [median $flop_arrivals]
    set view $partition_views/${partition}_$corner.lib
    require $view
    set insertion [view_insertion $view $clock $insertion_slew_index]
    if {$insertion eq ""} {
      puts "clock_report: FAIL $view has no clock tree path for $clock"
      exit 1
    }
    foreach {instance column row orient} $partitions {
      set arrival [get_property [get_pins $instance/$clock] arrival_max_rise]
      set arrivals [list [expr {$arrival + $insertion}]]
      row $clock "$instance view" $arrivals [expr {$spine_median - $arrival - $insertion}]
    }
  } else {
    row $clock flops $flop_arrivals
    set sram [concat {*}[dict values $macros]]
    if {[llength $sram] > 0} {
      row $clock SRAM $sram [expr {[median $flop_arrivals] - [median $sram]}]
    }
  }
}

set path [report_file $scope]
file mkdir [file dirname $path]
set channel [open $path.tmp w]
puts $channel [join {scope clock group sinks min_ps median_ps max_ps skew_ps ahead_ps corner} "\t"]
foreach line $rows {
  puts $channel "$line\t$corner"
}
close $channel
file rename -force $path.tmp $path
foreach line $rows {
  puts "clock_report: $line"
}
