set corners {slow}
source flow/load.tcl

read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# CLOCK SINKS
# Latency is the late arrival of the rising edge, with the constraints' derate.
proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

# register clock pins on clk_core, without the clock gates
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_*lgcp* $cell] && ![string match RM_IHPSG13_* $cell]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no register is clocked by clk_core"
  }
  return $pins
}

proc sram_clock_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
  }
  return $pins
}

proc report_result {name pass text} {
  global misses
  puts "[expr {$pass ? {PASS} : {FAIL}}] $name: $text"
  if {!$pass} {
    incr misses
  }
}

set misses 0
