set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl

read_db $build/final.odb
set views $build/views
set mode $::env(MODE)
read_spef $views/$::env(DESIGN)_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$corner eq "slow"} {
  write_sdc $views/$::env(DESIGN)_$mode.sdc
}

# TIMING
set summary [open $reports/final_timing_${mode}_$corner.txt w]
puts $summary [format "%s %s setup_wns %.3f" $mode $corner [sta::worst_slack -max]]
puts $summary [format "%s %s setup_tns %.3f" $mode $corner [sta::total_negative_slack -max]]
puts $summary [format "%s %s hold_wns %.3f" $mode $corner [sta::worst_slack -min]]
puts $summary [format "%s %s hold_tns %.3f" $mode $corner [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/final_paths_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/final_paths_${mode}_${corner}_hold.txt
