set step $::env(GAP_STEP)
if {$step eq "extraction"} {
  set corners slow
  set inputs [list $::env(BUILD)/8_route.odb $::env(BUILD)/8_route_slow.spef]
} elseif {$step eq "estimate"} {
  set corners {slow fast}
  set inputs [list $::env(BUILD)/7_grt.odb $::env(GAP_PATHS)]
} else {
  error "GAP_STEP must be extraction or estimate, not '$step'"
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
source flow/load.tcl

# Path ends go stale after the next timing query, so each one is read out at once.
proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[lindex $pins end] ne $pin} {
      lappend pins $pin
    }
  }
  return $pins
}

proc design_line {} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set tns [total_negative_slack -scene slow -max]
  return [format "design\t%.6f\t%.6f" $wns $tns]
}

# EXTRACTION
# The same session set-up as the first repair round, with the slow corner only.
if {$step eq "extraction"} {
  read_db $build/8_route.odb
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  source $::env(SET_RC_TCL)
  read_spef -corner slow $build/8_route_slow.spef

  # Each path group gives its worst ten, so the first ten of the sorted list are the design's.
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach path_end [lrange $ends 0 9] {
    lappend found [list [get_property $path_end slack] [path_pins $path_end]]
  }
  if {[llength $found] < 10} {
    error "only [llength $found] setup paths found at the slow corner on 8_route.odb"
  }

  set out [open $::env(GAP_PATHS) w]
  puts $out [design_line]
  foreach path $found {
    lassign $path slack pins
    puts $out [format "path\t%.6f\t%s" $slack [join $pins " "]]
  }
  close $out
} else {
  # ESTIMATE
  # Set up as in the global-route stage. With ESTIMATE_RC empty only the platform values apply,
  # as at global route up to run 14.
  read_db $build/7_grt.odb
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  source $::env(SET_RC_TCL)
  if {$::env(ESTIMATE_RC) ne ""} {
    source $::env(ESTIMATE_RC)
  }
  estimate_parasitics -global_routing

  # SAME PATHS ON THE ESTIMATE
  # Every pin between start and end is passed as a -through, so that the path cannot take
  # another branch that the estimate happens to find slower.
  set paths [open $::env(GAP_PATHS)]
  set lines [split [string trim [read $paths]] \n]
  close $paths
  set results {}
  set index 0
  foreach line $lines {
    lassign [split $line \t] kind slack pin_list
    if {$kind ne "path"} {
      continue
    }
    incr index
    set pins [split $pin_list " "]
    set objects {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "path $index: $name is not in 7_grt.odb"
      }
      lappend objects $pin
    }
    set start [lindex $objects 0]
    if {![get_property $start is_port]} {
      set start [get_cells -of_objects $start]
    }
    set through {}
    foreach pin [lrange $objects 1 end-1] {
      lappend through -through $pin
    }
    set ends [find_timing_paths -path_delay max -scenes slow -from $start {*}$through -to [lindex $objects end]]
    if {[llength $ends] != 1} {
      error "path $index from [lindex $pins 0] to [lindex $pins end] cannot be traced on the estimate"
    }
    set path_end [lindex $ends 0]
    set traced [path_pins $path_end]
    if {$traced ne $pins} {
      error "path $index from [lindex $pins 0] to [lindex $pins end] runs through other pins on the estimate"
    }
    lappend results [format "path\t%.6f\t%s\t%s" [get_property $path_end slack] [lindex $pins 0] [lindex $pins end]]
  }

  set out [open $::env(GAP_ESTIMATE) w]
  puts $out [design_line]
  puts $out [join $results \n]
  close $out
}
