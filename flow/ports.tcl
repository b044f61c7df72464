# PORT BUFFERS
# Sign-off wants a buffer or pad at each port that switches. A port is left as it is where its
# net, antenna diodes aside, meets one pin alone: a buffer's or a delay cell's, or a register's
# data input or output. Any other port gets a sg13g2_buf_2 of its own at its pin, with an
# input's loads behind it and an output alone on its far side. Run 9's sign-off found five
# ports meeting logic, and run 10's also a scan input that met a register's scan data pin
# (SCD) directly, so a scan data pin does not count as a register's data input here. The clock
# ports get their trees, and scan_en, held constant in both modes, gets its tree from the
# repairs. The buffers are marked dont_touch once their supply pins are joined (global_connect
# skips a cell that is marked so), which keeps the later repairs from taking them out again.
# In run 11's first start the scan inputs, still without loads at placement, got buffers that
# the stitching then bypassed; a port without loads is now left for later.
proc port_needs_buffer {bterm clock_ports} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
      || [$bterm getName] eq "scan_en"} {
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  # A port that meets nothing yet (the scan inputs before stitching) waits for its loads.
  if {[llength $pins] == 0} {
    return 0
  }
  if {[llength $pins] != 1} {
    return 1
  }
  set master [[[lindex $pins 0] getInst] getMaster]
  set pin [[[lindex $pins 0] getMTerm] getName]
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    return 0
  }
  return [expr {!([string match sg13g2_*df* [$master getName]] && $pin in {D Q})}]
}

proc buffer_lone_ports {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added {}
  foreach bterm [$block getBTerms] {
    if {![port_needs_buffer $bterm $clock_ports]} {
      continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins [get_ports $name] \
        -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
      set buffer [[[$bterm getNet] getFirstOutput] getInst]
    }
    # insert_buffer appends a number to the name, which is set back.
    $buffer rename $buffer_name
    lappend added $buffer_name
    puts "port $name gets $buffer_name"
  }
  foreach bterm [$block getBTerms] {
    if {[port_needs_buffer $bterm $clock_ports]} {
      error "port [$bterm getName] still meets logic without a buffer"
    }
  }
  global_connect
  if {[llength $added]} {
    set_dont_touch [get_cells $added]
  }
  return $added
}
