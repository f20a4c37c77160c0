# Top finish
# Synthesis names the clk_cfg divider's net after the cfg_phase port that it drives. The clock tree
# stage gives the port a driver and a net of its own but leaves the port's name on the divider's
# net, and a netlist written from the database then joins the two nets under that name: run T7's
# final netlist read as a loop through the port's driver, with two drivers on cfg_phase. The top
# runs the common finish (flow/finish.tcl) with every such net renamed as soon as the database is
# read.
rename read_db read_db_unwrapped

proc read_db {args} {
  read_db_unwrapped {*}$args
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq $net} {
      continue
    }
    set new_name ${name}_source
    if {[$block findNet $new_name] ne "NULL"} {
      error "finish: cannot rename net $name, since a net $new_name exists"
    }
    $net rename $new_name
    puts "finish: net $name renamed $new_name, since the port $name is on net [[$port getNet] getName]"
  }
}

# The constraints are read on the extracted parasitics (flow/timing_rxdsp.tcl).
source flow/timing_rxdsp.tcl
source flow/finish.tcl
