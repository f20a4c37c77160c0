# Top timing ECO
# The top runs the common ECO (flow/eco.tcl) with two changes for its routed spine, made here by
# wrapping two commands:
# - Cells that repair leaves alone stay where they are while the new and resized cells are
#   legalized, so the clock nets, routed ahead of every other net, keep their wires, and the
#   router takes up only the nets of the changed cells (1,060 nets against 2,110 in run T7).
# - The incremental global route may leave overflow for detailed routing to clear. Once the spine
#   is routed in detail, its wires fill the global router's capacity over the memories, and
#   rerouting even the nets of 13 hold buffers stopped the stage with GRT-0116 (run T7).
# - Detailed routing stops after route_end_iteration iterations, and with route_carry_violations
#   set, violations that remain go on to finishing and sign-off, as after the detailed routing
#   stage (flow/detail_route_rxdsp.tcl).
rename global_route global_route_unwrapped
rename detailed_route detailed_route_unwrapped
rename detailed_placement detailed_placement_unwrapped

# Record each cell's master when the ECO opens the incremental route, and let its close leave
# overflow to detailed routing
proc global_route {args} {
  global eco_masters
  if {"-start_incremental" in $args} {
    set eco_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_unwrapped {*}$args
}

# Lock every placed cell whose master is unchanged while the others are legalized
proc detailed_placement {args} {
  global eco_masters
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_masters $name]
        && [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked during legalization"
  detailed_placement_unwrapped {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc detailed_route {args} {
  global route_end_iteration
  detailed_route_unwrapped {*}$args -droute_end_iter $route_end_iteration
}

if {[catch {source flow/eco.tcl} message options]} {
  if {![info exists route_carry_violations] || !$route_carry_violations || ![regexp {^the ECO's routing left (\d+) violations} $message -> count]} {
    return -options $options $message
  }
  file copy -force $out_dir/5_3_eco_failed.odb $out_dir/5_3_eco.odb
  puts "eco: $count violations carried on to finishing and sign-off"
  puts "eco: wrote $out_dir/5_3_eco.odb"
}
