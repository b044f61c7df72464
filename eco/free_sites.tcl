# Free sites within reach of the change on release 1.2's final database: the sites under fill
# within REACH um of a changed register, against the sites that the change's cells need.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(REACH)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ph_ctrl\.(stash_hit_remaining_q\\\[[0-9]+\\\]|evt_insert_q)_reg$} [$inst getName]]} {
    lappend registers [$inst getLocation]
  }
}
if {[llength $registers] != 17} {
  error "found [llength $registers] changed registers, not 17"
}

set free 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach register $registers {
    lassign $register rx ry
    if {abs($x - $rx) + abs($y - $ry) <= $reach * $dbu} {
      incr free [expr {[[$inst getMaster] getWidth] / $site_width}]
      break
    }
  }
}

set file [open $::env(ECO_LOGIC_JSON)]
set needed 0
package require json
set design [json::json2dict [read $file]]
close $file
foreach {name cell} [dict get $design modules lochan_fw_eco_logic cells] {
  incr needed [expr {[[[ord::get_db] findMaster [dict get $cell type]] getWidth] / $site_width}]
}
puts [format "free sites within %s um of the 17 changed registers: %d; the change needs %d" $reach $free $needed]
