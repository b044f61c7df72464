set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl

# PATHS THROUGH NAMED CELLS
# One corner and one mode a session, on the given database and a sign-off run's extraction: the
# worst setup path at the slow corner or the worst hold path at the fast corner through the
# output pins of the cells that THROUGH names, with every stage's fanout, load, slope, delay and
# arrival.
read_db $::env(PATH_ODB)
if {![file exists $::env(PATH_SPEF)]} {
  error "no extraction $::env(PATH_SPEF)"
}
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

set pins [get_pins -quiet -filter "direction == output" $::env(THROUGH)]
if {![llength $pins]} {
  error "no output pin matches $::env(THROUGH)"
}
set kind [dict get {slow max fast min} $corner]
puts "PATH $::env(MODE) $corner [dict get {max setup min hold} $kind] through $::env(THROUGH)"
report_checks -path_delay $kind -through $pins -group_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 4
