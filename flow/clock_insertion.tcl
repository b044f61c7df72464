source flow/clock_load.tcl

set limit 3.0

set worst 0.0
set worst_pin {}
set sinks [concat [register_clock_pins] [sram_clock_pins]]
foreach pin $sinks {
  set value [latency $pin]
  if {$value > $worst} {
    set worst $value
    set worst_pin [get_full_name $pin]
  }
}
report_result insertion_delay [expr {$worst <= $limit}] \
  [format "%.3f ns at %s over %d sinks with the SRAM clock pins, limit %.1f ns" $worst $worst_pin [llength $sinks] $limit]
exit [expr {$misses ? 1 : 0}]
