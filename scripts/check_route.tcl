# ROUTER REPORT
lassign $argv level stage
if {$stage eq ""} {
  set stage route
}
set report build/$level/reports/$stage.drc.rpt
if {![file exists $report]} {
  puts "check_route: FAIL $report is missing"
  exit 1
}
set channel [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# PENDING ROWS
set listed {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    lappend listed [lindex [split $line "\t "] 0]
  }
  close $channel
}

set key "${level}_route_violations"
if {$violations == 0 && $key in $listed} {
  puts "check_route: FAIL $key 0 passes, but signoff/pending still lists it"
  exit 1
}
if {$violations == 0} {
  puts "check_route: pass $key 0"
  exit 0
}
if {$key in $listed} {
  puts "check_route: listed $key $violations (signoff/pending)"
  exit 0
}
puts "check_route: FAIL $key $violations, not listed in signoff/pending"
exit 1
