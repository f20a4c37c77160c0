# Placement repair and legalization
source flow/load.tcl
load_stage $out_dir/4_1_global.odb

# Give each constant input its own tie cell beside it
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

# Buffer the ports, then repair slew, capacitance and fanout
puts "place: repair_design"
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
source scripts/check_supply.tcl

# Report and save
estimate_parasitics -placement
source scripts/report_timing.tcl
write_timing_reports place
write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
puts "place: wrote $out_dir/4_place.odb"
