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
# Each switching port gets a buffer of its own where it meets logic (flow/ports.tcl). The scan
# data inputs meet nothing yet and are left for the routed repair, which applies the same rule.
source flow/ports.tcl
buffer_lone_ports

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
