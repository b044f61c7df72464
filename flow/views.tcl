set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl

read_db $build/final.odb
set views $build/views
file mkdir $views

# PARASITICS
# The kit's rules are nominal, and hold no via resistance, which is set from the platform's
# figures. The slow corner takes the capacitance 12% up and the fast corner 12% down, the
# spread of the kit's other rule sets.
foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/nominal_$corner.spef
set scale [dict get {slow 1.12 fast 0.88} $corner]
set nominal [open $views/nominal_$corner.spef]
set spef [open $views/$::env(DESIGN)_$corner.spef w]
puts -nonewline $spef [regsub {\*C_UNIT 1 PF} [read $nominal] "*C_UNIT $scale PF"]
close $spef
close $nominal
file delete $views/nominal_$corner.spef
read_spef $views/$::env(DESIGN)_$corner.spef

# TIMING MODEL
# write_timing_model would count the ports' driving cell into every arc, so the model is written
# from a copy of the constraints without it.
set source [open $::env(FUNC_SDC)]
set copy [open $views/model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
close $source
set ::clock_tree_built 1
read_constraints $views/model_$corner.sdc
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog $views/$::env(DESIGN).v
}
