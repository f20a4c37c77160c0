# Top constraints, functional mode
source /opt/signoff/sdc.tcl

# clk_core: 1 GHz from the PLL, through its scan mux to the trunk
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg: clk_core divided by 2 in the spine
# Defined at the clk_cfg scan mux output, a gate after the divider register, since a generated
# clock on the divider's own output stops the clock tree builder.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clocking.u_cfg_mux.u_cell/Y]
set_clock_uncertainty -setup 30 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_adc: 468.75 MHz from the converter, asynchronous to the others
create_clock -name clk_adc -period 2133.33 [get_ports clk_adc]
set_clock_uncertainty -setup 30 [get_clocks clk_adc]
set_clock_uncertainty -hold 8 [get_clocks clk_adc]

# Hold scan_mode and scan_en at 0: the root muxes pass the functional clocks, test enables are low
set_case_analysis 0 [get_ports {scan_mode scan_en}]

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

# Converter bus: clock and data arrive together from the converter, so it is timed at the pins
set adc_inputs [get_ports adc_data*]
set_input_delay -clock clk_adc -max 950 $adc_inputs
set_input_delay -clock clk_adc -min 0 $adc_inputs

# Soft bits, power state and phase on clk_core, against the mean arrival at their registers
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 500 [get_ports fec_*]
set_output_delay {*}$core -min 0 [get_ports fec_*]
set_input_delay {*}$core -max 550 [get_ports sleep_req]
set_input_delay {*}$core -min 0 [get_ports sleep_req]
set_output_delay {*}$core -max 500 [get_ports {sleep_ack cfg_phase}]
set_output_delay {*}$core -min 0 [get_ports {sleep_ack cfg_phase}]

# AXI4-Lite on clk_cfg, its reset aside
# A master on clk_core changes the inputs and samples the outputs only at the clk_core edges that
# are clk_cfg rising edges, so each direction has one clk_cfg period.
set cfg [at_mean_arrival clk_cfg]
set axi_inputs {}
foreach port [get_ports -filter "direction == input" s_axi_*] {
  if {[get_full_name $port] ne "s_axi_aresetn"} {
    lappend axi_inputs $port
  }
}
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg -max 800 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 800 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# Scan data ports carry no function here but keep half a cycle of the clock of their chain's
# flops: chains 0 to 33 on clk_core (through the engines and the top), 34 on clk_cfg, 35 on clk_adc
set adc [at_mean_arrival clk_adc]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 1000 [get_ports {scan_in[34]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$cfg -max 1000 [get_ports {scan_out[34]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[34]}]
set_input_delay {*}$adc -max 1066 [get_ports {scan_in[35]}]
set_input_delay {*}$adc -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$adc -max 1066 [get_ports {scan_out[35]}]
set_output_delay {*}$adc -min 0 [get_ports {scan_out[35]}]

# clk_scan reaches only the deselected inputs of the root muxes here
set_input_delay {*}$core -max 500 [get_ports clk_scan]
set_input_delay {*}$core -min 0 [get_ports clk_scan]

# Asynchronous resets
set async_resets [get_ports {rst_core_n rst_adc_n s_axi_aresetn}]
set_input_delay {*}$core -max 0 $async_resets
set_input_delay {*}$core -min 0 $async_resets

# Bound reset assertion into the synchronizers by one clk_core period
set_max_delay -ignore_clock_latency 1000 -from $async_resets

# Release is retimed by the synchronizers, so no hold requirement applies
set_false_path -hold -from $async_resets

# Converter FIFO crossings between clk_adc and clk_core
# Gray pointers, the accept and ready flags and the synchronized FIFO resets change one bit at a
# time into the data inputs of two-register synchronizers; their resets stay within one clock.
set synchronizers [get_pins u_converter_fifo.*_sync.first_stage*/D]

# Bound the write side's crossings by one clk_core period, below a pointer step
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_adc] -to $synchronizers

# A synchronizer's first stage has no hold requirement from the write side
set_false_path -hold -from [get_clocks clk_adc] -to $synchronizers

# Bound the read side's crossings by one clk_core period as well
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to $synchronizers

# A synchronizer's first stage has no hold requirement from the read side
set_false_path -hold -from [get_clocks clk_core] -to $synchronizers

# FIFO entries are read on clk_core only after the write pointer has passed its synchronizer,
# two clk_core cycles after the write, so one period bounds the data against the pointer.
set entries [get_cells u_converter_fifo.entries*]
set_max_delay -ignore_clock_latency 1000 -from $entries -to [get_clocks clk_core]

# An entry is stable for two clk_core cycles before it is read, so no hold requirement applies
set_false_path -hold -from $entries -to [get_clocks clk_core]
