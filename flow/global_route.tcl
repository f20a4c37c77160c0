# Global routing
source flow/load.tcl

# Liberty at SS and FF, hardened blocks and memories included
source flow/corners.tcl
read_corner_libs {SS FF}
read_db $out_dir/5_cts.odb

# Constraints with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
foreach pin [get_pins -quiet $clock_root_pins] {
  set_dont_touch [get_nets -of_objects $pin]
}

# Hold back part of each layer's tracks for detailed routing
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route; any overflow stops the stage
puts "global_route: routing"
file mkdir $out_dir/reports
pin_access
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# Repair slew, capacitance and fanout on the routed estimates, and route the moved cells again
puts "global_route: repair_design"
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair_design.rpt

# Repair setup, then hold at both corners with a margin
# A level may leave hold to the ECO on extracted parasitics (global_route_hold_repair 0).
puts "global_route: repair_timing"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair_timing.rpt
check_placement -verbose
source scripts/check_supply.tcl

# Report and save
estimate_parasitics -global_routing
source scripts/report_timing.tcl
set slvt_pct [write_timing_reports global_route]
puts [format "global_route: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
if {$slvt_pct > 25.0} {
  error "SLVT cells are $slvt_pct% of the instances, above 25%"
}
write_db $out_dir/5_1_grt.odb
puts "global_route: wrote $out_dir/5_1_grt.odb"
