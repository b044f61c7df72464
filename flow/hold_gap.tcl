# HOLD AT THE FAST CORNER: GLOBAL-ROUTE ESTIMATE AGAINST EXTRACTION
# Writes the worst hold slack of every endpoint within 0.40 ns, with the path's start, from one
# of two sessions set up as the stages that read them: the estimate of 7_grt.odb as the global
# route reads it, or the extraction of 8_route.odb as the first routed repair reads it.
set step $::env(GAP_STEP)
if {$step eq "extraction"} {
  set inputs [list $::env(BUILD)/8_route.odb $::env(BUILD)/8_route_fast.spef $::env(BUILD)/8_route_slow.spef]
} elseif {$step eq "estimate"} {
  set inputs [list $::env(BUILD)/7_grt.odb]
} else {
  error "GAP_STEP must be extraction or estimate, not '$step'"
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
set corners {slow fast}
source flow/load.tcl
read_db [lindex $inputs 0]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
if {$step eq "extraction"} {
  read_spef -corner fast $build/8_route_fast.spef
  read_spef -corner slow $build/8_route_slow.spef
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -global_routing
}
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.40]
if {![llength $ends]} {
  error "no hold path within 0.40 ns on the $step"
}
set out [open $::env(GAP_FILE) w]
foreach path_end $ends {
  puts $out [format "end\t%s\t%.6f\t%s" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
}
close $out
