# Constraint check of one mode on the synthesized netlist
source flow/load.tcl
set mode $::env(MODE)
read_lefs
read_libs SS
read_verilog $out_dir/synth.v
link_design $design
puts "check: $design in mode $mode"
read_sdc [set sdc_$mode]
check_constraints $mode
puts "check: $mode constraints pass"
