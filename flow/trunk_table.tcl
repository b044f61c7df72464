file delete $::env(TRUNK_TABLE)
source flow/clock_load.tcl
source $::env(TRUNK_PLAN)

# PLAN VERSION
set plan [open $::env(TRUNK_PLAN)]
set plan_text [read $plan]
close $plan
if {![regexp {the (\w+) version of the plan} $plan_text -> version]} {
  puts "FAIL trunk table: $::env(TRUNK_PLAN) states no plan version"
  exit 1
}

# SINKS IN THE DATABASE
set gates {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    lappend gates [lindex [split [$inst getName] .] 0]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}

# ROUTED LATENCIES
# Every sink of the plan must be found with an arrival, and every gate and SRAM of the
# database must be in the plan, so that the table is complete. Timing is updated first,
# because asking for an arrival before any search crashes this OpenROAD.
if {![llength [get_clocks -quiet clk_core]]} {
  puts "FAIL trunk table: the constraints define no clk_core"
  exit 1
}
sta::worst_slack -max
set problems {}
set rows {}
proc add_row {label planned pin_name} {
  global problems rows
  set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $pin_name]]
  if {![llength $pin]} {
    lappend problems "$label: $pin_name is not in the database"
    return
  }
  if {[catch {latency $pin} routed]} {
    lappend problems "$label: $routed"
    return
  }
  # An unclocked pin can also read as an arrival of about 1e30.
  if {abs($routed) > 1e6} {
    lappend problems "$label: $pin_name has no clock arrival"
    return
  }
  lappend rows [list $label $planned $routed]
}

dict for {gate target} $gate_targets {
  add_row $gate $target $gate.u_cell/CLK
}
foreach gate $gates {
  if {![dict exists $gate_targets $gate]} {
    lappend problems "$gate: regional gate in the database without a target in the plan"
  }
}
dict for {macro target} $sram_targets {
  add_row $macro/A_CLK $target $macro/A_CLK
}
foreach macro $macros {
  if {![dict exists $sram_targets $macro]} {
    lappend problems "$macro: SRAM in the database without a target in the plan"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL trunk table: $problem"
  }
  exit 1
}

# REGISTERS
set arrivals {}
foreach pin [register_clock_pins] {
  lappend arrivals [latency $pin]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# TABLE
set table [open $::env(TRUNK_TABLE) w]
puts $table ".. list-table:: Trunk plan ($version version) against the routed database, slow corner,"
puts $table "   extracted parasitics, late arrival with the 5% derate"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - Sink"
puts $table "     - Planned (ns)"
puts $table "     - Routed (ns)"
puts $table "     - Difference (ns)"
foreach row $rows {
  lassign $row label planned routed
  set difference [expr {round(($routed - $planned) * 1000) / 1000.0}]
  puts $table "   * - ``$label``"
  puts $table [format "     - %.2f" $planned]
  puts $table [format "     - %.3f" $routed]
  puts $table [format "     - %+.3f" $difference]
}
puts $table [format "   * - Registers, mean of %d" [llength $arrivals]]
puts $table [format "     - %.2f" $register_target]
puts $table [format "     - %.3f (%.3f to %.3f)" $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $table [format "     - %+.3f" [expr {round(($mean - $register_target) * 1000) / 1000.0}]]
close $table
puts "INFO trunk table: [llength $rows] sinks of the $version plan version in $::env(TRUNK_TABLE)"
