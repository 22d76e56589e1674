# Layout outline for the picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_OUT) w]

# Write die and core
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Write instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match ICG* $name]} {
    set kind gate
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write blockages and signal pins
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
