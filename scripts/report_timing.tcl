# Timing and utilization reports of a placed stage

# Count the cells on a path that are not its start register
proc logic_levels {path} {
  set levels 0
  set seen {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name $inst]
    if {$name in $seen || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend seen $name
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property $inst ref_name]]} {
      incr levels
    }
  }
  return $levels
}

# Count standard cells by threshold-voltage flavour, and their area, taps aside
proc cell_counts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create L 0 R 0 SL 0 area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $counts
}

# Area of the rows that standard cells can use
proc row_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  }
  return $area
}

proc write_timing_reports {stage} {
  global out_dir
  file mkdir $out_dir/reports
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]

  # Cell area and flavour mix
  set counts [cell_counts]
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set slvt_pct [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]
  set area [dict get $counts area]
  set utilization [expr {100.0 * $area / [row_area]}]

  # Summary
  set summary [open $out_dir/reports/${stage}_summary.txt w]
  puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary [format "cells %d\nlvt %d\nrvt %d\nslvt %d\nslvt_pct %.1f" \
    $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct]
  puts $summary [format "cell_area_um2 %.1f\nutilization_pct %.1f" $area $utilization]
  close $summary

  # Worst setup paths with their logic levels
  set paths [open $out_dir/reports/${stage}_worst_paths.txt w]
  puts $paths "slack_ps levels startpoint endpoint"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    puts $paths [format "%8.1f %3d %s %s" $slack [logic_levels $path] $start $end]
  }
  close $paths
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $out_dir/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 \
    > $out_dir/reports/${stage}_hold_paths.txt

  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_wns $setup_tns $hold_wns]
  puts [format "%s: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" $stage $cells $area $utilization $slvt_pct]
  puts [exec cat $out_dir/reports/${stage}_worst_paths.txt]
  return $slvt_pct
}
