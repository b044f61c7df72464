source flow/load.tcl

read_db $build/4_pdn.odb
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ANCHORS
# Some registers are fixed beside the pins that they serve while the global placer runs, and
# their logic is drawn after them. The SRAMs' data pins spread over each macro's whole width, and
# in run 14 the placer pulled their read registers west towards the compare logic, which left 76
# SRAM pins over their load or slope limit once routed. Regions would hold a whole unit in place,
# but the global placer drops timing-driven mode in a design with regions. The anchors are
# released after global placement, so that legalization and the repairs may move them.
set halo 20.0
set anchors {}

proc anchor {inst x y} {
  global block dbu anchors
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_x [expr {max([$box xMin], min(round($x * $dbu) - $width / 2, [$box xMax] - $width))}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($row_x + $width / 2 - $x * $dbu) + abs([$box yMin] - $y * $dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus FIRM
  lappend anchors $inst
}

proc register_loads {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

# SRAM read registers, alternately in the first and second row outside the halo
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set read_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set outputs {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend outputs [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set index 0
  foreach output [lsort -real -index 1 $outputs] {
    lassign $output iterm x y
    set registers [register_loads [$iterm getNet]]
    if {![llength $registers]} {
      continue
    }
    if {[llength $registers] != 1} {
      error "[$macro getName]/[[$iterm getMTerm] getName] loads [llength $registers] registers, one expected"
    }
    set pin_on_top [expr {abs($y - [$box yMax] / double($dbu)) < abs($y - [$box yMin] / double($dbu))}]
    set offset [expr {$halo + (0.5 + $index % 2) * $row_height}]
    anchor [lindex $registers 0] $x [expr {$pin_on_top ? $y + $offset : $y - $offset - $row_height}]
    incr index
    incr read_registers
  }
}

# Time-base registers and the first synchronizer stages beside the south pins
set core [$block getCoreArea]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set flop_pitch 17.28
set time_base_x [expr {double([[[lindex [[$block findBTerm clk_tb] getBPins] 0] getBBox] xMin]) / $dbu}]
foreach {pattern row} {
  {u_timebase.tb_*_q*_reg u_reset_tb.stage*_reg} 0
  {u_timebase.g_sync*.u_sync.stage1_q_reg} 1
  {u_timebase.g_sync*.u_sync.stage2_q_reg} 2
} {
  set names {}
  foreach inst [$block getInsts] {
    foreach name $pattern {
      if {[string match $name [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  set x $time_base_x
  foreach name [lsort -dictionary $names] {
    anchor [$block findInst $name] $x [expr {$core_lly + ($row + 0.5) * $row_height}]
    set x [expr {$x + $flop_pitch}]
  }
}

# Report output register under the report pins
set report_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match report_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend report_outputs [$bterm getName]
  }
}
set index 0
foreach name [lsort -dictionary $report_outputs] {
  set bterm [$block findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  # synthesis puts a buffer in front of a port whose register also feeds logic
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
    error "report output [$bterm getName] is not driven by a register"
  }
  set x [expr {double([[[lindex [$bterm getBPins] 0] getBBox] xMin]) / $dbu}]
  anchor [$driver getInst] $x [expr {$core_ury - (1.5 + $index % 2) * $row_height}]
  incr index
}
puts "anchors: $read_registers SRAM read registers, [llength $anchors] in all"

# GLOBAL PLACEMENT
set timing_driven {}
if {$::env(TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven
foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

# TIE CELLS
# Each constant input gets a tie cell of its own beside it, once the loads have a place.
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# PORT BUFFERS
# Each switching port gets a buffer of its own where it meets logic (flow/ports.tcl). The scan
# data inputs meet nothing yet and are left for the routed repair, which applies the same rule.
source flow/ports.tcl
buffer_lone_ports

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
