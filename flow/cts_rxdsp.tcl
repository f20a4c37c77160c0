# Top clock trunk and clock tree
source flow/load.tcl
source flow/trunk_rxdsp.tcl

# Placed design at both corners, no constraints yet
read_corner_libs {SS FF}
read_db $out_dir/4_place.odb
set_flow_options
set_wire_rc -clock -layers $trunk_wire_layers
set block [ord::get_db_block]

# Build the trunk and place its cells, the regional gates and the clk_core mux
set top_root [build_trunk]

# Clock the clk_cfg divider from the trunk at the tree centre, ahead of the top's tree
# The divider is a clock source, not a sink, so it is left out of the clk_core skew, and the
# clk_cfg tree is delayed after the tree is built to meet the top's registers. An inverter
# between the divider and its mux is sized up, since it lies on the clk_cfg source path.
# The divider has a trunk buffer of its own, so that the centre net drives buffers only and is
# routed on M6 and M7 with the rest of the trunk.
set divider_cells [clk_cfg_divider]
set divider [lindex $divider_cells 0]
lassign [box_centre [[find_inst clk_top_tap] getBBox]] centre_x centre_y
set divider_clock [trunk_buffer clk_trunk_divider $centre_x $centre_y [[[find_inst clk_top_tap] findITerm A] getNet]]
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $divider_clock
foreach inst $divider_cells {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [find_master $divider_inverter_cell]
  }
  $inst setLocation [to_dbu $centre_x] [to_dbu $centre_y]
  $inst setPlacementStatus PLACED
  puts "cts: [$inst getName] ([[$inst getMaster] getName]) moved to the tree centre"
}

# Give each port on the divider's net a buffer of its own
# Synthesis merges the divider with the cfg_phase register, so the divider's net also drives that
# port. The net stays untouched as the clk_cfg source, and the buffer's output net takes the hold
# delay that the early divider clock needs at the port.
set divider_net [[[find_inst $trunk_cfg_mux] findITerm A1] getNet]
$divider_net setDoNotTouch 0
foreach bterm [$divider_net getBTerms] {
  set name [$bterm getName]_driver
  set buffer [odb::dbInst_create $block [find_master $port_driver] $name]
  set port_net [odb::dbNet_create $block [$bterm getName]_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $divider_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [to_dbu $centre_x] [to_dbu $centre_y]
  $buffer setPlacementStatus PLACED
  puts "cts: [$bterm getName] driven by $name, off the divider's net"
}
$divider_net setDoNotTouch 1

# Give each scan input on the divider's nets a buffer of its own
# The divider register is part of a scan chain. Its clock comes ahead of the top's tree, so the
# next register's scan input needs hold delay that repair cannot put on the untouched divider nets.
set divider_scan_pins {}
foreach inst [lrange $divider_cells 0 end-1] {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] in $divider_cells
          || [[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set load [$iterm getInst]
      set name clk_cfg_divider_scan_[regsub -all {[^A-Za-z0-9]+} [$load getName] _]
      set buffer [odb::dbInst_create $block [find_master $port_driver] $name]
      set scan_net [odb::dbNet_create $block ${name}_out]
      $iterm disconnect
      $iterm connect $scan_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $scan_net
      $buffer setLocation {*}[$load getLocation]
      $buffer setPlacementStatus PLACED
      lappend divider_scan_pins [$load getName]/SI
      puts "cts: [$load getName]/SI driven by $name, off the divider's net"
    }
  }
}

# Legalize the other cells around the fixed trunk
detailed_placement
check_placement

# Take the memories' clock pins off the nets the builder sees
set memory_pins [memory_clock_pins]
foreach iterm $memory_pins {
  if {[$iterm getNet] ne $top_root} {
    error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$top_root getName]"
  }
  $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins held back from the tree"

# Clocks for the builder only: one root at the top's tap, one at each other root mux
# The trunk above these points is never seen by the builder, so it stays as placed.
create_clock -name tree_core -period 1000 [get_pins clk_top_tap/Y]
create_clock -name tree_cfg -period 2000 [get_pins $trunk_cfg_mux/Y]
create_clock -name tree_adc -period 2133.33 [get_pins $trunk_adc_mux/Y]
set_propagated_clock [all_clocks]

# Build the trees
# Clock nets keep the default width and spacing, the trunk's included. Nets that drive buffers
# only are routed on M6 and M7, and over the memories M6 is the spine's one horizontal layer,
# which the M5 to M8 via stacks under each M8 strap close. Wider rules there left global routing
# with overflow that took 20 minutes to remove.
puts "cts: clock_tree_synthesis"
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none
hang_memories $memory_pins $top_root
delete_clock [all_clocks]

# Functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach pin [get_pins $clock_root_pins] {
  set_dont_touch [get_nets -of_objects $pin]
}

# Keep the divider's path to the clk_cfg mux as built
# It is the source path of clk_cfg; buffers put in there by repair move every clk_cfg register.
foreach inst [lrange $divider_cells 0 end-1] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# Balance the top's tree to the engines' flops, trim its early leaves, and balance the clk_cfg
# tree to the top, at SS
# The trim's delay buffers are legalized before the far sinks are measured from them.
balance_top_tree $top_root SS
trim_early_leaves SS
detailed_placement
split_far_leaf_sinks
balance_cfg_tree [[[find_inst $trunk_cfg_mux] findITerm Y] getNet] SS
detailed_placement

# Repair with propagated clocks: setup at SS, hold at SS and FF
# Nets longer than 150 um get repeaters: a net from a west scan pin to an engine in the east
# column runs about 500 um, and without a slew limit on the engine's pins repair_design left it
# unbuffered (411 ps of wire at SS in run T6's global route).
puts "cts: repair_timing"
estimate_parasitics -placement

# Buffer clk_scan beside its pin
# Placement's buffer_ports leaves this port alone, since it reaches clock pins.
set clk_scan_port [[ord::get_db_block] findBTerm clk_scan]
set clk_scan_loads [[$clk_scan_port getNet] getITerms]
if {[llength $clk_scan_loads] != 1 || ![string match BUF* [[[[lindex $clk_scan_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net [[$clk_scan_port getNet] getName] -buffer_cell $port_driver \
    -location [box_centre [$clk_scan_port getBBox]] -buffer_name clk_scan_input -net_name clk_scan_input_out
  puts "cts: clk_scan buffered beside its pin"
}

# Drive the clk_core mux's scan input from a trunk buffer of its own beside the clk_scan pin
# In shift mode every clk_core register, and so the mean arrival that the shift port budgets and the
# reset bound count from, lies behind that input. Through the pin's buffer and the repaired net to
# all three muxes it was reached 340 ps after the pin at SS, and the reset into the core
# synchronizer missed its 1 ns bound by 53 ps (run T13). The net stays as built.
set core_scan_pin [[find_inst $trunk_core_mux] findITerm B1]
if {[[$core_scan_pin getNet] getName] ne "clk_scan_core"} {
  set clk_scan_driver [odb::dbInst_create $block [find_master $trunk_buffer_cell] clk_scan_core_driver]
  set clk_scan_core [odb::dbNet_create $block clk_scan_core]
  [$clk_scan_driver findITerm A] connect [$clk_scan_port getNet]
  [$clk_scan_driver findITerm Y] connect $clk_scan_core
  $core_scan_pin disconnect
  $core_scan_pin connect $clk_scan_core
  lassign [box_centre [$clk_scan_port getBBox]] scan_x scan_y
  lassign [place_at $clk_scan_driver $scan_x $scan_y] scan_x scan_y
  set_dont_touch [get_nets clk_scan_core]
  puts [format "cts: %s/B1 driven by clk_scan_core_driver at %.3f %.3f" $trunk_core_mux $scan_x $scan_y]
  estimate_parasitics -placement
}

# Repair slew, capacitance and long wires with scan_en and scan_mode free
# Both modes hold them by case analysis, so repair would pass their nets by: the scan-enable buffers
# of scan insertion reached 797 ps of slew on SE pins in run T7.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design -max_wire_length 150
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin

# Delay the scan inputs behind the divider until they meet hold at both corners
# They need about 170 ps at SS, and repair stops short of it (RSZ-0064).
foreach name $divider_scan_pins {
  set pin [get_pins $name]
  for {set count 1} {$count <= 24 && [get_property $pin slack_min] < $tree_hold_margin} {incr count} {
    insert_buffer -load_pins $pin -buffer_cell $trunk_delay_cell -buffer_name clk_cfg_divider_scan_delay \
      -net_name clk_cfg_divider_scan_delay_out
    estimate_parasitics -placement
  }
  puts [format "cts: %s hold slack %.1f ps after %d delay buffers" $name [get_property $pin slack_min] [expr {$count - 1}]]
}
detailed_placement
optimize_mirroring
check_placement -verbose
source scripts/check_supply.tcl

# Report and save
estimate_parasitics -placement
source scripts/report_timing.tcl
write_timing_reports cts
report_clock_skew -digits 1 > $out_dir/reports/cts_clock_skew.txt
check_net_names
write_db $out_dir/5_cts.odb
puts "cts: wrote $out_dir/5_cts.odb"
