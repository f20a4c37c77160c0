# Top power grid
source flow/load.tcl
read_libs SS
read_db $out_dir/2_floorplan.odb

# Supply nets of cells, engines and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps over the whole die, supply pins on M9
# The rails reach M8 through M5 straps: vias stacked from M2 straight to M9 collide with the M8
# straps. pdngen's default arrays above M6 break the cut spacing, hence the cut pitch.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_strap
add_pdn_stripe -grid top -layer M8 {*}$m8_strap
add_pdn_stripe -grid top -layer M9 {*}$m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch

# Engines: their M5 supply pins meet the M8 straps
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_master -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch $cut_pitch

# Memories: M5 straps over their M4 supply pins, stacked up to M8
set memory_masters [lsort -unique [lmap {role master pattern sites} $memory_roles {set master}]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 {*}$memory_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch $cut_pitch
pdngen

# Check that every supply pin reaches the grid
source scripts/check_supply.tcl
write_db $out_dir/3_pdn.odb
puts "pdn: wrote $out_dir/3_pdn.odb"
