# Clock tree

source flow/settings.tcl
source flow/scan.tcl
source flow/clock_report.tcl
open_checkpoint $build/4_place.odb
read_constraints $func_sdc
# Free the scan enable
# Its net reaches every flop, so it is buffered and repaired as an ordinary
# input. Its setup is timed in the shift mode alone, at the shift clock, so
# only its hold is timed here.
# test_mode stays held, since timing the reset bypass at the core period
# gave false failures of up to 967 ps on every reset and clock gate enable.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Estimate clock wires on M5
# The platform's clock wire estimate is M1-like, about three times M5's
# resistance, which makes the tree builder pick buffers for a slower tree.
set_wire_rc -clock -layer M5

# Take the pages off the clock
# The tree builder puts macros on a tree of their own and clocked the pages
# about 120 ps after the flops that drive them, which broke their hold. They
# are hung on the register tree after it is built.
set block [ord::get_db_block]
set page_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend page_pins $iterm
    $iterm disconnect
  }
}

# Build both trees
# Clock buffers take the first flavour, as the flops do.
set cts_root_buffer BUFx12f_ASAP7_75t_$primary_vt
set cts_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12f_ASAP7_75t_$primary_vt]
set cts_cluster_size 24
set cts_cluster_diameter 40
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels
repair_clock_nets
detailed_placement

# Give registers on trunk nets a leaf buffer
# The tree builder hangs a few registers on upper tree nets, driven from a
# buffer far away, and the routed wire to them broke the clock slew limit.
# Registers whose centre lies more than trunk_distance from their driver get
# a buffer of their own at that centre.
set trunk_distance 20.0
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    continue
  }
  set distance [expr {abs($sum_x / [llength $sinks] - $driver_x) + abs($sum_y / [llength $sinks] - $driver_y)}]
  if {$distance < [ord::microns_to_dbu $trunk_distance]} {
    continue
  }
  set name "clock_leaf_$trunk_leaves"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  puts "trunk leaf: [llength $sinks] registers of [$net getName] on $name"
  incr trunk_leaves
}

# Give far registers on leaf nets a buffer of their own
# The clustering left the AXI interrupt register of r13 on a leaf net 69 um
# from its driver, and the routed wire took its clock pin to 63.4 ps of slew
# at TT, with four other pins over 60 ps. r13's tree had six registers
# farther than 55 um from their driver.
# Each such register moves to a buffer placed beside it.
set far_distance 55.0
set far_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu $far_distance]} {
      continue
    }
    set name "clock_far_$far_leaves"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "far leaf: [$inst getName] of [$net getName] on $name"
    incr far_leaves
  }
}
detailed_placement

# Order the chains along the tree
# Each chain keeps its flops and its ends, and links the flops of one leaf
# net in a row, so that almost every link joins two flops of one leaf and
# needs no hold buffer.
scan_order_by_leaf $reports/scan_chains.txt $reports/scan_chains_tree.txt

# Time with the tree
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Balance the leaves
# The tree builder left gated groups up to 110 ps apart, and the ungated
# registers about 60 ps ahead of the gated ones. Delay buffers go first ahead
# of each clock gate, so that its enable keeps its time, and then ahead of
# each net that drives registers, until the mean arrival of each group is
# within half a buffer of the 90th percentile of the leaf means at the slow
# corner.
set leaf_step 24.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
proc spread {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  set times [lsort -real $times]
  set count [llength $times]
  return [format "%s slow min %.1f p5 %.1f mean %.1f p95 %.1f max %.1f" $clock [lindex $times 0] \
    [lindex $times [expr {$count / 20}]] [expr {[dict get $means slow] * 1e12}] \
    [lindex $times [expr {$count * 19 / 20}]] [lindex $times end]]
}
proc clock_driver {net gates} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !$gates || [string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}
proc delay_ahead {inst count prefix} {
  global block delay_master
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master "${prefix}_$stage"]
    set next [odb::dbNet_create $block "${prefix}_net_$stage"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $input connect $net
}
proc balance_groups {clock gates} {
  global leaf_step
  lassign [::clock_arrival::measure $clock] name pins means
  array set times {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set time [expr {[dict get $corners slow] * 1e12}]
    set leaf [clock_driver [[$inst findITerm CLK] getNet] 0]
    lappend leaf_times([$leaf getName]) $time
    set group [clock_driver [[$inst findITerm CLK] getNet] $gates]
    if {$group ne ""} {
      lappend times([$group getName]) $time
    }
  }
  set means {}
  foreach leaf [array names leaf_times] {
    lappend means [expr {[tcl::mathop::+ {*}$leaf_times($leaf)] / [llength $leaf_times($leaf)]}]
  }
  set target [lindex [lsort -real $means] [expr {[llength $means] * 9 / 10}]]
  set added 0
  foreach group [array names times] {
    set mean [expr {[tcl::mathop::+ {*}$times($group)] / [llength $times($group)]}]
    set count [expr {int(($target - $mean + $leaf_step / 2) / $leaf_step)}]
    if {$count > 0} {
      delay_ahead [[ord::get_db_block] findInst $group] $count "${clock}_[expr {$gates ? "gate" : "leaf"}]_delay_$added"
      incr added $count
    }
  }
  puts [format "leaves: %s, %d %s, target %.1f ps, %d delay buffers" $clock [array size times] \
    [expr {$gates ? "gates" : "leaf drivers"}] $target $added]
}
foreach clock {clk axi_aclk} {
  puts "leaves: before, [spread $clock]"
  balance_groups $clock 1
}
detailed_placement
estimate_parasitics -placement
foreach clock {clk axi_aclk} {
  puts "leaves: gates balanced, [spread $clock]"
  balance_groups $clock 0
}
detailed_placement
estimate_parasitics -placement
foreach clock {clk axi_aclk} {
  puts "leaves: after, [spread $clock]"
}

# Clock the pages early
# Each page gets a branch of its own from the nearest ungated tree net that
# arrives at least 150 ps ahead of its target: a buffer at the tap, a feed
# that the clock repair buffers, a buffer at the page's clock pin, and delay
# buffers ahead of that one until the page arrives page_lead ahead of the
# mean register arrival at the slow corner. The lead covers the SRAM's hold
# time with the 10% derate of its typical-only view. A gated net would stop
# the page with its gate, so only ungated nets are taps.
set page_lead 60.0
set page_step 24.0
set page_buffer BUFx4_ASAP7_75t_$primary_vt
set page_master [[ord::get_db] findMaster $page_buffer]
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc page_stage {name input x y} {
  global block page_master
  set buffer [odb::dbInst_create $block $page_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means slow] * 1e12 - $page_lead}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[ungated [$output getNet]] eq "clk" && [slow_arrival [get_pins [$inst getName]/Y]] < $target - 150} {
    lappend taps [list [$output getNet] {*}[lrange [$output getAvgXY] 1 2]]
  }
}
if {![llength $taps]} {
  error "no ungated clock net arrives 150 ps ahead of the pages' target"
}
foreach iterm $page_pins {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set name [[$iterm getInst] getName]
  lassign $best net tap_x tap_y
  set feed [page_stage "${name}_clock_tap" $net $tap_x $tap_y]
  set page_feed($name) $feed
  set page_x($name) [expr {$x - 2000}]
  set page_y($name) $y
  set page_delays($name) 0
  $iterm connect [page_stage "${name}_clock_pin" $feed $page_x($name) $y]
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach iterm $page_pins {
    set name [[$iterm getInst] getName]
    set error [expr {[slow_arrival [get_pins $name/clk]] - $target}]
    set count [expr {int((-$error - $page_step / 4) / $page_step)}]
    puts [format "page clock: %s %+.1f ps, %d delay buffers, adding %d" $name $error \
      $page_delays($name) [expr {max($count, 0)}]]
    if {$count < 1} {
      continue
    }

    # Add delay buffers ahead of the pin buffer
    set pin_input [[$block findInst "${name}_clock_pin"] findITerm A]
    set net [$pin_input getNet]
    $pin_input disconnect
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [page_stage "${name}_clock_delay_$page_delays($name)" $net $page_x($name) $page_y($name)]
      incr page_delays($name)
    }
    $pin_input connect $net
    incr changed
  }
  if {!$changed} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement

# Report the insertion delay of each clock
proc report_insertion {file} {
  set channel [open $file a]
  foreach clock {clk axi_aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set line [format "%-9s %6d registers" $clock [dict size $pins]]
    dict for {corner seconds} $means {
      append line [format "  %s %6.1f ps" $corner [expr {$seconds * 1e12}]]
    }
    puts $channel $line
  }
  set pages {}
  foreach pin [get_pins *u_sram/clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk slow]} {
      lappend pages [expr {[dict get $times clk slow] * 1e12}]
    }
  }
  if {[llength $pages]} {
    puts $channel [format "pages     %6d clock pins slow %6.1f to %6.1f ps" [llength $pages] \
      [tcl::mathfunc::min {*}$pages] [tcl::mathfunc::max {*}$pages]]
  }
  close $channel
}
file delete $reports/cts_insertion.txt
report_insertion $reports/cts_insertion.txt

# Balance the two clocks
# Paths between clk and axi_aclk are timed as synchronous, so the shallower
# tree gets a chain of buffers at its root that brings its mean arrival to
# the deeper tree's at the slow corner.
proc mean_latency {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}
set core_latency [mean_latency clk slow]
set axi_latency [mean_latency axi_aclk slow]
if {$core_latency > $axi_latency} {
  set shallow axi_aclk
} else {
  set shallow clk
}
set gap [expr {abs($core_latency - $axi_latency)}]
set cts_delay_buffer BUFx4_ASAP7_75t_$primary_vt
set cts_balance_tolerance 12.0
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $cts_delay_buffer]
set root_net [[$block findBTerm $shallow] getNet]
set stages 0
while {$gap > $cts_balance_tolerance && $stages < 20} {
  set loads [$root_net getITerms]
  lassign [[lindex $loads 0] getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $buffer_master "${shallow}_balance_$stages"]
  set net [odb::dbNet_create $block "${shallow}_balance_net_$stages"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr stages
  detailed_placement
  estimate_parasitics -placement
  set core_latency [mean_latency clk slow]
  set axi_latency [mean_latency axi_aclk slow]
  set new_gap [expr {$shallow eq "clk" ? $axi_latency - $core_latency : $core_latency - $axi_latency}]
  puts "balance: $stages buffers on $shallow, gap [format %.1f $new_gap] ps"
  if {$new_gap < -$cts_balance_tolerance} {
    break
  }
  set gap $new_gap
}
report_insertion $reports/cts_insertion.txt

# Read the constraints again
# Port budgets follow the mean arrival, which the balance moved.
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
write_db $build/5_1_tree.odb
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt

# Repair slew and capacitance, then setup, then hold
# The constraints already hold the scan input's hold time, the 8 ps hold
# uncertainty and the derate, so the hold margin covers only the error of
# the placement estimate against the routed tree.
repair_design
set setup_margin 5
set hold_margin 4
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Mirror cells for shorter wires, the balance buffers held
# The balance buffers start at one point and drive one another, so either
# orientation gives them the same wire length, and optimize_mirroring chose
# differently from run to run on identical placements (r13 against the
# working checkout: six axi_aclk balance buffers flipped, all tree reports
# equal). They keep the orientation that legalization gave them.
set held {}
foreach inst [$block getInsts] {
  if {[string match *_balance_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
optimize_mirroring
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report timing with the tree
read_constraints $func_sdc
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/cts_hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow -digits 1 > $reports/cts_hold_slow.rpt
report_tns > $reports/cts_tns.rpt
report_worst_slack -max >> $reports/cts_tns.rpt
report_worst_slack -min >> $reports/cts_tns.rpt
report_clock_skew > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
utl::teeFileBegin $reports/cts_area.rpt
report_design_area
utl::teeFileEnd
report_insertion $reports/cts_insertion.txt
file delete $reports/cts_clocks.txt
report_clocks $reports/cts_clocks.txt cts

write_db $build/5_cts.odb
