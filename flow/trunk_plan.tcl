# Latencies are late arrivals of the rising clk_core edge at the slow corner, in ns, with the
# 5% derate of the constraints, on extracted parasitics. The trunk wires are routed on Metal4
# and Metal5. This is the sixth version of the plan, for the frozen outline of 2,562 x 1,708 um.
# The fifth was written before the first tree on that outline was built, from the trunk model
# below with run 14's routed stage delays; the sixth corrects it from that tree (runs/).
#
# TRUNK MODEL
#   port and its wire to the first buffer    0.03
#   each sg13g2_buf_16 trunk stage           0.19 routed (run 14: 0.13 to 0.29, spans up to 950 um)
#   gate cell (sg13g2_slgcp_1)               0.19
#   gate driver, band buffer (sg13g2_buf_16) 0.17 and 0.15
#   each tree level below a band buffer      0.14 (six levels for a band of 1,000 flops or more)
#   each sg13g2_buf_2 pad                    0.115, and 0.21 in front of a gate
# Placement estimates ran 0.07 to 0.21 ns faster than the routed trunk in runs 7 and 8. The tree
# stage therefore pads every gate and SRAM pin to its target less the routed allowance below,
# and the post-route stage adds a pad wherever the extracted latency is still more than half a
# pad short. A target must be at least its unpadded trunk latency.
set routed_allowance 0.10
#
# LOCAL TREES
# Below the gate come the gate cell and its driver, then one band buffer in each band (logic
# column, SRAM channel) that holds the gate's flops, and a tree of clusters of 8 below each
# band buffer. Every tree root (band buffer, gate driver of a one-band gate, ungated tap) is
# padded to the register target: at the tree stage to the target less the tree allowance, on
# placement estimates, and after routing to the target itself, on the extraction. Run 8's band
# trees routed 0.09 ns earlier to 0.44 ns later than their placement estimate.
set tree_allowance 0.40
#
# Version 5 modelled every trunk stage at 0.19 ns and planned the registers at 2.45 ns and the
# gates at 0.62 to 1.01 ns. The first tree on the frozen outline, built to version 5, estimated
# its heavily loaded seam and branch buffers at 0.29 to 0.32 ns, the SD band at 2.41 ns on
# placement parasitics (about 2.7 ns routed) and the offer and SD gates within 0.1 ns of their
# targets before routing adds its 0.06 to 0.14 ns. Version 6, written before the next tree, feeds
# each channel's gate from the seam buffer that starts its branch, on a spur of up to 700 um,
# which spares the branch's stages, and takes its targets from that tree's estimates:
#   gate target   placement estimate of the second tree on the frozen outline, plus the routed
#                 gain of the same gate in run 14 (0.06 to 0.14 ns); the tree stage pads only a
#                 gate more than half a pad below its target less the routed allowance
#   registers     the SD band, the latest that no pad delays, at 2.26 ns estimated plus the
#                 0.30 ns by which run 14's SD band routed later than its estimate
# With the bands within 0.15 ns of their mean, as in run 14, the latest register is planned at
# 2.70 ns, 0.30 ns inside the 3.0 ns insertion limit.

# REGISTERS
set register_target 2.55

# GATES
# gate, trunk stages from the south-west pin, placement estimate of the second tree, target
#   lookup  south, seam south, seam pinhole                     3 stages, 0.59 -> 0.65
#   parse   south, seam south, seam offer                       3 stages, 0.65 -> 0.72
#   stats   as parse; the gate stands at its flops' centroid     3 stages, 0.65 -> 0.72
#   insert  as lookup, then a spur into the pinhole channel      3 stages, 0.60 -> 0.67
#   offer   as parse, then a spur into the offer channel         3 stages, 0.68 -> 0.81
#   sd      as parse, seam SD, then a spur into the SD channel   4 stages, 0.86 -> 0.99
set gate_targets {
  u_gate_lookup 0.65
  u_gate_parse 0.72
  u_gate_insert 0.67
  u_gate_sd 0.99
  u_gate_offer 0.81
  u_gate_stats 0.72
}

# SRAM CLOCK PINS
# Each pin is clocked 0.80 ns before the registers that capture its read data, which gives the
# read path that time and takes it off the macros' input hold; the address and data inputs,
# which come straight from registers, lose it from their cycle. A leaf sg13g2_buf_4 stands just
# outside the halo in line with the pin (386.4 um from the macro's west edge), fed from the
# nearest trunk buffer in the channel. Unpadded, with the leaf:
#   pinhole ways, low and high halves   5 and 6 stages, 0.98 and 1.17
#   offer ways, low and high halves     5 and 6 stages, 0.98 and 1.17
#   SD buffer, low and high halves      6 and 7 stages, 1.17 and 1.36
set sram_targets {
  u_ph_way0.u_sram.u_macro_low 1.75
  u_ph_way0.u_sram.u_macro_high 1.75
  u_ph_way1.u_sram.u_macro_low 1.75
  u_ph_way1.u_sram.u_macro_high 1.75
  u_offer.g_way\[0\].u_way.u_memory.u_macro_low 1.75
  u_offer.g_way\[0\].u_way.u_memory.u_macro_high 1.75
  u_offer.g_way\[1\].u_way.u_memory.u_macro_low 1.75
  u_offer.g_way\[1\].u_way.u_memory.u_macro_high 1.75
  u_sd.u_buffer.u_macro_low 1.75
  u_sd.u_buffer.u_macro_high 1.75
}
