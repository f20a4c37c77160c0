# Top constraints, scan shift mode
source /opt/signoff/sdc.tcl

# clk_scan reaches every register through the root muxes
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# The clk_cfg and clk_adc trees take clk_scan at their own root muxes
# Named apart from the clk_core trunk, so that the crossings below can be told from it
create_generated_clock -name scan_cfg -source [get_ports clk_scan] -divide_by 1 \
  [get_pins u_clocking.u_cfg_mux.u_cell/Y]
create_generated_clock -name scan_adc -source [get_ports clk_scan] -divide_by 1 \
  [get_pins u_clocking.u_adc_mux.u_cell/Y]
set_clock_uncertainty -setup 30 [get_clocks {scan_cfg scan_adc}]
set_clock_uncertainty -hold 8 [get_clocks {scan_cfg scan_adc}]

# Hold scan_mode at 1, so that the root muxes select clk_scan
set_case_analysis 1 [get_ports scan_mode]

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

# The memories have a typical view only, so their own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets: half the scan period on each side
set scan [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# Asynchronous resets
set async_resets [get_ports {rst_core_n rst_adc_n s_axi_aresetn}]
set_input_delay {*}$scan -max 0 $async_resets
set_input_delay {*}$scan -min 0 $async_resets

# Bound reset assertion into the synchronizers by one clk_core period, as in function mode
set_max_delay -ignore_clock_latency 1000 -from $async_resets

# Release is retimed by the synchronizers, so no hold requirement applies
set_false_path -hold -from $async_resets

# Crossings of function mode between the clk_cfg or clk_adc registers and the clk_core ones
# In shift these trees take clk_scan ahead of the trunk, so their registers launch up to 270 ps
# before the clk_core registers capture (run T7). No such path into a register ends where shift
# captures: every chain stays on one tree, and SE at 1 selects each scan flop's scan input over its
# data input. The same holds for the enables of the clk_core tree's clock gates: every gate's test
# enable is on scan_en, which holds it open in shift whatever its enable. Ports keep their hold
# check. all_registers counts the two trees' registers under clk_scan as well, since it is their
# master, so they are taken out of the endpoints; a gate belongs to the clk_core tree where neither
# scan_cfg nor scan_adc reaches its clock pin. scripts/check_shift_crossings.tcl proves all three
# on the layout's netlist.
set branch_registers {}
foreach register [all_registers -clock {scan_cfg scan_adc}] {
  dict set branch_registers [get_full_name $register] 1
}
set core_registers {}
foreach register [all_registers -clock clk_scan] {
  if {![dict exists $branch_registers [get_full_name $register]]} {
    lappend core_registers $register
  }
}
set core_gate_enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set gate_clocks [get_full_name [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]]
  if {"scan_cfg" ni $gate_clocks && "scan_adc" ni $gate_clocks} {
    lappend core_gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}
set core_endpoints [concat $core_registers $core_gate_enables]
set_false_path -hold -from [get_clocks {scan_cfg scan_adc}] -to $core_endpoints
