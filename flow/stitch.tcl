source flow/load.tcl

read_db $build/5_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "no scan_in ports"
}
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "no scan_en port"
}

# PIN ROLES
set pin_roles [dict create]
proc pin_role {iterm} {
  global pin_roles
  if {$iterm eq "NULL"} {
    return other
  }
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_roles $key]} {
    set role other
    set lib_cell [lindex [get_lib_cells [$master getName]] 0]
    set lib_pin [lindex [get_lib_pins $key] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set role buffer
    } elseif {$lib_pin ne "" && [get_property $lib_pin is_register_clock]} {
      set role register_clock
    } elseif {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      set role gate_clock
    }
    dict set pin_roles $key $role
  }
  return [dict get $pin_roles $key]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set pin [output_pin $inst]
  expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc behind_buffers {net} {
  set driver [driver_inst $net]
  while {$driver ne "NULL" && [pin_role [input_pin $driver]] eq "buffer"} {
    set net [[input_pin $driver] getNet]
    set driver [driver_inst $net]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# CLOCK REGIONS
# A region is the clock port that reaches a flop and the clock gate in between, if any.
# Buffers, a clock tree's too, are followed through.
set flop_port [dict create]
set flop_region [dict create]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set port_name [$port getName]
  set pending [list [list [$port getNet] $port_name]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [pin_role $iterm] {
        buffer {
          lappend pending [list [output_net $inst] $region]
        }
        register_clock {
          if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            if {[dict exists $flop_port $inst]} {
              error "[$inst getName] is clocked from [dict get $flop_port $inst] and $port_name"
            }
            dict set flop_port $inst $port_name
            dict set flop_region $inst $region
          }
        }
        gate_clock {
          set gated [output_net $inst]
          if {$gated ne "NULL"} {
            lappend pending [list $gated [$inst getName]]
          }
        }
      }
    }
  }
}

# every flop in a region
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    if {![dict exists $flop_region $inst]} {
      error "no clock port reaches [$inst getName]"
    }
  }
}
set flop_count [llength $flops]

# SYNCHRONIZERS
# A first stage takes its D from a flop of another clock port, or from a constant while its
# reset comes from a port, buffers aside. The flop that its Q feeds is the second stage and
# follows it in the chain, so that the first stage drives nothing else and never ends a chain.
set first_stages [dict create]
set second_stage [dict create]
foreach flop $flops {
  set data_net [[$flop findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set source [driver_inst [behind_buffers $data_net]]
  set first 0
  if {$source ne "NULL" && [is_scan_flop $source]} {
    set first [expr {[dict get $flop_port $source] ne [dict get $flop_port $flop]}]
  } elseif {$source ne "NULL" && [input_pin $source] eq "NULL"} {
    set reset_net [[$flop findITerm RESET_B] getNet]
    set first [expr {$reset_net ne "NULL" && [llength [[behind_buffers $reset_net] getBTerms]] > 0}]
  }
  if {!$first} {
    continue
  }
  dict set first_stages $flop 1

  # second stage
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 1 && [dict get $flop_region [lindex $loads 0]] eq [dict get $flop_region $flop]} {
    dict set second_stage $flop [lindex $loads 0]
  }
}

# UNITS
set region_units [dict create]
set paired [dict create]
dict for {first second} $second_stage {
  dict set paired $second 1
}
foreach flop $flops {
  if {[dict exists $paired $flop]} {
    continue
  }
  set unit [list $flop]
  if {[dict exists $second_stage $flop]} {
    lappend unit [dict get $second_stage $flop]
  }
  dict lappend region_units [dict get $flop_region $flop] [concat [center $flop] [list $unit]]
}

# SERPENTINE ORDER
# The band height is taken from the area that a region's flops occupy, not from its bounding
# box, because some regions lie in several clusters. Of the four ways to run the serpentine,
# the one that starts closest to the entry point wins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_size [expr {40 * [$block getDbUnitsPerMicron]}]   ;# occupancy grid, 40 um
proc serpentine {units entry} {
  global row_height bin_size
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $row_height)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, $row_height)}]

  # occupied area
  set bins [dict create]
  foreach unit $units {
    dict set bins [expr {int([lindex $unit 0] / $bin_size)}],[expr {int([lindex $unit 1] / $bin_size)}] 1
  }
  set area [expr {min(double($width) * $height, double([dict size $bins]) * $bin_size * $bin_size)}]
  set band_count [expr {max(1, int(ceil($height / sqrt(3.0 * $area / [llength $units]))))}]
  set band_height [expr {double($height) / $band_count + 1}]

  # bands
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {int(([lindex $unit 1] - $y_low) / $band_height)}] $unit
  }

  # direction
  set best {}
  foreach upward {1 0} {
    foreach eastward {1 0} {
      set order {}
      set direction $eastward
      foreach band [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        lappend order {*}[lsort -integer -index 0 [expr {$direction ? "-increasing" : "-decreasing"}] [dict get $bands $band]]
        set direction [expr {!$direction}]
      }
      lassign [lindex $order 0] x y
      set distance [expr {abs($x - [lindex $entry 0]) + abs($y - [lindex $entry 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $order
        set best_distance $distance
      }
    }
  }
  return $best
}

# REGION ORDER
# Regions of one clock port follow each other, the port with fewer flops first, so that the
# chains change clock tree as seldom as possible. Inside a port, the next region is the one
# whose center lies closest to where the last one ended.
set port_sizes [dict create]
dict for {flop port} $flop_port {
  dict incr port_sizes $port
}
set ports_by_size {}
dict for {port size} $port_sizes {
  lappend ports_by_size [list $size $port]
}
set scan_in_pin [lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0]
set entry [list [[$scan_in_pin getBBox] xMin] [[$scan_in_pin getBBox] yMin]]
set region_order {}
set ordered_units {}
foreach port [lmap item [lsort -integer -index 0 $ports_by_size] {lindex $item 1}] {
  set left {}
  dict for {region units} $region_units {
    if {[dict get $flop_port [lindex [lindex $units 0] 2 0]] eq $port} {
      lappend left $region
    }
  }
  while {[llength $left]} {
    set nearest {}
    foreach region $left {
      set x 0.0
      set y 0.0
      set units [dict get $region_units $region]
      foreach unit $units {
        set x [expr {$x + [lindex $unit 0]}]
        set y [expr {$y + [lindex $unit 1]}]
      }
      set distance [expr {abs($x / [llength $units] - [lindex $entry 0]) + abs($y / [llength $units] - [lindex $entry 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $region
        set nearest_distance $distance
      }
    }
    set left [lsearch -all -inline -not -exact $left $nearest]
    lappend region_order $nearest
    set units [serpentine [dict get $region_units $nearest] $entry]
    lappend ordered_units {*}$units
    set entry [lrange [lindex $units end] 0 1]
  }
}

# CHAINS
set chains {}
set chain {}
set done 0
foreach unit $ordered_units {
  lappend chain {*}[lindex $unit 2]
  incr done [llength [lindex $unit 2]]
  if {$done >= round(double([llength $chains] + 1) * $flop_count / $chain_count) && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
  error "[llength $chains] chains formed for $chain_count scan ports"
}

# CHAIN ENDS
# scan_out shows the last flop of its chain in functional mode too, so that flop must have a
# reset, or the port is unknown after reset. A first stage never ends a chain either. Where a
# chain ends on another flop, the flop of the chain closest to it that can end the chain, and
# belongs to no synchronizer, moves to the end.
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set net [behind_buffers $net]
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  expr {[input_pin $driver] ne "NULL"}
}

proc can_end {flop} {
  global first_stages
  expr {[has_reset $flop] && ![dict exists $first_stages $flop]}
}

# end flop
set moved_ends 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  if {[can_end [lindex $chain end]]} {
    continue
  }
  lassign [center [lindex $chain end]] x y
  set position -1
  for {set candidate 0} {$candidate < [llength $chain]} {incr candidate} {
    set flop [lindex $chain $candidate]
    if {![can_end $flop] || [dict exists $paired $flop]} {
      continue
    }
    lassign [center $flop] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$position < 0 || $distance < $nearest_distance} {
      set position $candidate
      set nearest_distance $distance
    }
  }
  if {$position < 0} {
    error "chain $index holds no flop with a reset to end on"
  }
  lset chains $index [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  incr moved_ends
}

# LOCKUP LATCHES
# Where a chain passes from one clock tree to the other, a latch opened by the low phase of the
# launching flop's clock holds the bit for half a cycle, so that skew between the trees can't
# cost a hold miss. Its reset is tied high.
set lockup_master [$db findMaster sg13g2_dllrq_1]
lassign $::env(TIEHI_CELL) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set lockups {}
set scan_sources [dict create]
foreach chain $chains {
  set previous {}
  foreach flop $chain {
    if {$previous ne "" && [dict get $flop_port $previous] ne [dict get $flop_port $flop]} {
      # latch and tie
      set name scan_lockup_[llength $lockups]
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set held [odb::dbNet_create $block ${name}_q]
      [$tie findITerm $tie_pin] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect [[$previous findITerm Q] getNet]
      [$latch findITerm Q] connect $held
      lassign [$previous getLocation] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      dict set scan_sources $flop $held
      lappend lockups [list $name [dict get $flop_port $previous] [$previous getName] [$flop getName]]
    }
    set previous $flop
  }
}

# STITCHING
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    if {[dict exists $scan_sources $flop]} {
      set source [dict get $scan_sources $flop]
    }
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $source
    set output [$flop findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [string map {\\ {}} [$flop getName]]_scan]
      $output connect $source
    }
  }
}

# SCAN OUTPUTS
# The RTL ties every scan_out low, through a buffer. The tie goes, and the buffer takes the last
# flop of its chain. A port without a buffer gets one beside its pin.
lassign $::env(MIN_BUFFER_CELL) buffer_cell buffer_input buffer_output
set core [$block getCoreArea]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver [driver_inst $port_net]
  set tie NULL
  set input_pin NULL
  if {$driver ne "NULL" && [pin_role [input_pin $driver]] eq "buffer"} {
    set input_pin [input_pin $driver]
    set tie [driver_inst [$input_pin getNet]]
  } elseif {$driver ne "NULL"} {
    set tie $driver
  }
  if {$tie ne "NULL" && [input_pin $tie] ne "NULL"} {
    error "scan_out\[$index\] is driven by [$tie getName], which is not a constant"
  }
  if {$input_pin ne "NULL"} {
    $input_pin disconnect
  } elseif {$tie ne "NULL"} {
    [output_pin $tie] disconnect
  }

  # new buffer
  if {$input_pin eq "NULL"} {
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_out_buffer_$index]
    [$buffer findITerm $buffer_output] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax])}] \
      [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setPlacementStatus PLACED
    set input_pin [$buffer findITerm $buffer_input]
  }
  $input_pin connect [[[lindex $chains $index end] findITerm Q] getNet]

  # unused tie
  set tie_net [expr {$tie eq "NULL" ? "NULL" : [output_net $tie]}]
  if {$tie ne "NULL" && ($tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0)} {
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}

# SCAN ENABLE
# Every SCE pin, of flops and clock gates, must lie on the scan_en buffer tree. An open one is
# joined to the port.
set enable_nets [dict create]
set pending [list [$scan_enable_port getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [pin_role $iterm] eq "buffer"} {
      lappend pending [output_net [$iterm getInst]]
    }
  }
}
set enables_joined 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect [$scan_enable_port getNet]
    incr enables_joined
  } elseif {![dict exists $enable_nets [$enable getNet]]} {
    error "SCE of [$inst getName] is on [[$enable getNet] getName], not on the scan_en tree"
  }
}

# SUPPLY
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
# chain list
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file "chain order instance"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set order 0
  foreach flop $chain {
    puts $chain_file "$index $order [string map {\\ {}} [$flop getName]]"
    incr order
  }
}
close $chain_file

# summary
set summary [open $reports/5_1_stitch.txt w]
puts $summary "scan_flops $flop_count"
puts $summary "chains $chain_count"
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set counts [dict create]
  foreach flop $chain {
    dict incr counts [string map {\\ {}} [dict get $flop_region $flop]]
  }
  puts $summary "chain $index length [llength $chain] regions [join [lmap {region count} $counts {string cat $region:$count}] { }]"
}
puts $summary "region_order [string map {\\ {}} [join $region_order { }]]"
puts $summary "synchronizers [dict size $first_stages] paired [dict size $second_stage]"
foreach lockup $lockups {
  lassign $lockup name clock from to
  puts $summary "lockup $name gate_n $clock from [string map {\\ {}} $from] to [string map {\\ {}} $to]"
}
puts $summary "chain_ends_moved $moved_ends"
puts $summary "scan_enable_pins_joined $enables_joined"
close $summary

write_db $build/5_1_stitch.odb
