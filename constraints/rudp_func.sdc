# Functional mode

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set core_period 833.3

# Core clock
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]

# AXI clock
# axi_aclk comes from the same PLL as clk with coincident rising edges, so
# paths between the two domains are timed as synchronous paths. Its period is
# exactly twice the core period, since the timer finds no common period for
# 833.3 and 1666.7 ps and then times crossings against a far edge.
set axi_period [expr {2 * $core_period}]
create_clock -name axi_aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_aclk]

# Uncertainty and propagation
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Scan enable
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Test mode
# The reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Clock drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_aclk}]

# Segment port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports seg*]
set_load 4 [get_ports seg*]

# Decoder port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports dec_ready]
set_load 4 [get_ports dec_*]

# AXI4-Lite drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" s_axi_*]
set_load 10 [get_ports s_axi_*]
set_load 10 [get_ports irq]

# Reset and test pin drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n axi_aresetn test_mode scan_en scan_in[*]}]
set_load 10 [get_ports {rst_n axi_aresetn test_mode scan_en scan_in[*] scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# Segment ports
set_input_delay {*}$core -max 330 [get_ports seg*]
set_input_delay {*}$core -min 0 [get_ports seg*]

# Decoder port
set_input_delay {*}$core -max 375 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 375 [get_ports -filter "direction == output" dec_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dec_*]

# Core reset and test pins, half a core period
set core_half [expr {$core_period / 2}]
set core_test_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max $core_half $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $core_half $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

# AXI4-Lite
set_input_delay {*}$axi -max 900 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 900 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axi_*]

# Interrupt
set_output_delay {*}$axi -max 900 [get_ports irq]
set_output_delay {*}$axi -min 0 [get_ports irq]

# AXI reset and test pins, half an AXI period
set axi_half [expr {$axi_period / 2}]
set_input_delay {*}$axi -max $axi_half [get_ports {axi_aresetn scan_in[14] scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {axi_aresetn scan_in[14] scan_in[15]}]
set_output_delay {*}$axi -max $axi_half [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[14] scan_out[15]}]
