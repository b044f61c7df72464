source flow/load.tcl
source flow/repair.tcl

# Antenna repair on the database that the post-route timing repair routed again, in a session
# of its own, then the router's marker count of the last detailed route. In run 8 one net kept
# a ratio of 219 against 200 on Metal2 through three rounds at a margin of 10%, since the global
# router's own check passed it each time; each round here plans with a wider margin.
# ANTENNA_TAG names the repair round, whose detailed route wrote the marker report that the
# count below reads where no antenna round routes again.
set tag $::env(ANTENNA_TAG)
read_db $build/$::env(ANTENNA_IN)
set block [ord::get_db_block]
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set drc_report $reports/8_1_repair_drc_$tag.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
foreach margin {10 30 50} round {1 2 3} {
  if {![check_antennas -report_file $reports/8_${tag}_repair_antennas_$round.txt]} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $margin
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/8_${tag}_repair_antennas.txt]

set violations 0
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
# Every signal net with more than one pin must have a wire: a net that the repair changed
# outside the incremental route is never routed again, and sign-off then finds it open.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set summary [open $reports/8_${tag}_repair_route.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_nets $antenna_nets"
puts $summary "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
close $summary
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wire: [lrange $unrouted 0 9]"
}

write_db $build/$::env(ANTENNA_OUT)
