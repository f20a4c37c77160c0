# Engine power grid
source flow/load.tcl
read_libs SS
read_db $out_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M3 and M5, supply pins on M5
define_pdn_grid -name engine -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid engine -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid engine -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid engine -layer M3 {*}$m3_strap
add_pdn_stripe -grid engine -layer M5 {*}$m5_strap

# Connect rails to both strap layers
# M3 and M5 run in parallel, so M5 lands on the rails through stacked vias.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M3}
add_pdn_connect -grid engine -layers {M2 M5}
pdngen

# Check that every supply pin reaches the grid
source scripts/check_supply.tcl
write_db $out_dir/3_pdn.odb
puts "pdn: wrote $out_dir/3_pdn.odb"
