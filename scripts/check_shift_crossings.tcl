# Shift-mode crossings check of the top
# The shift constraints drop hold from the clk_cfg and clk_adc trees to the clk_core registers.
# This holds only where no such path ends at a pin whose value shift captures: a scan input or
# scan enable, a clock pin, or a clock gate's enable behind a gate that scan_en does not hold open.
source flow/load.tcl
set stage $::env(STAGE)
set odb $out_dir/$stage.odb
puts "shift: $odb at SS"

# Layout with the shift constraints and the built tree
read_libs SS
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
set_flow_options
estimate_parasitics -placement

# Self-test defect, applied in this session only
# cross_chain joins the scan input of a clk_core scan flop to the output of a clk_cfg register.
set block [ord::get_db_block]
# free_gate, applied once the paths are found, moves the test enable of a clk_core clock gate that a
# path ends at from scan_en to scan_mode.
set defect [expr {[info exists ::env(DEFECT)] ? $::env(DEFECT) : ""}]
if {$defect ni {"" cross_chain free_gate}} {
  error "shift: unknown defect $defect"
}
if {$defect eq "cross_chain"} {
  set source [sta::sta_to_db_inst [lindex [all_registers -clock scan_cfg -cells] 0]]
  foreach cell [all_registers -clock clk_scan -cells] {
    set victim [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$victim getMaster] getName]]} {
      break
    }
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set source_net [$iterm getNet]
    }
  }
  set si [$victim findITerm SI]
  $si disconnect
  $si connect $source_net
  puts "shift: defect cross_chain, [$victim getName]/SI joined to [$source getName]"
}

# Nets that scan_en drives through buffers
proc scan_enable_nets {} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL" && ![dict exists $nets [[$output getNet] getName]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}
set enable_nets [scan_enable_nets]
puts "shift: scan_en reaches [dict size $enable_nets] nets through buffers"

# Endpoints of every path that the exception covers
set paths [find_timing_paths -from [get_clocks {scan_cfg scan_adc}] -to $core_endpoints \
  -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "shift: no path from scan_cfg or scan_adc to clk_scan, so the exception matches nothing"
}

if {$defect eq "free_gate"} {
  set gate NULL
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] > 0 && [get_property $pin lib_pin_name] eq "ENA"} {
      set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      break
    }
  }
  if {$gate eq "NULL"} {
    error "shift: defect free_gate finds no clock gate enable among the endpoints"
  }
  set se [$gate findITerm SE]
  $se disconnect
  $se connect [[$block findBTerm scan_mode] getNet]
  puts "shift: defect free_gate, [$gate getName]/SE moved to scan_mode"
}

# Judge each endpoint
set counts [dict create]
set faults 0
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    puts "shift: FAIL $name is a port, which shift drives"
    incr faults
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set port [get_property $pin lib_pin_name]
  set kind ""
  if {[string match SDF* $master] && $port eq "D"} {
    set kind scan_flop_data
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && $port ni {CLK}} {
    set kind flop_outside_chains
  } elseif {[string match ICG* $master] && $port eq "ENA"
            && [dict exists $enable_nets [[[$inst findITerm SE] getNet] getName]]} {
    set kind gate_enable
  } elseif {[string match fakeregfile* $master]} {
    set kind memory_input
  } elseif {$master eq $engine_master && ![regexp {^(scan_|clk)} $port]} {
    set kind engine_data_input
  }
  if {$kind eq ""} {
    puts "shift: FAIL $name ($master) is an endpoint that shift captures"
    incr faults
    continue
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts [format "shift: %-20s %6d endpoints" $kind $count]
}
if {$faults} {
  error "shift: $faults endpoints of the shift crossings are captured in shift"
}

# Every scan flop's SE is held at 1 by the shift constraints
set free 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      puts "shift: FAIL [$inst getName]/SE is not on scan_en"
      incr free
    }
  }
}
if {$free} {
  error "shift: $free scan flops whose SE is not on scan_en"
}
puts "shift: [llength $paths] endpoints, none captured in shift; every scan flop's SE on scan_en"
