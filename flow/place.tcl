source flow/load.tcl

read_db $build/4_pdn.odb
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

# GLOBAL PLACEMENT
set timing_driven {}
if {$::env(TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

# TIE CELLS
# Each constant input gets a tie cell of its own beside it, once the loads have a place.
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# PORT BUFFERS
# Sign-off wants a buffer at each port that switches. A port whose net meets one register or one
# buffer alone is left as it is; any other port gets a buffer of its own at its pin, with an
# input's loads behind it and an output alone on its far side (run 9 had five such ports). The
# clock ports get their trees, scan_en (constant in both modes) gets its tree from the repair
# below, and the scan ports are joined by the stitching stage. The buffers are kept out of
# the later repairs, which may otherwise take a buffer out again.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_needs_buffer {bterm} {
  global clock_ports
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
      || [string match scan_* [$bterm getName]]} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 1
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_*df* [$master getName]]}]
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![port_needs_buffer $bterm]} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  set buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  } else {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins [get_ports $name] \
      -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
  }
  # insert_buffer appends a number to the name, which is set back.
  $buffer rename $buffer_name
  lappend port_buffers $buffer_name
  puts "port $name gets $buffer_name"
}
foreach bterm [$block getBTerms] {
  if {[port_needs_buffer $bterm]} {
    error "port [$bterm getName] still meets logic without a buffer"
  }
}
# Supply pins are joined first: global_connect skips a cell that is marked dont_touch.
global_connect
if {[llength $port_buffers]} {
  set_dont_touch [get_cells $port_buffers]
}

# ELECTRICAL REPAIR
# Both modes hold scan_en constant, and repair leaves a constant net alone. The scan enable
# tree is repaired with the port left free.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_place_ends.txt
set summary [open $reports/5_place_timing.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]]"
close $summary

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} -display_option {Misc/Instances/Names false} $reports/5_place.png

write_db $build/5_place.odb
