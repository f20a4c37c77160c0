# Global placement
source flow/load.tcl
load_stage $out_dir/3_pdn.odb

# Place the cells without pins, then set the pins where their cells are
puts "global_place: initial placement without pins"
global_placement -skip_io -density $place_density

# Stitch the scan chains by location
source flow/scan.tcl
scan_stitch

source flow/pins_$level.tcl
place_pins {*}$pin_args

# Place for timing with the pins fixed
puts "global_place: timing-driven placement"
set keep_args [expr {$keep_placer_buffers ? {} : {-keep_resize_below_overflow 0}}]
global_placement -timing_driven -density $place_density {*}$keep_args

# Report and save
estimate_parasitics -placement
source scripts/report_timing.tcl
write_timing_reports global_place
write_db $out_dir/4_1_global.odb
puts "global_place: wrote $out_dir/4_1_global.odb"
