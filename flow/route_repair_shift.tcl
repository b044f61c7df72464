set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl

# SHIFT-MODE HOLD ON THE ROUTED DESIGN
# In shift mode clk_scan drives both trees and the ports count from the registers' mean
# arrival, so some paths that the functional constraints leave asynchronous, or time from
# another reference, have hold checks of their own. Those are repaired here on the extracted
# wires, in a session with only the shift constraints loaded, since the port budgets of the two
# modes cannot stand in one session. The nets of the added cells lose their wires; the
# functional repair that follows routes them again.
read_db $build/8_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
source $::env(SET_RC_TCL)
# A net that the repair changes has no extraction and is judged on a wire-load model
# (EST-0027): estimating placement parasitics before the extraction is read stops the repair
# with EST-0104 (inconsistent parasitics state).
foreach corner $corners {
  read_spef -corner $corner $build/8_route_$corner.spef
}
set summary [open $reports/8_1_repair_shift.txt w]
puts $summary [format "routed, shift: hold %.3f ns at slow, %.3f ns at fast" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts $summary [format "after repair, changed nets unextracted: hold %.3f ns at slow, %.3f ns at fast" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Cells that the repair left alone are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [destroy_changed_wires $before]
puts $summary "cells_changed $changed"
close $summary
write_db $build/8_1_shift.odb
