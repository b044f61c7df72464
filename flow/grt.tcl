set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
source flow/layer_rc.tcl
set block [ord::get_db_block]

# ROUTING LAYERS
# Clock nets stay on Metal4 and Metal5, whose resistance the trunk plan assumes. The
# adjustments keep Metal2 and Metal3 free enough for pin access, which is where detailed
# routing spends its time.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The first route may keep some overflow, since the repairs change it. The last one may not.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "global route: setup %.3f ns at slow, hold %.3f ns at fast" $setup_before $hold_before]
# Nets between the channels detour around the SRAM strips, so their routed length is
# repaired here. Without -allow_congestion the incremental route stopped with GRT-0232 at the
# offer channel's west mouth, so the repairs route through some overflow and the whole design
# is routed again below. A detour lengthens a weak gate's slope long before the library's
# limit, so repair here works to a slope of 1.0 ns, which buffers those nets. A second round
# gave its gain back at the next full route, since other nets then took the detours.
# The estimate still reads 0.28 to 0.54 ns better than the extraction on run 14's ten worst paths
# once the layer values are fitted: small gates on nets routed in full bundles, with twice the
# global route's vias. Setup is therefore repaired here to that margin, and the SRAM pins and
# every other limit to 10% inside the library's figures.
set_max_transition 1.0 [current_design]

# STASH COMPARE MARGIN
# The stash compares, from the lookup key to the stash hit and match registers, read 0.38 to
# 0.47 ns better on run 15's estimate than on its extraction (runs/15_estimate_gap.txt), and
# runs 15 and 16 left them at +0.43 to +0.57 ns here, short of their own gap plus the routed
# repair's margin. The lookup key fans out to every stash compare in full bundles. Their
# capture pins get the extra margin by a clock uncertainty on the pins, which replaces the
# constraints' 0.24 ns for the paths that end there and for no other path, so that these
# endpoints are repaired to GRT_STASH_MARGIN while all others stay at GRT_SETUP_MARGIN. The
# step fails unless the worst slack into those registers moves by exactly that much, and the
# uncertainty is taken off again before the reports.
set constraint_uncertainty 0.24
set stash_extra [expr {$::env(GRT_STASH_MARGIN) - $::env(GRT_SETUP_MARGIN)}]
set stash_clocks {}
set stash_data {}
foreach pattern {u_ph_ctrl.stash_hit_q*_reg u_ph_ctrl.stash_match_q*_reg u_lookup.stash_hit_q_reg} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    error "no register matches $pattern for the stash compare margin"
  }
  lappend stash_clocks {*}[get_pins -of_objects $found -filter "name == CLK"]
  lappend stash_data {*}[get_pins -of_objects $found -filter "name == D"]
}
proc stash_worst {pins} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $pins -endpoint_path_count 1 -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no setup path into the stash compare registers"
  }
  return [get_property [lindex $ends 0] slack]
}
set stash_plain [stash_worst $stash_data]
set_clock_uncertainty -setup [expr {$constraint_uncertainty + $stash_extra}] $stash_clocks
set stash_tight [stash_worst $stash_data]
if {abs($stash_plain - $stash_tight - $stash_extra) > 0.001} {
  error [format "stash compare margin: slack went from %.3f to %.3f ns, not by %.3f ns" $stash_plain $stash_tight $stash_extra]
}
puts [format "stash compares: %d registers, worst setup %.3f ns, repaired to %.2f ns" \
  [llength $stash_clocks] $stash_plain $::env(GRT_STASH_MARGIN)]

if {$setup_before < $::env(GRT_SETUP_MARGIN) || $hold_before < $::env(HOLD_MARGIN)} {
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  repair_hold $::env(HOLD_MARGIN)
  # Without -allow_congestion here the incremental route ended in GRT-0116 (runs 7 and 8).
  global_route -end_incremental -allow_congestion
  # Outside the incremental route, which remove_buffers would stop with GRT-0703; the whole
  # design is routed again below.
  if {[llength [remove_buffer_chains 3]]} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffering
    repair_hold $::env(HOLD_MARGIN)
  }
  detailed_placement
  check_placement -verbose
}

# The stash compare registers go back to the constraints' uncertainty.
unset_clock_uncertainty -setup $stash_clocks
set stash_after [stash_worst $stash_data]
puts [format "stash compares after repair: worst setup %.3f ns" $stash_after]

# The route that detailed routing follows has no overflow.
global_route -congestion_iterations 100 -congestion_report_file $reports/7_grt_congestion_final.rpt -verbose
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
set summary [open $reports/7_grt_timing.txt w]
foreach corner $corners {
  puts $summary "$corner setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]"
  puts $summary "$corner hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]"
}
puts $summary "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "slow stash_compare_setup [format %.3f [stash_worst $stash_data]]"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_grt_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_grt_paths_hold.txt
report_design_area

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $reports/7_grt_congestion.png

write_db $build/7_grt.odb
