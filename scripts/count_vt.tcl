# SLVT share over both levels
set top_odb $::env(TOP_ODB)
set engine_odb $::env(ENGINE_ODB)
set slvt_limit_pct 25.0

foreach path [list $top_odb $engine_odb] {
  if {![file readable $path]} {
    puts "vt: FAIL $path is missing"
    exit 1
  }
}

# Count one level's standard cells by flavour, and its instances of each hardened block
# Taps, fill and decap carry no logic and are counted apart.
proc count_level {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create L 0 R 0 SL 0 other 0 physical 0]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set name [$block getName]
  puts "vt: $name from $path: [dict get $counts L] LVT, [dict get $counts R] RVT, [dict get $counts SL] SLVT,\
    [dict get $counts other] other cells, [dict get $counts physical] taps and fill, blocks $blocks"
  return [list $name $counts $blocks]
}

lassign [count_level $top_odb] top_name top_counts top_blocks
lassign [count_level $engine_odb] engine_name engine_counts engine_blocks

# The top's own cells plus each engine copy
if {![dict exists $top_blocks $engine_name]} {
  puts "vt: FAIL $top_name holds no instance of $engine_name"
  exit 1
}
set copies [dict get $top_blocks $engine_name]
set total 0
set slvt 0
foreach flavour {L R SL other} {
  set cells [expr {[dict get $top_counts $flavour] + $copies * [dict get $engine_counts $flavour]}]
  incr total $cells
  if {$flavour eq "SL"} {
    set slvt $cells
  }
}
set share [expr {100.0 * $slvt / $total}]
puts [format "vt: %d SLVT of %d cells (%s and %d copies of %s), %.2f%%, limit %.0f%%" \
  $slvt $total $top_name $copies $engine_name $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  puts "vt: FAIL SLVT share above $slvt_limit_pct%"
  exit 1
}
puts "vt: pass"
