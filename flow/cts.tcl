set corners {slow fast}
source flow/load.tcl
source flow/trunk_plan.tcl
source flow/repair.tcl

read_db $build/$::env(CTS_INPUT)
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layers {Metal4 Metal5}
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set leaf_cell sg13g2_buf_4
set pad_cell sg13g2_buf_2

# PLACEMENT HELPERS
# A cell is put on the row and site nearest the point, in the row's orientation. Overlaps are
# left to the detailed placer, which moves the other cells.
proc place_near {inst x y} {
  global block dbu
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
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
  $inst setPlacementStatus PLACED
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at the point, driven from the net, driving a new net named after it. The net takes a
# suffix because a Verilog netlist cannot hold a net and a cell of one name.
proc add_buffer {name master input x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_net]
  [$inst findITerm X] connect $output
  place_near $inst $x $y
  return $output
}

proc chain {input prefix points} {
  global trunk_cell trunk_nodes
  set nets {}
  set number 0
  foreach point $points {
    lassign $point x y
    set input [add_buffer ${prefix}_[incr number] $trunk_cell $input $x $y]
    lappend nets $input
    lappend trunk_nodes [list $x $y $input]
  }
  return $nets
}

proc nearest_node {x y} {
  global trunk_nodes
  set best {}
  set best_distance 1e30
  foreach node $trunk_nodes {
    lassign $node node_x node_y net
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# SOURCE
# Every sink is taken off the port's net, which then drives only the first trunk buffer.
set source_net [[$block findBTerm clk_core] getNet]
set ungated_sinks {}
set gate_pins {}
set sram_pins {}
foreach iterm [$source_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_pins $iterm
  } else {
    lappend ungated_sinks $iterm
  }
  $iterm disconnect
}

# TRUNK
# The clock enters near the south-west corner. The trunk runs east along the south edge to the
# seam at the logic column's east edge, then north along the seam. A branch runs east along the
# middle of each SRAM channel, with a buffer in line with the macros' clock pins. The gates in
# the logic column take their clock from the seam. A buffer stage costs about 0.15 ns at the
# slow corner for spans up to 800 um on Metal4 and Metal5, so the buffers stand far apart.
# Every place is taken from the macros and the clock pin.
set halo 20.0
proc way_box {pattern} {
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
proc channel_middle {below above} {
  return [expr {([lindex [way_box $below] 3] + [lindex [way_box $above] 1]) / 2.0}]
}
set pinhole_y [channel_middle {^u_ph_way0\.} {^u_ph_way1\.}]
set offer_y [channel_middle {^u_offer\..*way[^0-9]*0} {^u_offer\..*way[^0-9]*1}]
set sd_y [channel_middle {^u_offer\..*way[^0-9]*1} {^u_sd\.}]
set seam_x [expr {[lindex [way_box {^u_ph_way0\.}] 0] - $halo - 15}]
set pin_columns {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_columns [expr {round(double($x) / $dbu)}]
}
lassign [lsort -unique -integer $pin_columns] low_column high_column
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set entry_y [expr {double([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2 / $dbu}]
set entry_x [expr {double([[$block getCoreArea] xMin]) / $dbu + 10}]

set trunk_nodes {}
set south [chain $source_net clock_south [list [list $entry_x $entry_y]]]
set seam [chain [lindex $south end] clock_seam \
  [list [list $seam_x $entry_y] [list $seam_x $pinhole_y] [list $seam_x $offer_y] [list $seam_x $sd_y]]]
chain [lindex $seam 1] clock_pinhole [list [list $low_column $pinhole_y] [list $high_column $pinhole_y]]
chain [lindex $seam 2] clock_offer [list [list $low_column $offer_y] [list $high_column $offer_y]]
chain [lindex $seam 3] clock_sd [list [list $low_column $sd_y] [list [expr {($low_column + $high_column) / 2.0}] $sd_y] \
  [list $high_column $sd_y]]

# REGIONAL GATES
# Each gate goes to the centroid of the sinks on its gated clock, and its enable flop beside
# it. Beside the gate, an ungated tap buffer on the same trunk net carries the region's ungated
# flops, so that both trees start at the same arrival.
set gate_feeds [dict create]
set ungated_taps {}
foreach gate_pin $gate_pins {
  set gate [$gate_pin getInst]
  set gate_name [lindex [split [$gate getName] .] 0]
  set region [string range $gate_name 7 end]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {$sum_x / $count / $dbu}]
  set y [expr {$sum_y / $count / $dbu}]
  place_near $gate $x $y
  set feed [nearest_node $x $y]

  # The gate's own output drives only a buffer beside it, which then carries the tree.
  set gate_output [[$gate findITerm GCLK] getNet]
  set driver [odb::dbInst_create $block [$db findMaster $tap_cell] clock_gated_${region}]
  [$gate findITerm GCLK] disconnect
  set gate_net [clock_net ${gate_name}_clock]
  [$gate findITerm GCLK] connect $gate_net
  [$driver findITerm A] connect $gate_net
  [$driver findITerm X] connect $gate_output
  place_near $driver [expr {$x + 4}] [expr {$y + 4}]
  $gate_pin connect $feed
  place_near [$block findInst en_${region}_q_reg] [expr {$x - 8}] $y
  set tap_net [add_buffer clock_ungated_${region} $tap_cell $feed [expr {$x + 8}] $y]
  lappend ungated_taps [list $x $y $tap_net]
  dict set gate_feeds $gate_name [list $gate_pin [[$block findInst clock_ungated_${region}] findITerm A]]
  puts [format "gate %s at (%.1f, %.1f) for %d sinks, fed by %s" $gate_name $x $y $count [$feed getName]]
}

# UNGATED SINKS
# Each ungated flop joins the nearest ungated tap.
foreach iterm $ungated_sinks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach tap $ungated_taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($tap_x - $x / $dbu) + abs($tap_y - $y / $dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
}

# SRAM CLOCK BRANCHES
# A leaf buffer stands in the channel row just outside the halo, in line with the clock pin,
# and drives that pin alone.
set halo 20.0
set sram_feeds [dict create]
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set box [$inst getBBox]
  set pin_on_top [expr {abs($y * $dbu - [$box yMax]) < abs($y * $dbu - [$box yMin])}]
  set leaf_y [expr {$pin_on_top ? $y + $halo + 3 : $y - $halo - 3}]
  set name clock_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set leaf_net [add_buffer $name $leaf_cell [nearest_node $x $leaf_y] $x $leaf_y]
  $iterm connect $leaf_net
  dict set sram_feeds [string map {\\ {}} [$inst getName]] [list $iterm [[$block findInst $name] findITerm A]]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# TRUNK LATENCY
# Buffers are put in front of a gate, an SRAM leaf buffer or an ungated tap until the mean
# arrival at its measured pins comes within half a buffer's delay of the target.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc add_pads {name loads count} {
  global pad_cell pad_count
  for {set index 0} {$index < $count} {incr index} {
    set first [lindex $loads 0]
    lassign [location [$first getInst]] x y
    set load_pins {}
    foreach load $loads {
      lappend load_pins [get_pins [pin_name $load]]
    }
    dict incr pad_count $name
    set pad_name clock_pad_${name}_[dict get $pad_count $name]
    insert_buffer -buffer_cell $pad_cell -net [get_nets [[$first getNet] getName]] -load_pins $load_pins \
      -location [list [expr {$x - 5}] $y] -buffer_name $pad_name -net_name ${pad_name}_net
    # insert_buffer appends a number to both names, which are then set back.
    set pad [[[$first getNet] getFirstOutput] getInst]
    $pad rename $pad_name
    [$first getNet] rename ${pad_name}_net
    set loads [list [$pad findITerm A]]
  }
  return $loads
}

# A first batch stays short of the target, because the first buffer also takes the long wire.
proc pad_to_target {name measured loads target} {
  global pad_count pad_delay
  set name [regsub -all {[^A-Za-z0-9]+} $name _]
  dict set pad_count $name 0
  set start [arrival $measured]
  set latency $start
  while {$target - $latency > 0.5 * $pad_delay && [dict get $pad_count $name] < 40} {
    set count [expr {max(1, int(floor(($target - $latency) / $pad_delay)) - 1)}]
    set loads [add_pads $name $loads $count]
    estimate_parasitics -placement
    set pad_delay [expr {max(0.02, ([arrival $measured] - $latency) / $count)}]
    set latency [arrival $measured]
  }
  puts [format "pad %s from %.3f ns with %d buffers to %.3f ns, target %.2f ns" \
    $name $start [dict get $pad_count $name] $latency $target]
}

# first guess of one buffer's delay, then the last one measured
set pad_delay 0.10
dict for {gate target} $gate_targets {
  lassign [dict get $gate_feeds $gate] gate_pin tap_pin
  pad_to_target $gate [list [pin_name $gate_pin]] [list $gate_pin $tap_pin] $target
}
dict for {macro target} $sram_targets {
  lassign [dict get $sram_feeds $macro] sram_pin leaf_pin
  pad_to_target $macro [list [pin_name $sram_pin]] [list $leaf_pin] $target
}
detailed_placement

# LOCAL TREES
# The tree builder sees only the nets below the gates and the ungated taps, and the clk_tb net,
# so the trunk stays as placed. IHP's fanout limit of 8 holds the clusters to 8 sinks. Long
# buffer distances keep the trees shallow, since the clock wires are routed on Metal4 and Metal5.
set tree_nets {}
set tree_sinks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_gated_* $name] && ![string match clock_ungated_* $name]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  lappend tree_nets [$net getName]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks [pin_name $iterm]
    }
  }
  dict set tree_sinks $name $sinks
}
lappend tree_nets clk_tb

clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 150 \
  -distance_between_buffers 500 -apply_ndr none
detailed_placement
estimate_parasitics -placement

# UNGATED TREES
# Each ungated tree is brought to the register target in front of its tap, which leaves the
# gate beside it untouched.
foreach {name sinks} $tree_sinks {
  if {[string match clock_ungated_* $name]} {
    pad_to_target $name $sinks [list [[$block findInst $name] findITerm A]] $register_target
  }
}
detailed_placement
estimate_parasitics -placement

# CLOCK REPORT
proc clock_report {file} {
  global tree_sinks gate_targets sram_targets
  set report [open $file w]
  dict for {gate target} $gate_targets {
    puts $report [format "gate %s %.3f ns, target %.2f" $gate [arrival [list $gate.u_cell/CLK]] $target]
  }
  dict for {macro target} $sram_targets {
    puts $report [format "sram %s %.3f ns, target %.2f" $macro [arrival [list [string map {\[ \\[ \] \\]} $macro]/A_CLK]] $target]
  }
  dict for {root sinks} $tree_sinks {
    set values {}
    foreach pin $sinks {
      lappend values [get_property [get_pins $pin] arrival_max_rise]
    }
    set values [lsort -real $values]
    puts $report [format "tree %s %d sinks %.3f to %.3f ns, mean %.3f" $root [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  close $report
}
clock_report $reports/6_cts_clock_tree.txt

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# SHIFT HOLD
repair_shift_hold $::env(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
clock_report $reports/6_cts_clock.txt
report_design_area
set summary [open $reports/6_cts_timing.txt w]
foreach corner $corners {
  puts $summary "$corner setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]"
  puts $summary "$corner hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]"
}
puts $summary "setup_tns [format %.3f [sta::total_negative_slack -max]]"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/6_cts_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/6_cts_paths_hold.txt

write_db $build/6_cts.odb
