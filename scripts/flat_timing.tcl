set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set from [expr {[info exists ::env(REPORT_FROM)] ? $::env(REPORT_FROM) : "eco"}]
set part_dir $build_root/gpifo_part
set top_dir $build_root/gpifo_top
set reports $top_dir/reports
set partitions {u_part0 u_part1 u_part2 u_part3}
set corners {slow fast}
set modes {func shift}

proc result_file {corner mode} {
  return $::reports/flat.$mode.$corner.tsv
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# SUMMARY
# Every corner and mode is timed in a session of its own. The summary reads
# their results back and fails on a missing one or on any negative slack.
if {$::env(FLAT_CORNER) eq "summary"} {
  set format "%-6s %-6s %10s %10s %10s %10s"
  puts [format $format corner mode setup_wns setup_tns hold_wns hold_tns]
  set failed 0
  set listed {}
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
      lappend listed [lindex [split $line "\t "] 0]
    }
    close $channel
  }
  set misses {}
  foreach corner $corners {
    foreach mode $modes {
      set path [result_file $corner $mode]
      if {![file exists $path]} {
        puts "flat_timing: FAIL $path is missing"
        set failed 1
        continue
      }
      set channel [open $path]
      set values [split [lindex [split [string trim [read $channel]] "\n"] end] "\t"]
      close $channel
      if {[llength $values] != 6} {
        puts "flat_timing: FAIL $path is not a result"
        set failed 1
        continue
      }
      puts [format $format {*}$values]
      foreach check {setup hold} value [list [lindex $values 2] [lindex $values 4]] {
        if {![string is double -strict $value]} {
          lappend misses "FAIL flat_${corner}_${mode}_${check}_slack is not a number: $value"
          set failed 1
        } elseif {$value >= 0 && "flat_${corner}_${mode}_${check}_slack" in $listed} {
          lappend misses "FAIL flat_${corner}_${mode}_${check}_slack $value ps passes, but signoff/pending still lists it"
          set failed 1
        } elseif {$value < 0} {
          set key "flat_${corner}_${mode}_${check}_slack"
          if {$key in $listed} {
            lappend misses "listed $key $value ps (signoff/pending)"
          } else {
            lappend misses "FAIL $key $value ps, not listed in signoff/pending"
            set failed 1
          }
        }
      }
    }
  }
  foreach miss $misses {
    puts "flat_timing: $miss"
  }
  if {$failed} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: pass"
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
file delete [result_file $corner $mode]

# DESIGN
# The top's netlist and each partition's, linked flat, with every copy of the
# partition given its own extracted parasitics under its instance path.
source flow/common/kit.tcl
source flow/common/corners.tcl
foreach path [list $top_dir/$from.v $part_dir/$from.v $top_dir/$from.spef $part_dir/$from.spef \
                constraints/gpifo_top.$mode.sdc] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
kit_read_lefs
load_corners $corner
if {[catch {
  read_verilog $top_dir/$from.v
  read_verilog $part_dir/$from.v
  link_design -hier gpifo_top
} message]} {
  fail "netlists: $message"
}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance"
  }
}

# PARASITICS
# The parasitics are read ahead of the constraints, because the port budgets
# count from the register nearest the mean clock arrival, which the
# constraints look up as they are read. Read the other way round, the
# reference came from arrivals without wires.
if {[catch {read_spef $top_dir/$from.spef} message]} {
  fail "$top_dir/$from.spef: $message"
}
foreach instance $partitions {
  if {[catch {read_spef -path $instance $part_dir/$from.spef} message]} {
    fail "$part_dir/$from.spef under $instance: $message"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc constraints/gpifo_top.$mode.sdc} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]

# In func the scan enable is held low, as the sign-off's modes hold the
# inserted enable. The layout's SDC leaves it free so that shift paths get
# repaired, which would time scan_en into every flop of the partitions here.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# The top's constraints see the partitions through their views, so the
# SRAMs inside them get their doubled derate here, as in the partition's own.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TIMING
file mkdir $reports
set report $reports/flat.$mode.$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -violators -digits 1 >> $report

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set values {}
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no slack at $corner in $mode"
  }
  lappend values [format %.1f $value]
}

set channel [open [result_file $corner $mode] w]
puts $channel [join {corner mode setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} "\t"]
puts $channel [join [list $corner $mode {*}$values] "\t"]
close $channel
puts "flat_timing: $corner $mode setup WNS [lindex $values 0] TNS [lindex $values 1], hold WNS [lindex $values 2] TNS [lindex $values 3] ps"
