# Scan insertion by odb

# Chains of each level: index, clock, and the root of that clock's tree
# A root is a clock port or the output cell of a root clock mux. Chains that share a root share
# its flops in equal parts.
set scan_chains(rxdsp_engine) {
  0 clk_core clk
  1 clk_core clk
  2 clk_core clk
  3 clk_core clk
}
set scan_chains(rxdsp) {
  32 clk_core u_clocking.u_core_mux.u_cell
  33 clk_core u_clocking.u_core_mux.u_cell
  34 clk_cfg  u_clocking.u_cfg_mux.u_cell
  35 clk_adc  u_clocking.u_adc_mux.u_cell
}

# Buffer and fanout of each stage of the scan_en tree
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# Net of a port
proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net on port $name"
  }
  return [$bterm getNet]
}

# Instance that drives a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Swap the flops for scan flops and tie the test enables to scan_en
proc scan_swap {} {
  global level out_dir
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]

  # Find the synchronizer wrappers by their first stage
  # A wrapper's output register may carry the name of the net it drives, but then it has an
  # asynchronous reset and no scan twin either.
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.first_stage} [$inst getName] -> prefix]} {
      dict set synchronizers $prefix 1
    }
  }

  # Build each scannable flop again on its scan twin, under its own name and nets
  # dbInst swapMaster refuses a master with more pins, so the flop is destroyed and created.
  # SI is tied to the flop's own output until the chains are stitched, because a shared tie
  # would draw every flop together in the first placement.
  set swapped 0
  set kept_synchronizers {}
  set kept_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    set leaf [lindex [split $name .] end]
    set prefix [join [lrange [split $name .] 0 end-1] .]
    if {[dict exists $synchronizers $prefix] && [regexp {^(first_stage|data_out|rst_out_n)} $leaf]} {
      lappend kept_synchronizers "$name $master"
      continue
    }
    if {![regexp {^DFFHQNx([1-3])(_ASAP7_75t_.*)$} $master -> drive suffix]} {
      lappend kept_flops "$name $master"
      continue
    }
    set twin [$db findMaster SDFHx${drive}$suffix]
    if {$twin eq "NULL"} {
      error "scan: no scan twin SDFHx${drive}$suffix for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Tie the test enable of every inferred clock gate to scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan: test enable of clock gate [$inst getName] is on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    scan_remove_unused_tie $net
    incr gates
  }

  # Report
  puts "scan: $swapped flops swapped for scan flops, $gates clock gates tied to scan_en"
  puts "scan: [llength $kept_synchronizers] synchronizer flops and [llength $kept_flops] other flops kept out"
  file mkdir $out_dir/reports
  set report [open $out_dir/reports/scan_swap.txt w]
  puts $report "scan_flops $swapped"
  puts $report "clock_gates_on_scan_en $gates"
  puts $report "synchronizer_flops [llength $kept_synchronizers]"
  puts $report "unscanned_flops [llength $kept_flops]"
  foreach line $kept_synchronizers {
    puts $report "synchronizer $line"
  }
  foreach line $kept_flops {
    puts $report "unscanned $line"
  }
  close $report
}

# Root of the clock tree that drives a net, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [$driver getMaster]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [$driver getName]
    }
  }
  error "scan: clock net [$net getName] has no root within 64 cells"
}

# Order flops as a strip tour: horizontal strips, alternate ones run west
# Strips sqrt(3 A / n) high give the shortest such tour over n points in an area A.
proc scan_order {insts} {
  global row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set strip [expr {max($row_height, sqrt(3.0 * $area / [llength $points]))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {int(($y - $y_min) / $strip)}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

# Stitch the scan flops into chains by location and drive the scan outputs
proc scan_stitch {} {
  global level out_dir scan_chains
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group the scan flops by the root of their clock tree
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend flops [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  set chains_of_root {}
  foreach {index clock root} $scan_chains($level) {
    dict lappend chains_of_root $root $index
    set clock_of($index) $clock
  }
  dict for {root insts} $flops {
    if {![dict exists $chains_of_root $root]} {
      error "scan: [llength $insts] scan flops on clock root $root, which no chain takes"
    }
  }

  # Cut each root's tour into its chains in equal parts
  set report [open $out_dir/scan_chains.txt w]
  puts $report "# chain clock length parity wire_um first last"
  dict for {root indices} $chains_of_root {
    if {![dict exists $flops $root]} {
      error "scan: no scan flop on clock root $root of chains $indices"
    }
    set tour [scan_order [dict get $flops $root]]
    set count [llength $indices]
    set start 0
    set part 0
    foreach index $indices {
      incr part
      set end [expr {[llength $tour] * $part / $count}]
      set chain [lrange $tour $start [expr {$end - 1}]]
      set start $end

      # Connect scan_in, each flop's output to the next one's SI, and the last output to scan_out
      set previous [scan_port_net "scan_in\[$index\]"]
      set wire 0.0
      set last_location {}
      foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set location [$inst getLocation]
        if {[llength $last_location]} {
          set wire [expr {$wire + (abs([lindex $location 0] - [lindex $last_location 0]) \
            + abs([lindex $location 1] - [lindex $last_location 1])) / double($dbu)}]
        }
        set last_location $location
      }
      set scan_output [$block findBTerm "scan_out\[$index\]"]
      set tie [$scan_output getNet]
      $scan_output disconnect
      $scan_output connect $previous
      scan_remove_unused_tie $tie

      # Record length and parity: every SDFH inverts, so an odd chain returns its data inverted
      set length [llength $chain]
      set parity [expr {$length % 2}]
      puts $report [format "%d %s %d %d %.1f %s %s" $index $clock_of($index) $length $parity $wire \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      puts [format "scan: chain %d on %s, %d flops, parity %d, %.0f um between flops" \
        $index $clock_of($index) $length $parity $wire]
    }
  }
  close $report
  puts "scan: wrote $out_dir/scan_chains.txt"

  scan_buffer_enable
}

# Buffer scan_en by location, stage by stage, from the loads back to the port
# Repair leaves the net alone because the functional constraints hold it constant.
proc scan_buffer_enable {} {
  global scan_enable_buffer scan_enable_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set port_net [scan_port_net scan_en]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [$iterm getInst] $iterm
    }
  }
  set stage 0
  while {[dict size $loads] > $scan_enable_fanout} {
    set tour [scan_order [dict keys $loads]]
    set groups [expr {([llength $tour] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $tour [expr {$group * [llength $tour] / $groups}] \
        [expr {($group + 1) * [llength $tour] / $groups - 1}]]

      # Place the buffer at the centre of its loads and move them onto its output
      set buffer [odb::dbInst_create $block $master scan_enable_buffer_${stage}_$group]
      set net [odb::dbNet_create $block scan_enable_${stage}_$group]
      set x 0
      set y 0
      foreach inst $members {
        foreach iterm [dict get $loads $inst] {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $port_net
          dict lappend next $buffer $iterm
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    }
    puts "scan: scan_en stage $stage, $groups buffers for [llength $tour] loads"
    set loads $next
    incr stage
  }
}

# Remove a tie cell and its net once nothing but the tie is left on it
proc scan_remove_unused_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver [scan_driver $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
