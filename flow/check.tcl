source flow/load.tcl

# TARGETS
set outline {2562.0 1708.0}            ;# die, fixed at RTL freeze for 52% utilization
set utilization_range {45.0 57.0}      ;# placed cells, repair buffers and macros over the core
set halo 20.0
set clock_corner_distance 60.0
set logic_column_east 863.0            ;# die coordinate of the SRAM column's west halo
# channel, macros below and above, height as planned less one row of snapping
set channel_heights {
  pinhole {^u_ph_way0\.} {^u_ph_way1\.} 354.0
  offer {^u_offer\..*way[^0-9]*0} {^u_offer\..*way[^0-9]*1} 182.0
  sd {^u_offer\..*way[^0-9]*1} {^u_sd\.} 351.0
}
set strip_gap 80.0                     ;# between the low and the high macro of a way
set planned_orientations {
  {^u_ph_way0\.} MX
  {^u_ph_way1\.} R0
  {^u_offer\..*way[^0-9]*0} MX
  {^u_offer\..*way[^0-9]*1} R0
  {^u_sd\.} R0
}
set signal_pin_layers {Metal2 Metal3 Metal4}
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Each check prints one line. One that stops with an error counts as a miss.
set misses 0
proc check {name body} {
  global misses
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: could not run ($result)"
    incr misses
  } elseif {[lindex $result 0]} {
    puts "PASS $name: [lindex $result 1]"
  } else {
    puts "FAIL $name: [lindex $result 1]"
    incr misses
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
check outline {
  lassign $outline width height
  list [expr {abs($die_width - $width) < 0.01 && abs($die_height - $height) < 0.01}] \
    [format "die %.2f x %.2f um, planned %.0f x %.0f um" $die_width $die_height $width $height]
}

# UTILIZATION
check utilization {
  set area 0.0
  foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  lassign $utilization_range low high
  list [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of the core, range %.0f to %.0f%%" $percent $low $high]
}

# MACROS
check macro_count {
  list [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 planned"
}

check macro_orientation {
  set wrong {}
  foreach inst $macros {
    set planned {}
    foreach {pattern orientation} $planned_orientations {
      if {[regexp $pattern [$inst getName]]} {
        set planned $orientation
        break
      }
    }
    if {$planned eq "" || [$inst getOrient] ne $planned} {
      lappend wrong "[$inst getName] [$inst getOrient] (planned [expr {$planned eq {} ? {none} : $planned}])"
    }
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "every macro R0 or MX as planned"}]
}

check macro_legality {
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set wrong {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name is [$inst getPlacementStatus]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend wrong "$name off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "$name outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend wrong "$name overlaps [$other getName]"
      }
    }
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "on the grid, inside the core, no overlap, fixed"}]
}

# CHANNELS
proc macro_box {pattern} {
  global macros
  set box {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      set bbox [$inst getBBox]
      if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        lassign $box x_low y_low x_high y_high
        set box [list [expr {min($x_low, [$bbox xMin])}] [expr {min($y_low, [$bbox yMin])}] \
          [expr {max($x_high, [$bbox xMax])}] [expr {max($y_high, [$bbox yMax])}]]
      }
    }
  }
  if {$box eq ""} {
    error "no macro matches $pattern"
  }
  return $box
}

check channels {
  set wrong {}
  set found {}
  foreach {name below above height} $channel_heights {
    set gap [microns [expr {[lindex [macro_box $above] 1] - [lindex [macro_box $below] 3]}]]
    lappend found [format "%s %.1f" $name $gap]
    if {$gap < $height} {
      lappend wrong [format "%s channel %.1f um, planned %.0f um" $name $gap $height]
    }
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "[join $found {, }] um"}]
}

check strip_gaps {
  set wrong {}
  set lows {}
  foreach inst $macros {
    if {[string match *low* [$inst getName]]} {
      lappend lows $inst
    }
  }
  foreach low $lows {
    set high_name [string map {low high} [$low getName]]
    set high [$block findInst $high_name]
    if {$high eq "NULL"} {
      lappend wrong "no $high_name"
      continue
    }
    set gap [microns [expr {[[$high getBBox] xMin] - [[$low getBBox] xMax]}]]
    if {abs($gap - $strip_gap) > 0.5 || [[$high getBBox] yMin] != [[$low getBBox] yMin]} {
      lappend wrong [format "%s %.1f um from its low half" $high_name $gap]
    }
  }
  list [expr {[llength $lows] == 5 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $lows] ways with their halves [format %.0f $strip_gap] um apart"}]
}

# KEEP-OUTS
check halo_keepout {
  set halo_dbu [expr {round($halo * $dbu)}]
  set inside {}
  foreach macro $macros {
    set box [$macro getBBox]
    set xlow [expr {[$box xMin] - $halo_dbu}]
    set ylow [expr {[$box yMin] - $halo_dbu}]
    set xhigh [expr {[$box xMax] + $halo_dbu}]
    set yhigh [expr {[$box yMax] + $halo_dbu}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $xlow && [$cell_box xMin] < $xhigh && [$cell_box yMax] > $ylow && [$cell_box yMin] < $yhigh} {
        lappend inside [$cell getName]
      }
    }
  }
  list [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "[llength $inside] cells inside a ${halo} um halo, first [lindex $inside 0]" : "no cell within ${halo} um of a macro"}]
}

# PINS
proc pin_place {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "[$bterm getName] is not placed"
  }
  set box [$pin getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_edge {x y} {
  global die_width die_height
  set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set edge west
  set nearest $x
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return $edge
}

# pattern, edge, and the range along that edge in um
set pin_plan [list \
  clk_core west 0 $clock_corner_distance \
  rst_core_n west 0 100 \
  verdict_* west 0 [expr {$die_height / 2}] \
  tap_* west [expr {$die_height / 4}] [expr {3 * $die_height / 4}] \
  report_* north 0 $logic_column_east \
  clk_tb south 0 $logic_column_east \
  rst_tb_n south 0 $logic_column_east \
  tb_* south 0 $logic_column_east \
  scan_* south 0 $logic_column_east]

check pin_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set planned {}
    foreach {pattern edge low high} $pin_plan {
      if {[string match $pattern $name]} {
        set planned [list $edge $low $high]
        break
      }
    }
    if {$planned eq ""} {
      lappend wrong "$name has no planned side"
      continue
    }
    lassign [pin_place $bterm] x y
    lassign $planned edge low high
    set along [expr {$edge in {west east} ? $y : $x}]
    if {[pin_edge $x $y] ne $edge || $along < $low || $along > $high} {
      lappend wrong [format "%s at (%.1f, %.1f), planned %s %.0f to %.0f um" $name $x $y $edge $low $high]
    }
    incr count
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$count signal pins on their planned sides and ranges"}]
}

check pin_layers {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {($supply && $layer ne $supply_pin_layer) || (!$supply && $layer ni $signal_pin_layers)} {
          lappend wrong "[$bterm getName] on $layer"
        }
      }
    }
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "signal pins on [join $signal_pin_layers /], supply pins on $supply_pin_layer"}]
}

# SCAN
check scan_flops {
  set plain {}
  set scan 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr scan
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain [$cell getName]
    }
  }
  list [expr {$scan > 0 && ![llength $plain]}] \
    [expr {[llength $plain] ? "[llength $plain] plain flops, first [lindex $plain 0]" : "all $scan flops are scan flops"}]
}

check scan_enable {
  set loose {}
  foreach cell $cells {
    set pin [$cell findITerm SCE]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || (![llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL")} {
      lappend loose [$cell getName]
    }
  }
  list [expr {![llength $loose]}] [expr {[llength $loose] ? "[llength $loose] scan enables open, first [lindex $loose 0]" : "every scan and gate enable is driven"}]
}

# Chains are stitched after placement. Until then the check is reported open and counts no miss.
set scan_inputs 0
set stitched 0
foreach cell $cells {
  set pin [$cell findITerm SCD]
  if {$pin ne "NULL"} {
    incr scan_inputs
    if {[$pin getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "OPEN scan_chains: not stitched yet ($scan_inputs scan data inputs open)"
} else {
  check scan_chains {
    list [expr {$stitched == $scan_inputs}] "$stitched of $scan_inputs scan data inputs stitched"
  }
}

# ROUTING LAYERS
check routing_layers {
  set wrong {}
  if {$::env(MAX_ROUTING_LAYER) ne $max_routing_layer} {
    lappend wrong "the flow's top routing layer is $::env(MAX_ROUTING_LAYER)"
  }
  set top_layer [[$block getTech] findLayer TopMetal2]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $top_layer} {
          lappend wrong "[$net getName] has a supply wire on TopMetal2"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]} {
          lappend wrong "[$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }
  list [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "signals up to $max_routing_layer, nothing on TopMetal2"}]
}

puts [expr {$misses ? "CHECK FAIL ($misses of the checks missed)" : "CHECK PASS"}]
exit [expr {$misses ? 1 : 0}]
