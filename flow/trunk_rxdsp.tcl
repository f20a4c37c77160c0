# clk_core trunk and regional gates

# Timing views of several corners in one session
source flow/corners.tcl

proc microns {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trunk: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "trunk: no cell $name"
  }
  return $master
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trunk geometry
# Columns are the engines' clock pins; the spine lies between the rows, the west margin beside the
# first column.
proc trunk_geometry {} {
  global engine_master
  set block [ord::get_db_block]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      lappend engines $inst
    }
  }
  if {[llength $engines] != 8} {
    error "trunk: found [llength $engines] engines, want 8"
  }

  # Split the rows at the die's middle height
  set die [$block getDieArea]
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set spine_bottom 0.0
  set spine_top [microns [$die yMax]]
  set west_edge [microns [$die xMax]]
  set pins {}
  foreach inst $engines {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [microns [$box xMin]])}]
    set pin [$inst findITerm clk]
    lassign [box_centre [$pin getBBox]] x y
    if {$y < $middle} {
      set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
      set row south
    } else {
      set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
      set row north
    }
    lappend pins [list $inst $row $x $y]
  }

  # Columns west to east, each with its south and north engine
  set columns {}
  foreach x [lsort -real -unique [lmap entry $pins {format %.3f [lindex $entry 2]}]] {
    set column [dict create x $x]
    foreach entry $pins {
      if {abs([lindex $entry 2] - $x) < 0.01} {
        dict set column [lindex $entry 1] [lindex $entry 0]
      }
    }
    if {![dict exists $column south] || ![dict exists $column north]} {
      error "trunk: column at $x um has no south and north engine pair"
    }
    lappend columns $column
  }
  if {[llength $columns] != 4} {
    error "trunk: found [llength $columns] engine columns, want 4"
  }
  set xs [lmap column $columns {dict get $column x}]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs 1] + [lindex $xs 2] + [lindex $xs 3]) / 4}]
  dict create columns $columns spine_bottom $spine_bottom spine_top $spine_top \
    centre_x $centre_x centre_y [expr {($spine_bottom + $spine_top) / 2}] \
    rise_x [expr {$west_edge / 2}]
}

# Regional gate of an engine: the clock gate that drives its clock pin
proc regional_gate {engine} {
  set net [[$engine findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "trunk: [$engine getName]/clk is unconnected"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "trunk: [$engine getName]/clk is driven by [$gate getName], not a clock gate"
      }
      return $gate
    }
  }
  error "trunk: [$engine getName]/clk has no driver"
}

# Free sites
# Rows and the fixed cells in them (taps, end caps, trunk cells) are read once.
proc collect_sites {} {
  global trunk_rows trunk_taken
  set block [ord::get_db_block]
  set trunk_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend trunk_rows [list [$box xMin] [$box xMax] [$box yMin] [[$row getSite] getWidth] [$row getOrient]]
  }
  set trunk_taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      mark_taken $inst
    }
  }
}

proc mark_taken {inst} {
  global trunk_taken
  set box [$inst getBBox]
  dict lappend trunk_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {x0 x1 y} {
  global trunk_taken
  if {![dict exists $trunk_taken $y]} {
    return 1
  }
  foreach span [dict get $trunk_taken $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Place a cell at the free site nearest a point (centre, in um) and fix it there
proc place_at {inst x y} {
  global trunk_rows
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set want_x [expr {[to_dbu $x] - $width / 2}]
  set want_y [expr {[to_dbu $y] - $height / 2}]
  set best {}
  set best_cost inf
  foreach row $trunk_rows {
    lassign $row row_x0 row_x1 row_y site orient
    set dy [expr {abs($row_y - $want_y)}]
    if {$dy >= $best_cost || $row_x1 - $row_x0 < $width} {
      continue
    }

    # Walk outward from the nearest site until one is free
    set last [expr {($row_x1 - $row_x0 - $width) / $site}]
    set start [expr {max(0, min($last, round(double($want_x - $row_x0) / $site)))}]
    for {set step 0} {$step <= $last} {incr step} {
      foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
        if {$index < 0 || $index > $last} {
          continue
        }
        set x0 [expr {$row_x0 + $index * $site}]
        set cost [expr {$dy + abs($x0 - $want_x)}]
        if {$cost >= $best_cost} {
          continue
        }
        if {[site_free $x0 [expr {$x0 + $width}] $row_y]} {
          set best [list $x0 $row_y $orient]
          set best_cost $cost
        }
      }
      if {$step * $site + $dy >= $best_cost} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "trunk: no free site for [$inst getName] near $x $y"
  }
  lassign $best x0 y0 orient
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  mark_taken $inst
  return [list [microns $x0] [microns $y0]]
}

# Add a trunk buffer at a point, driven by a net; returns its output net
proc trunk_buffer {name x y input_net} {
  global trunk_buffer_cell trunk_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [find_master $trunk_buffer_cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lassign [place_at $inst $x $y] site_x site_y
  lappend trunk_cells $inst
  puts [format "trunk: %-28s at %8.3f %8.3f" $name $site_x $site_y]
  return $output
}

# Repeaters along a route of straight legs; returns the net at its far end
# The route is cut into equal segments no longer than the repeater pitch, and a repeater ends
# each segment, wherever that falls.
proc trunk_run {name points input_net} {
  global trunk_repeater_pitch
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set segments [expr {max(1, int(ceil($length / $trunk_repeater_pitch - 1e-6)))}]
  set net $input_net
  for {set segment 1} {$segment <= $segments} {incr segment} {
    lassign [point_along $points [expr {$length * $segment / $segments}]] x y
    set net [trunk_buffer ${name}_$segment $x $y $net]
  }
  return $net
}

# Point at a distance along a route of straight legs
proc point_along {points distance} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg + 1e-6} {
      set fraction [expr {$leg > 0 ? $distance / $leg : 0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  lrange $points end-1 end
}

# Build the trunk from the core mux to the eight regional gates, and the top's tap at the centre
# Returns the top's root net, which carries every other clk_core sink.
proc build_trunk {} {
  global trunk_core_mux trunk_mux_cell trunk_cells regional_gate_cell
  set block [ord::get_db_block]
  set trunk_cells {}
  set geometry [trunk_geometry]
  dict with geometry {}
  collect_sites
  puts [format "trunk: spine %.3f to %.3f um, centre %.3f %.3f, rise at x %.3f" \
    $spine_bottom $spine_top $centre_x $centre_y $rise_x]

  # Take every sink off the mux output
  set mux [find_inst $trunk_core_mux]
  set root [[$mux findITerm Y] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }
  puts "trunk: [llength $sinks] sinks taken off [$root getName]"

  # Put the mux beside the clk_core pin
  set port [$block findBTerm clk_core]
  lassign [box_centre [$port getBBox]] port_x port_y
  if {[[$mux getMaster] getName] ne $trunk_mux_cell} {
    $mux swapMaster [find_master $trunk_mux_cell]
  }
  lassign [place_at $mux $port_x $port_y] mux_x mux_y
  lappend trunk_cells $mux
  puts [format "trunk: %-28s at %8.3f %8.3f" [$mux getName] $mux_x $mux_y]

  # Rise in the west margin, then run east along the spine centre
  set net [trunk_buffer clk_trunk_root $rise_x $mux_y $root]
  set centre [trunk_run clk_trunk_spine [list $rise_x $mux_y $rise_x $centre_y $centre_x $centre_y] $net]

  # Top tap at the tree centre
  set top_root [trunk_buffer clk_top_tap $centre_x $centre_y $centre]

  # Symmetric tree: centre to two branch points, each branch to two columns
  set gates {}
  foreach half {west east} pair {{0 1} {2 3}} {
    set xs [lmap index $pair {dict get [lindex $columns $index] x}]
    set branch_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set branch [trunk_run clk_trunk_$half [list $centre_x $centre_y $branch_x $centre_y] $centre]
    foreach index $pair x $xs {
      set column_net [trunk_run clk_trunk_column$index [list $branch_x $centre_y $x $centre_y] $branch]

      # Regional gates at the engines' clock pins, at the spine's edges
      foreach row {south north} edge [list $spine_bottom $spine_top] {
        set gate [regional_gate [dict get [lindex $columns $index] $row]]
        set clock_pin [$gate findITerm CLK]
        set sinks [lsearch -all -inline -not -exact $sinks $clock_pin]
        $clock_pin connect $column_net
        if {[[$gate getMaster] getName] ne $regional_gate_cell} {
          $gate swapMaster [find_master $regional_gate_cell]
        }
        lassign [place_at $gate $x $edge] gate_x gate_y
        lappend trunk_cells $gate
        lappend gates $gate
        puts [format "trunk: gate %-23s at %8.3f %8.3f" [$gate getName] $gate_x $gate_y]
      }
    }
  }
  if {[llength $gates] != 8} {
    error "trunk: connected [llength $gates] regional gates, want 8"
  }

  # Every other sink hangs on the top's tap
  foreach sink $sinks {
    $sink connect $top_root
  }
  puts "trunk: [llength $sinks] sinks on [$top_root getName], [llength $trunk_cells] trunk cells placed"
  return $top_root
}

# Memory clock pins, kept off the tree builder's macro tree
proc memory_clock_pins {} {
  global macro_names
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_names} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match -nocase "*clk" [[$iterm getMTerm] getName]]} {
          if {[$iterm getNet] ne "NULL"} {
            lappend pins $iterm
          }
        }
      }
    }
  }
  return $pins
}

# Is a net below a root net through buffers only?
proc below_root {net root} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Does a net drive flip-flops only?
proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Give each memory a buffer of its own beside its clock pins, fed one level above the nearest
# ungated leaf buffer of the tree below a root net
# The memory's clock then arrives a buffer delay ahead of that leaf's registers rather than last
# of all sinks, which also leaves the memories' inputs less hold to meet.
proc hang_memories {pins root} {
  global memory_clock_buffer
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {[below_root $output $root] && [drives_registers_only $output]} {
        set input [[$inst findITerm A] getNet]
        set parent [$input getFirstOutput]
        if {$input ne $root && $parent ne "NULL"} {
          set input [[[$parent getInst] findITerm A] getNet]
        }
        lappend leaves [list $input {*}[box_centre [$inst getBBox]]]
      }
    }
  }
  if {![llength $leaves]} {
    error "trunk: the tree below [$root getName] has no leaf buffers"
  }
  set memories [lsort -unique [lmap iterm $pins {$iterm getInst}]]
  foreach memory $memories {
    set memory_pins [lmap iterm $pins {expr {[$iterm getInst] eq $memory ? $iterm : [continue]}}]
    lassign [box_centre [[lindex $memory_pins 0] getBBox]] x y
    set best NULL
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf input leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $input
        set best_distance $distance
      }
    }
    set name clk_memory_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]
    set buffer [odb::dbInst_create $block [find_master $memory_clock_buffer] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    foreach iterm $memory_pins {
      $iterm connect $output
    }
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    puts [format "trunk: %s clocked by %s from %s, %.1f um from its leaf" [$memory getName] $name \
      [$best getName] $best_distance]
  }
}

# Clock arrivals
# Arrivals are those of the rising clock edge, with the SDC's derates, in ps. A clock gate's
# clock pin, an engine's clock pin and every register and memory clock pin are measured.

# Latest or earliest arrival of a clock's rising edge at a pin, at one corner; empty if none
proc clock_arrival {pin clock side corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
        && $path_clock eq $clock && $path_corner eq $corner} {
      lappend found [expr {([$path arrival] - $edge_time) * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Engine clock tree latency from its Liberty view: {min max} in ps
proc engine_tree_latency {corner} {
  set file $::env(ENGINE_LIB_$corner)
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1([pn])s"} $text -> unit]} {
    error "trunk: no time unit in $file"
  }
  set scale [expr {$unit eq "n" ? 1000.0 : 1.0}]
  set latency {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "trunk: no ${side}_clock_tree_path on the clock pin in $file"
    }
    lappend latency [expr {$value * $scale}]
  }
  return $latency
}

# Every clock sink of the design at one corner
# Returns a list of {kind name clock arrival}; kind is gate, engine (its latest flop),
# engine_early (its earliest flop), divider (the clk_cfg divider, a clock source rather than a
# sink), register or memory.
proc measure_clock_sinks {corner} {
  global engine_master macro_names
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set rows {}

  # Regional gates and the engines behind them
  lassign [engine_tree_latency $corner] tree_min tree_max
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $engine_master} {
      continue
    }
    set gate [regional_gate $inst]
    set gate_pin [get_pins [$gate getName]/CLK]
    set engine_pin [get_pins [$inst getName]/clk]
    set gate_arrival [clock_arrival $gate_pin clk_core max $corner]
    set pin_arrival [clock_arrival $engine_pin clk_core max $corner]
    if {$gate_arrival eq "" || $pin_arrival eq ""} {
      error "trunk: no clk_core arrival at [$gate getName] or [$inst getName]"
    }
    lappend rows [list gate [$gate getName] clk_core $gate_arrival]
    lappend rows [list engine [$inst getName] clk_core [expr {$pin_arrival + $tree_max}]]
    lappend rows [list engine_early [$inst getName] clk_core [expr {$pin_arrival + $tree_min}]]
  }

  # Top registers, clock gates aside, on whichever clock reaches them
  # Engines and memories count as registers to the timer; they are measured apart
  set divider_pin [get_full_name [get_pins [[lindex [clk_cfg_divider] 0] getName]/CLK]]
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $engine_master || $master in $macro_names || [string match ICG* $master]} {
      continue
    }
    set arrival ""
    foreach clock {clk_core clk_cfg clk_adc} {
      set arrival [clock_arrival $pin $clock max $corner]
      if {$arrival ne ""} {
        break
      }
    }
    if {$arrival eq ""} {
      error "trunk: no clock arrival at [get_full_name $pin]"
    }
    set kind [expr {[get_full_name $pin] eq $divider_pin ? "divider" : "register"}]
    lappend rows [list $kind [get_full_name $pin] $clock $arrival]
  }

  # Memory clock pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} {
      continue
    }
    foreach name {rclk wclk} {
      set pin [get_pins [$inst getName]/$name]
      set arrival [clock_arrival $pin clk_core max $corner]
      if {$arrival eq ""} {
        error "trunk: no clk_core arrival at [get_full_name $pin]"
      }
      lappend rows [list memory [get_full_name $pin] clk_core $arrival]
    }
  }
  return $rows
}

# Spread of the arrivals of some kinds on one clock: {min max}
proc arrival_range {rows kinds clock} {
  set values {}
  foreach row $rows {
    lassign $row kind name row_clock arrival
    if {$kind in $kinds && $row_clock eq $clock} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    error "trunk: no $kinds sinks on $clock"
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Balance the top's tree to the engines' flops at one corner
# A delay buffer goes after the top's tap while the top's sinks are early, or ahead of the two
# halves of the engines' tree while the engines' flops are early. Each is kept only if it narrows
# the spread over all clk_core sinks and leaves every one within the insertion limit.
proc balance_top_tree {top_root corner} {
  global core_insertion_max
  lassign [box_centre [[find_inst clk_top_tap] getBBox]] x y
  set spread [clock_balance $corner]
  for {set iteration 1} {$iteration <= 16} {incr iteration} {
    lassign $spread width offset
    if {abs($offset) < 5.0} {
      break
    }
    if {$offset > 0} {
      set buffer [insert_delay_buffer clk_top_delay_$iteration [list $x $y] -net [$top_root getName]]
    } else {
      set buffer [insert_delay_buffer clk_trunk_delay_$iteration [list $x $y] \
        -load_pins [get_pins {clk_trunk_west_1/A clk_trunk_east_1/A}]]
    }
    set next [clock_balance $corner]
    if {[lindex $next 0] >= $width - 1.0 || $::core_latest > $core_insertion_max} {
      puts "balance: [$buffer getName] removed, since it does not narrow the spread within the insertion limit"
      remove_delay_buffer $buffer
      break
    }
    set spread $next
  }
}

# Spread over all clk_core sinks and how far the top's middle lies ahead of the engines'
proc clock_balance {corner} {
  estimate_parasitics -placement
  set rows [measure_clock_sinks $corner]
  lassign [arrival_range $rows {engine engine_early} clk_core] engine_min engine_max
  lassign [arrival_range $rows {register memory} clk_core] top_min top_max
  set width [expr {max($engine_max, $top_max) - min($engine_min, $top_min)}]
  set ::core_latest [expr {max($engine_max, $top_max)}]
  set offset [expr {($engine_min + $engine_max - $top_min - $top_max) / 2}]
  lassign [arrival_range $rows {gate} clk_core] gate_min gate_max
  puts [format "balance: gates %.1f to %.1f ps, engines' flops %.1f to %.1f ps, top %.1f to %.1f ps, spread %.1f ps" \
    $gate_min $gate_max $engine_min $engine_max $top_min $top_max $width]
  list $width $offset
}

# Insert a delay buffer and return it
# insert_buffer appends a number to the names it is given, so the new instance is found as the one
# instance of the delay cell that was not there before.
proc insert_delay_buffer {name location args} {
  global trunk_delay_cell
  set before [get_cells -quiet ${name}*]
  insert_buffer {*}$args -buffer_cell $trunk_delay_cell -location $location -buffer_name $name -net_name ${name}_out
  foreach cell [get_cells ${name}*] {
    if {[lsearch -exact $before $cell] < 0} {
      return [find_inst [get_full_name $cell]]
    }
  }
  error "trunk: insert_buffer left no instance named $name"
}

# Take a delay buffer out again, its loads back on its input net
proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm Y]]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# clk_cfg divider: the register behind the clk_cfg mux, then the buffers or inverters between
# them, then the mux
proc clk_cfg_divider {} {
  global trunk_cfg_mux
  set mux [find_inst $trunk_cfg_mux]
  set cells [list $mux]
  set driver [[[$mux findITerm A1] getNet] getFirstOutput]
  while {$driver ne "NULL" && [llength $cells] < 4} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [lreverse [concat $cells [list $inst]]]
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    lappend cells $inst
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  error "trunk: no divider register behind $trunk_cfg_mux"
}

# Delay the clk_cfg tree until its registers' middle meets the clk_core registers'
# A delay buffer is kept only if it brings the middles closer and keeps clk_cfg within its limit.
proc balance_cfg_tree {cfg_root corner} {
  global cfg_insertion_max
  lassign [box_centre [[find_inst clk_top_tap] getBBox]] x y
  set offset [cfg_offset $corner]
  for {set iteration 1} {$iteration <= 16 && $offset > 5.0} {incr iteration} {
    set buffer [insert_delay_buffer clk_cfg_delay_$iteration [list $x $y] -net [$cfg_root getName]]
    set next [cfg_offset $corner]
    if {abs($next) >= abs($offset) || $::cfg_latest > $cfg_insertion_max} {
      puts "balance: [$buffer getName] removed, since it does not bring clk_cfg closer within its limit"
      remove_delay_buffer $buffer
      break
    }
    set offset $next
  }
}

# How far the middle of the clk_cfg registers lies ahead of the clk_core registers'
proc cfg_offset {corner} {
  estimate_parasitics -placement
  set rows [measure_clock_sinks $corner]
  lassign [arrival_range $rows {register memory} clk_core] core_min core_max
  lassign [arrival_range $rows {register} clk_cfg] cfg_min cfg_max
  set ::cfg_latest $cfg_max
  puts [format "balance: clk_core registers %.1f to %.1f ps, clk_cfg registers %.1f to %.1f ps" \
    $core_min $core_max $cfg_min $cfg_max]
  expr {($core_min + $core_max - $cfg_min - $cfg_max) / 2}
}

# Delay the earliest leaves of the top's tree
# Every leaf net whose registers all arrive more than the skew target less a margin ahead of the
# latest clk_core sink gets a delay buffer, one round at a time, so the spread over all sinks
# closes from below without moving the latest sink.
# The delay buffer stands at the centre of the leaf's sinks, and so drives the leaf from where its
# sinks are. Put at the leaf driver's place instead, one of run T14 landed at that driver's site in
# the channel at the north row's edge, which takes no cell, and legalization moved it 86 um east,
# 65 um from its sinks' centre: their clock slew read 126 ps at SS.
proc trim_early_leaves {corner} {
  global core_skew_max leaf_trim_margin
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set rows [measure_clock_sinks $corner]
    lassign [arrival_range $rows {engine engine_early register memory} clk_core] core_min core_max
    set floor [expr {$core_max - $core_skew_max + $leaf_trim_margin}]
    set arrivals [dict create]
    foreach row $rows {
      lassign $row kind name clock arrival
      if {$kind eq "register" && $clock eq "clk_core"} {
        dict set arrivals $name $arrival
      }
    }
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [dict get $arrivals $name]
      }
    }
    set trimmed 0
    dict for {net arrivals} $leaves {
      if {[tcl::mathfunc::max {*}$arrivals] >= $floor} {
        continue
      }
      insert_delay_buffer clk_leaf_delay_$round [sink_centre $net] -net $net
      incr trimmed
    }
    puts [format "trim: clk_core sinks %.1f to %.1f ps, %d leaf nets below %.1f ps delayed" \
      $core_min $core_max $trimmed $floor]
    if {!$trimmed} {
      break
    }
  }
}

# Centre of the pins on a net other than its driver, in um
proc sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set pins [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  foreach pin $pins {
    lassign [box_centre [[sta::sta_to_db_pin $pin] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Give the far sinks of a clock leaf a driver of their own
# A leaf net of the tree can reach a register far from the rest of its cluster: in run T7 such a
# leaf drove u_collector.odd_cycle_reg about 100 um from its driver, and the clock slew there was
# 72 ps at TT against 60 ps. Sinks further than leaf_sink_reach from the leaf's driver get a copy of
# that driver at their centre, fed from the driver's own inputs, so the long wire is driven from
# beside them at the same depth of the tree. A buffer after the driver, as before, put those sinks
# a stage deeper: on run T14's and this flow's clock tree database the latest clk_core sinks were
# four such sinks, up to 646 ps at SS against 566 ps for the rest. A driver that is fixed (a trunk
# cell) gets such a buffer still.
proc split_far_leaf_sinks {} {
  global leaf_sink_reach leaf_split_cell
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set split 0
  dict for {net pins} $leaves {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    lassign [box_centre [[sta::sta_to_db_pin $driver] getBBox]] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [box_centre [[sta::sta_to_db_pin $pin] getBBox]] x y
      if {abs($x - $dx) + abs($y - $dy) > $leaf_sink_reach} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set source [[sta::sta_to_db_pin $driver] getInst]
    set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $far] == [llength $loads] && !([$source isFixed] || [$source getPlacementStatus] eq "FIRM")} {
      # Every load is far: the driver itself moves to them, since a copy would leave it without loads
      set master [$source getMaster]
      lassign $location x y
      $source setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
      $source setPlacementStatus PLACED
      set how "have their driver moved"
    } elseif {[$source isFixed] || [$source getPlacementStatus] eq "FIRM"} {
      insert_buffer -load_pins $far -buffer_cell $leaf_split_cell -location $location \
        -buffer_name clk_leaf_split -net_name clk_leaf_split_out
      set how "get a buffer"
    } else {
      clone_leaf_driver $source [sta::sta_to_db_pin $driver] $far clk_leaf_clone_$split $location
      set how "get a copy of [$source getName]"
    }
    incr split
    puts [format "trunk: %s: %d of %d sinks beyond %.0f um %s at %.1f %.1f" \
      $net [llength $far] [llength $pins] $leaf_sink_reach $how {*}$location]
  }
  puts "trunk: $split leaf nets split"
}

# A copy of a clock leaf's driver, on the same input nets, that drives the given sink pins
# Its output net is not named as the copy: a net and an instance of one name make the SPEF's node
# names read as pins of the instance (STA-1652), which stopped run T15's ECO.
proc clone_leaf_driver {source output pins name location} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$source getMaster] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType [[$output getNet] getSigType]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm [[$output getMTerm] getName]] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  lassign $location x y
  set master [$source getMaster]
  $clone setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  return $clone
}

# Fail when a net has the name of an instance: the SPEF's node names of such a net read as pins of
# the instance (STA-1652), and timing on the extracted parasitics stops (runs T15 and T18).
proc check_net_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "trunk: [llength $clashes] nets named as instances, the first [lindex $clashes 0]"
  }
  puts "trunk: no net is named as an instance"
}
