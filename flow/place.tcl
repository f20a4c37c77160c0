# Placement repair and legalization
source flow/load.tcl
load_stage $out_dir/4_1_global.odb

# Give each constant input its own tie cell beside it
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]

# Legalize the logic while the blockages still keep it out of channels and margins
puts "place: detailed placement"
detailed_placement -max_displacement $legalize_displacement

# Open the channels and margins to repeaters
# Soft blockages stop nothing from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Buffer the ports, then repair slew, capacitance and fanout
puts "place: repair_design"
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement

# Repair setup by sizing, flavour swaps and buffering, and legalize again
puts "place: repair_timing"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
source scripts/check_supply.tcl

# Report and save
estimate_parasitics -placement
source scripts/report_timing.tcl
set slvt_pct [write_timing_reports place]
if {$slvt_pct > 25.0} {
  error "SLVT cells are $slvt_pct% of the instances, above 25%"
}
write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
puts "place: wrote $out_dir/4_place.odb"
