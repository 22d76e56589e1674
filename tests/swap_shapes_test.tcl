# Test of check_swap_shapes (flow/route_check.tcl) on the kit's cells
#
# Every cell of the kit is placed once in each flavour and swapped to each
# other flavour: each swap must keep its routing shapes. Then two planted
# faults must stop the check: a swap to a wider cell of the same function,
# and a swap to a cell of another function with the same width and pin
# names.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set db [ord::get_db]
odb::read_lef $db $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  odb::read_lef $db $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
source flow/route_check.tcl
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip test]

# Place each master of the R library once
set before [dict create]
set count 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
      continue
    }
    foreach to {L SL} {
      set target [$db findMaster ${base}_ASAP7_75t_$to]
      if {$target eq "NULL"} {
        error "no $to flavour of $name"
      }
      set inst [odb::dbInst_create $block $master i[incr count]]
      dict set before [$inst getName] [list $name 0 0]
      if {![$inst swapMaster $target]} {
        error "swapMaster refused $name to $to"
      }
    }
  }
}
if {$count < 400} {
  error "only $count swaps were made"
}
if {[check_swap_shapes $block $before] != $count} {
  error "the check counted other swaps than the $count made"
}
puts "swap-shapes: $count flavour swaps keep their routing shapes"

# Planted faults
foreach {from to} {NAND2xp5_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R} {
  set fault_block [odb::dbBlock_create $block fault_[incr count]]
  set inst [odb::dbInst_create $fault_block [$db findMaster $from] f]
  set fault_before [dict create f [list $from 0 0]]
  if {![$inst swapMaster [$db findMaster $to]]} {
    error "swapMaster refused $from to $to"
  }
  if {![catch {check_swap_shapes $fault_block $fault_before} message]} {
    error "the check passed a swap from $from to $to"
  }
  puts "swap-shapes: a swap from $from to $to stops the check: $message"
}
puts "swap-shapes: PASS"
