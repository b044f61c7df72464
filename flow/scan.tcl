source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

# CELL NAMES
# Synthesis names each gate after a chain of neighbouring nets, often 200 characters long. The
# gate keeps the scope at the front of that name and takes a short number.
set block [ord::get_db_block]
set gate_number 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first _sg13g2_ $name]
  if {$cut < 0} {
    continue
  }
  set scope [string range $name 0 [string last . [string range $name 0 $cut]]]
  $inst rename "${scope}g[incr gate_number]"
}

# SCAN REPLACEMENT
scan_replace

# SCAN ENABLE
# Every scan flop takes the scan enable port now. Chains are stitched by location after
# placement, so the scan data inputs stay open until then.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_enable
  }
}

# FLOP REPORT
set plain_flops {}
set scan_flops 0
foreach flop [all_registers -edge_triggered -cells] {
  set master [get_property $flop ref_name]
  if {![string match sg13g2_* $master]} {
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } else {
    lappend plain_flops [get_full_name $flop]
  }
}
set report [open $reports/2_scan.txt w]
puts $report "scan_flops $scan_flops"
puts $report "plain_flops [llength $plain_flops]"
foreach name $plain_flops {
  puts $report "plain $name"
}
close $report
if {[llength $plain_flops]} {
  error "[llength $plain_flops] flops were not replaced by scan flops"
}

write_db $build/2_scan.odb
