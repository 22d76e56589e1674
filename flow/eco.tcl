# Timing ECO on the routed design

source flow/settings.tcl

# Pick the round
# Each round reads the design on freshly extracted wires. A round that meets
# timing with no change, or by threshold swaps that leave every wire in
# place, writes the final database. A round that must place and route cells,
# or route the nets whose wires its swaps dropped (review row X23), writes
# its own, which the next round reads again, since the router also moves
# wires of nets that it was not asked to route: in r13 the 80-load select net of the
# window (net13430) gained 2% of resistance beside the new hold buffers, and
# the window's select paths fell from 0.0 ps after the swaps to -21.1 ps.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
# A round that met timing by swaps alone and routed their nets again (review
# row X23) needs one more round to judge them on a fresh extraction, so the
# stage has four rounds.
set eco_rounds 4
if {$eco_round == 1} {
  set eco_in $build/6_route.odb
  set eco_spef $build/6_eco_before.spef
} else {
  set eco_in $build/6_eco_[expr {$eco_round - 1}].odb
  set eco_spef $build/6_eco_[expr {$eco_round - 1}].spef
}
set eco_out $build/6_eco.odb
# ECO_PLAN=1 runs the session that plans the round's setup swaps (below)
set eco_plan [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN)}]
set swap_file $build/eco_swaps_$eco_round.txt
open_checkpoint $eco_in
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/route_check.tcl

# Read the extracted wires, then the constraints
# at_mean_arrival picks the register nearest the mean clock arrival when the
# SDC is read, so the wires come first, as in sign-off. Read the other way
# round on r09, the ECO timed every port path from a register picked on a
# tree without wires: it repaired a dec_ready setup miss that sign-off did
# not have and left hold misses of up to 7.7 ps at the segment ports.
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}
read_constraints $func_sdc

# Free the scan enable
# Shift paths are timed with it free, as in the earlier stages. Its own setup
# is timed in the shift mode alone, at the shift clock, so only its hold is
# timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set eco_report $reports/eco_${eco_round}_before.rpt
report_tns > $eco_report
report_worst_slack -max >> $eco_report
report_worst_slack -min >> $eco_report
report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 >> $eco_report
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $eco_report

# Keep the routed design if it meets timing
# Detailed routing after any change takes about as long as the first route,
# so a design that meets setup and hold on its extracted wires is kept.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: round %d, worst setup %.1f ps, worst hold %.1f ps, %d slew misses" $eco_round \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses]
if {$eco_plan && $setup_slack >= 0} {
  close [open $swap_file w]
  puts "eco: plan: setup met, no threshold swaps"
  exit
}
if {$setup_slack >= 0 && $hold_slack >= 0 && !$slew_misses} {
  puts "eco: nothing to repair"
  check_wired_nets $block "the round's input"
  write_db $eco_out
  exit
}

# Note the hold misses on the extracted wires
# These slacks are the last that rest on extracted wires for every net: a
# net that a repair changes loses its extracted parasitics. Each endpoint
# under the 5 ps hold margin is kept with its slack for the check after the
# hold repair. The paths are read before any other search, which frees them.
set hold_margin_ps 5
set hold_misses [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 500 \
                    -endpoint_path_count 1] {
  dict set hold_misses [get_full_name [$path_end pin]] [list [expr {[$path_end slack] * 1e12}] [$path_end pin]]
}
puts "eco: [dict size $hold_misses] hold endpoints under $hold_margin_ps ps on the extracted wires"

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    dict set before [$inst getName] [list $master {*}[$inst getLocation]]
  }
}

# Repair setup by threshold swaps
# Swaps between flavours keep each cell's footprint and pins, so no cell
# moves and every wire stays valid; each swap is checked for that below.
# repair_timing picks the swaps, but it needs the incremental global router,
# and with that running it drops the wires of the nets of every cell that
# was swapped (review row X23: r18's second round, 2,789 nets without wires
# for 870 changed in r19's first round); without it, it crashes in the
# router's callback. replace_cell with the router stopped keeps the wires.
# So a session of its own (ECO_PLAN=1, run by flow/eco_rounds.sh ahead of
# the round) lets repair_timing pick the swaps and writes them to a file,
# and the round makes them by replace_cell before its router starts. The
# margins are those of the sign-off limits, since the wires are final.
if {$eco_plan} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp
  set channel [open $swap_file.tmp w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      set old [lindex [dict get $before $name] 0]
      set master [[$inst getMaster] getName]
      if {$old ne $master} {
        puts $channel [list $name $old $master]
      }
    }
  }
  close $channel
  file rename -force $swap_file.tmp $swap_file
  puts [format "eco: plan: worst setup %.1f ps after the swaps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  exit
}
if {![file exists $swap_file]} {
  error "eco: $swap_file is missing; flow/eco_rounds.sh plans the swaps ahead of the round"
}
set channel [open $swap_file]
set planned [split [string trim [read $channel]] "\n"]
close $channel
foreach line $planned {
  if {[llength $line] != 3} {
    error "eco: $swap_file has an unreadable line: $line"
  }
  lassign $line name old master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco: $swap_file swaps $name from $old, which the round's input does not have"
  }
  set target [lindex [get_lib_cells */$master] 0]
  if {$target eq ""} {
    error "eco: $swap_file names $master, which no library has"
  }
  # Database names escape their brackets, so each is its own pattern
  set cells [get_cells $name]
  if {[llength $cells] != 1 || [sta::sta_to_db_inst [lindex $cells 0]] ne $inst} {
    error "eco: $name names no single cell"
  }
  replace_cell [lindex $cells 0] $target
}
puts "eco: [llength $planned] threshold swaps of the plan made"
if {[unwired_nets $block] ne {}} {
  error "eco: the planned swaps left nets without wires"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    error "eco: setup repair added $name"
  }
  set old [lindex [dict get $before $name] 0]
  set master [$inst getMaster]
  if {$old ne [$master getName]} {
    set previous [[ord::get_db] findMaster $old]
    if {[$previous getWidth] != [$master getWidth]} {
      error "eco: setup repair changed the width of $name"
    }
    incr swapped
  }
}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $swapped \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

# Repair slew by stronger threshold swaps
# r08 missed slew on the extracted wires at flops that drive five to seven
# loads. Each driver of a pin over its limit moves one flavour faster (RVT to
# LVT, LVT to SLVT), with no new routing, and the swap stays only if hold
# through the cell still meets. repair_design stopped on the global routes of
# the routed design (RSZ-0074), so it is not used here.
set stronger {_R _L _L _SL}
if {$slew_misses} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] [[[$driver instance] liberty_cell] name]
    }
  }
  set strengthened 0
  dict for {name cell} $drivers {
    foreach {from to} $stronger {
      if {![string match "*_ASAP7_75t$from" $cell]} {
        continue
      }
      set target [lindex [get_lib_cells */[string range $cell 0 end-[string length $from]]$to] 0]
      if {$target eq ""} {
        break
      }
      set inst [get_cells $name]
      replace_cell $inst $target
      set through [find_timing_paths -path_delay min -group_path_count 1 \
                     -through [get_pins -of_objects $inst -filter "direction == output"]]
      if {[llength $through] && [[lindex $through 0] slack] < 0} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      } else {
        incr strengthened
      }
      break
    }
  }
  set slew_misses [sta::max_slew_violation_count]
  set hold_slack [sta::worst_slack_cmd min]
  puts [format "eco: %d of %d slew drivers stronger, %d slew misses, worst hold %.1f ps" $strengthened \
    [dict size $drivers] $slew_misses [expr {$hold_slack * 1e12}]]
}

# Note the nets whose slew the swaps leave
# In r17 one BUFx10 drove 57 loads 70 um away; its output slew was 20 to 37
# ps, so the wire set the slew at the loads (up to 351 ps against 320), and
# no swap could mend it (review row X22). Each such net gets a buffer by its
# loads in the placing part of the round below.
set slew_nets [dict create]
if {$slew_misses} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      puts "eco: clock net [get_full_name $net] misses slew at $name; no buffer is added to a clock net"
      continue
    }
    dict set slew_nets [get_full_name $net] $net
  }
  puts "eco: [dict size $slew_nets] nets still miss slew after the swaps"
}

# Repair hold by slower threshold swaps
# Cells on a path that misses hold move one flavour slower (SLVT to LVT, LVT
# to RVT), again without new routing. A swap stays only if every setup path
# through the cell still meets and no pin gets a new slew miss, since a
# slower flop is also a weaker driver. The launching flop of a scan link is the only
# cell on its path. The cells are collected first, since a swap invalidates
# the paths found, and cells that drive a clock net are left alone. Paths
# are collected at both corners, since the segment ports of r09 missed hold
# at the slow corner.
set slower {_SL _L _L _R}
for {set round 0} {$round < 3 && $hold_slack < 0} {incr round} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 \
                      -endpoint_path_count 1] {
    foreach pin [lrange [[$path_end path] pins] 0 end-1] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set clock_cell 0
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell} {
        dict set cells [get_full_name $inst] [[$inst liberty_cell] name]
      }
    }
  }
  set kept 0
  dict for {name cell} $cells {
    if {[string match ICG* $cell]} {
      continue
    }
    foreach {from to} $slower {
      if {![string match "*_ASAP7_75t$from" $cell]} {
        continue
      }
      set target [lindex [get_lib_cells */[string range $cell 0 end-[string length $from]]$to] 0]
      if {$target eq ""} {
        break
      }
      set inst [get_cells $name]
      replace_cell $inst $target
      set through [find_timing_paths -path_delay max -group_path_count 1 \
                     -through [get_pins -of_objects $inst -filter "direction == output"]]
      if {([llength $through] && [[lindex $through 0] slack] < 0)
          || [sta::max_slew_violation_count] > $slew_misses} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      } else {
        incr kept
      }
      break
    }
  }
  set hold_slack [sta::worst_slack_cmd min]
  incr swapped $kept
  puts [format "eco: hold swaps round %d, %d cells slower, worst hold %.1f ps" $round $kept \
    [expr {$hold_slack * 1e12}]]
  if {!$kept} {
    break
  }
}
# Keep the swaps if they meet timing and every net kept its wires
# Every swap must keep its cell's routing shapes, so that its wires stay
# valid. Should a net still have lost its wires (review row X23), it is
# routed again, with no other change, and the next round judges it.
check_swap_shapes $block $before
set route_only 0
if {$hold_slack >= 0 && $setup_slack >= 0 && !$slew_misses} {
  set unwired [unwired_nets $block]
  if {![llength $unwired]} {
    write_db $eco_out
    exit
  }
  if {$eco_round >= $eco_rounds} {
    error "eco: round $eco_round met timing by swaps, but [llength $unwired] nets lost their wires and no round is left"
  }
  puts "eco: timing met by swaps; [llength $unwired] nets lost their wires in them and are routed again"
  set route_only 1
}
if {!$route_only && $eco_round >= $eco_rounds} {
  error [format "eco: round %d leaves setup %.1f ps, hold %.1f ps and %d slew misses after its swaps" $eco_round \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses]
}

# Repair the rest by sizing and buffers
# New and larger cells need places and wires, so from here the changed nets
# are routed again. Setup gets the repair's moves except buffer removal
# and pin swaps, which would change the nets of cells that keep their wires.
# Margins of 3 ps for setup and 5 ps for hold cover the wires that are
# routed again, which the repair can only estimate. r13's hold buffers,
# repaired to +2.0 ps on their global routes, read -2.45 ps once routed.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    dict set before [$inst getName] [list $master {*}[$inst getLocation]]
  }
}
# The incremental router must be running before any cell changes here,
# since the database reports each change to it. The swaps above are made
# before it starts, so that it keeps their nets' wires.
global_route -start_incremental
remove_fillers

# Repair, keeping away from nets without a whole global route
# The repair builds a net's buffer tree from its global route. On the
# routed database of r09 one net (net9019, a route to 1 of its 5 pins)
# stopped the repair with RSZ-0074, so each such net is set dont_touch and
# the repair is run again from where it stopped.
proc repair_around_torn_routes {args} {
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= 10 || ![regexp {RSZ-0074.*and net '([^']+)'} "$log $message" -> name]} {
      error "eco: repair_timing $args failed: $message"
    }
    puts "eco: $name has no whole global route, set dont_touch"
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
  }
}
if {!$route_only} {
  # Buffer each net that still misses slew
  # The buffer stands at the centre of the net's loads and drives them all, so
  # the long wire from the driver carries one load. It goes in ahead of the
  # timing repair, which then sees its delay.
  set slew_buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
  set slew_inserted 0
  set dbu [$block getDefUnits]
  dict for {name net} $slew_nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      error "eco: net $name misses slew and has no load pin"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads] / $dbu}]
    set y [expr {$sum_y / [llength $loads] / $dbu}]
    incr slew_inserted
    insert_buffer -buffer_cell $slew_buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_${eco_round}_$slew_inserted -net_name eco_slew_net_${eco_round}_$slew_inserted
    puts [format "eco: net %s, %d loads, buffered at (%.1f, %.1f) um for slew" $name [llength $loads] $x $y]
  }
  puts "eco: $slew_inserted slew buffers inserted"

  if {[sta::worst_slack_cmd max] < 0} {
    repair_around_torn_routes -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal -skip_pin_swap
  }
  repair_around_torn_routes -hold -hold_margin $hold_margin_ps

  # Delay the hold paths that the repair leaves
  # On r13's first ECO database the path u_writer_g0.in_tone[3] -> NOR2 ->
  # gen_lane[1].lane_value[3] read -2.5 ps at FF; the second round's repair
  # reported its margin met but put no cell on that path, and routed again it
  # read -3.1 ps. On r13's second-round database the repair again inserted 8
  # buffers, reported +5.0 ps, and left this path and lane_value[6] without a
  # cell. Nets that the repair changed have lost their extracted parasitics,
  # so its own final slack is not trusted here: each endpoint that missed the margin
  # on the extracted wires and still has no new cell on its worst hold path
  # gets RVT BUFx2 delays (about 10 ps each at FF) for its miss, at the first
  # input pin, walking back from the endpoint, whose setup paths have 40 ps to
  # spare, so that only that branch is slowed. The buffers stand beside the
  # pin's cell. An endpoint with no such pin stops the stage; the next round
  # judges the delays on extracted wires.
  set hold_buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set hold_buffer_ps 10.0
  set untouched {}
  dict for {endpoint entry} $hold_misses {
    lassign $entry slack endpoint_pin
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint_pin -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    # A path lists its pins from the endpoint back to the clock source; the
    # data pins end at a port or at a pin on a clock net.
    set path_pins {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        break
      }
      lappend path_pins $pin
    }
    set repaired 0
    foreach pin $path_pins {
      if {![dict exists $before [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        set repaired 1
      }
    }
    if {!$repaired} {
      lappend untouched $endpoint $slack $path_pins
    }
  }
  set hold_inserted 0
  foreach {endpoint slack path_pins} $untouched {
    set found ""
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set through [find_timing_paths -path_delay max -group_path_count 1 -through $pin]
      if {![llength $through] || [[lindex $through 0] slack] > 40e-12} {
        set found $pin
        break
      }
    }
    if {$found eq ""} {
      error "eco: no pin on the hold path to $endpoint takes a delay"
    }
    set count [expr {int(ceil(($hold_margin_ps - $slack) / $hold_buffer_ps))}]
    set db_pin [sta::sta_to_db_pin $found]
    lassign [$db_pin getAvgXY] ok x y
    set dbu [$block getDefUnits]
    for {set k 0} {$k < $count} {incr k} {
      incr hold_inserted
      insert_buffer -buffer_cell $hold_buffer_cell -load_pins [list $found] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_${eco_round}_$hold_inserted -net_name eco_hold_net_${eco_round}_$hold_inserted
    }
    puts [format "eco: %s left at %.1f ps by the repair, %d delays at %s" $endpoint $slack $count \
      [[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]]
  }
  puts "eco: $hold_inserted hold delays inserted"
}

# Find new, resized and removed cells
# A threshold swap keeps its footprint and pins, so a cell that the repair
# only swapped keeps its place and its wires.
set changed {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    set old [lindex [dict get $before $name] 0]
    regsub {_ASAP7_75t_(R|L|SL)$} $old "" old_base
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" new_base
    if {$old_base eq $new_base} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  lappend changed $inst
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $changed] new or resized cells, $removed removed, threshold swaps kept in place"

# Legalize the new and resized cells only
# Each changed cell keeps one free site on either side. A hold buffer that
# abutted a scan flop in r12 took the last access point of the flop's scan
# input (DRT-1231), and the router stopped.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Drop the wires of every net that a changed cell touches
# Nets of removed cells lost a pin, and the incremental router marks them.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
# Drop also the nets whose pins lost their access point in an earlier
# attempt of this round (review row X21, flow/eco_rounds.sh)
set drop_file $build/eco_drop_$eco_round.txt
foreach name [read_drop_file $drop_file] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: $drop_file names $name, which is no net"
  }
  dict set touched_nets $name $net
  puts "eco: $name dropped for a pin that lost its access point"
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched_nets] nets to route again"
puts "eco: [llength [unwired_nets $block]] signal nets have no wire before the route"

# Route the changed nets
# The route stops at its twelfth iteration, since the ECO route of r11
# reached no violation at its fifth, and the stage then stops on what is
# left. The router is never called again in this session after an error.
# After r09's and r12's router stopped on a pin without access, a second
# call in the same session ended every iteration with hundreds of
# violations, mostly between untouched clock nets and the supply rails.
# A pin that loses its access point in a worker (DRT-1231) stops the
# router; its net is written to the drop file, and flow/eco_rounds.sh runs
# the round again in a fresh session (review row X21).
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 12 -verbose 1} \
  route_message]
set route_log [utl::teeStringEnd]
if {$route_failed} {
  set pin [lost_access_pin $route_log]
  if {$pin ne ""} {
    set name [pin_net_name $block $pin]
    set channel [open $drop_file a]
    puts $channel $name
    close $channel
    puts "eco: retry: $pin lost its access point, net $name is dropped in the next attempt"
  }
  error "eco: detailed route stopped: $route_message"
}
if {[check_antennas]} {
  error "eco: the routed nets break antenna rules"
}
check_router_violations $reports/eco_drc.rpt
check_wired_nets $block "the routed round"

# Fill the rows again
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/6_eco_$eco_round.odb
