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
    take_off_no_access_wires
  }
  global_route_unwrapped {*}$args
}

# Cells whose pins an earlier attempt of this round found without an access point (DRT-1231)
# In run T10 the ECO's routing stopped so at the scan-enable pin of a scan flop that the ECO had
# neither moved nor connected anew, while pin access alone on the same database found an access
# point for it. Retrying in the same session left 1,185 violations; flow/eco_run.sh starts a new
# session instead, and that one takes the wires off every net of the named cells before routing.
set no_access_file $::env(OUT_DIR)/reports/eco_$::env(ECO_ROUND)_no_access.txt

proc take_off_no_access_wires {} {
  global no_access_file
  if {![file exists $no_access_file]} {
    return
  }
  set block [ord::get_db_block]
  set file [open $no_access_file]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  set taken 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $no_access_file names $name, which the database does not hold"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
  }
  puts "eco: wires taken off $taken nets of [llength $names] cells that an earlier attempt found without pin access"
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

# Route; on a pin without an access point, name its cell for the next attempt
proc detailed_route {args} {
  global route_end_iteration no_access_file
  utl::teeStringBegin
  set failed [catch {detailed_route_unwrapped {*}$args -droute_end_iter $route_end_iteration} message options]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins]} {
    file mkdir [file dirname $no_access_file]
    set file [open $no_access_file a]
    foreach {line pin} $pins {
      puts $file [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    close $file
    puts "eco: no access point for [join [lsort -unique [lmap {line pin} $pins {set pin}]] {, }], cells added to $no_access_file"
  }
  return -options $options $message
}

if {[catch {source flow/eco.tcl} message options]} {
  if {![info exists route_carry_violations] || !$route_carry_violations || ![regexp {^the ECO's routing left (\d+) violations} $message -> count]} {
    return -options $options $message
  }
  file copy -force $out_dir/5_3_eco_failed.odb $out_dir/5_3_eco.odb
  puts "eco: $count violations carried on to finishing and sign-off"
  puts "eco: wrote $out_dir/5_3_eco.odb"
}
