# Scan shift mode

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set shift_period 10000

# Shift clocks
# The tester drives both clock pins at 100 MHz with coincident edges.
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_aclk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_aclk]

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

# Test mode
# The tester drives reset straight through, around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk axi_aclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_aclk]

# Core ports and chains
# scan_en is timed as a core input, since the tester changes it between
# shift and capture at the shift clock.
set core_inputs [get_ports {seg* dec_ready rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports -filter "direction == output" {dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI ports and chains
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_aresetn scan_in[14] scan_in[15]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[14] scan_out[15]}]
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
