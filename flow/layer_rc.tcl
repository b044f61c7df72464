# WIRE PARASITICS
# Global routing estimates each segment from its layer's values. The platform gives Metal5 less
# than half the capacitance that the extraction finds (0.086 against 0.200 fF/um), global route
# puts the long nets behind small gates there, and the estimate left out the extraction's corner
# scale: runs 11 to 14 lost 0.9 to 1.1 ns of setup from global route to the extraction. These
# values are a least-squares fit to the extraction of run 14's detailed route, over 26,432 nets
# (flow/fit_layer_rc.py); the resistance is per um of routed wire with its vias, since the
# global route holds about half the routed via count. Each corner takes the extraction's
# capacitance scale.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal1 9.07E-04 1.32E-04
    Metal2 2.73E-03 1.57E-04
    Metal3 1.21E-03 1.91E-04
    Metal4 7.67E-04 1.59E-04
    Metal5 9.28E-04 2.00E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
  set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}
