source flow/clock_load.tcl
source $::env(TRUNK_PLAN)

set tolerance 0.150

dict for {gate target} $gate_targets {
  set routed [latency [get_pins $gate.u_cell/CLK]]
  report_result $gate [expr {abs($routed - $target) <= $tolerance}] \
    [format "%.3f ns routed, %.2f ns planned, %+.3f ns, tolerance %.3f ns" $routed $target [expr {$routed - $target}] $tolerance]
}
dict for {macro target} $sram_targets {
  set routed [latency [get_pins [string map {\[ \\[ \] \\]} $macro]/A_CLK]]
  puts [format "INFO %s/A_CLK: %.3f ns routed, %.2f ns planned, %+.3f ns" $macro $routed $target [expr {$routed - $target}]]
}
exit [expr {$misses ? 1 : 0}]
