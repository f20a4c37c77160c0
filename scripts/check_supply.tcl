# Supply connection check
# Every supply pin must sit on VDD or VSS, and each net's grid must reach every instance.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts "check: unconnected supply pins: [lrange $unconnected 0 9]"
  error "[llength $unconnected] supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    error "supply grid of $net: $message"
  }
}
puts "check: every supply pin is connected"
