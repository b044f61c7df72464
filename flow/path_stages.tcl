set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl

# STAGE-BY-STAGE PATHS
# One corner and one mode a session, on the given database and extraction. Each path lists
# every stage with its cell, fanout, load, slope, delay and arrival. THROUGH names cells whose
# worst path is also written.
read_db $::env(PATH_ODB)
if {![file exists $::env(PATH_SPEF)]} {
  error "no extraction $::env(PATH_SPEF)"
}
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

set kind [dict get {slow max fast min} $corner]
set fields {fanout capacitance slew input_pins}
puts "PATH $::env(MODE) $corner [dict get {max setup min hold} $kind]"
report_checks -path_delay $kind -group_path_count 1 -fields $fields -format full_clock_expanded -digits 3
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  set pins [get_pins -quiet -filter "direction == output" $::env(THROUGH)]
  if {![llength $pins]} {
    error "no output pin matches $::env(THROUGH)"
  }
  puts "PATH $::env(MODE) $corner [dict get {max setup min hold} $kind] through $::env(THROUGH)"
  report_checks -path_delay $kind -through $pins -group_path_count 1 -fields $fields \
    -format full_clock_expanded -digits 3
}
