include = ["signoff/lochan_fw.limits.toml", "signoff/power_sources.toml"]
name = "lochan_fw-eco"
design = "build/lochan_fw_eco/design.json"
patience = 4

[vars]
odb = "build/lochan_fw_eco/final.odb"
gds = "build/lochan_fw_eco/final.gds"
synth = "build/lochan_fw_eco/1_synth.v"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

# Release 1.2's final database is the start. The two removed cells are the frozen next-state
# logic of u_ph_ctrl.evt_insert_q, which the change replaces.
[frozen]
start = "build/lochan_fw/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ph_ctrl.g15396", "u_ph_ctrl.g15403"]
reason = "the next-state logic of u_ph_ctrl.evt_insert_q that the change replaces"

# The change adds 85 cells and up to one hold delay cell for each of its 17 registers, removes
# two, moves none and routes again at most 190 nets (doc/plan.rst, ECO).
[[goal]]
figure = "cells_added"
max = 102

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 190

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.tb_gray_q[*]_reg", "u_timebase.tb_running_q_reg"]
reason = "Gray-coded seconds count and running flag from clk_tb; each bit has its own two-flop synchronizer and the count passes a three-cycle stability filter"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tb_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously and released through a synchronizer of their own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_tb tree to the clk_core tree"
