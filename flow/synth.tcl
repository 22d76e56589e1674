# Synthesis

yosys -import
source flow/settings.tcl

# Read cell libraries as black boxes
foreach lib [concat $slow_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the design, package first
set sources [list rtl/rudp_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$sources
setattr -unset init
hierarchy -check -top $design

# Keep the clock gates that the RTL instantiates
select -set gates t:ICG*
setattr -set keep 1 @gates
select -clear

# Elaborate and optimise
# No adder map and no generic ABC pass, so that the mapping below sees the
# whole logic cone at the slow corner.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flops to cells with a scan twin
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic at the slow corner
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps
splitnets

# Sort the design by name
# splitnets adds the new wires in the order of their memory addresses, which
# changes from run to run, and opt_clean and insbuf name their buffers in
# that order.
sort
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# Report cells and standard-cell area
# The SRAM view is left out of this report, so that its chip area is the
# standard-cell area that sizes the floorplan.
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args

# Report the threshold voltage mix
set total [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set lines {}
foreach tag $vt_tags {
  set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$tag] 0]
  lappend lines [format "%-3s %7d cells %5.1f%%" ${tag}VT $count [expr {100.0 * $count / $total}]]
}
set channel [open $reports/synth_vt.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
