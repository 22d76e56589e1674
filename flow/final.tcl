# Final database and reports

source flow/settings.tcl
source flow/clock_report.tcl
open_checkpoint $build/6_eco.odb
set ::clock_tree_built 1

# Stop on a net without wires (review row X23)
source flow/route_check.tcl
check_wired_nets [ord::get_db_block] 6_eco.odb

# Write the views
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# Read the constraints on the extracted wires
# at_mean_arrival picks its register when the SDC is read, so after the SPEF,
# as in sign-off.
read_constraints $func_sdc

# Report timing on the extracted layout
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow -digits 1 > $reports/final_hold_slow.rpt
report_tns > $reports/final_tns.rpt
report_worst_slack -max >> $reports/final_tns.rpt
report_worst_slack -min >> $reports/final_tns.rpt
report_clock_skew > $reports/final_skew.rpt
file delete $reports/final_clocks.txt
report_clocks $reports/final_clocks.txt final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
utl::teeFileBegin $reports/final_area.rpt
report_design_area
utl::teeFileEnd

