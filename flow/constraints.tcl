source flow/load.tcl

read_db $build/5_place.odb
read_constraints $::env(SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# MODE SUMMARY
set summary [open $reports/5_place_$::env(MODE).txt w]
puts $summary "mode $::env(MODE)"
puts $summary "setup_wns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [sta::worst_slack -min]]"
close $summary
