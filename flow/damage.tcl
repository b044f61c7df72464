source flow/load.tcl

read_db $build/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_macro {inst dx dy orientation} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  puts "[$inst getName] moved by ($dx, $dy) dbu to $orientation"
}

# Pinhole way 0 is planned MX with its pins facing the channel. Its low half turns to R0 in place,
# offer way 1 comes 40 um closer to offer way 0, the SD buffer's high half moves 10 um east, and
# the die loses 2 um of width.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_ph_way0*low* $name]} {
    move_macro $inst 0 0 R0
  } elseif {[regexp {^u_offer\..*way[^0-9]*1} $name]} {
    move_macro $inst 0 [expr {-40 * $dbu}] [$inst getOrient]
  } elseif {[string match u_sd*high* $name]} {
    move_macro $inst [expr {10 * $dbu}] 0 [$inst getOrient]
  }
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 2 * $dbu}] [$die yMax]]

write_db $build/damaged/5_place.odb
