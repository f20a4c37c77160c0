# Engine constraints, functional mode
source /opt/signoff/sdc.tcl

# clk_core: the gated core clock on port clk
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan_en at 0, since no chain shifts in this mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# Timing views are written without the driver, which write_timing_model would count into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
# Every port is registered here and at a gate-site register in the top's spine, one cycle away.
# Of the 1000 ps cycle, 40% stays inside the engine (pin to register, or register to pin), and
# 600 ps covers the top's clock-to-output and the wire across the spine, or the wire and setup.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs
