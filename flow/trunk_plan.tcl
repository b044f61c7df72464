# Latencies are late arrivals of the rising clk_core edge at the slow corner, in ns, with the
# 5% derate of the constraints. The trunk wires are routed on Metal4 and Metal5.
#
# TRUNK MODEL
#   port and its wire to the first buffer    0.04
#   each sg13g2_buf_16 trunk stage           0.15 (spans of 350 to 800 um)
#   Metal4 and Metal5 wire                   0.03 per mm
#   each sg13g2_buf_2 pad                    0.10
# A gate below its target gets pads in front of it, so each target must be at least its
# unpadded trunk latency.
#
# LOCAL TREES
# Below the gate come the gate cell and its driver (about 0.35 ns), then the tree with clusters
# of 8 and H-tree branch levels of 0.10 to 0.12 ns each. The first tree gave these delays from
# the gate's clock pin to the mean of its flops:
#   stats 3,482 flops 1.21, sd 1,520 flops 1.13, lookup 1,139 flops 1.08,
#   insert 1,970 flops 1.07, parse 634 flops 0.97, offer 530 flops 0.94
# Each gate target is the register target less its tree delay, so that every region's flops
# arrive together.

# REGISTERS
set register_target 2.35

# GATES
# gate, target, then the trunk path from the south-west pin: wire length, buffers, unpadded latency
#   lookup  1,500 um, 3 buffers, 0.04 + 0.45 + 0.05 = 0.54, 7 pads
#   parse   1,840 um, 4 buffers, 0.04 + 0.60 + 0.06 = 0.70, 7 pads
#   insert  1,700 um, 4 buffers, 0.04 + 0.60 + 0.05 = 0.69, 6 pads
#   sd      2,900 um, 7 buffers, 0.04 + 1.05 + 0.09 = 1.18, none
#   offer   2,360 um, 5 buffers, 0.04 + 0.75 + 0.07 = 0.86, 5 pads
#   stats   2,330 um, 5 buffers, 0.04 + 0.75 + 0.07 = 0.86, 3 pads
set gate_targets {
  u_gate_lookup 1.27
  u_gate_parse 1.38
  u_gate_insert 1.28
  u_gate_sd 1.22
  u_gate_offer 1.41
  u_gate_stats 1.14
}

# SRAM CLOCK PINS
# Each pin is clocked 0.40 ns before the registers that capture its read data, which gives the
# read path that time and takes it off the macros' input hold. A leaf sg13g2_buf_4 stands just
# outside the halo in line with the pin (386.4 um from the macro's west edge), fed from the
# nearest trunk buffer in the channel.
#   pinhole ways, low halves    1,670 um, 4 buffers and the leaf, about 0.85 unpadded
#   pinhole ways, high halves   2,470 um, 5 buffers and the leaf, about 1.00
#   offer ways, low halves      2,110 um, 5 buffers and the leaf, about 1.02
#   offer ways, high halves     2,910 um, 6 buffers and the leaf, about 1.17
#   SD buffer, low half         2,570 um, 6 buffers and the leaf, about 1.17
#   SD buffer, high half        3,370 um, 8 buffers and the leaf, about 1.42
set sram_targets {
  u_ph_way0.u_sram.u_macro_low 1.95
  u_ph_way0.u_sram.u_macro_high 1.95
  u_ph_way1.u_sram.u_macro_low 1.95
  u_ph_way1.u_sram.u_macro_high 1.95
  u_offer.g_way\[0\].u_way.u_memory.u_macro_low 1.95
  u_offer.g_way\[0\].u_way.u_memory.u_macro_high 1.95
  u_offer.g_way\[1\].u_way.u_memory.u_macro_low 1.95
  u_offer.g_way\[1\].u_way.u_memory.u_macro_high 1.95
  u_sd.u_buffer.u_macro_low 1.95
  u_sd.u_buffer.u_macro_high 1.95
}
