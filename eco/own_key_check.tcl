# The change on the synthesized netlist of the frozen design, written out for simulation.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
source eco/own_key_edit.tcl
lassign [eco_apply $::env(ECO_BUILD)/own_key_logic.json eco_own_key] new_cells swept
puts "cells_added [llength $new_cells]"
puts "cells_swept [llength $swept] $swept"
write_verilog $::env(CHECK_OUT)
