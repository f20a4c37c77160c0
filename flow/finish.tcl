# Fill, final database and hand-off netlist
source flow/load.tcl

# Liberty at SS and FF, hardened blocks and memories included
source flow/corners.tcl
read_corner_libs {SS FF}
read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_flow_options

# Fill every free site with decap and filler cells
# The filler placer matches each gap to its neighbours' threshold-voltage flavour, so every
# flavour's cells are offered. DECAPx2b is left out, as the kit's own fill list does.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" && ![string match "DECAPx2b_*" $name]} {
      lappend fillers $name
    }
  }
}
puts "finish: filling with $fillers"
filler_placement $fillers
check_placement -verbose
global_connect

# Save the database, the DEF and the netlist without physical-only cells
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v
puts "finish: wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"

# Extract without the fill, and time each corner with its own reading of the parasitics
# Extraction drops the router's patches, so it comes after the database is saved.
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# Report
source scripts/report_timing.tcl
write_timing_reports final
puts [format "finish: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
