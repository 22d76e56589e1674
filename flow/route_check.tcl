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

# The pin on which the router stopped for a lost access point (DRT-1231),
# read from the router's log; empty if it stopped for another reason
proc lost_access_pin {log} {
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    return $pin
  }
  return ""
}

# The net of a pin as the router names it: instance/terminal, or PIN/port
proc pin_net_name {block pin} {
  if {[regexp {^PIN/(.+)$} $pin -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port for the router's pin $pin"
    }
    set net [$bterm getNet]
  } else {
    set slash [string last / $pin]
    if {$slash < 1} {
      error "the router's pin $pin names no instance"
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the router's pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "no terminal for the router's pin $pin"
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    error "the router's pin $pin has no net"
  }
  return [$net getName]
}

# The net names in a drop file, one a line; none if there is no file
proc read_drop_file {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# Signal nets that join two or more pins and have no wire
# The timing repair of an ECO round, run with the incremental global router,
# drops the wires of every net of a cell that it swaps to another flavour
# (review row X23): a round that ended on swaps alone wrote r18's final
# database with three such nets, which sign-off found open.
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Stop on any such net
proc check_wired_nets {block where} {
  set names [unwired_nets $block]
  puts "route: [llength $names] signal nets without a wire in $where"
  if {[llength $names]} {
    error "[llength $names] signal nets have no wire in $where, among them [lrange $names 0 9]"
  }
}

# The routing shapes of a master: its pins' and its obstructions' boxes on
# routing and cut layers, sorted. A threshold swap keeps a cell's wires only
# if its new master has the same shapes; the flavours differ only in their
# implant layers.
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
          lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Stop on a swap whose new master has other routing shapes
# before maps each instance name to its master's name (and place) before
# the swaps; a swap is an instance whose master changed name.
proc check_swap_shapes {block before} {
  set db [ord::get_db]
  set checked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old [lindex [dict get $before $name] 0]
    set master [$inst getMaster]
    if {$old eq [$master getName]} {
      continue
    }
    set previous [$db findMaster $old]
    if {[master_shapes $previous] ne [master_shapes $master]} {
      error "swap of $name from $old to [$master getName] changes its routing shapes"
    }
    incr checked
  }
  puts "route: $checked swapped cells keep their routing shapes"
  return $checked
}
