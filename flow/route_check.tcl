# Router violation check

# Count the violations in a router report
# A missing report is an error, never a count of zero.
proc router_violation_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Stop on any violation that the detailed router left
# The router ends after its last iteration even with violations open, and
# r09's ECO route left 470 that the later stages would have carried on.
proc check_router_violations {report} {
  set count [router_violation_count $report]
  puts "route: $count violations left in $report"
  if {$count} {
    error "detailed route left $count violations, listed in $report"
  }
}
