source flow/load.tcl

read_db $build/8_eco.odb
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
# Every supply pin of every cell is on a supply net: global_connect skips cells marked
# dont_touch without an error (run 10 left 40 clock pads so).
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net: [lrange $floating 0 9]"
}

# DATABASE, LAYOUT AND NETLIST
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PICTURES
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $reports/final_routing.png
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/Names false} $reports/final_clock.png
