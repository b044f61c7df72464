source flow/load.tcl
source flow/repair.tcl

# Antenna repair on the database that the post-route timing repair routed again, in a session
# of its own, then the router's marker count of the last detailed route.
read_db $build/8_1_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/8_1_repair_drc.rpt -droute_end_iter 64 -verbose 1]
repair_routed_antennas $route_args $reports/8_1_repair_antennas

set violations 0
set drc [open $reports/8_1_repair_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set summary [open $reports/8_1_repair_route.txt w]
puts $summary "router_violations $violations"
close $summary

write_db $build/8_1_repair.odb
