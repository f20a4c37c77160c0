# Floorplan, layer and scan checks of a placed level
source flow/load.tcl
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "check: %s at %s, die %.3f x %.3f um" $level $stage $die_width $die_height]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check: pass $name, $detail"
  } else {
    puts "check: FAIL $name, $detail"
    incr failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc routing_level {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# Read one figure of the floorplan report
proc floorplan_figure {name} {
  set report [open $::out_dir/reports/floorplan.txt]
  set text [read $report]
  close $report
  if {![regexp -line "^$name (\\S+)$" $text -> value]} {
    error "floorplan report has no $name"
  }
  return $value
}

# Side of the die that a pin shape touches
proc pin_side {box} {
  global die
  if {[$box yMax] == [$die yMax]} {
    return top
  } elseif {[$box yMin] == [$die yMin]} {
    return bottom
  } elseif {[$box xMin] == [$die xMin]} {
    return left
  } elseif {[$box xMax] == [$die xMax]} {
    return right
  }
  return inside
}

# Routing layers in the flow settings: engine signals and supply to M5, top signals to M7,
# top supply on M8 and M9
if {$level eq "rxdsp_engine"} {
  set wanted {M5 M5 {M3 M5}}
} else {
  set wanted {M7 M9 {M8 M9}}
}
set settings [list $max_routing_layer $supply_pin_layer $strap_layers]
verdict "layer settings" [expr {$settings eq $wanted}] \
  "signals to $max_routing_layer, supply pins on $supply_pin_layer, straps on $strap_layers, want $wanted"

# Supply wires within the level's layers
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
verdict "supply layers" [expr {$highest == [routing_level $supply_pin_layer]}] "highest supply wire on M$highest"

# Scan: every flop has a scan twin, and every clock gate has its test enable connected
set no_twin {}
set flops 0
set gates_open {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {![regexp {^(DFFHQNx[123]|DFFLQNx[123]|SDF[HL]x[1-4]|DFFASRHQNx1)_} $master]} {
      lappend no_twin "[$inst getName] $master"
    }
  }
  if {[string match ICG* $master]} {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      lappend gates_open [$inst getName]
    }
  }
}
verdict "scan flops" [expr {![llength $no_twin]}] "$flops flops, [llength $no_twin] without a scan twin [lrange $no_twin 0 4]"
verdict "clock gate test enables" [expr {![llength $gates_open]}] "[llength $gates_open] unconnected [lrange $gates_open 0 4]"

# Pin layers and the region that each group's pins must lie in
set pin_top [routing_level $max_routing_layer]
set wrong_layer {}
set misplaced {}
set unplaced {}
if {$level eq "rxdsp"} {
  source flow/pins_$level.tcl
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend unplaced $name
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $pin_top} {
        lappend wrong_layer $name
      }
      set side [pin_side $box]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set want_side ""
      if {$level eq "rxdsp_engine"} {
        # Engine: the north edge, within the group's share of the width
        foreach {group patterns from to} $pin_groups {
          foreach pattern $patterns {
            if {[string match $pattern $name] && $want_side eq ""} {
              set want_side top
              set position $x
              set low [expr {$from * $die_width}]
              set high [expr {$to * $die_width}]
            }
          }
        }
      } else {
        # Top: the plan's side for each interface, within its span
        foreach {group patterns group_side span} $pin_groups {
          foreach pattern $patterns {
            if {[string match $pattern $name] && $want_side eq ""} {
              set want_side $group_side
              set position [expr {$group_side in {top bottom} ? $x : $y}]
              lassign [dict get $spans $span] low high
            }
          }
        }
      }
      if {$side ne $want_side || $position < $low - 0.01 || $position > $high + 0.01} {
        lappend misplaced [format "%s on %s at %.2f, want %s %.2f to %.2f" $name $side $position $want_side $low $high]
      }
    }
  }
}
verdict "pins placed" [expr {![llength $unplaced]}] "[llength $unplaced] without a pin [lrange $unplaced 0 4]"
verdict "pin layers" [expr {![llength $wrong_layer]}] "[llength $wrong_layer] above $max_routing_layer [lrange $wrong_layer 0 4]"
verdict "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Engine outline: utilization near 60% at the floorplan (flops at their scan twins' area), 1:1.4
if {$level eq "rxdsp_engine"} {
  set fill [floorplan_figure scan_utilization_pct]
  verdict "floorplan utilization" [expr {abs($fill - 100 * $utilization) <= 3.0 && abs($utilization - 0.60) < 1e-6}] \
    "$fill% with scan flops, setting [expr {100 * $utilization}]%, want 60 +/- 3%"
  set ratio [expr {$die_height / $die_width}]
  verdict "outline" [expr {abs($ratio - 1.4) <= 0.02}] [format "height to width %.3f, want 1.40" $ratio]
}

# Top: macros, orientations, keep-outs and the floorplan table
if {$level eq "rxdsp"} {
  set engines {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq $engine_master} {
      lappend engines $inst
    } else {
      lappend memories $inst
    }
  }
  set centre_y [expr {$die_height / 2}]

  # Engines: two rows of four, south row R0 and north row MX, the clock pin on the spine side
  set wrong {}
  foreach inst $engines {
    set box [$inst getBBox]
    set south [expr {[um [$box yMax]] < $centre_y}]
    set want [expr {$south ? "R0" : "MX"}]
    set clock_pin [[$inst findITerm clk] getBBox]
    set facing [expr {$south ? [$clock_pin yMax] == [$box yMax] : [$clock_pin yMin] == [$box yMin]}]
    if {[$inst getOrient] ne $want || !$facing || ![$inst isFixed]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict "engine orientation" [expr {[llength $engines] == 8 && ![llength $wrong]}] \
    "[llength $engines] engines, wrong [lrange $wrong 0 3]"

  # Memories: R0 or MY, inside the spine, input west of coefficient west of output
  set wrong {}
  set order {}
  foreach {role master pattern sites} $memory_roles {
    foreach inst $memories {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend order [list $role [um [[$inst getBBox] xMin]] [$inst getName]]
      }
    }
  }
  foreach inst $memories {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || [um [$box yMin]] < [lindex [dict get $spans spine] 0] \
        || [um [$box yMax]] > [lindex [dict get $spans spine] 1]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set roles [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
  set expected_order [list {*}[lrepeat 4 input] {*}[lrepeat 2 coefficient] {*}[lrepeat 2 output]]
  verdict "memory orientation" [expr {[llength $memories] == 8 && ![llength $wrong]}] \
    "[llength $memories] memories, wrong [lrange $wrong 0 3]"
  verdict "memory order" [expr {$roles eq $expected_order}] "west to east $roles"

  # Floorplan table: channels at most 12 um, about 1.4:1
  set channel [floorplan_figure channel_um]
  verdict "channel width" [expr {$channel <= 12.0}] "$channel um"
  set ratio [expr {$die_width / $die_height}]
  verdict "outline" [expr {$ratio >= 1.3 && $ratio <= 1.5}] [format "width to height %.2f, want about 1.4" $ratio]

  # Keep-outs: blockages over the channels and margins, hard until placement opens them to
  # repeaters, no cell in a macro's halo, only repeaters and taps inside the blockages
  set keep_outs {}
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft]} {
      incr hard
    }
  }
  set halos {}
  set halo [expr {round($macro_halo * $dbu) - 1}]
  foreach macro [concat $engines $memories] {
    set box [$macro getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  # The last legalization may shift a cell from the spine's edge into the first rows of a channel
  set edge [expr {round(1.0 * $dbu)}]
  set in_halo {}
  set in_keep_out {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $halos {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend in_halo [$inst getName]
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^(BUF|INV|HB|TAPCELL|TIE)} [$master getName]]} {
      continue
    }
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {$x > $x0 + $edge && $x < $x1 - $edge && $y > $y0 + $edge && $y < $y1 - $edge} {
        lappend in_keep_out [$inst getName]
      }
    }
  }
  set want_hard [expr {$stage eq "4_place" ? 0 : [llength $keep_outs]}]
  verdict "keep-outs" [expr {[llength $keep_outs] == 2 * ($engine_columns + 1) + 2 && $hard == $want_hard}] \
    "[llength $keep_outs] blockages over the channels and margins, $hard of them hard"
  verdict "macro halos" [expr {![llength $in_halo]}] "[llength $in_halo] cells within $macro_halo um of a macro [lrange $in_halo 0 3]"
  verdict "channels" [expr {![llength $in_keep_out]}] "[llength $in_keep_out] logic cells in channels or margins [lrange $in_keep_out 0 3]"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "check: every floorplan check passed"
