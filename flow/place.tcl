source flow/load.tcl

read_db $build/4_pdn.odb
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

# GLOBAL PLACEMENT
set timing_driven {}
if {$::env(TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

# CHANNEL UNITS
# The placer sees no SRAM strip as a barrier, so it spills a channel's unit into the next
# channel, and the unit's own nets then detour around a strip at global route (an offer-table
# gate in the SD channel drove 0.45 pF). Cells of a channel's unit that landed in another SRAM
# channel move into their own channel at the same x, keeping their order in y.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 20.0
# the box around both halves of a way, in um
proc macro_box {pattern} {
  global block dbu
  set box {1e30 1e30 -1e30 -1e30}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set bbox [$inst getBBox]
      lassign $box x_low y_low x_high y_high
      set box [list [expr {min($x_low, double([$bbox xMin]) / $dbu)}] [expr {min($y_low, double([$bbox yMin]) / $dbu)}] \
        [expr {max($x_high, double([$bbox xMax]) / $dbu)}] [expr {max($y_high, double([$bbox yMax]) / $dbu)}]]
    }
  }
  return $box
}
proc channel {below above} {
  global halo
  return [list [expr {[lindex [macro_box $below] 3] + $halo}] [expr {[lindex [macro_box $above] 1] - $halo}]]
}
set channels [dict create \
  pinhole [channel {^u_ph_way0\.} {^u_ph_way1\.}] \
  offer [channel {^u_offer\..*way[^0-9]*0} {^u_offer\..*way[^0-9]*1}] \
  sd [channel {^u_offer\..*way[^0-9]*1} {^u_sd\.}]]
set home_channels {u_ph_ctrl pinhole u_ph_way0 pinhole u_ph_way1 pinhole u_offer offer u_sd sd}
set column_west [expr {[lindex [macro_box {^u_ph_way0\.}] 0] - $halo}]

set moved [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $home_channels $unit] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y_um [expr {double($y) / $dbu}]
  if {double($x) / $dbu < $column_west} {
    continue
  }
  dict for {name range} $channels {
    lassign $range low high
    if {$name ne [dict get $home_channels $unit] && $y_um >= $low && $y_um < $high} {
      lassign [dict get $channels [dict get $home_channels $unit]] home_low home_high
      set fraction [expr {($y_um - $low) / ($high - $low)}]
      set new_y [expr {$home_low + $fraction * ($home_high - $home_low - $height)}]
      $inst setLocation $x [expr {round($new_y * $dbu)}]
      dict incr moved $unit
    }
  }
}
dict for {unit count} $moved {
  puts "moved $count cells of $unit into the [dict get $home_channels $unit] channel"
}

# TIE CELLS
# Each constant input gets a tie cell of its own beside it, once the loads have a place.
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# ELECTRICAL REPAIR
# Both modes hold scan_en constant, and repair leaves a constant net alone. The scan enable
# tree is repaired with the port left free.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/5_place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_place_ends.txt
set summary [open $reports/5_place_timing.txt w]
puts $summary "wns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]]"
close $summary

# PICTURE
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} -display_option {Misc/Instances/Names false} $reports/5_place.png

write_db $build/5_place.odb
