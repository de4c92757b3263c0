# STAGE REPORT
lassign $argv level stage
set report build/$level/reports/$stage.timing.rpt
if {![file exists $report]} {
  puts "check_slack: FAIL $report is missing"
  exit 1
}

# SLACK FROM THE STAGE REPORT
set setup ""
set hold ""
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^worst slack max (\S+)} $line -> value]} {
    set setup $value
  }
  if {[regexp {^worst slack min (\S+)} $line -> value]} {
    set hold $value
  }
}
close $channel
if {$setup eq "" || $hold eq "" || ![string is double $setup] || ![string is double $hold]} {
  puts "check_slack: FAIL no worst setup and hold slack in $report"
  exit 1
}

# PENDING ROWS
set listed {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    lappend listed [lindex [split $line "\t "] 0]
  }
  close $channel
}

set failed 0
foreach {check value} [list setup $setup hold $hold] {
  set key "${level}_${stage}_${check}_slack"
  if {$value >= 0 && $key in $listed} {
    puts "check_slack: FAIL $key $value ps passes, but signoff/pending still lists it"
    incr failed
  } elseif {$value >= 0} {
    puts "check_slack: pass $key $value ps"
  } elseif {$key in $listed} {
    puts "check_slack: listed $key $value ps (signoff/pending)"
  } else {
    puts "check_slack: FAIL $key $value ps, not listed in signoff/pending"
    incr failed
  }
}
exit [expr {$failed > 0}]
