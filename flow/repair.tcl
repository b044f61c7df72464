# The functional constraints hold scan_en low, which leaves the scan paths untimed. They get
# their hold repair with scan_en free. The scan enable itself is constant in both modes. In shift
# the reset pins reach the flops' reset pins straight through the reset multiplexers and are
# timed like any other port, so their removal is repaired here too, with the same margin: run
# 14's sign-off read rst_tb_n at +0.087 ns of removal slack at the fast corner in shift, which no
# repair had seen.
# In shift both trees carry clk_scan, so the registered Gray count and the running flag reach
# their first synchronizer stage under a hold check that the functional constraints set aside.
# Their exception is lifted here as well. Both functional clocks rise together every 40 ns, as
# clk_scan does, so the functional hold check between them is the same-edge check of shift:
# on run 16's routed database it read +0.008 ns at the fast corner for the path that sign-off
# read at +0.038 ns in shift, which is 0.030 ns on the safe side. Runs 14 to 16 set the paths
# between the two clocks aside, and that path, unrepaired, ended at +0.059 and +0.038 ns against
# the 0.08 ns margin. A delay cell on the crossing leaves the synchronizer structure that
# sign-off's crossings check asks for (tried on run 16's final database).
proc repair_shift_hold {margin} {
  set reset_ports [get_ports {rst_core_n rst_tb_n}]
  set sync_inputs [get_pins u_timebase.*stage1_q*/D]
  if {![llength $sync_inputs]} {
    error "no synchronizer first stage found for the shift hold repair"
  }
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from $reset_ports
  unset_path_exceptions -hold -to $sync_inputs
  set_false_path -hold -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_false_path -hold -from $reset_ports
  set_false_path -hold -to $sync_inputs
  set_case_analysis 0 [get_ports scan_en]
}

# Hold repair may need a buffer on a port's own net, in front of the port's buffer, and stops
# with RSZ-3009 where that buffer is dont_touch: report_tready, in the first tree on the frozen
# outline, once the report output register stood under its pin. The mark is taken off for the
# hold repair and put back for the setup repairs that follow.
proc repair_hold {margin} {
  set port_buffers [get_cells -quiet port_buffer_*]
  if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
  }
  repair_timing -hold -hold_margin $margin
  repair_shift_hold $margin
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }
}

# Design repair may also buffer a port's own net in front of the port's buffer, and stops with
# RSZ-3006 where that buffer is dont_touch: tap_tready in run 21, whose tap_ready_q register
# was placed 600 um from its pin. The mark is taken off for the repair in the same way.
proc repair_port_design {args} {
  set port_buffers [get_cells -quiet port_buffer_*]
  if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
  }
  repair_design {*}$args
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }
}

# A diode needs a free site, so the fill is taken out around each repair and put back, and the
# changed nets are routed again.
proc repair_routed_antennas {route_args report_prefix} {
  for {set round 1} {$round <= 3 && [check_antennas -report_file ${report_prefix}_$round.txt]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_prefix.txt
}

# TRUNK PADS
# Buffers are put in front of a gate, an SRAM leaf buffer or a tap until the mean arrival at its
# measured pins comes within half a buffer's delay of the target.
proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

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
# The arrivals are brought up to date by the command in pad_update: placement parasitics while
# the tree is built, the extracted ones (untouched) once the design is routed.
proc pad_to_target {name measured loads target} {
  global pad_count pad_delay pad_update
  set name [regsub -all {[^A-Za-z0-9]+} $name _]
  dict set pad_count $name 0
  set start [arrival $measured]
  set latency $start
  while {$target - $latency > 0.5 * $pad_delay && [dict get $pad_count $name] < 40} {
    set count [expr {max(1, int(floor(($target - $latency) / $pad_delay)) - 1)}]
    set loads [add_pads $name $loads $count]
    {*}$pad_update
    set pad_delay [expr {max(0.02, ([arrival $measured] - $latency) / $count)}]
    set latency [arrival $measured]
  }
  puts [format "pad %s from %.3f ns with %d buffers to %.3f ns, target %.2f ns" \
    $name $start [dict get $pad_count $name] $latency $target]
}

# Nets of cells that were added, resized or moved since the snapshot (name to master and
# location) lose their wires, so that the next detailed route connects them again. Returns the
# number of such cells.
proc destroy_changed_wires {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    puts "changed: $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $changed
}


# BUFFER CHAINS
# Setup repair can string dozens of rebuffer cells in series on one path and then give up on
# it: run 8's global route had chains of 24 and 25 sg13g2_buf_1, about 0.14 ns each, on a path
# of the SD walker that missed by 0.72 ns. Chains of three or more such cells are taken out again
# by name. remove_buffers with no name would strip every buffer, the clock tree's too, so it is
# called only with a list that is not empty. Inside an incremental global route it stops with
# GRT-0703, so it runs outside one. Returns the pins (instance and pin name) that drove or
# loaded each removed chain, whose nets the caller may need to route again.
proc next_rebuffer {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set next [[lindex $loads 0] getInst]
  if {[string match rebuffer* [$next getName]] && [string match sg13g2_buf_* [[$next getMaster] getName]]} {
    return $next
  }
  return ""
}

proc remove_buffer_chains {shortest} {
  set rebuffers {}
  set followed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend rebuffers $inst
      set next [next_rebuffer $inst]
      if {$next ne ""} {
        dict set followed [$next getName] 1
      }
    }
  }
  set names {}
  set ends {}
  foreach inst $rebuffers {
    if {[dict exists $followed [$inst getName]]} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while {[set next [next_rebuffer $current]] ne ""} {
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] < $shortest} {
      continue
    }
    puts "buffer chain of [llength $chain] from [lindex $chain 0] removed"
    lappend names {*}$chain
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$current findITerm X] getNet] getITerms]] {
      if {[lsearch -exact $chain [[$iterm getInst] getName]] < 0} {
        lappend ends [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return $ends
}

# The nets on those pins lose their wires, so that the next detailed route connects them again.
proc destroy_wires_at {pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
