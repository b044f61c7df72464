set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl

read_db $build/8_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

# PARASITICS
# Once routed, no net detours any more from one route to the next, so repair on the extracted
# wires holds. Each corner reads the extraction on its own, as sign-off does.
foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/8_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}
set summary [open $reports/8_1_repair_timing.txt w]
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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold $::env(HOLD_MARGIN)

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of added, resized or moved cells lose their wires and are routed again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "$changed cells added, resized or moved"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/8_1_repair_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/8_1_repair_antennas.txt

set violations 0
set drc [open $reports/8_1_repair_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
puts $summary "cells_changed $changed"
puts $summary "router_violations $violations"
close $summary

write_db $build/8_1_repair.odb
