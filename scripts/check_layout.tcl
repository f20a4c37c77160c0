# Routed layout checks of one level
set level $::env(LEVEL)
set odb $::env(ODB)
if {![file readable $odb]} {
  puts "layout: FAIL $odb is missing"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "layout: $level from $odb"

# Targets of the specification
# The trunk share leaves room for the via stacks and short stubs at its buffers' and gates' pins.
set top_signal_layer [dict get {rxdsp_engine M5 rxdsp M7} $level]
set trunk_layers {M6 M7}
set trunk_share_min 0.90
set supply_layers {M8 M9}
set channel_max 12.0
set floorplan_utilization 0.60

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "layout: pass $name, $detail"
  } else {
    puts "layout: FAIL $name, $detail"
    incr failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Add a length to a dict entry, from zero
proc add_length {name key value} {
  upvar $name lengths
  if {[dict exists $lengths $key]} {
    set value [expr {[dict get $lengths $key] + $value}]
  }
  dict set lengths $key $value
}

proc level_of_layer {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# Wire length of a routed net on each layer, in um; vias count as a touch of both layers
# One decoder serves every net: deleting decoders in a loop corrupts the heap.
set decoder [odb::new_dbWireDecoder]
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder $::decoder
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        add_length lengths $layer [um $length]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      add_length lengths $bottom 0.0
      add_length lengths $top 0.0
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $lengths
}

# Signal and clock routing: the highest layer used, and the length on each layer
set signal_nets 0
set unrouted {}
set lengths_by_layer [dict create]
set highest_net {}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  set lengths [wire_lengths $net]
  if {![dict size $lengths]} {
    lappend unrouted [$net getName]
    continue
  }
  dict for {layer length} $lengths {
    add_length lengths_by_layer $layer $length
    set routing_level [level_of_layer $layer]
    if {$routing_level > $highest} {
      set highest $routing_level
      set highest_net [$net getName]
    }
  }
}
set summary {}
foreach layer [lsort -command {apply {{a b} {expr {[level_of_layer $a] - [level_of_layer $b]}}}} [dict keys $lengths_by_layer]] {
  lappend summary [format "%s %.0f" $layer [dict get $lengths_by_layer $layer]]
}
puts "layout: $signal_nets signal nets, wire length in um by layer: [join $summary {, }]"
verdict "routed" [expr {$signal_nets > 0 && ![llength $unrouted]}] \
  "[llength $unrouted] of $signal_nets nets without wires [lrange $unrouted 0 3]"
set highest_name [expr {$highest ? "[[$tech findRoutingLayer $highest] getName] (net $highest_net)" : "none"}]
verdict "signal layers" [expr {$highest > 0 && $highest <= [level_of_layer $top_signal_layer]}] \
  "highest $highest_name, limit $top_signal_layer"

# Logic cells, and the taps and fill that carry none
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}}
}

# Engine: utilization after routing against the floorplan's target
if {$level eq "rxdsp_engine"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set logic_area 0.0
  set physical_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[physical_only $master]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set logic_area [expr {$logic_area + $area}]
    }
  }
  puts [format "layout: engine core %.2f x %.2f um, logic cells %.1f um2, utilization %.1f%%, %.1f%% with taps and fill, %.0f%% at the floorplan" \
    [um [$core dx]] [um [$core dy]] $logic_area [expr {100 * $logic_area / $core_area}] \
    [expr {100 * ($logic_area + $physical_area) / $core_area}] [expr {100 * $floorplan_utilization}]]
}

# Top: channels between engines, the clock trunk and the supply layers
if {$level eq "rxdsp"} {
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rxdsp_engine"} {
      lappend engines $inst
    }
  }

  # Channels: gaps between neighbours in each row of engines
  set rows [dict create]
  foreach inst $engines {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set widths {}
  set widest 0.0
  set widest_pair {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set width [um [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
      lappend widths [format %.2f $width]
      if {$width > $widest} {
        set widest $width
        set widest_pair "[lindex $row [expr {$index - 1}] 2] and [lindex $row $index 2]"
      }
    }
  }
  puts "layout: [llength $engines] engines in [dict size $rows] rows, channels $widths um"
  verdict "channel width" [expr {[llength $widths] > 0 && $widest <= $channel_max}] \
    [format "widest %.2f um between %s, limit %.0f um" $widest $widest_pair $channel_max]
}

# Cells that a clock passes on its way to the regional gates: repeaters and the root muxes
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    return 0
  }
  expr {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# Does this net reach an engine's pin, through repeaters only?
proc reaches_engine {net depth} {
  if {$net eq "NULL" || $depth > 32} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "rxdsp_engine"} {
      return 1
    }
    if {[passes_clock $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_engine [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Collect the nets from a clock net down to the regional gates
proc collect_trunk {net depth} {
  global gates trunk
  if {$net eq "NULL" || $depth > 64} {
    return 0
  }
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $gates} {
      set reaches 1
    } elseif {[passes_clock $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [collect_trunk [$output getNet] [expr {$depth + 1}]]} {
          set reaches 1
        }
      }
    }
  }
  if {$reaches} {
    lappend trunk $net
  }
  return $reaches
}

if {$level eq "rxdsp"} {
  # Regional gates: the clock gates whose output reaches an engine
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_engine [$output getNet] 0]} {
          lappend gates [$inst getName]
        }
      }
    }
  }

  # Trunk from the clk_core pin to the gates, and its wire on each layer
  set trunk {}
  set root [[$block findBTerm clk_core] getNet]
  collect_trunk $root 0
  set trunk_lengths [dict create]
  foreach net $trunk {
    dict for {layer length} [wire_lengths $net] {
      add_length trunk_lengths $layer $length
    }
  }
  set total 0.0
  set upper 0.0
  set summary {}
  dict for {layer length} $trunk_lengths {
    set total [expr {$total + $length}]
    if {$layer in $trunk_layers} {
      set upper [expr {$upper + $length}]
    }
    lappend summary [format "%s %.1f" $layer $length]
  }
  puts "layout: [llength $gates] regional gates, trunk of [llength $trunk] nets, wire in um: [join [lsort $summary] {, }]"
  set share [expr {$total > 0 ? $upper / $total : 0.0}]
  verdict "clock trunk layers" [expr {[llength $gates] == [llength $engines] && $share >= $trunk_share_min}] \
    [format "%.0f%% of %.1f um on %s, at least %.0f%%" [expr {100 * $share}] $total $trunk_layers [expr {100 * $trunk_share_min}]]

  # Supply: straps on M8 and M9 for every supply net
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set supply_lengths [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia] || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        add_length supply_lengths [$layer getName] [um [expr {max([$box getDX], [$box getDY])}]]
      }
    }
    set missing [lmap layer $supply_layers {expr {[dict exists $supply_lengths $layer] ? [continue] : $layer}}]
    set summary [lmap layer [lsort [dict keys $supply_lengths]] {format "%s %.0f" $layer [dict get $supply_lengths $layer]}]
    verdict "supply layers of [$net getName]" [expr {![llength $missing]}] \
      "wire in um: [join $summary {, }], want straps on $supply_layers"
  }
}

if {$failures} {
  puts "layout: FAIL $failures checks of $level"
  exit 1
}
puts "layout: every check of $level passed"
