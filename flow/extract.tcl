# Parasitics of a routed database
source flow/load.tcl
read_db $out_dir/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$::env(STAGE).spef
puts "extract: wrote $out_dir/$::env(STAGE).spef"
