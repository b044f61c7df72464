include = "signoff/lochan_fw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lochan_fw/1_synth.v"
odb = "build/lochan_fw/final.odb"
gds = "build/lochan_fw/final.gds"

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
from = ["u_timebase.tb_gray_q", "u_timebase.tb_running_q"]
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
what = "unread_input"
names = ["scan_in"]
reason = "scan inputs are read only once the chains are stitched"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "scan outputs are tied low until the chains are stitched"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_tb tree to the clk_core tree"
