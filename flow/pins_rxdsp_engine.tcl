# Engine pin constraints
# Every signal pin is on the north edge, in groups by bus.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set placed_ports {}
foreach {group patterns from to} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "pin group $group: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  set x0 [format %.3f [expr {$from * $die_width}]]
  set x1 [format %.3f [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
  lappend placed_ports {*}$names
  puts [format "pins: %-8s %3d on the north edge, x %s to %s um" $group [llength $names] $x0 $x1]
}

# Check that no signal port is left out
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] is in no pin group"
  }
}
set pin_args [list -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks]
