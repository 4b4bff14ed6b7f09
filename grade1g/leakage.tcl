# Leakage of a layout at the slow and fast corners, by Vt
#
# Faster cells cost leakage, most at the slow corner's 100 C. This reads a
# database (LEAK_ODB) with the kit's slow and fast views and sums the
# Liberty leakage of the standard cells by Vt, macros apart, and leaves
# out fillers, decaps and taps. Switching
# power needs activity and is sign-off's figure, at the typical corner.

set odb $::env(LEAK_ODB)
read_db $odb
source flow/platform.tcl

foreach corner {slow fast} {
  set sums {L 0.0 SL 0.0 macro 0.0}
  set counts {L 0 SL 0 macro 0}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
      set vt macro
    } elseif {[regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} {
    } else {
      error "leakage: no Vt for $master"
    }
    set power [sta::instance_power $inst [sta::find_scene $corner]]
    dict set sums $vt [expr {[dict get $sums $vt] + [lindex $power 2]}]
    dict incr counts $vt
  }
  dict for {vt watts} $sums {
    puts [format "leakage: %s %-5s %6d cells %9.3f uW" $corner $vt [dict get $counts $vt] [expr {$watts * 1e6}]]
  }
}
