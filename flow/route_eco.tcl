set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl

# ROUTED ECO
# The last stage on the routed database, after the repair rounds. The setup repair there may
# not resize a register (see flow/route_repair.tcl), and it judges the nets that it changes on
# a wire-load model, so a register output that drives a long routed net stays slow, and a load
# that it misjudged stays over its limit. Run 13's sign-off found both: one register output at
# 301.3 fF against its 300 fF limit (u_sd.u_walker.entry_service_q[0]_reg/Q), and the one
# setup miss (-0.007 ns) starting at a register whose Q drove 150.6 fF at a 0.95 ns slope
# (u_offer.g_way[1].u_way.u_memory.rdata_q[44]_reg). Here each register output whose extracted
# load at the slow corner is over 90% of its limit, or over 100 fF on a path with less than
# 0.15 ns of setup slack on this extraction (which reads about 0.1 ns more pessimistic than
# sign-off's), gets an sg13g2_buf_8 beside the register that drives all of its loads. Nothing
# else is changed: only the new buffers are placed, and only their two nets are routed again.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

read_db $build/$::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
foreach corner $corners {
  read_spef -corner $corner $build/$::env(ECO_SPEF)_$corner.spef
}
set slow [sta::find_scene slow]
set summary [open $reports/8_eco.txt w]
puts $summary [format "routed: setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

set load_share 0.9
set critical_load 0.100
set critical_slack 0.15
set register_limit 0.300
set buffer_cell sg13g2_buf_8
set targets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [pin_name $output]]
  set net [get_nets -of_objects $pin]
  set load [expr {[$net capacitance $slow max] * 1e12}]
  set slack [get_property $pin slack_max]
  if {$load > $load_share * $register_limit || ($load > $critical_load && $slack < $critical_slack)} {
    lappend targets [list $output $load $slack]
  }
}
puts "[llength $targets] register outputs get a buffer"
if {[llength $targets] > 40} {
  error "[llength $targets] register outputs qualify; more than 40 is no ECO"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental -allow_congestion
set index 0
foreach target $targets {
  lassign $target output load slack
  set name [pin_name $output]
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set load_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  lassign [location [$output getInst]] x y
  set buffer_name eco_buffer_$index
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load_pins -location [list [expr {$x + 8}] $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  # insert_buffer appends a number to the buffer's name, which is set back.
  set buffer [[lindex [loads_of [$output getNet]] 0] getInst]
  if {![string match ${buffer_name}* [$buffer getName]]} {
    error "the buffer for $name is not where it was put ([$buffer getName])"
  }
  $buffer rename $buffer_name
  puts $summary [format "%s: %s, %.1f fF, setup slack %.3f ns" $name $buffer_name [expr {$load * 1000}] $slack]
  incr index
}
global_connect

# Only the new buffers move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
  puts "legalizing within 60 x 20 um failed ($message); again within 200 x 40 um"
  detailed_placement -max_displacement {200 40}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [destroy_changed_wires $before]
puts $summary "cells_changed $changed"
global_route -end_incremental -allow_congestion

filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/8_1_repair_drc_eco.rpt -droute_end_iter 64 -verbose 1
close $summary
write_db $build/$::env(ECO_OUT)
