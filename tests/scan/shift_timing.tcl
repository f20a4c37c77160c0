# Shift-mode timing of the scan chains
source flow/load.tcl
read_libs SS
read_db $::env(SCAN_ODB)
if {[info exists ::env(SCAN_SDC)]} {
  set sdc_shift $::env(SCAN_SDC)
}
read_sdc $sdc_shift
set_flow_options
estimate_parasitics -placement
puts "scan_shift: $::env(SCAN_ODB), $sdc_shift"

# List unclocked registers and unconstrained endpoints, the scan flops' among them
set scan_flops {}
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  dict set scan_flops [get_full_name $cell] 1
}
set gaps 0
set open {}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  puts "scan_shift: [lindex $error 0]"
  incr gaps
  foreach name [lrange $error 1 end] {
    if {[dict exists $scan_flops [file dirname $name]] || [dict exists $scan_flops $name]} {
      lappend open $name
    }
  }
}
puts "scan_shift: [dict size $scan_flops] scan flops, [llength $open] of their pins unclocked or unconstrained"
foreach name [lrange $open 0 19] {
  puts "scan_shift:   $name"
}

# Report the worst shift paths
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [format "scan_shift: setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {![dict size $scan_flops] || $gaps} {
  error "scan_shift: the shift constraints leave [llength $open] scan flop pins untimed, $gaps kinds of gap in all"
}
puts "scan_shift: every scan flop is timed on clk_scan"
