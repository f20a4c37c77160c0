# Top floorplan
source flow/load.tcl

# Netlist and constraints
read_lefs
read_libs SS
read_verilog $out_dir/synth.v
link_design $design
read_sdc $sdc_func
check_constraints

# Find the engines and memories by master
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines $inst
  }
}
if {[llength $engines] != 2 * $engine_columns} {
  error "found [llength $engines] engines, want [expr {2 * $engine_columns}]"
}
set engine [$db findMaster $engine_master]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]

# Outline from the floorplan table, on the grid that keeps the engines' pins on track
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
set margin_x [snap_up $side_margin $macro_grid_x]
set channel [snap_down $channel_max $macro_grid_x]
set column_pitch [expr {$engine_width + $channel}]
set die_width [expr {2 * $margin_x + $engine_columns * $engine_width + ($engine_columns - 1) * $channel}]
set south_y [snap_up $edge_margin $macro_grid_y]
set north_y [expr {$south_y + $engine_height + [snap_up $spine $macro_grid_y]}]
set die_height [expr {$north_y + $engine_height + $south_y}]
set spine_bottom [expr {$south_y + $engine_height}]
set spine_top $north_y
set centre_x [expr {$die_width / 2}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_flow_options
puts [format "floorplan: engine %.3f x %.3f um, channel %.3f, margins %.3f and %.3f, spine %.3f" \
  $engine_width $engine_height $channel $margin_x $south_y [expr {$spine_top - $spine_bottom}]]
puts [format "floorplan: die %.3f x %.3f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

# Place the engines in two rows of four, pin edges facing the spine
foreach inst $engines {
  if {![regexp {([0-9]+)} [$inst getName] -> index]} {
    error "engine [$inst getName] has no index in its name"
  }
  set column [expr {$index % $engine_columns}]
  set row [expr {$index / $engine_columns}]
  set x [expr {$margin_x + $column * $column_pitch}]
  set y [expr {$row ? $north_y : $south_y}]
  set orientation [expr {$row ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "floorplan: engine %d %s at %.3f %.3f %s" $index [$inst getName] $x $y $orientation]
}

# Place the memories in the spine by role, centred in its height
foreach {role master pattern sites} $memory_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != [llength $sites] / 2} {
    error "found [llength $found] $role memories matching $pattern, want [expr {[llength $sites] / 2}]"
  }
  set height [expr {[[$db findMaster $master] getHeight] / double($dbu)}]
  set y [snap_down [expr {($spine_bottom + $spine_top - $height) / 2}] $macro_grid_y]
  foreach inst $found {offset orientation} $sites {
    set x [snap_down [expr {$centre_x + $offset}] $macro_grid_x]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "floorplan: %s memory %s at %.3f %.3f %s" $role [$inst getName] $x $y $orientation]
  }
}

# Check the macros: inside the die, apart from each other, fixed
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {![$inst isFixed]} {
      error "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [[$block getDieArea] xMax] || [$box yMax] > [[$block getDieArea] yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "floorplan: [llength $macros] macros placed, none overlapping"

# Keep logic out of the channels and the margins
# Hard blockages, since global placement pulls logic between the north pins and the spine into
# soft ones; the placement stage opens them to repeaters.
proc blockage {x0 y0 x1 y1} {
  global dbu
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach {row_bottom row_top} [list 0 $spine_bottom $spine_top $die_height] {
  blockage 0 $row_bottom $margin_x $row_top
  blockage [expr {$die_width - $margin_x}] $row_bottom $die_width $row_top
  for {set column 1} {$column < $engine_columns} {incr column} {
    set x [expr {$margin_x + $column * $column_pitch - $channel}]
    blockage $x $row_bottom [expr {$x + $channel}] $row_top
  }
}
blockage 0 0 $die_width $south_y
blockage 0 [expr {$die_height - $south_y}] $die_width $die_height

# Check the pin groups; pins are placed with the cells
source flow/pins_$level.tcl

# Insert well taps, cutting rows in a halo round each macro
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap the flops for scan flops
source flow/scan.tcl
scan_swap

# Report and save
file mkdir $out_dir/reports
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "die_width_um %.3f\ndie_height_um %.3f\nengine_width_um %.3f\nengine_height_um %.3f" \
  $die_width $die_height $engine_width $engine_height]
puts $report [format "channel_um %.3f\nside_margin_um %.3f\nedge_margin_um %.3f\nspine_um %.3f" \
  $channel $margin_x $south_y [expr {$spine_top - $spine_bottom}]]
close $report
write_db $out_dir/2_floorplan.odb
puts "floorplan: wrote $out_dir/2_floorplan.odb"
