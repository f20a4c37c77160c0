# Engine constraints, scan shift mode
source /opt/signoff/sdc.tcl

# clk_scan on port clk
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Hold scan_en at 1 on the scan flops, so that every chain shifts
# The clock gates' test enables are left free: held at 1, they leave the kit's clock gate model only
# its falling CLK to GCLK arc, so no register behind a gate would be clocked. The gates are open in
# shift either way. Before scan insertion the netlist has no scan flop to hold.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets: half the scan period on each side
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 $outputs
set_output_delay {*}$scan -min 0 $outputs
