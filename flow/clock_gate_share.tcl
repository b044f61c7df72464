source flow/clock_load.tcl

set share_limit 0.75
set gate_range {4 8}

# Flops behind a gate are found by walking from its output through the tree's buffers.
proc flops_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
      set found [concat $found [flops_below [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? {Y} : {X}}]] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set flops {}
foreach pin [register_clock_pins] {
  lappend flops [get_full_name [get_cells -of_objects $pin]]
}
set gated {}
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set below [flops_below [[$inst findITerm GCLK] getNet]]
    if {[llength $below]} {
      incr gates
      set gated [concat $gated $below]
    }
  }
}
set share [expr {double([llength [lsort -unique $gated]]) / [llength $flops]}]
report_result gate_share [expr {$share >= $share_limit}] \
  [format "%.1f%% of %d clk_core flops behind the gates, limit %.0f%%" [expr {100 * $share}] [llength $flops] [expr {100 * $share_limit}]]
lassign $gate_range fewest most
report_result gate_count [expr {$gates >= $fewest && $gates <= $most}] "$gates gates with flops behind them, $fewest to $most allowed"
exit [expr {$misses ? 1 : 0}]
