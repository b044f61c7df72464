set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl

set round $::env(REPAIR_ROUND)
read_db $build/$::env(REPAIR_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

# PARASITICS
# Once routed, no net detours any more from one route to the next, so repair on the extracted
# wires holds. Each corner reads the extraction on its own, as sign-off does.
# A net that the repair changes has no extraction and is judged on a wire-load model
# (EST-0027): estimating placement parasitics before the extraction is read stops the repair
# with EST-0104 (inconsistent parasitics state).
foreach corner $corners {
  read_spef -corner $corner $build/$::env(REPAIR_SPEF)_$corner.spef
}
set summary [open $reports/8_1_repair_timing_$round.txt w]
puts $summary [format "routed: setup %.3f ns at slow, hold %.3f ns at fast, setup tns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] [sta::total_negative_slack -max]]

# REPAIR
# Every cell is kept where it is unless the repair resizes it or adds it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
# Registers and latches keep their size, since no other flop or latch may be chosen, and clock
# buffers are left alone. In run 8's routed repair an upsized SD walker flop was legalized
# 224 um away, across offer way 1, and its D net came back with 0.61 pF and a 9 ns slope. For
# the same reason the cells that the repair adds or resizes move at most 60 um along a row and
# 20 um across rows. (A dont_touch on the registers instead stopped hold repair at their pins
# with RSZ-3009.)
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df* */sg13g2_dl*}]
set_dont_touch [get_cells {clkbuf_* clock_*}]
# Buffer chains that the global-route repair left go first, before the incremental route, and
# their nets are routed again; the repair below then works on those paths as well.
destroy_wires_at [remove_buffer_chains 3]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental -allow_congestion

# As at global route, repair works to a slope of 1.0 ns, which buffers the long nets that weak
# gates drive across the channels (run 8's worst routed path had an inv_1 and a buf_1 take
# 0.9 ns each there).
set_max_transition 1.0 [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold $::env(HOLD_MARGIN)
puts $summary [format "after repair, changed nets unextracted: setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Cells that the repair left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a new cell finds no site that near (two hold buffers in run 8), the bound widens once.
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
  puts "legalizing within 60 x 20 um failed ($message); again within 200 x 40 um"
  detailed_placement -max_displacement {200 40}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set largest 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lassign [lindex [dict get $before [$inst getName]] 1] x y
    lassign [$inst getLocation] new_x new_y
    set largest [expr {max($largest, (abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron]))}]
  }
}
puts $summary [format "largest move of a cell %.1f um" $largest]

# Nets of added, resized or moved cells lose their wires and are routed again.
set changed [destroy_changed_wires $before]
puts "$changed cells added, resized or moved"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/8_1_repair_drc_$round.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
puts $summary "cells_changed $changed"
close $summary

# The antenna repair runs in a session of its own (flow/route_antennas.tcl): after the
# incremental global route above, which keeps some congestion at the channel mouths, the
# router refuses the repaired nets' guides with DRT-0352.
write_db $build/$::env(REPAIR_OUT)
