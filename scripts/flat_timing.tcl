# Flat timing of the top with its engines
set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set engine_netlist $::env(ENGINE_NETLIST)
set top_spef $::env(TOP_SPEF)
set engine_spef $::env(ENGINE_SPEF)
set report_dir $::env(REPORT_DIR)
set clocks $::env(CLOCKS)
set sdc constraints/rxdsp_$mode.sdc
source flow/platform.tcl

# Stop on the first missing input: a check that cannot run fails
proc give_up {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc require_file {path what} {
  if {![file readable $path]} {
    give_up "$what $path is missing"
  }
}

# Loads on the net of a driver pin or an input port
proc load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

# Inputs
# SPEF paths are "none" only for placed databases, which have no wires yet.
set libraries [concat [corner_libs $corner] $macro_libs]
foreach library $libraries {
  require_file $library "Liberty"
}
require_file $top_netlist "top netlist"
require_file $engine_netlist "engine netlist"
require_file $sdc "constraints"
if {$clocks ni {propagated ideal}} {
  give_up "clocks must be propagated or ideal, not $clocks"
}
set parasitics [expr {$top_spef ne "none" || $engine_spef ne "none"}]
if {$parasitics} {
  require_file $top_spef "top SPEF"
  require_file $engine_spef "engine SPEF"
}
puts "flat: mode $mode, corner $corner, $sdc, $clocks clocks"
puts "flat: top $top_netlist, SPEF $top_spef"
puts "flat: engine $engine_netlist, SPEF $engine_spef"
file mkdir $report_dir

# Read the kit's timing-group warnings once, not for every flavour
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
puts "flat: read [llength $libraries] Liberty files at $corner"

# Link the top with each engine instance replaced by the engine's netlist
read_verilog $engine_netlist
read_verilog $top_netlist
link_design rxdsp

# Every leaf must be a Liberty cell, and every engine instance the engine's netlist
set engines {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "rxdsp_engine"} {
    lappend engines $instance
  }
}
set engine_names [lmap instance $engines {get_full_name $instance}]
set unlinked {}
set memories {}
set leaves 0
set engine_leaves 0
set top [sta::top_instance]
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set leaf [$iterator next]
  incr leaves
  set cell [$leaf liberty_cell]
  if {$cell eq "NULL"} {
    lappend unlinked "[get_full_name $leaf] ([get_name [$leaf cell]])"
  } elseif {[get_name $cell] in $macro_names} {
    lappend memories $leaf
  }
  if {[$leaf parent] ne $top} {
    incr engine_leaves
  }
}
$iterator finish
puts "flat: linked $leaves cells, [llength $engines] engine instances, $engine_leaves cells inside them"
if {[llength $unlinked]} {
  puts "flat: [llength $unlinked] cells without a Liberty cell or module:"
  foreach name [lrange $unlinked 0 9] {
    puts "flat:   $name"
  }
  give_up "unlinked cells"
}
if {![llength $engines] || $engine_leaves == 0} {
  give_up "no engine instance linked to the engine netlist"
}

# Parasitics: the top's once, the engine's once per instance
if {$parasitics} {
  read_spef $top_spef
  foreach name $engine_names {
    read_spef -path $name $engine_spef
  }
  puts "flat: read SPEF for the top and [llength $engine_names] engine instances"

  # Every driver with a load must be annotated; unused ports and pins have no net to extract
  report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
  set missing {}
  foreach line [split [exec cat $report_dir/annotation.txt] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [expr {[string first / $name] < 0 ? [sta::get_port_pin [get_ports $name]] : [get_pins $name]}]
    if {[load_count $pin]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "flat: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
    give_up "nets without parasitics"
  }
}

# Constraints of the top, with clocks propagated once the tree is built
# The constraints then place port delays against the mean register arrival over the whole flat
# design. Placed databases have no tree yet and are timed with ideal clocks.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat: read $sdc"

# Targets across both levels, from the specification, in ps
set skew_limit {clk_core 100}
set insertion_limit {clk_core 600 clk_cfg 715}

# Level of a pin: the engine instance it lies in, or the top
proc level_of {pin} {
  set name [lindex [split [get_full_name $pin] /] 0]
  if {$name in $::engine_names} {
    return $name
  }
  return top
}

# The worst path ends over all path groups
proc worst_first {path_ends count} {
  set ranked [lsort -real -index 0 [lmap path_end $path_ends {list [$path_end slack] $path_end}]]
  lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}
}

proc describe {path_end} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  format "%8.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] $start $end
}

# Registers that no clock reaches are not timed at all
set unclocked [dict create top 0 engines 0]
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    dict incr unclocked [expr {[level_of $pin] eq "top" ? "top" : "engines"}]
  }
}
puts "flat: registers without a clock: [dict get $unclocked top] at the top, [dict get $unclocked engines] in the engines"

# Slack over the whole flat design
set failures 0
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "flat: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $setup_wns $setup_tns $setup_failing]
puts [format "flat: hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $hold_wns $hold_tns $hold_failing]
if {[dict get $unclocked top] || [dict get $unclocked engines]} {
  incr failures
}
if {$setup_wns < 0} {
  incr failures
}
if {$hold_wns < 0} {
  incr failures
}

# Paths across the engine boundary, top register to engine register and back
# A search through the boundary pins enumerates far too many paths once clocks are propagated.
# The registers and memory pins that the boundary pins reach through logic are found instead,
# and the worst path into each of them is kept where it starts on the other level.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins $pin 1
}
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers $instance 1
}
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      dict set data_pins $pin 1
    }
  }
}

# Follow nets and combinational cells forward to register data pins and memory inputs; clock
# gates, like registers, end the search
proc reached_endpoints {pins} {
  global data_pins registers
  set endpoints [dict create]
  set seen [dict create]
  set queue $pins
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_leaf] || ![$load is_load]} {
        continue
      }
      if {[dict exists $data_pins $load]} {
        dict set endpoints $load 1
        continue
      }
      set instance [$load instance]
      set cell [$instance liberty_cell]
      if {[dict exists $registers $instance] || $cell eq "NULL" || [get_name $cell] in $::macro_names
          || [string match ICG* [get_name $cell]]} {
        continue
      }
      set pin_iterator [$instance pin_iterator]
      while {[$pin_iterator has_next]} {
        set output [$pin_iterator next]
        if {[get_property $output direction] eq "output"} {
          lappend queue $output
        }
      }
      $pin_iterator finish
    }
    $iterator finish
  }
  return [dict keys $endpoints]
}

set engine_inputs [get_pins -of_objects $engines -filter "direction == input"]
set engine_outputs [get_pins -of_objects $engines -filter "direction == output"]
set into [reached_endpoints $engine_inputs]
set out_of [reached_endpoints $engine_outputs]
puts "flat: [llength $engine_inputs] engine input pins reach [llength $into] endpoints,\
  [llength $engine_outputs] output pins reach [llength $out_of]"
foreach {label endpoints} [list "into the engines" $into "out of the engines" $out_of] {
  foreach {side check} {max setup min hold} {
    set crossing {}
    foreach path_end [find_timing_paths -to $endpoints -path_delay $side -group_path_count [llength $endpoints] \
        -endpoint_path_count 1] {
      set start [[[$path_end path] start_path] pin]
      if {[level_of $start] ne [level_of [$path_end pin]]} {
        lappend crossing $path_end
      }
    }
    if {![llength $crossing]} {
      puts "flat: no $check path $label"
      continue
    }
    puts "flat: worst $check paths $label, slack in ps:"
    set file [open $report_dir/[string map {" " _} "${check} $label"].txt w]
    foreach path_end [worst_first $crossing 20] {
      puts $file [describe $path_end]
    }
    close $file
    foreach path_end [worst_first $crossing 5] {
      puts "flat:   [describe $path_end]"
    }
  }
}

# Worst paths of the whole design
foreach {side check} {max setup min hold} {
  puts "flat: worst $check endpoints, slack in ps:"
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  foreach path_end [worst_first $path_ends 10] {
    puts "flat:   [describe $path_end]"
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report_dir/${check}_paths.txt
}

# Clock arrival at every register and memory clock pin, by clock and level
# The midpoint of early and late arrival gives the skew, the late arrival the insertion delay.
if {$clocks ne "propagated"} {
  puts "flat: ideal clocks, so skew and insertion delay are not measured"
} else {
  set sinks [all_registers -clock_pins]
  foreach memory $memories {
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
  set arrivals [dict create]
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $pin_clocks 0]]
    dict lappend arrivals [list $clock [level_of $pin]] [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
  }
  set by_clock [dict create]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock level
    set entries [dict get $arrivals $key]
    set middle [lmap entry $entries {lindex $entry 0}]
    set late [lmap entry $entries {lindex $entry 1}]
    puts [format "flat: %s at %s: %d sinks, arrival %.1f to %.1f ps, latest %.1f ps" $clock $level \
      [llength $entries] [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] [tcl::mathfunc::max {*}$late]]
    dict lappend by_clock $clock {*}$entries
  }
  dict for {clock all} $by_clock {
    set middle [lsort -real -index 0 $all]
    set late [lsort -real -index 1 $all]
    set skew [expr {[lindex $middle end 0] - [lindex $middle 0 0]}]
    set insertion [lindex $late end 1]
    puts [format "flat: %s skew %.1f ps (%s to %s), insertion %.1f ps at %s" $clock $skew \
      [lindex $middle 0 2] [lindex $middle end 2] $insertion [lindex $late end 2]]
    if {[dict exists $skew_limit $clock] && $skew > [dict get $skew_limit $clock]} {
      puts "flat: FAIL $clock skew above [dict get $skew_limit $clock] ps"
      incr failures
    }
    if {[dict exists $insertion_limit $clock] && $insertion > [dict get $insertion_limit $clock]} {
      puts "flat: FAIL $clock insertion delay above [dict get $insertion_limit $clock] ps"
      incr failures
    }
  }
}

if {$failures} {
  puts "flat: FAIL $mode $corner"
  report_checks -path_delay max -slack_max 0 -group_path_count 3 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -slack_max 0 -group_path_count 3 -endpoint_path_count 1 -digits 1
  exit 1
}
puts "flat: pass $mode $corner"
