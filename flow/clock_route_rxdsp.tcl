# Top: route the clock nets ahead of every other net
# Over the memories M6 is the spine's one horizontal layer, and the spine's buses fill it. Routed
# together with the buses, the trunk and the upper nets of the top's tree detoured over the engine
# rows: in run T4 a trunk leg carried 60 fF against 20 fF at the tree, and hold at FF fell to
# -206 ps after routing. Routed alone first, globally and in detail, the clock nets keep the
# direct paths that the tree was built for, and the global routing that follows counts their
# wires as taken and routes every other net around them.
# The clock tree stage runs this script after the tree is built and saves its result as the stage's
# database.
source flow/load.tcl
read_libs SS
read_db $out_dir/5_cts.odb
set_flow_options
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Clock nets: those that the trunk and the tree builder marked as clock, and any other net into a
# clock pin of a register, clock gate or memory
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Hold every other signal net back as special, which neither router routes
set clock_nets {}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[is_clock_net $net]} {
    lappend clock_nets $net
  } else {
    $net setSpecial
    lappend held $net
  }
}
puts "clock_route: [llength $clock_nets] clock nets routed first, [llength $held] signal nets held back"

# Route the clock nets, globally and in detail
file mkdir $out_dir/reports
pin_access
global_route -congestion_report_file $out_dir/reports/congestion_clock.rpt -verbose
detailed_route -output_drc $out_dir/reports/clock_route_drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/reports/clock_route_drc.rpt]} {
  set report [open $out_dir/reports/clock_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  error "clock routing left $violations violations, listed in $out_dir/reports/clock_route_drc.rpt"
}

# Give the other nets back, unrouted
foreach net $held {
  $net clearSpecial
}

# Routed length of the trunk's nets, to compare with the straight runs of the specification's
# trunk plan
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_top_tap* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
report_wire_length -net $trunk_nets -detailed_route -file $out_dir/reports/clock_route_trunk.txt
write_db $out_dir/5_cts.odb
puts "clock_route: wrote $out_dir/5_cts.odb with [llength $clock_nets] clock nets routed"
