set build $::env(BUILD)
set reports $::env(BUILD)/reports
set_thread_count $::env(THREADS)

# TIMING LIBRARIES
# Stages from the clock tree on name their corners before this file is sourced, and repair
# then sees setup at the slow and hold at the fast corner in one session.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# CONSTRAINTS
# A name in the SDC that matches nothing stops the run, as does any endpoint or port that
# check_setup finds without a constraint.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "STA-$id $message"
    }
    ::sta::sta_warn_lenient $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error "$sdc: $message"
  }

  # Scan data inputs stay open until the chains are stitched, and only those are let pass.
  set open_scan_inputs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SCD 1
    }
  }
  # every class that check_setup knows
  set misses 0
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $problem 1 end] {
      if {![dict exists $open_scan_inputs $object]} {
        lappend objects $object
      }
    }
    if {[llength $objects]} {
      puts [lindex $problem 0]
      foreach object $objects {
        puts "  $object"
      }
      incr misses [llength $objects]
    }
  }
  if {$misses} {
    error "$sdc: $misses points without constraints"
  }
}
