# Clock tree

source flow/settings.tcl
open_checkpoint $build/4_place.odb
read_constraints $func_sdc
# Free the scan and test pins as in placement
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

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

# Time with the tree
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Clock the pages early
# Each page takes its clock through a buffer of its own from a tree net,
# chosen so that the page arrives page_lead ahead of the mean register arrival
# at the slow corner. The lead covers the SRAM's hold time with the 10% derate
# of its typical-only view. The buffer and its wire add a delay that is only
# known once placed, so each page is moved to another net until it lands
# within page_tolerance of its target.
set page_lead 60.0
set page_tolerance 12.0
set page_buffer BUFx4_ASAP7_75t_$primary_vt
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}
proc nearest_tap {taps want x y} {
  set best ""
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set cost [expr {abs($time - $want) + 0.5 * [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means slow] * 1e12 - $page_lead}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set time [slow_arrival [get_pins [$inst getName]/Y]]
  if {$time ne ""} {
    lappend taps [list [$output getNet] $time {*}[lrange [$output getAvgXY] 1 2]]
  }
}
set page_master [[ord::get_db] findMaster $page_buffer]
foreach iterm $page_pins {
  lassign [$iterm getAvgXY] ok x y
  set name [[$iterm getInst] getName]
  set tap [nearest_tap $taps [expr {$target - 40}] $x $y]
  set buffer [odb::dbInst_create $block $page_master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - 2000}] $y
  $buffer setPlacementStatus PLACED
  set page_tap($name) $tap
}
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach iterm $page_pins {
    set name [[$iterm getInst] getName]
    set error [expr {[slow_arrival [get_pins $name/clk]] - $target}]
    puts [format "page clock: %s from %s, %+.1f ps" $name [[lindex $page_tap($name) 0] getName] $error]
    if {abs($error) <= $page_tolerance} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set tap [nearest_tap $taps [expr {[lindex $page_tap($name) 1] - $error}] $x $y]
    set input [[[ord::get_db_block] findInst "${name}_clock_buffer"] findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    set page_tap($name) $tap
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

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
set cts_balance_tolerance 8.0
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
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_db $build/5_1_tree.odb
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt

# Repair setup, then hold
set setup_margin 5
set hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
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

write_db $build/5_cts.odb
