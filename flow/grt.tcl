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

# HOLD MARGINS
# Run 17's fast corner read hold up to 0.247 ns worse on the extraction of its detailed route
# than on this estimate, over the 15,911 endpoints within 0.40 ns on both (runs/17_hold_gap.txt,
# make hold-gap). The scan chains' first registers lost 0.135 to 0.247 ns: a scan input meets its
# first register's scan data pin over a long wire, which the estimate read at 0.217 ns and the
# extraction at 0.097 ns for scan_in[6] (the port's buffer comes only in the routed repair).
# Every other class lost at most 0.120 ns: chain links 0.120, register data pins 0.112, SRAM
# pins 0.099, other input ports 0.076. Run 17 repaired them all here to 0.08 ns, and its
# extraction read -0.069 ns. Hold is now repaired here to GRT_HOLD_MARGIN, which covers the
# 0.120 ns, and into the chains' first registers to GRT_SCAN_HOLD_MARGIN, which covers the
# 0.247 ns. The second is a hold uncertainty on those registers' clock pins, which replaces the
# constraints' 0.05 ns for the paths that end there; the step fails unless their worst hold
# slack moves by exactly the difference, and the uncertainty is taken off before the reports.
set constraint_hold_uncertainty 0.05
set scan_hold_extra [expr {$::env(GRT_SCAN_HOLD_MARGIN) - $::env(GRT_HOLD_MARGIN)}]
set scan_head_data {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -from [get_ports scan_in*] -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    lappend scan_head_data $pin
  }
}
set scan_head_clocks {}
foreach pin $scan_head_data {
  lappend scan_head_clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}
if {[llength $scan_head_data] != [llength [get_ports scan_in*]]} {
  error "[llength $scan_head_data] scan data pins behind [llength [get_ports scan_in*]] scan inputs"
}
proc scan_head_hold {pins} {
  set ends [find_timing_paths -path_delay min -scenes fast -to $pins -endpoint_path_count 1 -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no hold path into the scan chains' first registers"
  }
  return [get_property [lindex $ends 0] slack]
}
set scan_plain [scan_head_hold $scan_head_data]
set_clock_uncertainty -hold [expr {$constraint_hold_uncertainty + $scan_hold_extra}] $scan_head_clocks
set scan_tight [scan_head_hold $scan_head_data]
if {abs($scan_plain - $scan_tight - $scan_hold_extra) > 0.001} {
  error [format "scan head hold margin: slack went from %.3f to %.3f ns, not by %.3f ns" $scan_plain $scan_tight $scan_hold_extra]
}
puts [format "scan chains' first registers: %d, worst hold %.3f ns, repaired to %.2f ns" \
  [llength $scan_head_data] $scan_plain $::env(GRT_SCAN_HOLD_MARGIN)]

if {$setup_before < $::env(GRT_SETUP_MARGIN) || $hold_before < $::env(GRT_HOLD_MARGIN) || $scan_tight < $::env(GRT_HOLD_MARGIN)} {
  global_route -start_incremental -allow_congestion
  repair_port_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
  repair_hold $::env(GRT_HOLD_MARGIN)
  # Without -allow_congestion here the incremental route ended in GRT-0116 (runs 7 and 8).
  global_route -end_incremental -allow_congestion
  puts [format "after the first repair: setup %.3f ns at slow, hold %.3f ns at fast" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  # Chains of rebuffer cells are taken out outside the incremental route, which remove_buffers
  # would stop with GRT-0703. The second repair may buffer again, in an incremental route of its
  # own. Up to run 17 it could only resize and swap pins: run 17's first repair left the offer's
  # deep compares into u_offer.hand_q at -0.072 ns with chains of 11 and 8 rebuffer cells on
  # them, taking the chains out cost 0.425 ns, and the second repair won back only part of it
  # (-0.064 ns at the end of the stage). Allowed to buffer, the second repair on run 17's tree
  # ended at +0.125 ns, and the stage at +0.039 ns. The whole design is routed again below.
  if {[llength [remove_buffer_chains 3]]} {
    puts [format "after the chains were taken out: setup %.3f ns at slow" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
    global_route -start_incremental -allow_congestion
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
    repair_hold $::env(GRT_HOLD_MARGIN)
    global_route -end_incremental -allow_congestion
    puts [format "after the second repair: setup %.3f ns at slow" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  }
  detailed_placement
  check_placement -verbose
}

# The stash compare registers go back to the constraints' uncertainty.
unset_clock_uncertainty -setup $stash_clocks
# The scan chains' first registers too.
unset_clock_uncertainty -hold $scan_head_clocks
puts [format "scan chains' first registers after repair: worst hold %.3f ns" [scan_head_hold $scan_head_data]]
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
puts $summary "fast scan_head_hold [format %.3f [scan_head_hold $scan_head_data]]"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_grt_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/7_grt_paths_hold.txt
report_design_area

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} -display_option {Misc/Instances/Names false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $reports/7_grt_congestion.png

write_db $build/7_grt.odb
