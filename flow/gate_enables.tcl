set corners {slow}
source flow/load.tcl

read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ENABLE SETUP
# Each gate's enable comes from its enable flop, on an ungated tap at about the register
# latency, and is captured by the gate against the gate's own, earlier, clock arrival.
set gates [get_cells -quiet u_gate_*.u_cell]
if {[llength $gates] == 0} {
  error "no regional gate in the design"
}
foreach gate $gates {
  set name [lindex [split [get_full_name $gate] .] 0]
  set region [string range $name 7 end]
  set enable_clock [get_pins en_${region}_q_reg/CLK]
  set gate_clock [get_pins [get_full_name $gate]/CLK]
  set enable_pin [get_pins [get_full_name $gate]/GATE]
  set path [find_timing_paths -to $enable_pin -path_delay max]
  if {[llength $path] != 1} {
    error "no setup path to [get_full_name $enable_pin]"
  }
  set slack [get_property $path slack]
  foreach value [list [get_property $enable_clock arrival_max_rise] [get_property $gate_clock arrival_max_rise] $slack] {
    if {$value eq "" || ![string is double $value]} {
      error "$name: no arrival or slack"
    }
  }
  puts [format "INFO %s: enable flop clock %.3f ns, gate clock %.3f ns, enable setup slack %+.3f ns" \
    $name [get_property $enable_clock arrival_max_rise] [get_property $gate_clock arrival_max_rise] $slack]
}
