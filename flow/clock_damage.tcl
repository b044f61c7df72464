set corners {slow}
source flow/load.tcl

read_db $build/final.odb
set block [ord::get_db_block]

# One flop of the parser's input stage goes behind twelve delay cells.
set flop [lindex [get_cells u_parser.*_reg] 0]
set pin [get_pins -of_objects $flop -filter "name == CLK"]
for {set index 0} {$index < 12} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name damage_flop_$index \
    -net_name damage_flop_net_$index
  set pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] -filter "name == A"]
}

# The offer gate's clock pin goes behind four more.
set pin [get_pins u_gate_offer.u_cell/CLK]
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name damage_gate_$index \
    -net_name damage_gate_net_$index
  set pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] -filter "name == A"]
}

# Every flop behind the stats gate is moved onto the net of the stats region's ungated tap.
proc move_flops {net source} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      move_flops [[$inst findITerm X] getNet] $source
    } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      $iterm disconnect
      $iterm connect $source
    }
  }
}
move_flops [[[$block findInst u_gate_stats.u_cell] findITerm GCLK] getNet] \
  [[[$block findInst clock_ungated_stats] findITerm X] getNet]

write_db $build/damaged/final.odb
