# Top global routing
# The top runs the common global routing (flow/global_route.tcl) with one change, made here by
# wrapping two commands: the tracks of the regions in route_hold_regions are held back from the
# global router by routing obstructions, drawn before its first run and taken off again before the
# database is saved, so that the detailed router, which follows the global router's guides, may
# still use those tracks to reach pins.
# set_global_routing_region_adjustment is not used: in this OpenROAD it raised the derated M2 to
# M4 resources of the whole die about sixfold (GRT-0053, -499% reduction on M2).
rename global_route global_route_unwrapped
rename write_db write_db_unwrapped

set route_holds {}

proc global_route {args} {
  global route_holds route_hold_regions
  if {![llength $route_holds] && [info exists route_hold_regions]
      && "-start_incremental" ni $args && "-end_incremental" ni $args} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    foreach {region layers} $route_hold_regions {
      lassign $region x0 y0 x1 y1
      foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          error "global_route: no layer $name"
        }
        lappend route_holds [odb::dbObstruction_create $block $layer \
          [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        puts "global_route: $name held back in $region"
      }
    }
  }
  global_route_unwrapped {*}$args
}

proc write_db {args} {
  global route_holds
  foreach obstruction $route_holds {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $route_holds]} {
    puts "global_route: [llength $route_holds] held-back regions released"
  }
  set route_holds {}
  write_db_unwrapped {*}$args
}

source flow/global_route.tcl
