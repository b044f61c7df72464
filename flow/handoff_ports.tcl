set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl

read_db $build/final.odb
read_spef $build/views/$::env(DESIGN)_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

set report_path $::env(HANDOFF_PORTS)_$corner.txt
file delete $report_path
set interfaces {tap verdict report tb scan rst}
set load 0.010                       ;# pF, the output load of the constraints

# MEASURED CLOCK ARRIVALS
# The port budgets count from the mean arrival at the registers, midway between early and
# late, as the constraints define it.
set lines [list "corner $corner"]
foreach clock {clk_core clk_tb} {
  lappend lines [format "clock %s mean_arrival %.3f ns" $clock [mean_clock_arrival $clock]]
}

# late arrival at the clock pin of each register that captures from the ports or launches to them
foreach interface $interfaces {
  foreach direction {input output} {
    set ports [get_ports -quiet $interface* -filter "direction == $direction"]
    if {![llength $ports]} {
      continue
    }
    # Path ends go stale once an arrival is asked for, so their pins are collected first.
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    set instances [dict create]
    foreach end $ends {
      if {$direction eq "input"} {
        set pin [$end pin]
      } else {
        set pin [get_property $end startpoint]
      }
      if {![get_property $pin is_port]} {
        dict set instances [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set arrivals [dict create]
    foreach instance [dict keys $instances] {
      set clock_pin [get_pins -quiet [string map {\[ \\[ \] \\]} $instance]/CLK]
      if {[llength $clock_pin]} {
        dict set arrivals $instance [get_property $clock_pin arrival_max_rise]
      }
    }
    if {[dict size $arrivals]} {
      set values [dict values $arrivals]
      lappend lines [format "registers %s %s count %d clock_arrival %.3f to %.3f ns" $interface $direction \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
      lappend lines "registers $interface $direction count 0"
    }
  }
}

# TIMING MODEL
# Constraint tables are scalar. Delay tables are indexed by output load only, and are read at
# the constraints' load by linear interpolation.
proc at_load {index values load} {
  if {![llength $index]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set library_path $::env(HANDOFF_LIBRARY)
set library [open $library_path]
set pin {}
set directions [dict create]
set arcs {}
set problems {}
foreach line [split [read $library] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin {}
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    dict set directions $pin $direction
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related {}
    set type {}
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^\s*index_[2-9]\(} $line]} {
    lappend problems "$pin: table $table of $type has a second index"
  } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> numbers]} {
    lappend arcs [list $pin $related $type $table [at_load $index [split [string map {" " ""} $numbers] ,] $load]]
  }
}
close $library
if {![llength $arcs]} {
  puts "FAIL ports: no timing arc read from $library_path"
  exit 1
}

foreach clock {clk_core clk_tb} {
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set values {}
    foreach arc $arcs {
      lassign $arc name related arc_type table value
      if {$name eq $clock && $arc_type eq $type} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      lappend problems "$clock has no $type"
      continue
    }
    lappend lines [format "model %s %s %.3f ns" $clock $type [tcl::mathfunc::max {*}$values]]
  }
}

# worst arc of one kind over the pins of an interface, with the pin and its clock
proc worst {interface direction type tables} {
  global arcs directions
  set best {}
  set pins {}
  foreach arc $arcs {
    lassign $arc name related arc_type table value
    if {![string match $interface* $name] || [dict get $directions $name] ne $direction} {
      continue
    }
    if {$arc_type ne $type || $table ni $tables} {
      continue
    }
    dict set pins $name 1
    if {![llength $best] || $value > [lindex $best 0]} {
      set best [list $value $name $related]
    }
  }
  return [list $best [dict size $pins]]
}

set checks {
  input setup_rising {rise_constraint fall_constraint} setup
  input hold_rising {rise_constraint fall_constraint} hold
  output rising_edge {cell_rise cell_fall} clock_to_output
}
foreach interface $interfaces {
  foreach {direction type tables label} $checks {
    set count 0
    dict for {name pin_direction} $directions {
      if {[string match $interface* $name] && $pin_direction eq $direction} {
        incr count
      }
    }
    if {!$count} {
      continue
    }
    lassign [worst $interface $direction $type $tables] best covered
    if {![llength $best]} {
      lappend lines "model $interface $label none of $count ${direction}s has an arc"
      if {$interface in {tap verdict report tb} && $label ne "hold"} {
        lappend problems "no $label arc on the $interface ${direction}s"
      }
      continue
    }
    lassign $best value name related
    if {$covered < $count && $interface in {tap verdict report tb} && $label ne "hold"} {
      lappend problems "$label arcs on $covered of $count $interface ${direction}s"
    }
    lappend lines [format "model %s %s %.3f ns at %s against %s, %d of %d %ss" \
      $interface $label $value $name $related $covered $count $direction]
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL ports: $problem"
  }
  exit 1
}
set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts "INFO ports: [llength $arcs] tables of $library_path in $report_path"
