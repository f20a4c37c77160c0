# Netlist of a stage database for the scan flush
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_flush: wrote $::env(SCAN_NETLIST)"
