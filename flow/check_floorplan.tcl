# Floorplan and scan check

source flow/settings.tcl
open_checkpoint $build/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Print one line for each check
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Rotate a page on request, to show that the check fails
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "rotated_page"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      puts "fault: [$inst getName] turned to R180"
      $inst setPlacementStatus PLACED
      $inst setOrient R180
      break
    }
  }
}

# Find the pages
set core [$block getCoreArea]
set die [$block getDieArea]
set pages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend pages $inst
  }
}

# Check the starting utilization, at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set start_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set start_core [$start_block getCoreArea]
set start [expr {100 * $area / ([ord::dbu_to_microns [$start_core dx]] * [ord::dbu_to_microns [$start_core dy]])}]
verdict utilization [expr {abs($start - 100 * $utilization) <= 1.0}] \
  [format "%.2f%% of the core at the floorplan, target %.0f%% +- 1" $start [expr {100 * $utilization}]]

# Check that pages lie inside the core, on the grid and on rows
set grid [$tech getManufacturingGrid]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set misplaced {}
foreach inst $pages {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid
      || ([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} {
    lappend misplaced [$inst getName]
  }
}
verdict "page placement" [expr {[llength $pages] == 16 && ![llength $misplaced]}] \
  "[llength $pages] pages, off the core, grid or rows: [expr {[llength $misplaced] ? $misplaced : {none}}]"

# Check that halos are clear of cells and pages
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
set overlaps 0
foreach inst $pages {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set page [expr {[[$inst getMaster] getName] eq $sram_master}]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      if {!$page} {
        incr intruders
      } elseif {$x1 > $left + $halo && $x0 < $right - $halo && $y1 > $bottom + $halo && $y0 < $top - $halo} {
        incr overlaps
      }
    }
  }
}
set overlaps [expr {$overlaps - [llength $pages]}]
verdict halos [expr {!$intruders && !$overlaps}] "$intruders cells inside a page halo, $overlaps page overlaps"

# Check orientations: copy 0 mirrored (MY), copy 1 upright (R0)
set turned {}
foreach inst $pages {
  regexp {u_page_p(\d)} [$inst getName] -> copy
  if {[$inst getOrient] ne [expr {$copy ? "R0" : "MY"}]} {
    lappend turned "[$inst getName]:[$inst getOrient]"
  }
}
verdict orientation [expr {![llength $turned]}] "copy 0 MY, copy 1 R0; wrong: [expr {[llength $turned] ? $turned : {none}}]"

# Check legal placement
set legal [expr {![catch {check_placement} message]}]
verdict "legal placement" $legal [expr {$legal ? "check_placement clean" : $message}]

# Check that signal pins lie on their sides
set south {}
set west {}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    lappend stray [$bterm getName]
    continue
  }
  set box [$pin getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] [$bterm getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west [list [$box yMin] [$bterm getName]]
  } else {
    lappend stray [$bterm getName]
  }
}
verdict "pin sides" [expr {![llength $stray]}] \
  "[llength $south] south, [llength $west] west, elsewhere or unplaced: [expr {[llength $stray] ? [lrange $stray 0 9] : {none}}]"

# Check the south order: segments 0 and 1, the decoder port, segments 2 and 3
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set expected {}
foreach segment {0 1} {
  lappend expected {*}[bits seg${segment}_llr 120] seg${segment}_valid seg${segment}_first
}
lappend expected {*}[concat [bits dec_llr 120] dec_valid dec_ready dec_first dec_last dec_err \
  [bits dec_count 6] [bits dec_offset 11] [bits dec_tag 18] [lrange [bits dec_llr 240] 120 end]]
foreach segment {2 3} {
  lappend expected {*}[bits seg${segment}_llr 120] seg${segment}_valid seg${segment}_first
}
set found {}
foreach entry [lsort -integer -index 0 $south] {
  lappend found [lindex $entry 1]
}
verdict "south pin order" [expr {$found eq $expected}] "[llength $expected] pins, west to east, bit 0 first"

# Check the west order, south end first
set expected [concat clk axi_aclk rst_n axi_aresetn \
  s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2] \
  irq test_mode scan_en [bits scan_in 16] [bits scan_out 16]]
set found {}
foreach entry [lsort -integer -index 0 $west] {
  lappend found [lindex $entry 1]
}
verdict "west pin order" [expr {$found eq $expected}] "[llength $expected] pins, south end first"

# Check that segment pins lie under their columns
set outside 0
foreach segment {0 1 2 3} {
  set left {}
  set right {}
  foreach inst $pages {
    if {[string match "u_pair_g${segment}_*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  set left [tcl::mathfunc::min {*}$left]
  set right [tcl::mathfunc::max {*}$right]
  foreach entry $south {
    lassign $entry x name
    if {[string match "seg${segment}_*" $name] && ($x < $left || $x > $right)} {
      incr outside
    }
  }
}
verdict "segment pin columns" [expr {!$outside}] "$outside segment pins outside their page column"

# Check routing layers
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        incr high
      }
    }
  }
}
verdict "routing layers" [expr {$top eq $top_signal_layer && !$high}] \
  "signals on $signal_layers, top $top, $high pins above $top_signal_layer"

# Check supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
set grid_ok [expr {![catch {check_power_grid -net VDD} message] && ![catch {check_power_grid -net VSS} message]}]
verdict supplies [expr {!$floating && $grid_ok}] \
  "$floating unconnected supply pins, grid [expr {$grid_ok ? {connected} : $message}]"

# Check that every flop has a scan twin
set flops 0
set plain 0
set orphans {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    continue
  }
  incr flops
  if {[string match SDF* $name]} {
    continue
  }
  incr plain
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name -> suffix] || [[ord::get_db] findMaster SDFH$suffix] eq "NULL"} {
    dict incr orphans $name
  }
}
verdict "scan twins" [expr {![dict size $orphans]}] \
  "$flops flops, $plain not yet scan, without a twin: [expr {[dict size $orphans] ? $orphans : {none}}]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
