# Global placement
source flow/load.tcl
load_stage $out_dir/3_pdn.odb

# Place the cells without pins, then set the pins where their cells are
puts "global_place: initial placement without pins"
global_placement -skip_io -density $place_density
source flow/pins_$level.tcl
place_pins {*}$pin_args

# Place for timing with the pins fixed
# The placer's trial buffers are not kept: it leaves them over the macros, where no row can take
# them, and repair_design buffers the long nets after legalization instead.
puts "global_place: timing-driven placement"
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Report and save
estimate_parasitics -placement
source scripts/report_timing.tcl
write_timing_reports global_place
write_db $out_dir/4_1_global.odb
puts "global_place: wrote $out_dir/4_1_global.odb"
