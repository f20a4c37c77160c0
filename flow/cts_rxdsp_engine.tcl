# Engine clock tree
source flow/load.tcl

# Liberty at SS and FF, so that repair sees setup and hold at both
source flow/corners.tcl
read_corner_libs {SS FF}
read_db $out_dir/4_place.odb
read_sdc $sdc_func
set_flow_options

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree from the clk pin
puts "cts: building the tree"
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# Legalize the clock buffers
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners with a margin
puts "cts: repair_timing"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
source scripts/check_supply.tcl

# Measure insertion delay and skew at each corner
# Latency runs from the clk pin to the register clock pins; the mean leaves clock gates out.
estimate_parasitics -placement
file mkdir $out_dir/reports
set tree [open $out_dir/reports/cts_clock.txt w]
puts $tree "corner min_ps max_ps mean_ps skew_ps"
foreach corner {SS FF} {
  sta::redirect_string_begin
  report_clock_latency -clocks clk_core -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $text -> least most skew
  set mean [mean_clock_arrival clk_core $corner]
  puts $tree [format "%s %.1f %.1f %.1f %.1f" $corner $least $most $mean $skew]
  puts [format "cts: %s insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner $least $most $mean $skew]
}
close $tree
report_clock_latency -clocks clk_core -digits 1 > $out_dir/reports/cts_latency.txt
report_clock_skew -setup -digits 1 > $out_dir/reports/cts_skew.txt

# Report and save
source scripts/report_timing.tcl
set slvt_pct [write_timing_reports cts]
puts [format "cts: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
if {$slvt_pct > 25.0} {
  error "SLVT cells are $slvt_pct% of the instances, above 25%"
}
write_db $out_dir/5_cts.odb
puts "cts: wrote $out_dir/5_cts.odb"
