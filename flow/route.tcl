source flow/load.tcl
source flow/repair.tcl

read_db $build/7_grt.odb
set block [ord::get_db_block]

# FILL
# Plain fill cells go in before detailed routing, which then routes around them. Decap cells
# break the kit's M1.b rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
repair_routed_antennas $route_args $reports/8_route_antennas

# REPORT
set violations 0
set drc [open $reports/8_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set summary [open $reports/8_route.txt w]
puts $summary "router_violations $violations"
close $summary

write_db $build/8_route.odb
