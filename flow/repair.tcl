# The functional constraints hold scan_en low, which leaves the scan paths untimed. They get
# their hold repair with scan_en free. The scan enable itself is constant in both modes, and
# paths between the two functional clocks are set aside, because in shift both trees carry
# clk_scan and the lockup latch joins them.
proc repair_shift_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set_false_path -hold -from [get_clocks clk_tb] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tb]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
