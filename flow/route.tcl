# Detailed route

source flow/settings.tcl
open_checkpoint $build/5_grt.odb
set ::clock_tree_built 1
read_constraints $func_sdc

# Route in detail
set route_args [list \
  -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair antennas left by the router
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
source flow/route_check.tcl
check_router_violations $reports/route_drc.rpt

# Fill the rows
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/6_route.odb
