set lef_path $::env(HANDOFF_LEF)
set report_path $::env(HANDOFF_PINS)
file delete $report_path

# Pin groups in the order of the floorplan script, each on one side and one layer.
set groups {
  clk_core clk_core
  rst_core_n rst_core_n
  verdict verdict_*
  tap tap_*
  report report_*
  time_base {clk_tb rst_tb_n tb_*}
  scan scan_*
}

# READ THE ABSTRACT
set lef [open $lef_path]
set lines [split [read $lef] "\n"]
close $lef

set die {}
set pin {}
set layer {}
set shapes [dict create]
set uses [dict create]
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set die [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set shapes $pin {}
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin {}
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set uses $pin $use
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
if {![llength $die]} {
  puts "FAIL pins: $lef_path has no SIZE"
  exit 1
}
lassign $die die_width die_height

# SIGNAL PINS
set problems {}
set members [dict create]
dict for {name boxes} $shapes {
  if {[dict get $uses $name] in {POWER GROUND}} {
    continue
  }
  if {[llength $boxes] != 1} {
    lappend problems "$name has [llength $boxes] shapes"
    continue
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  if {$x0 == 0} {
    set side west
    set position [expr {($y0 + $y1) / 2.0}]
  } elseif {$x1 == $die_width} {
    set side east
    set position [expr {($y0 + $y1) / 2.0}]
  } elseif {$y0 == 0} {
    set side south
    set position [expr {($x0 + $x1) / 2.0}]
  } elseif {$y1 == $die_height} {
    set side north
    set position [expr {($x0 + $x1) / 2.0}]
  } else {
    lappend problems "$name at ($x0, $y0) is not on the die edge"
    continue
  }
  set group {}
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    lappend problems "$name belongs to no pin group"
    continue
  }
  dict lappend members $group [list $side $layer $position $name]
}

set report [open $report_path w]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
foreach {label patterns} $groups {
  if {![dict exists $members $label]} {
    lappend problems "group $label has no pin"
    continue
  }
  set pins [dict get $members $label]
  set sides [lsort -unique [lmap entry $pins {lindex $entry 0}]]
  set layers [lsort -unique [lmap entry $pins {lindex $entry 1}]]
  if {[llength $sides] != 1 || [llength $layers] != 1} {
    lappend problems "group $label lies on $sides, $layers"
    continue
  }
  set pins [lsort -real -index 2 $pins]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  set pitch -
  if {[llength $pins] > 1} {
    set pitch [format %.2f [expr {([lindex $last 2] - [lindex $first 2]) / ([llength $pins] - 1)}]]
  }
  puts $report [format "pins %s side %s layer %s count %d from %.2f um (%s) to %.2f um (%s) pitch %s" \
    $label $sides $layers [llength $pins] [lindex $first 2] [lindex $first 3] [lindex $last 2] [lindex $last 3] $pitch]
}

# SUPPLY PINS
foreach net {VDD VSS} {
  if {![dict exists $shapes $net]} {
    lappend problems "no supply pin $net"
    continue
  }
  set centers {}
  set widths {}
  set layers {}
  foreach box [dict get $shapes $net] {
    lassign $box layer x0 y0 x1 y1
    lappend layers $layer
    lappend centers [expr {($x0 + $x1) / 2.0}]
    lappend widths [format %.2f [expr {$x1 - $x0}]]
  }
  set centers [lsort -real $centers]
  set pitch -
  if {[llength $centers] > 1} {
    set pitch [format %.2f [expr {([lindex $centers end] - [lindex $centers 0]) / ([llength $centers] - 1)}]]
  }
  puts $report [format "supply %s layer %s straps %d width %s from x %.2f to %.2f um pitch %s" \
    $net [join [lsort -unique $layers] ,] [llength $centers] [join [lsort -unique $widths] ,] \
    [lindex $centers 0] [lindex $centers end] $pitch]
}
close $report

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL pins: $problem"
  }
  file delete $report_path
  exit 1
}
puts "INFO pins: [dict size $shapes] pins of $lef_path in $report_path"
