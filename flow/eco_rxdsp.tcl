# Top timing ECO
# The top runs the common ECO (flow/eco.tcl) with these changes for its routed spine, made here by
# wrapping its commands:
# - Cells that repair leaves alone stay where they are while the new and resized cells are
#   legalized, so the clock nets, routed ahead of every other net, keep their wires, and the
#   router takes up only the nets of the changed cells (1,060 nets against 2,110 in run T7).
# - The incremental global route may leave overflow for detailed routing to clear. Once the spine
#   is routed in detail, its wires fill the global router's capacity over the memories, and
#   rerouting even the nets of 13 hold buffers stopped the stage with GRT-0116 (run T7).
# - Detailed routing stops after route_end_iteration iterations, and with route_carry_violations
#   set, violations that remain go on to finishing and sign-off, as after the detailed routing
#   stage (flow/detail_route_rxdsp.tcl).
# - Each functional round repairs slew, capacitance and fanout on the extracted parasitics ahead of
#   its timing repair: run T13's sign-off read up to 447 ps of slew on 44 pins, the inputs of output
#   ports' buffers whose nets run round the band held back from the global router, and run T19's
#   341 ps on an inverter whose net the first round had rerouted.
# - Sourced by flow/eco_shift_rxdsp.tcl, it runs a shift round ahead of the functional ones.
# - The constraints are read on the extracted parasitics (flow/timing_rxdsp.tcl).
source flow/timing_rxdsp.tcl
rename global_route global_route_unwrapped
rename repair_timing repair_timing_unwrapped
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
    take_off_violation_wires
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

# Nets of the violations that the routing before this round carried on
# Detailed routing in an ECO round starts from the routed wires, and its iterations can keep such a
# violation: in run T24 an M6 spacing between a read-data net of input_memory[2] and VDD went
# through all three rounds. Its nets are routed afresh instead.
proc take_off_violation_wires {} {
  global out_dir
  set report [expr {$::env(ECO_ROUND) == 0 ? "$out_dir/reports/route_drc.rpt" : "$out_dir/reports/eco_drc.rpt"}]
  if {![file exists $report]} {
    return
  }
  set block [ord::get_db_block]
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set taken 0
  foreach name $names {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco: wires taken off $taken nets of the violations in [file tail $report]"
}

# Shift round (flow/eco_shift_rxdsp.tcl): the shift constraints in place of the functional ones,
# hold judged at both corners, and hold repair only
if {![info exists eco_mode]} {
  set eco_mode func
}
rename read_sdc read_sdc_unwrapped
proc read_sdc {args} {
  global eco_mode sdc_func sdc_shift
  if {$eco_mode eq "shift" && [lindex $args end] eq $sdc_func} {
    lset args end $sdc_shift
    puts "eco: shift round, $sdc_shift in place of $sdc_func"
  }
  read_sdc_unwrapped {*}$args
}
rename worst_slack worst_slack_unwrapped
proc worst_slack {args} {
  global eco_mode
  if {$eco_mode eq "shift" && "-min" in $args} {
    return [expr {min([worst_slack_unwrapped -min -scene SS], [worst_slack_unwrapped -min -scene FF])}]
  }
  worst_slack_unwrapped {*}$args
}

# Size up each driver whose slew on the extracted wires passes the given share of the limit
# repair_design sizes from wire-load estimates (EST-0027), so it counts such a net as repaired and
# leaves it as it was: in run T23 an inverter driving 45 um of the deal bus kept 321.5 ps against
# the limit of 320 ps through both functional rounds.
proc size_up_slow_drivers {share} {
  global dont_use_cells
  set limit [expr {$share * [sta::max_slew_check_limit]}]
  set sized 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.+x)(p?)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> base point drive suffix vt]} {
      puts "eco: $master of [get_full_name $cell] has no drive strength in its name, left at [get_property $pin slew_max] ps"
      continue
    }
    set strength [expr {$point eq "p" ? "0.$drive" : $drive}]
    set best ""
    foreach lib_cell [get_lib_cells */${base}*${suffix}${vt}] {
      set name [get_name $lib_cell]
      if {![regexp "^[string map {. \\.} $base](p?)(\\d+)${suffix}${vt}\$" $name -> other_point other_drive]} {
        continue
      }
      set allowed [expr {$other_point eq ""}]
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {!$allowed} {
        continue
      }
      if {$other_drive > $strength && ($best eq "" || $other_drive < [lindex $best 0])} {
        set best [list $other_drive $name]
      }
    }
    if {$best eq ""} {
      puts "eco: no stronger twin of $master for [get_full_name $cell], left at [get_property $pin slew_max] ps"
      continue
    }
    puts [format "eco: %s from %s to %s, slew %.1f ps" [get_full_name $cell] $master [lindex $best 1] [get_property $pin slew_max]]
    replace_cell $cell [lindex $best 1]
    incr sized
  }
  puts "eco: $sized drivers sized up for slew"
}

# Repair the design rules once in each functional round, before its first timing repair
proc repair_timing {args} {
  global eco_rules_repaired eco_mode
  if {$eco_mode eq "shift" && "-hold" ni $args} {
    puts "eco: shift round, no setup repair"
    return
  }
  if {$eco_mode eq "func" && ![info exists eco_rules_repaired]} {
    set eco_rules_repaired 1
    # scan_en and scan_mode free, as in the clock tree stage: both modes hold them by case analysis,
    # so repair would pass their nets by (352 ps of slew at TT on the clk_cfg mux's scan_mode pin
    # in run T13's sign-off)
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    repair_design -slew_margin 5
    size_up_slow_drivers 0.95
    set_case_analysis 0 $test_ports
  }
  # Setup repair sizes and swaps cells but neither adds nor removes buffers: in the second round of
  # run T22 OpenROAD crashed while estimating a buffer's removal (rsz::Resizer::stitchTrees,
  # segmentation fault), and without that move stopped on rebuffering a net from its global route
  # (RSZ-0074).
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal -skip_buffering
  }
  repair_timing_unwrapped {*}$args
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
