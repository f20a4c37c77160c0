# Engine floorplan
source flow/load.tcl

# Netlist and constraints
read_lefs
read_libs SS
read_verilog $out_dir/synth.v
link_design $design
read_sdc $sdc_func
check_constraints

# Sum the cell area
# Flops count at their scan twins' area, because scan insertion swaps them later.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}
puts [format "floorplan: cell area %.1f um2, %.1f um2 with scan flops" $cell_area $scan_area]

# Solve the outline for the target utilization at width to height 1:aspect
# (w - 2 mx) (aspect w - 2 my) = scan area / utilization
set core_target [expr {$scan_area / $utilization}]
set a $aspect
set b [expr {-2.0 * ($core_margin_y + $aspect * $core_margin_x)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap to the grid the top places macros on
set die_width [expr {round($width / $macro_grid_x) * $macro_grid_x}]
set die_height [expr {round($aspect * $die_width / $macro_grid_y) * $macro_grid_y}]
set core [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_flow_options
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.1f%% (%.1f%% with scan flops)" \
  $die_width $die_height $core_area [expr {100 * $cell_area / $core_area}] [expr {100 * $scan_area / $core_area}]]

# Check the pin groups; pins are placed with the cells
source flow/pins_$level.tcl

# Insert well taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Swap the flops for scan flops
source flow/scan.tcl
scan_swap

# Report and save
file mkdir $out_dir/reports
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "die_width_um %.3f\ndie_height_um %.3f\ncore_area_um2 %.1f" $die_width $die_height $core_area]
puts $report [format "cell_area_um2 %.1f\nscan_cell_area_um2 %.1f" $cell_area $scan_area]
puts $report [format "utilization_pct %.1f\nscan_utilization_pct %.1f" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * $scan_area / $core_area}]]
close $report
write_db $out_dir/2_floorplan.odb
puts "floorplan: wrote $out_dir/2_floorplan.odb"
