set corners {slow fast}
source flow/load.tcl
source flow/trunk_plan.tcl
source flow/repair.tcl

read_db $build/$::env(CTS_INPUT)
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layers {Metal4 Metal5}
# Signal wires take the Metal2 and Metal3 values fitted to the extraction, with each corner's
# capacitance scale (flow/layer_rc.tcl), so that the repair at the end of this stage sees what
# global route will. The clock keeps the platform's values, on which the trunk model's
# allowances were measured.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -corner $corner -signal -resistance 1.97E-03 -capacitance [expr {1.74E-04 * $scale}]
}
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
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

# A gate or a leaf takes its clock from the nearest trunk buffer in its own band: in a first
# tree on the frozen outline the offer gate, 4 um nearer to the SD branch than to its own,
# was fed across offer way 1 and behind one stage more than planned.
proc nearest_node {x y} {
  global trunk_nodes
  set best {}
  set best_distance 1e30
  foreach node $trunk_nodes {
    lassign $node node_x node_y net
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {[band_of $node_x $node_y] ne [band_of $x $y]} {
      set distance [expr {$distance + 1e6}]
    }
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
# middle of each SRAM channel. The gates in the logic column take their clock from the seam. A
# buffer stage costs about 0.19 ns routed at the slow corner for spans up to 950 um on Metal4
# and Metal5, so the buffers stand far apart: the offer seam buffer is fed from the south seam
# buffer directly, and the SD branch has no buffer in line with the low half's clock pin, whose
# leaf is fed from the branch's middle. Run 14's SD gate sat behind seven stages. Every place is
# taken from the macros and the clock pin.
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

# The SRAM strips cut the block into bands: the logic column west of the macros, and the
# channels between the strips.
set strips {}
foreach pattern {{^u_ph_way0\.} {^u_ph_way1\.} {^u_offer\..*way[^0-9]*0} {^u_offer\..*way[^0-9]*1} {^u_sd\.}} {
  lappend strips [way_box $pattern]
}
set strips [lsort -real -index 1 $strips]
set column_east [lindex [lindex $strips 0] 0]
proc band_of {x y} {
  global strips column_east
  if {$x < $column_east} {
    return column
  }
  set index 0
  foreach strip $strips {
    if {$y > ([lindex $strip 1] + [lindex $strip 3]) / 2.0} {
      incr index
    }
  }
  return channel$index
}
set trunk_nodes {}
set south [chain $source_net clock_south [list [list $entry_x $entry_y]]]
set seam_south [lindex [chain [lindex $south end] clock_seam [list [list $seam_x $entry_y]]] end]
set seam_pinhole [lindex [chain $seam_south clock_seam_pinhole [list [list $seam_x $pinhole_y]]] end]
set seam_north [chain $seam_south clock_seam_north [list [list $seam_x $offer_y] [list $seam_x $sd_y]]]
chain $seam_pinhole clock_pinhole [list [list $low_column $pinhole_y] [list $high_column $pinhole_y]]
chain [lindex $seam_north 0] clock_offer [list [list $low_column $offer_y] [list $high_column $offer_y]]
chain [lindex $seam_north 1] clock_sd [list [list [expr {($low_column + $high_column) / 2.0}] $sd_y] [list $high_column $sd_y]]

# A gate in a channel takes its clock from the seam buffer that starts its channel's branch, on
# a spur of up to 700 um, which spares it the branch's stages: in the first tree on the frozen
# outline the SD band was the latest at 2.41 ns estimated, behind five trunk stages.
set branch_roots [dict create \
  [band_of $low_column $pinhole_y] $seam_pinhole \
  [band_of $low_column $offer_y] [lindex $seam_north 0] \
  [band_of $low_column $sd_y] [lindex $seam_north 1]]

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
  set band [band_of $x $y]
  set feed [expr {[dict exists $branch_roots $band] ? [dict get $branch_roots $band] : [nearest_node $x $y]}]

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

# BANDS
# The SRAM strips cut the block into bands: the logic column west of the macros, and the
# channels between the strips. A clock wire that joins two bands must pass through the 80 um
# gap between a strip's halves or round its west end, so a tree that spans bands detours when
# routed: the first routed trees had their latest leaves, up to 0.9 ns behind their region's
# mean, where a gated tree reached into a second channel. Each gated clock therefore drives one
# band buffer in each band that holds its flops, at their centroid, and each band gets a tree of
# its own.
set banded [dict create]
foreach gate_pin $gate_pins {
  set gate [$gate_pin getInst]
  set region [string range [lindex [split [$gate getName] .] 0] 7 end]
  set gated_net [[[$block findInst clock_gated_$region] findITerm X] getNet]
  set bands [dict create]
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bands [band_of [expr {$x / $dbu}] [expr {$y / $dbu}]] $iterm
  }
  if {[dict size $bands] < 2} {
    continue
  }
  dict set banded clock_gated_$region 1
  dict for {band sinks} $bands {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
    }
    set x [expr {$sum_x / [llength $sinks] / $dbu}]
    set y [expr {$sum_y / [llength $sinks] / $dbu}]
    set band_net [add_buffer clock_band_${region}_$band $tap_cell $gated_net $x $y]
    foreach iterm $sinks {
      $iterm connect $band_net
    }
    puts [format "band %s %s: %d sinks, buffer at (%.1f, %.1f)" $region $band [llength $sinks] $x $y]
  }
}

# UNGATED SINKS
# Each ungated flop joins the nearest ungated tap in its own band, or the nearest of all where
# its band has none.
foreach iterm $ungated_sinks {
  lassign [$iterm getAvgXY] found x y
  set band [band_of [expr {$x / $dbu}] [expr {$y / $dbu}]]
  set best {}
  set best_distance 1e30
  foreach tap $ungated_taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($tap_x - $x / $dbu) + abs($tap_y - $y / $dbu)}]
    if {[band_of $tap_x $tap_y] ne $band} {
      set distance [expr {$distance + 1e6}]
    }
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
set pad_update {estimate_parasitics -placement}
set pad_delay 0.10                   ;# first guess, then the last one measured
dict for {gate target} $gate_targets {
  lassign [dict get $gate_feeds $gate] gate_pin tap_pin
  pad_to_target $gate [list [pin_name $gate_pin]] [list $gate_pin $tap_pin] [expr {$target - $routed_allowance}]
}
dict for {macro target} $sram_targets {
  lassign [dict get $sram_feeds $macro] sram_pin leaf_pin
  pad_to_target $macro [list [pin_name $sram_pin]] [list $leaf_pin] [expr {$target - $routed_allowance}]
}
detailed_placement

# LOCAL TREES
# The tree builder sees only the nets below the band buffers, the one-band gates and the
# ungated taps, and the clk_tb net, so the trunk stays as placed. IHP's fanout limit of 8 holds
# the clusters to 8 sinks. With 500 um between buffers, the roots of the smaller trees drove 16
# to 32 leaf buffers (run 7, and sign-off's fanout check on run 6); 200 um gives them more levels.
set tree_nets {}
set tree_sinks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_gated_* $name] && ![string match clock_ungated_* $name]
      && ![string match clock_band_* $name] || [dict exists $banded $name]} {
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
  -distance_between_buffers 200 -apply_ndr none

# FANOUT
# Even at 200 um the tree builder gave the roots of three small trees 16 leaf buffers, twice
# the library's fanout limit. Such a driver's loads are split by location into groups of at
# most 8, each behind a new buffer at the group's centroid.
proc split_fanout {limit} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins [pin_name $iterm]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set name clkbuf_split_[incr count]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    }
    puts "split the [llength $loads] loads of [$inst getName] into $groups groups"
  }
}
split_fanout 8
detailed_placement
estimate_parasitics -placement

# REGISTER TARGET
# Each tree below a gate or a band buffer, and each ungated tree, is brought to the register
# target in front of its root, which leaves the gate's own latency untouched.
foreach {name sinks} $tree_sinks {
  pad_to_target $name $sinks [list [[$block findInst $name] findITerm A]] [expr {$register_target - $tree_allowance}]
}

# In shift mode clk_scan drives both clock ports, so the clk_tb tree is brought to the same
# register target, which keeps the scan and crossing paths between the two trees free of hold
# misses. In functional mode its latency only moves the time-base port budget, which counts
# from its own registers.
set tb_net [[$block findBTerm clk_tb] getNet]
set tb_sinks {}
foreach pin [all_registers -clock clk_tb -clock_pins] {
  lappend tb_sinks [get_full_name $pin]
}
set tb_loads {}
foreach iterm [$tb_net getITerms] {
  lappend tb_loads $iterm
}
pad_to_target clk_tb $tb_sinks $tb_loads [expr {$register_target - $tree_allowance}]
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
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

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
