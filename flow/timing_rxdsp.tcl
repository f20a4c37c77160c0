# Top: constraints read on the extracted parasitics
# The top's port budgets count from the register nearest the mean clock arrival (at_mean_arrival in
# constraints/rxdsp_func.sdc and rxdsp_shift.sdc), which is chosen when the constraints are read, and
# OpenSTA cannot replace an input delay that has a reference pin, so they are read once. The common
# ECO and finish (flow/eco.tcl, flow/finish.tcl) read them before the parasitics, when the clock
# tree's wires have no delay, and the register so chosen is not the one nearest the mean on the
# routed tree: run T18's finishing read -5.2 ps at SS on scan_out[31], where the sign-off timing,
# which reads the constraints on the parasitics, read -22.7 ps on the same path, whose reference
# register arrives 17.5 ps earlier. Sourced by the top's ECO and finish (flow/eco_rxdsp.tcl,
# flow/finish_rxdsp.tcl), this holds read_sdc and set_propagated_clock back until read_spef has read
# the parasitics of the last corner, spef_last_corner.
set spef_last_corner FF
set held_sdc {}
set held_propagated 0
rename read_sdc read_sdc_now
rename set_propagated_clock set_propagated_clock_now
rename read_spef read_spef_now

proc read_sdc {args} {
  global held_sdc
  lappend held_sdc $args
  puts "timing: [lindex $args end] held back until the parasitics are read"
}

proc set_propagated_clock {args} {
  global held_propagated
  set held_propagated 1
}

proc read_spef {args} {
  global held_sdc held_propagated spef_last_corner
  read_spef_now {*}$args
  set at [lsearch -exact $args -corner]
  if {$at < 0 || [lindex $args [expr {$at + 1}]] ne $spef_last_corner} {
    return
  }
  if {![llength $held_sdc]} {
    error "timing: the parasitics of $spef_last_corner are read, but no constraints were held back"
  }
  foreach sdc $held_sdc {
    read_sdc_now {*}$sdc
    puts "timing: read [lindex $sdc end] on the parasitics"
  }
  if {$held_propagated} {
    set_propagated_clock_now [all_clocks]
  }
  set held_sdc {}
  set held_propagated 0
}
