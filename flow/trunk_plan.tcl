# Latencies are late arrivals of the rising clk_core edge at the slow corner, in ns, with the
# 5% derate of the constraints, on extracted parasitics. The trunk wires are routed on Metal4
# and Metal5. This is the fifth version of the plan, written for the frozen outline of
# 2,562 x 1,708 um before its first tree was built, from the trunk model below; the stage
# delays come from run 14's routed trunk (runs/).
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
# Run 14's latest register (2.978 ns, in the SD channel) sat behind seven trunk stages to the SD
# gate (1.27 ns), a gate driver and a band buffer of sg13g2_buf_8 (0.50 ns together) and six tree
# levels. This version feeds the offer and SD seam buffers from the south seam buffer, drops the
# SD branch's buffer in line with the low half's clock pin, and drives the gated trees with
# sg13g2_buf_16. The SD gate then sits behind five stages:
#   SD band    0.03 + 5 x 0.19 + 0.19 + 0.17 + 0.15 + 6 x 0.14 = 2.33, about 2.36 on the larger die
# which is the latest band that no pad delays; every other band is earlier and padded. The
# register target stands 0.09 ns after it, so that pads and not a late band set the mean. With
# the bands within 0.15 ns of their mean, as in run 14, the latest register is planned at
# 2.60 ns, 0.40 ns inside the 3.0 ns insertion limit.

# REGISTERS
set register_target 2.45

# GATES
# gate, trunk stages from the south-west pin, unpadded latency from the model; each target adds
# 0.02 to 0.03 ns for the longer trunk wires of the frozen outline
#   lookup  south, seam south, seam pinhole                          3 stages, 0.60
#   parse   south, seam south, seam north (offer)                    3 stages, 0.60
#   stats   as parse; the gate stands at its flops' centroid          3 stages, 0.60
#   insert  as lookup, then the pinhole branch                        4 stages, 0.79
#   offer   as parse, then the offer branch                           4 stages, 0.79
#   sd      as parse to the SD seam buffer, then the branch middle    5 stages, 0.98
set gate_targets {
  u_gate_lookup 0.62
  u_gate_parse 0.62
  u_gate_insert 0.81
  u_gate_sd 1.01
  u_gate_offer 0.82
  u_gate_stats 0.62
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
  u_ph_way0.u_sram.u_macro_low 1.65
  u_ph_way0.u_sram.u_macro_high 1.65
  u_ph_way1.u_sram.u_macro_low 1.65
  u_ph_way1.u_sram.u_macro_high 1.65
  u_offer.g_way\[0\].u_way.u_memory.u_macro_low 1.65
  u_offer.g_way\[0\].u_way.u_memory.u_macro_high 1.65
  u_offer.g_way\[1\].u_way.u_memory.u_macro_low 1.65
  u_offer.g_way\[1\].u_way.u_memory.u_macro_high 1.65
  u_sd.u_buffer.u_macro_low 1.65
  u_sd.u_buffer.u_macro_high 1.65
}
