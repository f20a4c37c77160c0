# Top pin constraints
# Spans along the edges are measured from the placed engines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set south_top 0
set north_bottom $die_height
set first_engine_left $die_width
set first_engine_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$top < $die_height / 2} {
    set south_top [expr {max($south_top, $top)}]
    if {[$box xMin] / double($dbu) < $first_engine_left} {
      set first_engine_left [expr {[$box xMin] / double($dbu)}]
      set first_engine_right [expr {[$box xMax] / double($dbu)}]
    }
  } else {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  }
}
set spans [dict create \
  south_row [list $edge_margin $south_top] \
  spine [list $south_top $north_bottom] \
  west_corner [list 1.0 [expr {$first_engine_left - 1.0}]] \
  west_end [list $first_engine_left $first_engine_right] \
  centre [list [expr {($die_width - $centre_span) / 2}] [expr {($die_width + $centre_span) / 2}]]]

# Constrain each interface to its side and span
set placed_ports {}
foreach {group patterns side span} $pin_groups {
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
  lassign [dict get $spans $span] from to
  set from [format %.3f $from]
  set to [format %.3f $to]
  set_io_pin_constraint -pin_names $names -region $side:$from-$to
  lappend placed_ports {*}$names
  puts [format "pins: %-9s %3d on the %s edge, %s to %s um" $group [llength $names] $side $from $to]
}

# Check that no signal port is left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] is in no pin group"
  }
}
set pin_args [list -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks]
