source flow/trunk_plan.tcl

# The insert gate's target is 0.40 ns later than planned.
dict set gate_targets u_gate_insert [expr {[dict get $gate_targets u_gate_insert] + 0.40}]
