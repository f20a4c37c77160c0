# Detailed routing
source flow/load.tcl
read_libs SS
read_db $out_dir/5_1_grt.odb
set_flow_options

# Route along the global guides, on the level's signal layers
puts "detail_route: routing"
file mkdir $out_dir/reports
detailed_route -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/reports/route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Check antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so there is
# nothing for repair_antennas to do; the check runs to show that it finds nothing.
check_antennas -report_file $out_dir/reports/route_antennas.txt
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Count the router's remaining violations
set violations 0
if {[file exists $out_dir/reports/route_drc.rpt]} {
  set report [open $out_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "detail_route: $violations violations"
set summary [open $out_dir/reports/route_summary.txt w]
puts $summary "violations $violations"
close $summary

# Save, or keep the failed database apart for inspection
if {$violations} {
  write_db $out_dir/5_2_route_failed.odb
  error "detailed routing left $violations violations, listed in $out_dir/reports/route_drc.rpt"
}
write_db $out_dir/5_2_route.odb
puts "detail_route: wrote $out_dir/5_2_route.odb"
