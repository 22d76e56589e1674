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

# Route again while violations are left
# r09's ECO route ended its iterations with 470 violations, after a restart
# on a pin without access. A further call of the router starts from the
# routed state and repairs only where violations are left, so up to two
# such calls are made before the stage stops.
proc route_out_violations {report route_args} {
  for {set extra 0} {$extra < 2} {incr extra} {
    set count [router_violation_count $report]
    if {!$count} {
      return
    }
    puts "route: $count violations left, routing again"
    detailed_route {*}$route_args
  }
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
