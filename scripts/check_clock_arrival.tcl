# Clock arrival check of the top
source flow/load.tcl
source flow/trunk_rxdsp.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set odb $out_dir/$stage.odb
puts "arrival: $odb at $corner"

# One corner per session, with the built tree
read_corner_libs [list $corner]
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_flow_options
set_wire_rc -clock -layers $trunk_wire_layers

# Parasitics: extracted for the final database, estimated before routing
set spef $out_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "arrival: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "arrival: parasitics estimated from placement"
}

# Self-test defects, applied in this session only
# move_gate puts the last engine's regional gate in the die corner farthest from it; lost_gate
# disconnects that engine's clock pin from its gate.
set defect [expr {[info exists ::env(DEFECT)] ? $::env(DEFECT) : ""}]
if {$defect ne ""} {
  set engines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      lappend engines [$inst getName]
    }
  }
  set gate [regional_gate [find_inst [lindex [lsort $engines] end]]]
  switch $defect {
    move_gate {
      set die [[ord::get_db_block] getDieArea]
      set box [$gate getBBox]
      set x [expr {[$box xMin] > [$die xMax] - [$box xMax] ? [$die xMin] : [$die xMax] - [$box dx]}]
      set y [expr {[$box yMin] > [$die yMax] - [$box yMax] ? [$die yMin] : [$die yMax] - [$box dy]}]
      $gate setPlacementStatus PLACED
      $gate setLocation $x $y
    }
    lost_gate {
      [[find_inst [lindex [lsort $engines] end]] findITerm clk] disconnect
    }
    default {
      error "arrival: unknown defect $defect"
    }
  }
  estimate_parasitics -placement
  puts "arrival: defect $defect applied to [$gate getName]"
}

# Measure every sink
set rows [measure_clock_sinks $corner]
file mkdir $out_dir/reports
set table [open $out_dir/reports/clock_arrival_$corner.txt w]
puts $table "kind name clock arrival_ps"
foreach row $rows {
  puts $table [format "%s %s %s %.1f" {*}$row]
}
close $table
puts "arrival: [llength $rows] figures written to $out_dir/reports/clock_arrival_$corner.txt"

# Gates, engines and memories one by one
lassign [engine_tree_latency $corner] tree_min tree_max
puts [format "arrival: engine clock tree %.1f to %.1f ps (Liberty view)" $tree_min $tree_max]
puts [format "%-14s %-56s %-9s %10s" kind name clock arrival_ps]
foreach row $rows {
  lassign $row kind name clock arrival
  if {$kind in {gate engine engine_early divider memory}} {
    puts [format "%-14s %-56s %-9s %10.1f" $kind $name $clock $arrival]
  }
}

# Registers by clock
foreach clock {clk_core clk_cfg clk_adc} {
  set values {}
  foreach row $rows {
    if {[lindex $row 0] eq "register" && [lindex $row 2] eq $clock} {
      lappend values [lindex $row 3]
    }
  }
  if {[llength $values]} {
    puts [format "%-14s %-56s %-9s %10.1f to %.1f" register "[llength $values] registers" $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Judge the targets
set gates [lsearch -all -inline -index 0 $rows gate]
if {[llength $gates] != 8} {
  error "arrival: found [llength $gates] regional gates, want 8"
}
lassign [arrival_range $rows {gate} clk_core] gate_min gate_max
lassign [arrival_range $rows {engine engine_early register memory} clk_core] core_min core_max
lassign [arrival_range $rows {register} clk_cfg] cfg_min cfg_max
set results [list \
  "gate spread" [expr {$gate_max - $gate_min}] $gate_spread_max \
  "clk_core insertion" $core_max $core_insertion_max \
  "clk_core skew" [expr {$core_max - $core_min}] $core_skew_max \
  "clk_cfg insertion" $cfg_max $cfg_insertion_max]
set failed 0
foreach {name value limit} $results {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "arrival: %s %-18s %7.1f ps, limit %5.1f ps, %s" $corner $name $value $limit $verdict]
}
if {$failed} {
  error "arrival: $failed clock targets missed at $corner"
}
puts "arrival: every clock target met at $corner"
