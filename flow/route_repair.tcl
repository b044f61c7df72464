set corners {slow fast}
source flow/load.tcl
source flow/repair.tcl
source flow/trunk_plan.tcl
source flow/ports.tcl

set round $::env(REPAIR_ROUND)
read_db $build/$::env(REPAIR_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

# PARASITICS
# Once routed, no net detours any more from one route to the next, so repair on the extracted
# wires holds. Each corner reads the extraction on its own, as sign-off does.
# A net that the repair changes has no extraction and is judged on a wire-load model
# (EST-0027): estimating placement parasitics before the extraction is read stops the repair
# with EST-0104 (inconsistent parasitics state).
foreach corner $corners {
  read_spef -corner $corner $build/$::env(REPAIR_SPEF)_$corner.spef
}
set summary [open $reports/8_1_repair_timing_$round.txt w]
puts $summary [format "routed: setup %.3f ns at slow, hold %.3f ns at fast, setup tns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] [sta::total_negative_slack -max]]

# TRUNK LATENCY
# The routed clock wires run slower than the placement estimate with which the tree stage
# padded them, so each gate, SRAM leaf, tree root and the clk_tb tree gets the pads it still
# lacks against the plan. The shortfalls are read on the extracted wires before any edit, since
# an edited net loses its extraction, and each pad counts as 0.115 ns, the routed delay of run
# 8's pads.
proc register_pins_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
      set found [concat $found [register_pins_below [$output getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set pad_cell sg13g2_buf_2
set routed_pad_delay 0.115
# A pad in front of a gate drives the wire on to the gate's ungated tap as well, and is slower:
# in run 11 one such pad took the parse gate from 0.798 to 1.009 ns and the insert gate from
# 0.792 to 1.009 ns (0.211 and 0.217 ns), where 0.115 ns had been counted. The insert gate's pad
# was planned for a shortfall of 0.058 ns, and it and the ungated tap behind it ended 0.159 ns
# over the plan and at 3.001 ns, past the insertion limit.
set routed_gate_pad_delay 0.21
set shortfalls {}
# An ungated tap shares the pads that go in front of its gate, so those count against it.
proc plan_pads {name measured loads target {shared 0} {pad_delay 0.115}} {
  global shortfalls
  set latency [arrival $measured]
  set count [expr {max(0, int(floor(($target - $latency) / $pad_delay + 0.5)) - $shared)}]
  puts [format "routed %s %.3f ns, target %.2f ns, %d pads" $name $latency $target $count]
  lappend shortfalls [list $name $loads $count]
  return $count
}
dict for {gate target} $gate_targets {
  set clock_pin [[$block findInst $gate.u_cell] findITerm CLK]
  set region [string range $gate 7 end]
  # A gate's pads go in front of the gate and of its region's ungated tap, where that hangs on
  # the same net, as at the tree stage, and never in front of another region's branch: in run
  # 10 a parse gate pad on the shared trunk net also delayed the stats ungated tree by 0.8 ns,
  # which broke hold at the slow corner by 0.389 ns and the insertion limit.
  set gate_loads [list $clock_pin]
  set tap_shares 0
  foreach iterm [loads_of [$clock_pin getNet]] {
    set name [[$iterm getInst] getName]
    if {$name eq "clock_ungated_$region" || [string match clock_pad_clock_ungated_${region}_* $name]} {
      lappend gate_loads $iterm
      set tap_shares 1
    }
  }
  set shared [plan_pads ${gate}_routed [list [pin_name $clock_pin]] $gate_loads $target 0 $routed_gate_pad_delay]
  if {!$tap_shares} {
    set shared 0
  }
  set roots [list [$block findInst clock_ungated_$region]]
  set bands {}
  foreach inst [$block getInsts] {
    if {[string match clock_band_${region}_* [$inst getName]]} {
      lappend bands $inst
    }
  }
  if {[llength $bands]} {
    lappend roots {*}$bands
  } else {
    lappend roots [$block findInst clock_gated_$region]
  }
  foreach root $roots {
    plan_pads [$root getName]_routed [register_pins_below [[$root findITerm X] getNet]] [list [$root findITerm A]] \
      $register_target $shared $routed_pad_delay
  }
}
dict for {macro target} $sram_targets {
  set clock_pin [[$block findInst [string map {[ \\[ ] \\]} $macro]] findITerm A_CLK]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  plan_pads [$leaf getName]_routed [list [pin_name $clock_pin]] [list [$leaf findITerm A]] $target 0 $routed_pad_delay
}
set tb_net [[$block findBTerm clk_tb] getNet]
plan_pads clk_tb_routed [register_pins_below $tb_net] [loads_of $tb_net] $register_target 0 $routed_pad_delay

# SRAM PINS
# The repair below judges each net on an estimate of its wire, which misses the way that the
# routes bend round the macros and their halos: run 11's sign-off found 39 SRAM data outputs
# over their load limit and 16 SRAM inputs over their slope limit at the slow corner, and a
# third round on run 11's database left them as they were (its repair_design found 42 load
# misses and inserted nothing). So each SRAM pin whose extracted net at the slow corner is over
# the SRAMs' Liberty limit (64 fF on an output, 0.5952 ns on an input) gets a buffer of its own,
# just outside the halo in line with the pin: an output's buffer drives all of its loads, an
# input's drives that pin alone. The figures are read here, on the extraction, before any edit.
# A first trial on run 11's route buffered every pin over three quarters of its limit, 164
# pins, 117 of them in the offer channel: the incremental route ended congested there, and a
# net beside the new buffers came back with 0.48 pF and setup at -4.47 ns. Over the limit
# itself, 76 pins got an sg13g2_buf_2 in that round, the route stayed free of congestion, setup
# came out at -0.967 ns (run 11's first round: -0.887), and 5 SRAM pins that had been within
# their limits were over them after the reroute, for the next round to take.
set sram_load_limit 0.064
set sram_slope_limit 0.5952
# The pins are taken from 90% of their limit on, which leaves sign-off's extraction that margin.
# Run 14 ended with pins at 97% of their limits (61.9 fF, 0.587 ns).
set sram_share 0.90
set sram_halo 20.0
set slow_scene [sta::find_scene slow]
set sram_pins {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    if {[$iterm isOutputSignal]} {
      set figure [expr {[[get_nets -of_objects $pin] capacitance $slow_scene max] * 1e12}]
      set limit $sram_load_limit
    } elseif {[$iterm isInputSignal]} {
      set figure [get_property $pin slew_max]
      set limit $sram_slope_limit
    } else {
      continue
    }
    if {$figure <= $sram_share * $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no location for SRAM pin [pin_name $iterm]"
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y} {
      set y [expr {[$box yMin] / double($dbu) - $sram_halo - 2.0}]
    } else {
      set y [expr {[$box yMax] / double($dbu) + $sram_halo + 2.0}]
    }
    lappend sram_pins [list $iterm [$iterm isOutputSignal] $figure $limit $x $y]
  }
}
puts "[llength $sram_pins] SRAM pins over [expr {round($sram_share * 100)}]% of their limits get a buffer"

# REPAIR
# Every cell is kept where it is unless the repair resizes it or adds it.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
# Buffer chains are removed at global route only: here remove_buffers would stop the incremental
# route (GRT-0703), and a net changed before the incremental route starts is not routed again
# (run 9 was left with 106 open nets that way).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental -allow_congestion
# The clock cells keep the dont_touch mark of an earlier round in the database, and a pad in
# front of a marked load stops insert_buffer with RSZ-3006 (run 11's second round), so the mark
# is taken off for the pads and set again below.
set clock_cells [get_cells -quiet {clkbuf_* clock_*}]
if {[llength $clock_cells]} {
  unset_dont_touch $clock_cells
}
set pad_count [dict create]
foreach shortfall $shortfalls {
  lassign $shortfall name loads count
  add_pads [regsub -all {[^A-Za-z0-9]+} $name _] $loads $count
}

# RESET SYNCHRONIZERS IN SHIFT
# In shift mode the reset ports are timed against the mean clock arrival, and their synchronizer
# flops, clocked later than the mean, miss the removal check (run 10: -0.085 ns at the slow and
# -0.078 ns at the fast corner in shift). The functional constraints set those paths aside for
# hold, so the repair below cannot see them: each port's synchronizer pins get one delay cell,
# which the functional bound of 8 ns from the reset ports easily allows.
# The hold repairs before routing may already have put a delay cell or a buffer on the port's
# path (run 15's first start stopped here, when its synchronizer pins no longer hung on the port
# buffer's net), so the pins are found by name, and a net already driven by a delay cell is left.
foreach {port synchronizer} {rst_core_n u_reset_core rst_tb_n u_reset_tb} {
  if {[$block findInst reset_delay_$port] ne "NULL"} {
    continue
  }
  set sync_pins {}
  foreach stage {stage1_q_reg stage2_q_reg} {
    set inst [$block findInst $synchronizer.$stage]
    if {$inst eq "NULL"} {
      error "no $synchronizer.$stage for $port"
    }
    lappend sync_pins [$inst findITerm RESET_B]
  }
  set net [[lindex $sync_pins 0] getNet]
  if {$net eq "NULL" || $net ne [[lindex $sync_pins 1] getNet]} {
    error "the reset pins of $synchronizer are not on one net"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
    puts "$port: the synchronizer reset pins are behind [[$driver getInst] getName] already"
    continue
  }
  lassign [location [[lindex $sync_pins 0] getInst]] x y
  set delay_name reset_delay_$port
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $sync_pins {get_pins [pin_name $iterm]}] -location [list [expr {$x - 5}] $y] \
    -buffer_name $delay_name -net_name ${delay_name}_net
  set delay [[[[lindex $sync_pins 0] getNet] getFirstOutput] getInst]
  $delay rename $delay_name
  puts "$port: $delay_name in front of [llength $sync_pins] synchronizer reset pins"
}
# SRAM pin buffers, for the pins found above
set sram_buffers {}
foreach entry $sram_pins {
  lassign $entry iterm output figure limit x y
  set name [pin_name $iterm]
  set buffer_name sram_buffer_${round}_[llength $sram_buffers]
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {$output} {
    set load_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set load_pins $pin
  }
  set cell sg13g2_buf_2
  insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  # insert_buffer appends a number to the buffer's name, which is set back.
  if {$output} {
    set buffer [[lindex [loads_of [$iterm getNet]] 0] getInst]
  } else {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
  }
  if {![string match ${buffer_name}* [$buffer getName]]} {
    error "the buffer for $name is not where it was put ([$buffer getName])"
  }
  $buffer rename $buffer_name
  lappend sram_buffers $buffer_name
  puts [format "%s: %s %s, %.3f against a limit of %.4f" $name $buffer_name $cell $figure $limit]
}

# Ports that the stitching or an earlier repair left meeting logic get their buffer here, and
# every port buffer, from earlier rounds too, is kept from the setup repair.
buffer_lone_ports
set port_buffers [get_cells -quiet port_buffer_*]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
# The SRAM pin buffers of every round are kept from the setup repair, which would otherwise
# judge them on the estimate that let the misses through, and take them out.
set kept_sram_buffers [get_cells -quiet sram_buffer_*]
if {[llength $kept_sram_buffers]} {
  set_dont_touch $kept_sram_buffers
}

# Registers and latches keep their size, since no other flop or latch may be chosen, and clock
# buffers are left alone. In run 8's routed repair an upsized SD walker flop was legalized
# 224 um away, across offer way 1, and its D net came back with 0.61 pF and a 9 ns slope. For
# the same reason the cells that the repair adds or resizes move at most 60 um along a row and
# 20 um across rows. (A dont_touch on the registers instead stopped hold repair at their pins
# with RSZ-3009.)
# (The latch pattern names sg13g2_dlh* and sg13g2_dll*: until run 11, sg13g2_dl* also barred the
# delay cells sg13g2_dlygate*, and the hold repair used plain buffers.)
set_dont_use [get_lib_cells {*/sg13g2_sdf* */sg13g2_df* */sg13g2_dlh* */sg13g2_dll*}]
# A cell that the repair adds is judged on a wire-load model until the next extraction, which
# knows nothing of the routed wire: the fanout buffers that run 10's trial added as
# sg13g2_buf_1 took 0.49 to 0.66 ns each once routed, on the worst path. The smallest buffer is
# therefore left out here.
set_dont_use [get_lib_cells */sg13g2_buf_1]
# The pads' supply pins are joined first: global_connect skips a cell that is marked dont_touch
# (run 10's pads were left on no supply net, which stopped the sign-off IR analysis).
global_connect
set_dont_touch [get_cells {clkbuf_* clock_*}]

# Slopes are held to 1.5 ns here, which buffers the small gates that drive long routed wires
# (an sg13g2_nand4_1 at a 1.8 ns slope on run 10's worst path; the kit has no larger nand4). In
# a second round on run 10's trial route, 1.5 ns took setup from -0.738 to -0.507 ns against the
# library's limits alone. A 1.0 ns limit, as at global route, changed 942 cells in run 9's first
# trial, and its reroute came back 4.5 ns worse.
set_max_transition 1.5 [current_design]
# The scan enable is constant in both modes, and repair leaves a constant net alone, so its tree
# is repaired with the port left free, as at placement (run 10's sign-off found its flops' SCE
# pins at a 2.6 ns slope).
unset_case_analysis [get_ports scan_en]
repair_port_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold repair may need a buffer on a port's own net, in front of the port's buffer, and stops
# with RSZ-3009 where that buffer is dont_touch (a scan input of run 10, in a trial of this
# stage). A hold buffer there keeps the port on a buffer, so the mark is taken off.
set port_buffers [get_cells -quiet port_buffer_*]
if {[llength $port_buffers]} {
  unset_dont_touch $port_buffers
}
if {[llength $kept_sram_buffers]} {
  unset_dont_touch $kept_sram_buffers
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_shift_hold $::env(HOLD_MARGIN)
puts $summary [format "after repair, changed nets unextracted: setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Cells that the repair left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a new cell finds no site that near (two hold buffers in run 8), the bound widens once.
if {[catch {detailed_placement -max_displacement {60 20}} message]} {
  puts "legalizing within 60 x 20 um failed ($message); again within 200 x 40 um"
  detailed_placement -max_displacement {200 40}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set largest 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lassign [lindex [dict get $before [$inst getName]] 1] x y
    lassign [$inst getLocation] new_x new_y
    set largest [expr {max($largest, (abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron]))}]
  }
}
puts $summary [format "largest move of a cell %.1f um" $largest]

# Nets of added, resized or moved cells lose their wires and are routed again.
set changed [destroy_changed_wires $before]
puts "$changed cells added, resized or moved"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
set_routing_layers -signal Metal1-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/8_1_repair_drc_$round.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
puts $summary "cells_changed $changed"
close $summary

# The antenna repair runs in a session of its own (flow/route_antennas.tcl): after the
# incremental global route above, which keeps some congestion at the channel mouths, the
# router refuses the repaired nets' guides with DRT-0352.
write_db $build/$::env(REPAIR_OUT)
