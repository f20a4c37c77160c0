# Top detailed routing
# The top runs the common detailed route (flow/detail_route.tcl) with two changes, made here by
# wrapping detailed_route:
# - A violation report after every iteration, so that a stopped run still shows where the router
#   is stuck (run T9 was stopped after its ninth iteration and left no report).
# - At most route_end_iteration iterations. In run T9 the first seven iterations took the count
#   from 13,217 to 100 in about an hour; the next three took 100 to 79 in two hours, each on one
#   thread for most of its time.
# With route_carry_violations set, a database that still has violations after the last iteration
# goes on to the ECO and sign-off, whose layout check then fails on them; the count stands in the
# stage's summary and the router's report.
rename detailed_route detailed_route_unwrapped

proc detailed_route {args} {
  global route_end_iteration
  set report_step [lsearch -exact $args -drc_report_iter_step]
  if {$report_step >= 0} {
    lset args [expr {$report_step + 1}] 1
  }
  detailed_route_unwrapped {*}$args -droute_end_iter $route_end_iteration
}

if {[catch {source flow/detail_route.tcl} message options]} {
  if {![info exists route_carry_violations] || !$route_carry_violations || ![regexp {^detailed routing left (\d+) violations} $message -> count]} {
    return -options $options $message
  }
  file copy -force $out_dir/5_2_route_failed.odb $out_dir/5_2_route.odb
  puts "detail_route: $count violations carried on to the ECO and sign-off"
  puts "detail_route: wrote $out_dir/5_2_route.odb"
}
