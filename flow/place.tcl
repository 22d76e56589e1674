# Placement

source flow/settings.tcl
open_checkpoint $build/3_pdn.odb
read_constraints $func_sdc

# Free the scan enable
# Under case analysis the resizer leaves its net alone, though it reaches
# every flop and clock gate, so it is buffered and repaired as an ordinary
# input. Its setup is timed in the shift mode alone, at the shift clock, so
# only its hold is timed here.
# test_mode stays held, as in the later stages, since timing the reset bypass
# at the core period gives false failures on every reset and clock gate
# enable. The constraints are read again for the reports.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Replace the flops by scan flops
source flow/scan.tcl
scan_swap

# Place globally
# The integration run places without timing feedback, which takes a fifth of
# the time, since it judges constraints, macros and supplies, not slack.
if {[info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK)} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# Stitch the chains and buffer the ports
scan_stitch $reports/scan_chains.txt
buffer_ports
estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_slack.rpt

# Repair slew, capacitance and fanout
repair_design
report_design_area

# Legalise
detailed_placement
optimize_mirroring

check_placement -verbose

# Check that every endpoint is constrained
read_constraints $func_sdc
estimate_parasitics -placement
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked timing"
}

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 20 -corner slow -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner slow -digits 1 > $reports/place_hold_slow.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/place_hold_fast.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -max >> $reports/place_tns.rpt
report_worst_slack -min >> $reports/place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
utl::teeFileBegin $reports/place_area.rpt
report_design_area
utl::teeFileEnd

# Report the threshold voltage mix
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    dict incr counts $tag
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $reports/place_vt.txt w]
dict for {tag count} $counts {
  puts $channel [format "%-4s %7d cells %5.1f%%" ${tag}VT $count [expr {100.0 * $count / $total}]]
}
close $channel
if {[dict get $counts SL] > $slvt_share_limit * $total} {
  puts "warning: SLVT share above [expr {100 * $slvt_share_limit}]%"
}

# Connect the supplies of new cells
global_connect

write_db $build/4_place.odb
write_verilog $build/4_place.v

# Estimate congestion
utl::teeFileBegin $reports/place_congestion.rpt
global_route -congestion_report_file $reports/place_congestion_cells.rpt -allow_congestion -verbose
utl::teeFileEnd
