source flow/load.tcl

read_db $build/5_place.odb

# Pinhole way 0 is planned MX with its pins facing the channel. Turn its low half to R0 in place.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ph_way0*low* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned from MX to R0"
  }
}

write_db $build/damaged/5_place.odb
