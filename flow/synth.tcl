# Yosys synthesis of one level
yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level.cfg.tcl
puts "synth: $design, SS corner, flavours $vt_flavours"

# Kit cells and macros as black boxes
set slow_libs [corner_libs SS]
set seq_lib $kit_lib_dir/asap7sc7p5t_SEQ_${main_vt}VT_SS_nldm_220123.lib
read_liberty -lib -overwrite {*}$slow_libs
if {[llength $black_boxes]} {
  read_liberty -lib -overwrite {*}$macro_libs
}

# Elaborate the RTL
# Black boxes keep their RTL ports; memory macros come from their Liberty.
set slang_args [list --threads $threads --top $design --ignore-assertions]
foreach name [concat $black_boxes $macro_names] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach name $black_boxes {
  blackbox $name
}

# Keep the registers that the level's settings name apart from equal ones
if {[info exists keep_registers]} {
  foreach name $keep_registers {
    setattr -set keep 1 "c:\$driver\$$name"
  }
}

# Map memories to flops, one word per array element
# Run synth's memory steps here without opt_mem_widen, because it merges the words of an array
# whose ports are all wide (a delay line or a staging buffer), and the flops would lose the
# element index of their RTL names.
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share
opt_clean
memory_collect
memory_map

# Coarse synthesis, flattened below the top
synth -top $design -flatten -booth -noabc

# Clean without -purge, which would name a flop after any alias of its output (a port of a
# lower module, say) instead of the register that the RTL declares
opt_clean

# Name registers after the signals they hold
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Infer clock gates from register enables
# SE is the scan test enable; scan insertion connects it to scan_en later.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Map flops to main-flavour cells with scan twins
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic with ABC against a delay target, every flavour allowed
setundef -zero
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Drop the elaborated parameters that slang leaves on black-box instances
foreach name $black_boxes {
  set dump [tee -q -s result.string dump t:$name]
  foreach {line parameter} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $parameter t:$name
  }
}

# Tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and report
check -assert -mapped
tee -o $out_dir/synth_check.txt check
tee -q -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
