# Common OpenROAD session setup
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.cfg.tcl

# Physical views: kit, memories and the hardened engine at the top
proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs level
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$level eq "rxdsp"} {
    foreach lef $macro_lefs {
      read_lef $lef
    }
    read_lef $::env(ENGINE_LEF)
  }
}

# Timing views at one corner (SS or FF)
proc read_libs {corner} {
  global macro_libs level platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  if {$level eq "rxdsp"} {
    foreach lib $macro_libs {
      read_liberty $lib
    }
    read_liberty $::env(ENGINE_LIB_$corner)
  }
}

# Wire parasitics, layers and the cells that repair may use
proc set_flow_options {} {
  global platform_dir dont_use_cells min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_layer-$max_routing_layer
  set_dont_use $dont_use_cells
}

# Read a stage's database with the functional constraints at SS
proc load_stage {odb} {
  global sdc_func clock_root_pins
  read_libs SS
  read_db $odb
  read_sdc $sdc_func
  set_flow_options

  # Keep the nets into the clock root muxes as built
  # Rebuffering the divider's output, which is also the source path of clk_cfg, crashes the
  # timer in timing-driven placement.
  if {[llength $clock_root_pins]} {
    foreach pin [get_pins $clock_root_pins] {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
  puts "load: $odb, $sdc_func, SS"
}

# Is every driver behind this net, through combinational cells, an output pin of a hardened block?
# Such a pin without an arc (a scan output tied low before scan insertion) launches nothing.
proc driven_by_block_only {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set found 1
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ![driven_by_block_only [$input getNet] [expr {$depth + 1}]]} {
        return 0
      }
    }
  }
  return $found
}

# Net at a port or an instance pin
proc endpoint_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  return NULL
}

# Stop on any constraint gap: unconstrained endpoints, unclocked registers, missing port delays,
# loops and generated clocks without a source
# In shift mode unconstrained endpoints are only counted: OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1, so every register behind a gate looks unclocked.
proc check_constraints {{mode func}} {
  puts "check: $mode constraints"
  set gaps 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set objects [lrange $error 1 end]
    if {[string match "*unconstrained endpoint*" $message]} {
      if {$mode eq "shift"} {
        puts "check: [llength $objects] unconstrained endpoints behind clock gates held open"
        continue
      }
      set silent {}
      set open {}
      foreach name $objects {
        if {[driven_by_block_only [endpoint_net $name]]} {
          lappend silent $name
        } else {
          lappend open $name
        }
      }
      if {[llength $silent]} {
        puts "check: [llength $silent] endpoints driven only by block pins without arcs: [lrange $silent 0 3]"
      }
      if {![llength $open]} {
        continue
      }
      set objects $open
      set message "There are [llength $objects] unconstrained endpoints."
    }
    puts "check: $message"
    foreach name [lrange $objects 0 19] {
      puts "check:   $name"
    }
    incr gaps
  }
  if {$gaps} {
    error "check_setup found $gaps kinds of constraint gap"
  }
}
