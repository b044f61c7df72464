set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl
source eco/own_key_edit.tcl

# FROZEN DATABASE
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/eco_own_key.txt w]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NETLIST CHANGE
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental -allow_congestion
lassign [eco_apply $build/own_key_logic.json eco_own_key] new_cells swept swept_nets
global_connect
puts $summary "cells_added [llength $new_cells]"
puts $summary "cells_swept [llength $swept] $swept"

# PLACEMENT
# Each new cell starts at the mean of one point a pin: the driver of an input, the mean of the
# loads of an output. New cells count from the second pass on. Only the new cells move while
# they are legalized.
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc cell_point {inst} {
  global new_names place
  set name [$inst getName]
  if {![dict exists $new_names $name]} {
    return [location $inst]
  }
  if {[dict exists $place $name]} {
    return [dict get $place $name]
  }
  return {}
}
set place [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
          continue
        }
        set point [cell_point [$other getInst]]
        if {[llength $point]} {
          lappend points $point
        }
      }
      if {[llength $points]} {
        lappend xs [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        lappend ys [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      }
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} {
    error "no place for [$inst getName]: it connects to nothing"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [location $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts $summary [format "largest legalizing move %.1f um" $moved]

# ROUTING
# Nets of the new cells and the inputs of the swept ones lose their wires and are routed again.
set changed [destroy_changed_wires $before]
foreach net $swept_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted [$net getName]
  }
}
puts $summary "nets_rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $summary "  $name"
}
global_route -end_incremental -allow_congestion

filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_own_key_drc.rpt -droute_end_iter 64 -verbose 1
close $summary
write_db $build/8_eco_edit.odb
