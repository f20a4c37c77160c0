# Timing ECO on the routed database
source flow/load.tcl

# Liberty at SS and FF, hardened blocks and memories included
source flow/corners.tcl
read_corner_libs {SS FF}
# A round reads the routed database or the previous round's, with its extracted parasitics
set input $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
read_db $out_dir/$input.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_flow_options

# Time the routed wires, each corner with its own reading of the parasitics that
# flow/extract.tcl wrote in a session of its own: extraction drops the router's patches, which
# the ECO's routing needs intact
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$input.spef
}
set setup [worst_slack -max -scene SS]
set hold [worst_slack -min -scene FF]
puts [format "eco: round %d on %s, setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" $round $input $setup $hold]

# Nothing to mend: save the routed database as it is
if {$setup >= 0.0 && $hold >= $eco_hold_target} {
  puts "eco: no repair needed"
  write_db $out_dir/5_3_eco.odb
  puts "eco: wrote $out_dir/5_3_eco.odb"
  return
}

# Record where every instance stands, to find the nets that repair and legalization touch
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getLocation]
}

# Repair hold and setup on the extracted parasitics, then legalize the new and resized cells
global_route -start_incremental
if {$hold < $eco_hold_target} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
if {$setup < 0.0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
detailed_placement
check_placement -verbose

# Take the wires off every net of a new or moved instance, so the router lays them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets and check the result
detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $out_dir/reports/eco_antennas.txt
if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}
set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set report [open $out_dir/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  write_db $out_dir/5_3_eco_failed.odb
  error "the ECO's routing left $violations violations, listed in $out_dir/reports/eco_drc.rpt"
}

# Save; the finishing stage extracts and times the result
write_db $out_dir/5_3_eco.odb
puts "eco: wrote $out_dir/5_3_eco.odb"
