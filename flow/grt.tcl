# Global route

source flow/settings.tcl
source flow/clock_report.tcl
open_checkpoint $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
# Free the scan enable
# Its net reaches every flop, so it is buffered and repaired as an ordinary
# input. Its setup is timed in the shift mode alone, at the shift clock, so
# only its hold is timed here.
# test_mode stays held, since timing the reset bypass at the core period
# gave false failures of up to 967 ps on every reset and clock gate enable.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Reduce layer capacity
# Lower layers lose more, since pin access and the rails crowd them.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again on the global routes
# at_mean_arrival picks the register nearest the mean clock arrival when the
# SDC is read. Read before any parasitics, it picked from a tree without
# wires, so the repair timed every port path from the wrong register (r09's
# final database: -6.9 ps of hold at seg2_llr[20] that the flow did not
# see, and a setup miss on dec_ready that sign-off did not have).
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_tns > $reports/grt_before_repair.rpt
report_worst_slack -max >> $reports/grt_before_repair.rpt
report_worst_slack -min >> $reports/grt_before_repair.rpt

# Repair on the routed estimate
# The incremental router stopped with an edge usage of 65535 (GRT-0229)
# during repair, so the design is repaired, legalized and routed again whole,
# which takes half a minute.
# The slew repair keeps 15% below the limit. On r17 the global routes'
# estimate read a 57-load net's slew about 10% under the extraction after
# the detailed route (286 against 314 ps, 289 against 320), so repair_design
# left it alone and the routed net missed the limit by up to 31 ps, which
# no threshold swap could mend (review row X22). With the margin, a trial
# of this stage on r17's tree buffered that net and 18 others (35 buffers).
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 4
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# Report timing on the global routes
read_constraints $func_sdc
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} \
  -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/grt_hold_fast.rpt
report_tns > $reports/grt_tns.rpt
report_worst_slack -max >> $reports/grt_tns.rpt
report_worst_slack -min >> $reports/grt_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
utl::teeFileBegin $reports/grt_area.rpt
report_design_area
utl::teeFileEnd

file delete $reports/grt_clocks.txt
report_clocks $reports/grt_clocks.txt grt

write_db $build/5_grt.odb
