# Engine views for the top
# One corner per session: with several loaded, every view gets the slow clock-to-output.
source flow/load.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
read_libs $corner
read_db $out_dir/$stage.odb

# Constraints without the port driver, with the clock through the tree once it is built
set ::timing_view 1
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
set_flow_options

# Parasitics: extracted from the routed engine, estimated before routing
if {$stage eq "6_final"} {
  read_spef $out_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}

# Timing model at this corner
set model $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "abstract: wrote $model from $stage"

# Abstract LEF, once, from the slow session
# Every layer that the engine occupies is blocked whole, so the top routes across it above M5 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
