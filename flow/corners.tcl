# Timing views of several corners in one session
# The kit's FF RVT Liberty splits a few XOR and half-adder arcs that the SS one keeps whole;
# OpenSTA warns for each (STA-1111), which the stage's log check would take for a missing object.
proc read_corner_libs {corners} {
  global platform_dir macro_libs level
  suppress_message STA 1111
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set libs [corner_libs $corner]
    if {$level eq "rxdsp"} {
      set libs [concat $libs $macro_libs [list $::env(ENGINE_LIB_$corner)]]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}
