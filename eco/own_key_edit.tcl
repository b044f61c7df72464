package require json

# PORTS OF THE CHANGE
# Each input of the mapped change reads a register's output, or the next state that the frozen
# netlist gives a register. Each output drives a register's data pin. Registers are found by
# name, and the one-hot bits of plan_hand_q follow the synthesis log's recoding (00, 10, 01, 11
# to bits 0 to 3, with bit 0 swept as unused).
set eco_controller u_ph_ctrl
set eco_inputs [dict create \
  state_q          {state_q Q 3} \
  slot_q           {/slot_q Q 2} \
  first_q          {first_q Q 0} \
  hand_victim_q    {plan_hand_q[1] Q 0} \
  hand_clear_q     {plan_hand_q[2] Q 0} \
  hand_entry_q     {plan_hand_q[3] Q 0} \
  plan_insert_q    {plan_insert_q Q 0} \
  plan_next_read_q {plan_next_read_q Q 0} \
  moves_q          {moves_q Q 5} \
  port_write_q     {port_write_q Q 2} \
  port_addr_q      {port_addr_q Q 18} \
  stash_from_hand_q {stash_from_hand_q Q 0} \
  stash_in_live_q  {stash_in_live_q Q 0} \
  stash_valid_q    {stash_valid_q Q 4} \
  stash_expired_q  {stash_expired_q Q 4} \
  stash_written_q  {stash_written_q Q 4} \
  fail_taken       {evt_fail_q D 0} \
  remaining_q      {stash_hit_remaining_q Q 16} \
  remaining_next   {stash_hit_remaining_q D 16}]
set eco_outputs [dict create \
  remaining_eco    {stash_hit_remaining_q D 16} \
  insert_eco       {evt_insert_q D 0}]

# A register bit's pin. A name that starts with / is at the top level, others are in the controller.
proc eco_register_pins {register pin width} {
  global eco_controller
  set block [ord::get_db_block]
  if {[string index $register 0] eq "/"} {
    set base [string range $register 1 end]
  } else {
    set base $eco_controller.$register
  }
  if {$width == 0} {
    set names [list ${base}_reg]
  } else {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$base\[$bit\]_reg"
    }
  }
  set pins {}
  foreach name $names {
    # The database keeps the netlist's escaped brackets.
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "register $name has no net on $pin"
    }
    lappend pins $iterm
  }
  return $pins
}

# Applies the mapped change (Yosys JSON) to the block. The replaced next-state logic of
# evt_insert_q is swept. Returns the new cells, the names of the swept cells and the nets that
# lost a load to the sweep.
proc eco_apply {json_file prefix} {
  global eco_inputs eco_outputs
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $json_file]
  set design [json::json2dict [read $file]]
  close $file
  set module [dict get $design modules lochan_fw_eco_logic]

  # nets of the inputs, read before any data pin moves
  set bit_net [dict create]
  dict for {port spec} $eco_inputs {
    lassign $spec register pin width
    set bits [dict get $module ports $port bits]
    set pins [eco_register_pins $register $pin $width]
    if {[llength $bits] != [llength $pins]} {
      error "port $port has [llength $bits] bits and [llength $pins] register pins"
    }
    foreach bit $bits iterm $pins {
      dict set bit_net $bit [$iterm getNet]
    }
  }

  # nets inside the change
  set cells [lsort [dict keys [dict get $module cells]]]
  foreach cell $cells {
    dict for {pin bits} [dict get $module cells $cell connections] {
      foreach bit $bits {
        if {![string is integer -strict $bit]} {
          error "the change ties $cell/$pin to a constant"
        }
        if {![dict exists $bit_net $bit]} {
          dict set bit_net $bit [odb::dbNet_create $block ${prefix}_net_$bit]
        }
      }
    }
  }

  # cells
  set new_cells {}
  set index 0
  foreach cell $cells {
    set type [dict get $module cells $cell type]
    set master [$db findMaster $type]
    if {$master eq "NULL"} {
      error "no cell $type in the libraries"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    dict for {pin bits} [dict get $module cells $cell connections] {
      [$inst findITerm $pin] connect [dict get $bit_net [lindex $bits 0]]
    }
    lappend new_cells $inst
    incr index
  }

  # data pins move to the outputs of the change
  set replaced {}
  dict for {port spec} $eco_outputs {
    lassign $spec register pin width
    set bits [dict get $module ports $port bits]
    foreach bit $bits iterm [eco_register_pins $register $pin $width] {
      if {![dict exists $bit_net $bit]} {
        error "output $port bit $bit is driven by nothing in the change"
      }
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $bit_net $bit]
      lappend replaced $old
    }
  }

  # Logic that now drives nothing is swept, back to the first cell that still has a load.
  set swept {}
  set touched {}
  while {[llength $replaced]} {
    set net [lindex $replaced 0]
    set replaced [lrange $replaced 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
        lappend replaced $input
      }
    }
    lappend swept [$driver getName]
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal]} {
        lappend touched [$input getName]
      }
    }
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set touched_nets {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
  return [list $new_cells $swept $touched_nets]
}
