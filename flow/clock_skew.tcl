source flow/clock_load.tcl

set limit 0.6

proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [latency $pin]
  }
  set values [lsort -real $values]
  return [list [expr {[lindex $values end] - [lindex $values 0]}] [lindex $values 0] [lindex $values end]]
}

set registers [register_clock_pins]
lassign [spread $registers] skew early late
report_result register_skew [expr {$skew <= $limit}] \
  [format "%.3f ns over %d registers (%.3f to %.3f ns), limit %.1f ns" $skew [llength $registers] $early $late $limit]
lassign [spread [concat $registers [sram_clock_pins]]] skew early late
puts [format "INFO skew_with_srams: %.3f ns (%.3f to %.3f ns), the SRAM clock pins are planned early" $skew $early $late]
exit [expr {$misses ? 1 : 0}]
