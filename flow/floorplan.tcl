source flow/load.tcl

# OUTLINE
set die_width 2562.0                 ;# 3:2, long side east-west, fixed at RTL freeze
set die_height 1708.0
set core_inset_x 30.0                ;# east and west
set core_inset_y 20.0                ;# north and south

# SRAM COLUMN
set halo 20.0
set half_gap 80.0                    ;# between the low and the high macro of a way
set row_density 0.55

# Channel heights for about 42% row density with run 14's routed cell area in each channel
# (doc/plan.rst, Channel sizes). The offer channel, at 79% in run 14, takes most of the extra
# height, and the reserve between the pinhole and the offer table keeps only its halos.
set pinhole_channel 357.8
set offer_channel 185.6
set sd_channel 355.1

# PINS
set metal2_pitch 0.48
set metal3_pitch 0.42
set pin_width 0.30
set pin_length 1.00
set clock_pin_y 30.0                 ;# within 60 um of the south-west corner
set reset_pin_y 50.0
set verdict_center_y 400.0           ;# beside the lookup and verdict logic
set verdict_pitch 10.08              ;# 24 Metal3 tracks
set tap_center_y 854.0               ;# middle of the west edge, beside the parser
set tap_span 570.0                   ;# a third of the edge
set report_start_x 40.0
set report_span 780.0                ;# over the logic column, which ends at 863 um
set time_base_start_x 60.0
set scan_start_x 300.0
set south_pitch 9.60                 ;# 20 Metal2 tracks

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOORPLAN
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]

# The horizontal layers follow the 0.42 um pin grid of the cells and the vertical layers the
# 0.48 um site width. The platform's own tracks miss that grid. TopMetal1 carries no signal
# and gets no tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $metal2_pitch -y_offset 0 -y_pitch $metal3_pitch
}

# The core snaps inward to the 0.48 um site and 3.78 um row grid, so every later position is
# taken from the core as built.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# MACROS
# Each way is a low and a high macro at one address, found by master and by a pattern on the
# instance name. The low half goes on the west.
proc find_way {block master pattern} {
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} {
      continue
    }
    if {[string match *low* [$inst getName]]} {
      lappend low $inst
    } else {
      lappend high $inst
    }
  }
  if {[llength $low] != 1 || [llength $high] != 1} {
    error "expected one low and one high $master matching $pattern"
  }
  return [list {*}$low {*}$high]
}

proc place_way {way x_low x_high y orientation dbu} {
  foreach inst $way x [list $x_low $x_high] {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

set large RM_IHPSG13_1P_512x64_c2_bm_bist
set small RM_IHPSG13_1P_256x64_c2_bm_bist
set ways [dict create \
  pinhole0 [find_way $block $large {^u_ph_way0\.}] \
  pinhole1 [find_way $block $large {^u_ph_way1\.}] \
  offer0 [find_way $block $small {^u_offer\..*way[^0-9]*0}] \
  offer1 [find_way $block $small {^u_offer\..*way[^0-9]*1}] \
  sd [find_way $block $small {^u_sd\.}]]
set macro_width [expr {double([[[lindex [dict get $ways pinhole0] 0] getMaster] getWidth]) / $dbu}]
set large_height [expr {double([[[lindex [dict get $ways pinhole0] 0] getMaster] getHeight]) / $dbu}]
set small_height [expr {double([[[lindex [dict get $ways sd] 0] getMaster] getHeight]) / $dbu}]

# The high halves sit flush with the east core edge, within one site.
set x_high [snap [expr {$core_urx - $macro_width}] $core_llx $site_width]
set x_low [snap [expr {$x_high - $half_gap - $macro_width}] $core_llx $site_width]
set column_width [expr {$x_high + $macro_width - $x_low}]

# Pinhole way 0 sits on the south core edge and the SD buffer on the north edge, within one
# row. What the channels leave over lies between pinhole way 1 and offer way 0, whose facing
# edges carry no pins.
set y_pinhole0 $core_lly
set y_pinhole1 [snap [expr {$y_pinhole0 + $large_height + $pinhole_channel}] $core_lly $row_height]
set y_sd [snap [expr {$core_ury - $small_height}] $core_lly $row_height]
set y_offer1 [snap [expr {$y_sd - $sd_channel - $small_height}] $core_lly $row_height]
set y_offer0 [snap [expr {$y_offer1 - $offer_channel - $small_height}] $core_lly $row_height]
set spare_gap [expr {$y_offer0 - $y_pinhole1 - $large_height}]
if {$spare_gap < 0} {
  error "the channels need [expr {-$spare_gap}] um more than the core height"
}

place_way [dict get $ways pinhole0] $x_low $x_high $y_pinhole0 MX $dbu
place_way [dict get $ways pinhole1] $x_low $x_high $y_pinhole1 R0 $dbu
place_way [dict get $ways offer0] $x_low $x_high $y_offer0 MX $dbu
place_way [dict get $ways offer1] $x_low $x_high $y_offer1 R0 $dbu
place_way [dict get $ways sd] $x_low $x_high $y_sd R0 $dbu

# HALOS
# No cell may sit within the halo, so each macro gets a hard blockage over itself and its
# halo, and the rows under both are cut.
foreach inst [join [dict values $ways]] {
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] \
    [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] \
    [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}
# The gap between a way's halves keeps only its tracks: the 40 um of rows between the halos
# there stopped the grid's TopMetal1 straps with PDN-0215 (a strap to snap on a layer without
# tracks), so rows that short are dropped.
set gap_row_min_width 50.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $gap_row_min_width

# PINS
# Each group is spread at a whole number of tracks over the span its neighbour logic covers.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_pitch {span count track} {
  return [expr {max(1, floor($span / $count / $track)) * $track}]
}

proc place_pin_row {names edge start pitch} {
  global die_width die_height pin_width pin_length
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer Metal3 -location [list 0 $position] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer Metal2 -location [list $position $die_height] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer Metal2 -location [list $position 0] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

# west edge: clock and reset at the south-west corner, verdict in the south half, tap in the middle
place_pin_row clk_core west [snap $clock_pin_y 0 $metal3_pitch] 0
place_pin_row rst_core_n west [snap $reset_pin_y 0 $metal3_pitch] 0

set verdict_pins [ports verdict_*]
set verdict_start [expr {$verdict_center_y - $verdict_pitch * ([llength $verdict_pins] - 1) / 2.0}]
place_pin_row $verdict_pins west [snap $verdict_start 0 $metal3_pitch] $verdict_pitch

set tap_pins [ports tap_*]
set tap_pitch [track_pitch $tap_span [llength $tap_pins] $metal3_pitch]
set tap_start [expr {$tap_center_y - $tap_pitch * ([llength $tap_pins] - 1) / 2.0}]
place_pin_row $tap_pins west [snap $tap_start 0 $metal3_pitch] $tap_pitch

# north edge: report stream over the logic column
set report_pins [ports report_*]
set report_pitch [track_pitch $report_span [llength $report_pins] $metal2_pitch]
place_pin_row $report_pins north [snap $report_start_x 0 $metal2_pitch] $report_pitch

# south edge: time base, then scan, both under the logic column
set time_base_pins [ports {clk_tb rst_tb_n tb_*}]
place_pin_row $time_base_pins south [snap $time_base_start_x 0 $metal2_pitch] $south_pitch
set scan_pins [ports {scan_en scan_in* scan_out*}]
place_pin_row $scan_pins south [snap $scan_start_x 0 $metal2_pitch] $south_pitch

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# FLOORPLAN REPORT
proc cell_area {patterns} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  return $area
}

set channels [dict create \
  pinhole [list $pinhole_channel {u_ph_ctrl.* u_ph_way* u_lookup.stage_* u_lookup.stash_hit* u_lookup.inflight_hit*}] \
  offer [list $offer_channel {u_offer.*}] \
  sd [list $sd_channel {u_sd.*}]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set cell_total [cell_area *]
set macro_total 0.0
foreach inst [join [dict values $ways]] {
  set box [$inst getBBox]
  set macro_total [expr {$macro_total + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

set report [open $reports/3_floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_llx $core_lly]
puts $report [format "cell_area %.0f um2" $cell_total]
puts $report [format "macro_area %.0f um2" $macro_total]
puts $report [format "utilization %.1f %%" [expr {100.0 * ($cell_total + $macro_total) / ($core_width * $core_height)}]]
puts $report [format "sram_column x %.2f to %.2f um, width %.2f um" $x_low [expr {$x_low + $column_width}] $column_width]
puts $report [format "logic_column width %.2f um to the halo" [expr {$x_low - $halo - $core_llx}]]
dict for {name channel} $channels {
  lassign $channel planned patterns
  set area [cell_area $patterns]
  set needed [expr {$area / ($row_density * $column_width) + 2 * $halo}]
  set density [expr {$area / ($column_width * ($planned - 2 * $halo))}]
  puts $report [format "channel %s cells %.0f um2 needs %.1f um at %.0f%% planned %.1f um (%.0f%% row density)" \
    $name $area $needed [expr {100 * $row_density}] $planned [expr {100 * $density}]]
}
puts $report [format "spare_gap %.2f um between pinhole way 1 and offer way 0" $spare_gap]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $area : $area}]
  }
}
foreach unit [lsort [dict keys $units]] {
  puts $report [format "unit %s %.0f um2" $unit [dict get $units $unit]]
}
close $report

write_db $build/3_floorplan.odb
