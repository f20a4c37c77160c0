# Top power grid
source flow/load.tcl
read_libs SS
read_db $out_dir/2_floorplan.odb

# Supply nets of cells, engines and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps over the whole die, supply pins on M9
# The rails reach M8 through M5 straps: vias stacked from M2 straight to M9 collide with the M8
# straps. pdngen's default arrays above M6 break the cut spacing, hence the cut pitch.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_strap
add_pdn_stripe -grid top -layer M8 {*}$m8_strap
add_pdn_stripe -grid top -layer M9 {*}$m9_strap
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch

# Engines: their M5 supply pins meet the M8 straps
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_master -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_max_rows

# Memories: M5 straps over their M4 supply pins, stacked up to M8, one grid for each macro
foreach {master strap} $memory_straps {
  define_pdn_grid -name memories_$master -voltage_domains CORE -macro -cells $master \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid memories_$master -layer M5 {*}$strap
  add_pdn_connect -grid memories_$master -layers {M4 M5}
  add_pdn_connect -grid memories_$master -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $stack_max_rows
}
pdngen

# Spine: via stacks from M5 to M8 under every other M8 strap of each net only
# Each stack leaves an M6 pad across the spine's one horizontal layer over the memories; with a
# stack under every strap, detailed routing of the spine did not converge (run T8). The straps
# without stacks still join M9 and carry current along the spine.
set block [ord::get_db_block]
set spine_bottom 1e9
set spine_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  }
}

# Spans of the memories that keep every stack, halos included
# The coefficient and output memories lie outside the spine's crowded M6 (run T9's scratch trial
# found it over the input memories), and each memory's power enters near its centre.
set kept_spans {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach {role master pattern sites} $memory_roles {
  if {$role ni $spine_full_stack_roles} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend kept_spans [list [expr {[[$inst getBBox] xMin] - $halo}] [expr {[[$inst getBBox] xMax] + $halo}]]
    }
  }
}

# Bottom routing layer of a via shape
proc via_bottom_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # M8 straps whose centre lies in the spine, south to north, as {centre yMin yMax}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre > $spine_bottom && $centre < $spine_top} {
          lappend straps [list $centre [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set straps [lsort -unique -integer -index 0 $straps]
  set cleared {}
  foreach strap $straps {
    if {[lsearch -exact $straps $strap] % 2} {
      lappend cleared $strap
    }
  }
  # Remove the stacks under those straps: their vias from M5 to M8 and their M6 and M7 pads
  # (the top grid has no M6 or M7 strap)
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [via_bottom_layer $box]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni {M5 M6 M7} || (![$box isVia] && $layer eq "M5")} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set kept 0
      foreach span $kept_spans {
        if {$centre_x >= [lindex $span 0] && $centre_x <= [lindex $span 1]} {
          set kept 1
        }
      }
      if {$kept} {
        continue
      }
      foreach strap $cleared {
        if {$centre >= [lindex $strap 1] && $centre <= [lindex $strap 2]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  if {[llength $straps] < 2 || $removed == 0} {
    error "pdn: $net_name: [llength $straps] M8 straps in the spine and $removed vias removed"
  }
  puts [format "pdn: %s: %d M8 straps in the spine, stacks removed under %d of them (%d vias and pads)" \
    $net_name [llength $straps] [llength $cleared] $removed]
}

# Cut back the spine's M5 straps that end near an engine's pin edge
# A strap end within engine_edge_clearance of the edge, over the engine's width, moves to that
# distance, or to the nearest via that lands on the strap if that is closer to the edge: the M8
# straps along the south row's edge take stacks 0.67 um from it.
set clearance [expr {round($engine_edge_clearance * [$block getDbUnitsPerMicron])}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "R0" ? [$box yMax] : [$box yMin]}]
    lappend pin_edges [list [$box xMin] [$box xMax] $edge [expr {[$inst getOrient] eq "R0" ? 1 : -1}]]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set cut 0
  foreach swire [$net getSWires] {
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach pin_edge $pin_edges {
        lassign $pin_edge x0 x1 edge side
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
          continue
        }
        if {$side > 0 && [$box yMin] >= $edge && [$box yMin] < $edge + $clearance} {
          lappend cuts [list $box $side [expr {$edge + $clearance}]]
        } elseif {$side < 0 && [$box yMax] <= $edge && [$box yMax] > $edge - $clearance} {
          lappend cuts [list $box $side [expr {$edge - $clearance}]]
        }
      }
    }
    foreach entry $cuts {
      lassign $entry box side limit
      set x0 [$box xMin]
      set x1 [$box xMax]
      # Vias to and from M5 on the strap
      foreach via [$swire getWires] {
        if {![$via isVia] || [via_bottom_layer $via] ni {M4 M5}
            || [$via xMax] <= $x0 || [$via xMin] >= $x1 || [$via yMax] <= [$box yMin] || [$via yMin] >= [$box yMax]} {
          continue
        }
        set limit [expr {$side > 0 ? min($limit, [$via yMin]) : max($limit, [$via yMax])}]
      }
      set y0 [expr {$side > 0 ? $limit : [$box yMin]}]
      set y1 [expr {$side > 0 ? [$box yMax] : $limit}]
      if {$y1 <= $y0 || ($y0 == [$box yMin] && $y1 == [$box yMax])} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      incr cut
    }
  }
  puts "pdn: $net_name: $cut M5 strap ends cut back from the engines' pin edges"
}

# Check that every supply pin reaches the grid
source scripts/check_supply.tcl
write_db $out_dir/3_pdn.odb
puts "pdn: wrote $out_dir/3_pdn.odb"
