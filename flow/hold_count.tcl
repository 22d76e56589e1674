# Hold buffer count

source flow/settings.tcl
set counted_db $build/6_final.odb
if {[info exists ::env(COUNT_DB)]} {
  set counted_db $::env(COUNT_DB)
}
if {![file exists $counted_db]} {
  error "no database $counted_db"
}
read_db $counted_db
set block [ord::get_db_block]

# Count the buffers that hold repair named, and the placed logic cells
# Fillers, taps and decaps are left out of the cells.
set holds [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    dict incr holds [$master getName]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $holds]]
if {!$cells} {
  error "no cells in $counted_db"
}
dict for {name count} $holds {
  puts [format "hold buffers %-24s %6d" $name $count]
}
puts [format "hold buffers %d of %d cells (%.1f%%) in %s" $total $cells [expr {100.0 * $total / $cells}] $counted_db]
