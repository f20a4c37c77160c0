# Engine views for the top
# One corner per session: with several loaded, every view gets the slow clock-to-output.
source flow/load.tcl
set corner $::env(CORNER)
read_libs $corner
read_db $out_dir/4_place.odb

# Constraints without the port driver
set ::timing_view 1
read_sdc $sdc_func
set_flow_options
estimate_parasitics -placement

# Timing model at this corner
set model $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "abstract: wrote $model"

# Abstract LEF, once, from the slow session
# Every layer that the engine occupies is blocked whole, so the top routes across it above M5 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
